// Scan shift bench for a netlist: every chain shifts its own random pattern and must give it back
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = `SCAN_CHAINS;

  logic              clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // Both clocks run together at the 10 ns shift period, with both resets released
  `SCAN_TOP dut (
`ifdef SCAN_REGISTER_CLOCK
    .reg_clk(clk),
    .rst_n(1'b1),
    .reg_rst_n(1'b1),
`endif
    .clk(clk),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // two words a chain: length, then 1 where the chain inverts
  logic [31:0] expected [2 * Chains];
  int          pattern_bits;
  int          cycles;
  logic [31:0] state [Chains];
  logic        sent [Chains][];
  logic        received [Chains][];
  int          checked;
  int          wrong;
  string       path;

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("expected=%s", path)) begin
      $fatal(1, "no +expected=FILE");
    end
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = 256;
    end
    $readmemh(path, expected);

    cycles = pattern_bits;
    for (int chain = 0; chain < Chains; chain++) begin
      if (expected[2 * chain] + pattern_bits > cycles) begin
        cycles = expected[2 * chain] + pattern_bits;
      end
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      sent[chain] = new[cycles];
      received[chain] = new[cycles];
    end

    // A new bit goes in while the clock is low, and the outputs are read before the next rise
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      #1;
      for (int chain = 0; chain < Chains; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
    end

    // The bit sent in cycle c is at the last flop's output after c + length rising edges
    for (int chain = 0; chain < Chains; chain++) begin
      checked = 0;
      wrong = 0;
      for (int cycle = 0; cycle + expected[2 * chain] <= cycles; cycle++) begin
        if (expected[2 * chain] == 0) begin
          break;
        end
        checked++;
        if (received[chain][cycle + expected[2 * chain] - 1] !== (sent[chain][cycle] ^ expected[2 * chain + 1][0])) begin
          wrong++;
        end
      end
      $display("CHAIN %0d CHECKED %0d WRONG %0d", chain, checked, wrong);
    end
    $finish;
  end

endmodule
