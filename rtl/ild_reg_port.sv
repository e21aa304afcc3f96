// Register clock side of the four-phase register port. An access starts when reg_req is high, reg_ack
// is low and the core's acknowledge level is seen low; the fields are then held and the request level
// rises towards the core. When the acknowledge is seen, the read data is taken, reg_ack rises and the
// request level falls. reg_ack falls once reg_req falls.
module ild_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        write,
  output logic [5:0]  address,
  output logic [1:0]  write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic acknowledge_seen;
  logic begin_access;
  logic end_access;

  // acknowledge level from the core domain
  ild_sync u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  // no load of the fields or of the read data at an edge in reset
  assign begin_access = reg_rst_n && reg_req && !request && !reg_ack && !acknowledge_seen;
  assign end_access = reg_rst_n && request && acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (begin_access) begin
        request <= 1'b1;
      end else if (end_access) begin
        request <= 1'b0;
      end
      if (end_access) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // fields held for the core while the request is high; only CONTROL takes write data
  always_ff @(posedge reg_clk) begin
    if (begin_access) begin
      write <= reg_write;
      address <= reg_addr;
      write_data <= reg_wdata[1:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (end_access) begin
      reg_rdata <= read_data;
    end
  end

endmodule
