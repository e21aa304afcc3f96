// Top-level testbench with activity dumped, for the power of a gate-level run of one level
module ild_power_tb;

  ild_tb bench ();

  string path;

  // The tile's run dumps the copy that the tile's sign-off names, with the top's own signals, whose
  // handshakes bound the stream. The top's run dumps the whole design.
  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
`ifdef POWER_TILE
      $dumpvars(1, bench.dut);
      $dumpvars(0, bench.dut.u_tile0);
`else
      $dumpvars(0, bench.dut);
`endif
    end
  end

endmodule
