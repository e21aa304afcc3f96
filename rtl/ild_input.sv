// Fetch link at the west end of the north edge. A block handshaken in a cycle goes to register A if A is
// free or moving on, else to the spare entry, and fetch_ready (a register) falls while the spare is
// full. The spare thus takes the block of the first stall cycle, which the registered ready cannot
// refuse. The first block after reset or flush is taken as a start whatever fetch_start says.
module ild_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        move,
  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [63:6] fetch_addr,
  input  logic [5:0]  fetch_entry,
  input  logic        fetch_start,
  output logic        a_accept,
  output logic        load_a,
  output logic        a_from_spare,
  output logic        load_spare,
  output logic        wrap_valid_in,
  output logic        a_valid,
  output logic [63:6] a_addr,
  output logic [5:0]  a_entry,
  output logic        a_start,
  output logic        spare_valid,
  output logic        stream_active
);

  logic        handshake;
  logic        start_in;
  logic        spare_next;
  logic [63:6] spare_addr;
  logic [5:0]  spare_entry;
  logic        spare_start;
  logic        a_clk;
  logic        spare_clk;

  assign handshake = fetch_valid && fetch_ready;
  assign a_accept = !a_valid || move;
  assign start_in = fetch_start || !stream_active;

  // data enables come from registers only
  assign load_a = a_accept && (spare_valid || fetch_ready);
  assign a_from_spare = spare_valid;
  assign load_spare = !a_accept && fetch_ready;

  // the wrap register continues the block in B only if A holds its successor
  assign wrap_valid_in = spare_valid ? !spare_start : handshake && !start_in;

  // valid bits and ready
  always_comb begin
    if (spare_valid) begin
      spare_next = !a_accept;
    end else begin
      spare_next = handshake && !a_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      a_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (a_accept) begin
        a_valid <= spare_valid || handshake;
      end
      spare_valid <= spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ready <= 1'b0;
    end else begin
      fetch_ready <= clear || !spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stream_active <= 1'b0;
    end else if (handshake) begin
      stream_active <= 1'b1;
    end
  end

  // metadata of A and of the spare
  ild_clock_gate u_a_gate (
    .clk(clk),
    .enable(load_a),
    .scan_en(scan_en),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    if (spare_valid) begin
      a_addr <= spare_addr;
      a_entry <= spare_entry;
      a_start <= spare_start;
    end else begin
      a_addr <= fetch_addr;
      a_entry <= fetch_entry;
      a_start <= start_in;
    end
  end

  ild_clock_gate u_spare_gate (
    .clk(clk),
    .enable(load_spare),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_addr <= fetch_addr;
    spare_entry <= fetch_entry;
    spare_start <= start_in;
  end

endmodule
