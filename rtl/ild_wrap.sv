// Wrap register at the east end: the first 14 bytes of the block in A, with a spare copy, for tile 7's
// lookahead
module ild_wrap (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         load_a,
  input  logic         a_from_spare,
  input  logic         load_spare,
  input  logic         a_accept,
  input  logic         valid_in,
  input  logic [111:0] fetch_head,
  output logic [111:0] wrap,
  output logic         wrap_valid
);

  logic [111:0] spare;
  logic         wrap_clk;
  logic         spare_clk;

  ild_clock_gate u_wrap_gate (
    .clk(clk),
    .enable(load_a),
    .scan_en(scan_en),
    .gated_clk(wrap_clk)
  );

  always_ff @(posedge wrap_clk) begin
    wrap <= a_from_spare ? spare : fetch_head;
  end

  ild_clock_gate u_spare_gate (
    .clk(clk),
    .enable(load_spare),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= fetch_head;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      wrap_valid <= 1'b0;
    end else if (a_accept) begin
      wrap_valid <= valid_in;
    end
  end

endmodule
