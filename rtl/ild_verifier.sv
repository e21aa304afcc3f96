// The verifier sits at the west end of the band. In stage 5 it selects cluster 0's first start at or
// after byte 32 by the known entry and compares it with the guess into the mismatch register. Known
// entries 0 to 14 continue the previous block; code 15 marks a block with its own start entry, whose
// value was selected in stage 4. In stage 6 it chains tiles 0 to 3 from the block's entry.
module ild_verifier (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [3:0]   known,
  input  logic [59:0]  first_upper,
  input  logic [4:0]   start_upper,
  input  logic [3:0]   guess,
  input  logic         start,
  input  logic [5:0]   start_entry,
  input  logic [255:0] marks,
  input  logic [159:0] exits,
  output logic         mismatch,
  output logic [4:0]   upper,
  output logic [5:0]   entry,
  output logic [31:0]  starts
);

  localparam logic [3:0] KNOWN_START = 4'd15;

  logic [3:0]  upper_table [16];
  logic [3:0]  upper_selected;
  logic [4:0]  upper_next;
  logic [5:0]  entry_next;
  logic        stage_clk;
  logic [31:0] entry_onehot;

  // critical path: known entry register, select, compare
  always_comb begin
    for (int e = 0; e < 15; e++) begin
      upper_table[e] = first_upper[4*e +: 4];
    end
    upper_table[KNOWN_START] = start_upper[3:0];
  end

  assign upper_selected = upper_table[known];
  assign upper_next = {known == KNOWN_START && start_upper[4], upper_selected};
  assign entry_next = start ? start_entry : {2'd0, known};

  ild_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    mismatch <= upper_selected != guess;
    upper <= upper_next;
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
    .stop_position()
  );

endmodule
