// New and changed logic of revision 2 for the ECO on release 1.1's routed top: the FETCH_BUBBLES event
// register, its 48-bit counter behind its own clock gate, and the 0x08/0x09 terms of the read
// multiplexer and of HOLD's load. Each port is a net of that layout, and a port ending in _n takes a
// register's QN as it is. The _next inputs are the old D nets of READ_DATA and HOLD, which read 0 and
// keep HOLD at 0x08 and 0x09, so the new terms are ORed or muxed onto them.
module eco_logic (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        counters_enable_n,
  input  logic        stream_active,
  input  logic        fetch_valid,
  input  logic        fetch_ready,
  input  logic        perform,
  input  logic        write_n,
  input  logic [5:0]  address_n,
  input  logic [15:0] hold_n,
  input  logic [31:0] read_data_next,
  input  logic [15:0] hold_next,
  output logic [31:0] read_data_d,
  output logic [15:0] hold_d
);

  logic        bubble_seen;
  logic        counter_clk;
  logic [47:0] value;
  logic [5:0]  address;
  logic        select_id;
  logic        select_low;
  logic        select_high;
  logic        load_hold;

  // event, registered as MISPREDICTS is
  always_ff @(posedge clk) begin
    if (reset) begin
      bubble_seen <= 1'b0;
    end else begin
      bubble_seen <= fetch_ready && !fetch_valid && stream_active;
    end
  end

  // counter
  ild_clock_gate u_gate (
    .clk(clk),
    .enable(reset || (!counters_enable_n && bubble_seen)),
    .scan_en(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      value <= 48'd0;
    end else begin
      value <= value + 48'd1;
    end
  end

  // address decode
  assign address = ~address_n;
  assign select_id = address == 6'h00;
  assign select_low = address == 6'h08;
  assign select_high = address == 6'h09;
  assign load_hold = perform && write_n && select_low;

  // read data: ID bits 1:0 read 2'b10 from revision 2 on
  always_comb begin
    read_data_d = read_data_next | ({32{select_low}} & value[31:0]) | ({32{select_high}} & {16'd0, ~hold_n});
    if (select_id) begin
      read_data_d[1:0] = 2'b10;
    end
  end

  // HOLD takes bits 47:32 on a low-word read of 0x08
  assign hold_d = load_hold ? (value[47:32] & {16{!reset}}) : hold_next;

endmodule
