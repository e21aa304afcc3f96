// Pipeline control of stages 2 to 6. Stages 1 to 5 move together unless a register says stall: a
// mismatch of the block in stage 6, or a block waiting in the output skid, which also holds stage 6. The registered flush and the reset clear every valid bit
// here, and the stage metadata follows its block through clock-gated registers.
module ild_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  output logic        clear,
  input  logic        a_valid,
  input  logic [63:6] a_addr,
  input  logic [5:0]  a_entry,
  input  logic        a_start,
  input  logic        mismatch,
  input  logic        skid_valid,
  output logic        move,
  output logic        load_b,
  output logic        load_d,
  output logic        load_t,
  output logic        load_5,
  output logic        load_6,
  output logic        take,
  output logic        mismatch_pending,
  output logic        valid2,
  output logic        valid3,
  output logic        valid4,
  output logic        valid5,
  output logic        valid6,
  output logic [5:0]  entry4,
  output logic        start4,
  output logic [7:0]  index4,
  output logic [5:0]  entry5,
  output logic        start5,
  output logic [63:6] addr6,
  output logic        start6,
  output logic [7:0]  index6
);

  logic        flushing;
  logic [63:6] addr2;
  logic [5:0]  entry2;
  logic        start2;
  logic [63:6] addr3;
  logic [5:0]  entry3;
  logic        start3;
  logic [63:6] addr4;
  logic [63:0] folded4;
  logic [63:6] addr5;
  logic [7:0]  index5;
  logic        stage2_clk;
  logic        stage3_clk;
  logic        stage4_clk;
  logic        stage5_clk;
  logic        stage6_clk;

  // flush, registered at the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
    end else begin
      flushing <= flush;
    end
  end

  assign clear = !rst_n || flushing;

  // stall from registers only
  assign mismatch_pending = valid6 && mismatch;
  assign move = !(skid_valid || mismatch_pending);

  assign load_b = move && a_valid;
  assign load_d = move && valid2;
  assign load_t = move && valid3;
  assign load_5 = move && valid4;
  assign load_6 = move && valid5;
  assign take = valid6 && !skid_valid && !flushing;

  // valid bits
  always_ff @(posedge clk) begin
    if (clear) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else if (move) begin
      valid2 <= a_valid;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
    end else if (take) begin
      valid6 <= 1'b0;
    end
  end

  // predictor index: XOR fold of the bytes of {6'b0, fetch_addr[63:6]}
  assign folded4 = {6'd0, addr4};

  always_comb begin
    index4 = 8'd0;
    for (int i = 0; i < 8; i++) begin
      index4 = index4 ^ folded4[8*i +: 8];
    end
  end

  // stage metadata
  ild_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(load_b),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    addr2 <= a_addr;
    entry2 <= a_entry;
    start2 <= a_start;
  end

  ild_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(load_d),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    addr3 <= addr2;
    entry3 <= entry2;
    start3 <= start2;
  end

  ild_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(load_t),
    .scan_en(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    addr4 <= addr3;
    entry4 <= entry3;
    start4 <= start3;
  end

  ild_clock_gate u_stage5_gate (
    .clk(clk),
    .enable(load_5),
    .scan_en(scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    addr5 <= addr4;
    index5 <= index4;
    entry5 <= entry4;
    start5 <= start4;
  end

  ild_clock_gate u_stage6_gate (
    .clk(clk),
    .enable(load_6),
    .scan_en(scan_en),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    addr6 <= addr5;
    index6 <= index5;
    start6 <= start5;
  end

endmodule
