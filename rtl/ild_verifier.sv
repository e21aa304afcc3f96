// The verifier sits at the west end of the band. In stage 5 it checks the guess against cluster 0's
// first start at or after byte 32 for the known entry, which arrives one-hot from the east end. Every
// table entry is compared with the guess first, so the known entry only selects a compare result on its
// way into the mismatch register. Bit 15 of the known entry selects the start entry's own value, which
// stage 4 looked up. In stage 6 it chains tiles 0 to 3 from the block's entry.
module ild_verifier (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [15:0]  known,
  input  logic [59:0]  first_upper,
  input  logic [4:0]   start_upper,
  input  logic [4:0]   guess,
  input  logic         start,
  input  logic [5:0]   start_entry,
  input  logic [255:0] marks,
  input  logic [159:0] exits,
  output logic         mismatch,
  output logic [31:0]  upper,
  output logic [5:0]   entry,
  output logic [31:0]  starts
);

  logic [15:0] differs;
  logic [4:0]  upper_selected;
  logic [3:0]  known_entry;
  logic [5:0]  entry_next;
  logic        stage_clk;
  logic [31:0] entry_onehot;

  // compare, then select by the known entry
  always_comb begin
    for (int e = 0; e < 15; e++) begin
      differs[e] = first_upper[4*e +: 4] != guess[3:0];
    end
    differs[15] = start_upper != guess;
  end

  always_comb begin
    upper_selected = known[15] ? start_upper : 5'd0;
    known_entry = 4'd0;
    for (int e = 0; e < 15; e++) begin
      if (known[e]) begin
        upper_selected = upper_selected | {1'b0, first_upper[4*e +: 4]};
        known_entry = known_entry | 4'(e);
      end
    end
  end

  assign entry_next = start ? start_entry : {2'd0, known_entry};

  ild_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    mismatch <= |(known & differs);
    upper <= 32'd1 << upper_selected;
    entry <= entry_next;
  end

  // stage 6 marks of tiles 0 to 3
  assign entry_onehot = entry[5] ? 32'd0 : 32'd1 << entry[4:0];

  ild_chain u_chain (
    .entry(entry_onehot),
    .marks(marks),
    .exits(exits),
    .starts(starts),
    .exit(),
    .stop(),
    .crossing()
  );

endmodule
