// The resolver finishes an instruction that crossed out of block M with a STOP. It works in the cycle in
// which the next block M+1 is in stage 4, from registers only: the cut register's STOP position, M's
// bytes 49 to 63 in T6 and a copy of M+1's first 14 bytes that follows M+1 down the pipeline at the east
// end. The window cut and a full-window decode give M+1's known entry within that one cycle, so M+1
// reaches stage 5 on time. The crossing predecode has a register of its own for M+1's output.
module ild_resolver (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load_b,
  input  logic         load_d,
  input  logic         load_t,
  input  logic         valid2,
  input  logic         valid3,
  input  logic         valid4,
  input  logic         valid5,
  input  logic [111:0] wrap,
  input  logic         known_stop,
  input  logic         start4,
  input  logic         mismatch_pending,
  input  logic [14:0]  position,
  input  logic [119:0] tail,
  output logic         resolve,
  output logic [14:0]  entry,
  output logic [3:0]   predecode
);

  logic [111:0] head2;
  logic [111:0] head3;
  logic [111:0] head4;
  logic         head2_clk;
  logic         head3_clk;
  logic         head4_clk;
  logic         predecode_clk;
  logic [231:0] stream;
  logic [119:0] window;
  logic [3:0]   length;
  logic [3:0]   window_predecode;

  // First 14 bytes of a block, stages 2 to 4. Only a block that is two stages or more behind the one
  // ahead of it can follow a STOP, and only such a block moves into an empty stage, so the copy loads
  // for nothing at full rate.
  ild_clock_gate u_head2_gate (
    .clk(clk),
    .enable(load_b && !valid2),
    .scan_en(scan_en),
    .gated_clk(head2_clk)
  );

  always_ff @(posedge head2_clk) begin
    head2 <= wrap;
  end

  ild_clock_gate u_head3_gate (
    .clk(clk),
    .enable(load_d && !valid3),
    .scan_en(scan_en),
    .gated_clk(head3_clk)
  );

  always_ff @(posedge head3_clk) begin
    head3 <= head2;
  end

  ild_clock_gate u_head4_gate (
    .clk(clk),
    .enable(load_t && !valid4),
    .scan_en(scan_en),
    .gated_clk(head4_clk)
  );

  always_ff @(posedge head4_clk) begin
    head4 <= head3;
  end

  // A block that starts a stream has no crossing to finish, and a registered mismatch of M means the
  // STOP may be wrong until stage 6 has corrected it. A write in a clear cycle is harmless, because
  // the clear takes the stop flag down and the next block starts a stream, so rst_n stays off this path.
  assign resolve = known_stop && valid4 && !start4 && !valid5 && !mismatch_pending;

  // window cut
  assign stream = {head4, tail};

  always_comb begin
    window = 120'd0;
    for (int p = 0; p < 15; p++) begin
      if (position[p]) begin
        window = window | stream[8*p +: 120];
      end
    end
  end

  ild_decoder #(
    .WINDOW(15)
  ) u_decoder (
    .window(window),
    .window_valid(15'h7FFF),
    .length(length),
    .status(),
    .predecode(window_predecode),
    .imm_class()
  );

  // entry of M+1: STOP position (less 49) + 49 + length - 64, as a shift of one-hot values
  always_comb begin
    entry = 15'd0;
    for (int p = 0; p < 15; p++) begin
      for (int l = 15 - p; l < 16; l++) begin
        if (position[p] && length == 4'(l)) begin
          entry[p + l - 15] = 1'b1;
        end
      end
    end
  end

  ild_clock_gate u_predecode_gate (
    .clk(clk),
    .enable(resolve),
    .scan_en(scan_en),
    .gated_clk(predecode_clk)
  );

  always_ff @(posedge predecode_clk) begin
    predecode <= window_predecode;
  end

endmodule
