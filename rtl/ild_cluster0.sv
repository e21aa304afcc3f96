// Cluster 0 composes the exits of tiles 0 to 3 in stage 4, so that stage 5 finds the first start at or
// after byte 32 with one select. We walk the entries from byte 31 down, each taking the result of the
// entry its exit lands on. Stage 5 only ever looks up entries 0 to 14 (the continuation of the previous
// block) or the block's own start entry, so only those are registered.
module ild_cluster0 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [159:0] exits,
  input  logic [5:0]   start_entry,
  output logic [59:0]  first_upper,
  output logic [4:0]   start_upper
);

  logic [3:0] upper [32];
  logic [4:0] start_upper_next;
  logic       stage_clk;

  // composition, east to west
  always_comb begin
    for (int position = 31; position >= 0; position--) begin
      upper[position] = 4'd0;
      for (int k = 8; k < 23; k++) begin
        if (exits[40*(position/8) + 5*(position%8) +: 5] == 5'(k)) begin
          if (8*(position/8) + k >= 32) begin
            upper[position] = upper[position] | 4'(8*(position/8) + k - 32);
          end else begin
            upper[position] = upper[position] | upper[8*(position/8) + k];
          end
        end
      end
    end
  end

  // a start entry of 32 or more begins cluster 1 itself
  always_comb begin
    if (start_entry[5]) begin
      start_upper_next = start_entry[4:0];
    end else begin
      start_upper_next = {1'b0, upper[start_entry[4:0]]};
    end
  end

  ild_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int e = 0; e < 15; e++) begin
      first_upper[4*e +: 4] <= upper[e];
    end
    start_upper <= start_upper_next;
  end

endmodule
