// One tile covers eight byte positions of the fetch block. Its bytes pass through A (or the spare), B, D, T,
// T5 and T6. In stage 2 each position has a decoder of the full 15-byte window over B and the lookahead
// from the east, which decides every length unless a deciding byte lies in a block that has not arrived,
// and in stage 3 the chain runs every entry through the tile. The band holds all valid bits, so the tile
// has no reset and each register group loads behind its own clock gate.
module ild_tile (
  input  logic             clk,
  input  logic             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]       scan_out,
  input  logic [63:0]      fetch_data,
  input  logic             load_a,
  input  logic             a_from_spare,
  input  logic             load_spare,
  input  logic             load_b,
  input  logic             load_d,
  input  logic             load_t,
  input  logic             load_5,
  input  logic             load_6,
  input  logic [111:0]     la_in,
  input  logic [13:0]      la_valid_in,
  output logic [111:0]     la_out,
  output logic [13:0]      la_valid_out,
  output logic [39:0]      res4_exit,
  output logic [27:0]      res5_marks,
  output logic [39:0]      res5_exit,
  output logic [27:0]      res6_marks,
  output logic [39:0]      res6_exit,
  output logic [31:0]      res6_predecode,
  output logic [63:0]      res6_data
);

  localparam int OWN = 8;
  localparam int AHEAD = 14;
  localparam int SPAN = OWN + AHEAD;
  localparam int WINDOW = 15;
  localparam int MARK_BITS = OWN * (OWN - 1) / 2;

  localparam logic [1:0] STATUS_INCOMPLETE = 2'd2;

  // place of mark j of entry e among the marks above the diagonal
  function automatic int mark_index(input int e, input int j);
    return e * (2 * OWN - e - 1) / 2 + j - e - 1;
  endfunction

  logic clk_a;
  logic clk_spare;
  logic clk_b;
  logic clk_d;
  logic clk_t;
  logic clk_5;
  logic clk_6;

  logic [63:0] a_bytes;
  logic [63:0] spare_bytes;
  logic [63:0] b_bytes;

  logic [8*SPAN-1:0] span_bytes;
  logic [SPAN-1:0] span_valid;
  logic [1:0] status [OWN];
  logic [4*OWN-1:0] lengths;
  logic [OWN-1:0] incomplete;
  logic [4*OWN-1:0] predecode;

  logic [4*OWN-1:0] d_lengths;
  logic [OWN-1:0] d_incomplete;
  logic [4*OWN-1:0] d_predecode;
  logic [63:0] d_bytes;

  logic [63:0] chain_marks;
  logic [MARK_BITS-1:0] chain_mark_bits;
  logic [39:0] chain_exits;

  logic [MARK_BITS-1:0] t_marks;
  logic [39:0] t_exits;
  logic [31:0] t_predecode;
  logic [63:0] t_bytes;

  logic [MARK_BITS-1:0] t5_marks;
  logic [39:0] t5_exits;
  logic [31:0] t5_predecode;
  logic [63:0] t5_bytes;

  logic [MARK_BITS-1:0] t6_marks;
  logic [39:0] t6_exits;
  logic [31:0] t6_predecode;
  logic [63:0] t6_bytes;

  // the flow stitches the scan chains
  assign scan_out = '0;

  // clock gates
  ild_clock_gate u_gate_a (
    .clk(clk),
    .enable(load_a),
    .scan_en(scan_en),
    .gated_clk(clk_a)
  );

  ild_clock_gate u_gate_spare (
    .clk(clk),
    .enable(load_spare),
    .scan_en(scan_en),
    .gated_clk(clk_spare)
  );

  ild_clock_gate u_gate_b (
    .clk(clk),
    .enable(load_b),
    .scan_en(scan_en),
    .gated_clk(clk_b)
  );

  ild_clock_gate u_gate_d (
    .clk(clk),
    .enable(load_d),
    .scan_en(scan_en),
    .gated_clk(clk_d)
  );

  ild_clock_gate u_gate_t (
    .clk(clk),
    .enable(load_t),
    .scan_en(scan_en),
    .gated_clk(clk_t)
  );

  ild_clock_gate u_gate_5 (
    .clk(clk),
    .enable(load_5),
    .scan_en(scan_en),
    .gated_clk(clk_5)
  );

  ild_clock_gate u_gate_6 (
    .clk(clk),
    .enable(load_6),
    .scan_en(scan_en),
    .gated_clk(clk_6)
  );

  // stage 1
  always_ff @(posedge clk_spare) begin
    spare_bytes <= fetch_data;
  end

  always_ff @(posedge clk_a) begin
    a_bytes <= a_from_spare ? spare_bytes : fetch_data;
  end

  // stage 2
  always_ff @(posedge clk_b) begin
    b_bytes <= a_bytes;
  end

  assign la_out = {la_in[47:0], b_bytes};
  assign la_valid_out = {la_valid_in[5:0], 8'hFF};
  assign span_bytes = {la_in, b_bytes};
  assign span_valid = {la_valid_in, 8'hFF};

  for (genvar p = 0; p < OWN; p++) begin : g_position
    ild_decoder #(
      .WINDOW(WINDOW)
    ) u_decoder (
      .window(span_bytes[8*p +: 8*WINDOW]),
      .window_valid(span_valid[p +: WINDOW]),
      .length(lengths[4*p +: 4]),
      .status(status[p]),
      .imm_class(),
      .predecode(predecode[4*p +: 4])
    );

    assign incomplete[p] = status[p] == STATUS_INCOMPLETE;
  end

  // stage 3
  always_ff @(posedge clk_d) begin
    d_lengths <= lengths;
    d_incomplete <= incomplete;
    d_predecode <= predecode;
    d_bytes <= b_bytes;
  end

  ild_tile_chain u_chain (
    .lengths(d_lengths),
    .incomplete(d_incomplete),
    .marks(chain_marks),
    .exits(chain_exits)
  );

  // An entry never marks a byte before itself and always marks its own, so only the marks above the
  // diagonal are registered
  always_comb begin
    for (int e = 0; e < OWN; e++) begin
      for (int j = e + 1; j < OWN; j++) begin
        chain_mark_bits[mark_index(e, j)] = chain_marks[8*e + j];
      end
    end
  end

  assign res5_marks = t5_marks;
  assign res6_marks = t6_marks;

  // stage 4
  always_ff @(posedge clk_t) begin
    t_marks <= chain_mark_bits;
    t_exits <= chain_exits;
    t_predecode <= d_predecode;
    t_bytes <= d_bytes;
  end

  assign res4_exit = t_exits;

  // stage 5
  always_ff @(posedge clk_5) begin
    t5_marks <= t_marks;
    t5_exits <= t_exits;
    t5_predecode <= t_predecode;
    t5_bytes <= t_bytes;
  end

  assign res5_exit = t5_exits;

  // stage 6, the hold copy for the re-chain
  always_ff @(posedge clk_6) begin
    t6_marks <= t5_marks;
    t6_exits <= t5_exits;
    t6_predecode <= t5_predecode;
    t6_bytes <= t5_bytes;
  end

  assign res6_exit = t6_exits;
  assign res6_predecode = t6_predecode;
  assign res6_data = t6_bytes;

endmodule
