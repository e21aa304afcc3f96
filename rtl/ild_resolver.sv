// The resolver finishes an instruction that crossed out of the previous block with a STOP. While the
// next block waits in stage 5, the first cycle cuts the 15-byte window from the STOP position out of the
// previous block's bytes 49 to 63 (still in the hold copy) and the waiting block's first 14 bytes. The
// second cycle decodes it with a full-window decoder and returns the entry and the crossing predecode.
module ild_resolver (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         waiting,
  input  logic         mismatch,
  input  logic [14:0]  position,
  input  logic [119:0] tail,
  input  logic [111:0] head,
  output logic         done,
  output logic [14:0]  entry,
  output logic [3:0]   predecode
);

  logic [231:0] stream;
  logic [119:0] window_next;
  logic [119:0] window;
  logic         assemble;
  logic         decode;
  logic         window_clk;
  logic [3:0]   length;

  // window, cycle 1
  assign stream = {head, tail};
  assign assemble = waiting && !mismatch && !decode;

  always_comb begin
    window_next = 120'd0;
    for (int p = 0; p < 15; p++) begin
      if (position[p]) begin
        window_next = window_next | stream[8*p +: 120];
      end
    end
  end

  ild_clock_gate u_gate (
    .clk(clk),
    .enable(assemble),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= window_next;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      decode <= 1'b0;
    end else begin
      decode <= assemble;
    end
  end

  // decode, cycle 2
  ild_decoder #(
    .WINDOW(15)
  ) u_decoder (
    .window(window),
    .window_valid(15'h7FFF),
    .length(length),
    .status(),
    .predecode(predecode),
    .imm_class()
  );

  // entry of the waiting block: STOP position (less 49) + 49 + length - 64, as a shift of one-hot values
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

  assign done = decode && !clear;

endmodule
