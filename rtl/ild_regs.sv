// Core side of the register port. The request level from the register clock domain is synchronized
// here; seen high with the acknowledge low and the core out of reset, the access is performed once and
// the acknowledge level rises with the read data held still. The acknowledge falls when the request
// level is seen low. The five event counters are 48 bits wide, and a low-word read copies bits 47:32 to HOLD.
module ild_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [1:0]  write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        predictor_enable,
  input  logic        stream_active,
  input  logic        fetch_valid,
  input  logic        fetch_ready,
  input  logic        pipeline_busy,
  input  logic        block_sent,
  input  logic        mispredict,
  input  logic        incomplete,
  input  logic        backpressure
);

  localparam logic [31:0] ID_VALUE = 32'h494C_4402;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_HOLD = 6'h03;
  localparam logic [5:0] ADDR_BLOCKS = 6'h04;
  localparam logic [5:0] ADDR_MISPREDICTS = 6'h06;
  localparam logic [5:0] ADDR_FETCH_BUBBLES = 6'h08;
  localparam logic [5:0] ADDR_INCOMPLETE = 6'h0A;
  localparam logic [5:0] ADDR_BACKPRESSURE = 6'h0C;

  localparam int COUNTERS = 5;
  localparam int COUNT_BLOCKS = 0;
  localparam int COUNT_MISPREDICTS = 1;
  localparam int COUNT_INCOMPLETE = 2;
  localparam int COUNT_BACKPRESSURE = 3;
  localparam int COUNT_FETCH_BUBBLES = 4;

  logic                counters_enable;
  logic                mispredict_seen;
  logic                incomplete_seen;
  logic                bubble_seen;
  logic                request_seen;
  logic                perform;
  logic [COUNTERS-1:0] events;
  logic [47:0]         count [COUNTERS];
  logic [47:0]         selected_count;
  logic                count_selected;
  logic [15:0]         hold;
  logic [31:0]         read_value;
  logic                read_clk;

  // Request level from the register clock domain. The synchronizer and the acknowledge run through a
  // core reset: an access performed before the reset keeps its acknowledge until the request level
  // falls, so it is not performed a second time and its read data stays still for the front end.
  ild_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(request),
    .sync_out(request_seen)
  );

  assign perform = rst_n && request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (perform) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters_enable <= 1'b1;
      predictor_enable <= 1'b1;
    end else if (perform && write && address == ADDR_CONTROL) begin
      counters_enable <= write_data[0];
      predictor_enable <= write_data[1];
    end
  end

  // counters, from registered events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mispredict_seen <= 1'b0;
      incomplete_seen <= 1'b0;
      bubble_seen <= 1'b0;
    end else begin
      mispredict_seen <= mispredict;
      incomplete_seen <= incomplete;
      bubble_seen <= fetch_ready && !fetch_valid && stream_active;
    end
  end

  assign events = {bubble_seen, backpressure, incomplete_seen, mispredict_seen, block_sent};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [47:0] value;

    ild_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (counters_enable && events[c])),
      .scan_en(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= 48'd0;
      end else begin
        value <= value + 48'd1;
      end
    end

    assign count[c] = value;
  end

  // read data
  always_comb begin
    count_selected = 1'b1;
    case (address[5:1])
      ADDR_BLOCKS[5:1]: selected_count = count[COUNT_BLOCKS];
      ADDR_MISPREDICTS[5:1]: selected_count = count[COUNT_MISPREDICTS];
      ADDR_INCOMPLETE[5:1]: selected_count = count[COUNT_INCOMPLETE];
      ADDR_BACKPRESSURE[5:1]: selected_count = count[COUNT_BACKPRESSURE];
      ADDR_FETCH_BUBBLES[5:1]: selected_count = count[COUNT_FETCH_BUBBLES];
      default: begin
        selected_count = count[COUNT_BACKPRESSURE];
        count_selected = 1'b0;
      end
    endcase
  end

  always_comb begin
    read_value = 32'd0;
    if (count_selected) begin
      read_value = address[0] ? {16'd0, hold} : selected_count[31:0];
    end else begin
      case (address)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CONTROL: read_value = {30'd0, predictor_enable, counters_enable};
        ADDR_STATUS: read_value = {30'd0, pipeline_busy, stream_active};
        ADDR_HOLD: read_value = {16'd0, hold};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 16'd0;
    end else if (perform && !write && count_selected && !address[0]) begin
      hold <= selected_count[47:32];
    end
  end

  // read data stays still while the acknowledge is high
  ild_clock_gate u_read_gate (
    .clk(clk),
    .enable(perform),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
