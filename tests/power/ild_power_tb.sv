// Top-level testbench with activity dumped, for the power of a gate-level run of one level
module ild_power_tb;

  ild_tb bench ();

  string path;

  // The tile's run dumps the copy that the tile's sign-off names, and the top's run the whole design
  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
`ifdef POWER_TILE
      $dumpvars(0, bench.dut.u_tile0);
`else
      $dumpvars(0, bench.dut);
`endif
    end
  end

endmodule
