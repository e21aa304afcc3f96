// Output stage under the tiles. Stage 6 turns the block's start marks into end marks and predecode
// fields, and loads them into the output register or, while a block is held on the link and dec_ready is
// low, into the one-entry skid buffer. The output register loads whenever dec_ready is high or
// dec_valid is 0, and the pipeline stalls on the skid's full bit, a register, never on the pin. The last instruction of a block that crosses into the
// next block loses its predecode here, which then goes out with the next block at its end byte. After a
// crossing stop the resolver's own register gives that predecode instead.
module ild_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         take,
  input  logic [63:6]  address,
  input  logic         start,
  input  logic [5:0]   entry,
  input  logic [63:0]  starts,
  input  logic         exit_64,
  input  logic         stop,
  input  logic [14:0]  crossing_starts,
  input  logic [255:0] predecode,
  input  logic [511:0] data,
  input  logic         resolved,
  input  logic [3:0]   resolved_predecode,
  input  logic         dec_ready,
  output logic         dec_valid,
  output logic [63:6]  dec_addr,
  output logic [511:0] dec_data,
  output logic [63:0]  dec_start,
  output logic [63:0]  dec_end,
  output logic [255:0] dec_predecode,
  output logic         skid_valid,
  output logic         block_sent,
  output logic         backpressure
);

  logic [63:0]  ends;
  logic [255:0] fields;
  logic [63:0]  crossing_mask;
  logic [3:0]   crossing_predecode;
  logic [3:0]   carried;
  logic [3:0]   carried_in;
  logic         out_load;
  logic         out_enable;
  logic         skid_enable;
  logic         address_clk;
  logic         skid_address_clk;
  logic [63:6]  skid_addr;

  // end marks
  always_comb begin
    ends = {exit_64, starts[63:1]};
    for (int i = 0; i < 63; i++) begin
      if (start && entry == 6'(i + 1)) begin
        ends[i] = 1'b0;
      end
    end
  end

  // predecode fields; the crossing instruction's goes out with the next block
  assign crossing_mask = {crossing_starts, 49'd0};

  assign carried_in = resolved ? resolved_predecode : carried;

  always_comb begin
    fields = 256'd0;
    for (int i = 0; i < 64; i++) begin
      if (starts[i] && !crossing_mask[i]) begin
        fields[4*i +: 4] = predecode[4*i +: 4];
      end
      if (!start && entry == 6'(i + 1)) begin
        fields[4*i +: 4] = carried_in;
      end
    end
  end

  always_comb begin
    crossing_predecode = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (crossing_starts[i]) begin
        crossing_predecode = crossing_predecode | predecode[4*(49 + i) +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !stop) begin
      carried <= crossing_predecode;
    end
  end

  // output register and skid buffer
  assign out_load = dec_ready || !dec_valid;
  assign out_enable = out_load && (skid_valid || take);
  assign skid_enable = take && !out_load;

  always_ff @(posedge clk) begin
    if (clear) begin
      dec_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        dec_valid <= skid_valid || take;
      end
      if (skid_valid) begin
        skid_valid <= !out_load;
      end else begin
        skid_valid <= skid_enable;
      end
    end
  end

  ild_clock_gate u_address_gate (
    .clk(clk),
    .enable(out_enable),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    dec_addr <= skid_valid ? skid_addr : address;
  end

  ild_clock_gate u_skid_address_gate (
    .clk(clk),
    .enable(skid_enable),
    .scan_en(scan_en),
    .gated_clk(skid_address_clk)
  );

  always_ff @(posedge skid_address_clk) begin
    skid_addr <= address;
  end

  // one lane of eight bytes under each tile
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic         lane_clk;
    logic         skid_lane_clk;
    logic [111:0] result;
    logic [111:0] out_lane;
    logic [111:0] skid_lane;

    assign result = {fields[32*k +: 32], ends[8*k +: 8], starts[8*k +: 8], data[64*k +: 64]};

    ild_clock_gate u_gate (
      .clk(clk),
      .enable(out_enable),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      out_lane <= skid_valid ? skid_lane : result;
    end

    ild_clock_gate u_skid_gate (
      .clk(clk),
      .enable(skid_enable),
      .scan_en(scan_en),
      .gated_clk(skid_lane_clk)
    );

    always_ff @(posedge skid_lane_clk) begin
      skid_lane <= result;
    end

    assign dec_data[64*k +: 64] = out_lane[63:0];
    assign dec_start[8*k +: 8] = out_lane[71:64];
    assign dec_end[8*k +: 8] = out_lane[79:72];
    assign dec_predecode[32*k +: 32] = out_lane[111:80];
  end

  // counter events, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_sent <= 1'b0;
      backpressure <= 1'b0;
    end else begin
      block_sent <= dec_valid && dec_ready;
      backpressure <= dec_valid && !dec_ready;
    end
  end

endmodule
