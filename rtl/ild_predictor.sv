// Boundary predictor: 256 entries of 4 bits in flops, each entry behind its own clock gate. The entry of
// the block in stage 4 is read and registered into stage 5 as the guess (less 32) from which cluster 1
// chains. A mismatch in stage 6 writes the true value; a read and a write of one entry in the same cycle
// return the old value, because the read is registered on the same edge that writes the entry.
module ild_predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        load,
  input  logic [7:0]  read_index,
  input  logic        start,
  input  logic [5:0]  start_entry,
  output logic [4:0]  guess,
  input  logic        write,
  input  logic [7:0]  write_index,
  input  logic [14:0] write_upper
);

  logic [3:0] entries [256];
  logic [3:0] write_value;
  logic [3:0] entry_next;
  logic [4:0] guess_next;
  logic       guess_clk;

  // entries
  always_comb begin
    write_value = 4'd0;
    for (int e = 0; e < 15; e++) begin
      if (write_upper[e]) begin
        write_value = write_value | 4'(e);
      end
    end
  end

  assign entry_next = rst_n ? write_value : 4'd0;

  for (genvar i = 0; i < 256; i++) begin : g_entry
    logic       entry_clk;
    logic [3:0] value;

    ild_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (write && enable && write_index == 8'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= entry_next;
    end

    assign entries[i] = value;
  end

  // guess, or the block's own start entry when it lies in cluster 1
  always_comb begin
    if (start && start_entry[5]) begin
      guess_next = start_entry[4:0];
    end else if (enable) begin
      guess_next = {1'b0, entries[read_index]};
    end else begin
      guess_next = 5'd0;
    end
  end

  ild_clock_gate u_guess_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(guess_clk)
  );

  always_ff @(posedge guess_clk) begin
    guess <= guess_next;
  end

endmodule
