// Four-state start of ild_top: no control output may be unknown once the resets have acted
module ild_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int BLOCKS = 24;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial forever #0.5555ns clk = ~clk;

  initial begin
    #3.7ns;
    forever #5ns reg_clk = ~reg_clk;
  end

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic fetch_valid = 1'b0;
  logic fetch_ready;
  logic [63:6] fetch_addr = '0;
  logic [5:0] fetch_entry = '0;
  logic fetch_start = 1'b0;
  logic [511:0] fetch_data = '0;
  logic dec_valid;
  logic dec_ready = 1'b1;
  logic [63:6] dec_addr;
  logic [511:0] dec_data;
  logic [63:0] dec_start;
  logic [63:0] dec_end;
  logic [255:0] dec_predecode;
  logic flush = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [40:0] scan_out;

  ild_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .scan_in(41'b0),
    .scan_out(scan_out),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_addr(fetch_addr),
    .fetch_entry(fetch_entry),
    .fetch_start(fetch_start),
    .fetch_data(fetch_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_addr(dec_addr),
    .dec_data(dec_data),
    .dec_start(dec_start),
    .dec_end(dec_end),
    .dec_predecode(dec_predecode),
    .flush(flush),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Control outputs, watched from the moment each reset has had its edges
  bit core_watched = 1'b0;
  bit register_watched = 1'b0;
  int failures = 0;
  int blocks_out = 0;
  logic [31:0] identity = 'x;

  always @(posedge clk) begin
    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      blocks_out++;
    end
  end

  always @(negedge clk) begin
    if (core_watched && $isunknown({fetch_ready, dec_valid})) begin
      $error("%.3f ns: fetch_ready = %b, dec_valid = %b", $realtime, fetch_ready, dec_valid);
      failures++;
    end
    if (core_watched && !rst_n && (fetch_ready !== 1'b0 || dec_valid !== 1'b0)) begin
      $error("%.3f ns: fetch_ready or dec_valid is not 0 in reset", $realtime);
      failures++;
    end
  end

  always @(negedge reg_clk) begin
    if (register_watched && $isunknown(reg_ack)) begin
      $error("%.3f ns: reg_ack = %b", $realtime, reg_ack);
      failures++;
    end
    if (register_watched && !reg_rst_n && reg_ack !== 1'b0) begin
      $error("%.3f ns: reg_ack is not 0 in reset", $realtime);
      failures++;
    end
  end

  // Resets from an unknown start
  initial begin
    repeat (SETTLE_CYCLES) @(posedge clk);
    core_watched = 1'b1;
  end

  initial begin
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    register_watched = 1'b1;
    repeat (REGISTER_RESET_CYCLES - SETTLE_CYCLES + 1) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Some traffic of one-byte instructions, so that the pipeline and its stalls run with known data
  initial begin
    wait (rst_n && reg_rst_n);
    repeat (8) @(posedge clk);
    for (int block = 0; block < BLOCKS; block++) begin
      fetch_valid <= 1'b1;
      fetch_addr <= 58'(block);
      fetch_entry <= '0;
      fetch_start <= (block == 0);
      fetch_data <= {64{8'h90}};
      do @(posedge clk); while (fetch_ready !== 1'b1);
    end
    fetch_valid <= 1'b0;
  end

  // ID of the revision under test (+id=494C4401 for release 1.1)
  logic [31:0] expected_identity = 32'h494C_4402;

  initial void'($value$plusargs("id=%h", expected_identity));

  initial begin
    wait (rst_n && reg_rst_n);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_addr <= 6'h00;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    identity = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  end

  initial begin
    repeat (RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    // The traffic must have run, or the outputs were never tested away from reset
    $display("%0d of %0d blocks out, ID read as %h", blocks_out, BLOCKS, identity);
    if (blocks_out != BLOCKS || identity !== expected_identity) begin
      $error("the traffic did not complete");
      failures++;
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown or wrong control outputs", failures);
    end
    $finish;
  end

endmodule
