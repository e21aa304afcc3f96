// Cluster 1 chains tiles 4 to 7. In stage 5 it chains from the guess on the tiles' stage 5 results and
// sets the known-entry register, which the verifier of the next block reads. The register is one-hot:
// bits 0 to 14 hold the next block's entry (the exit less 64), or the STOP position less 49 with
// known_stop set, and bit 15 marks a block in stage 5 that has its own start entry. In stage 6 it chains
// again from the verified start on the hold copy, which gives the block's marks of bytes 32 to 63 and,
// after a mismatch, corrects the known-entry register. A copy of bits 0 to 14, the cut register, drives
// only the resolver, which keeps that load off the verifier's path.
module ild_cluster1 (
  input  logic         clk,
  input  logic         clear,
  input  logic [255:0] marks5,
  input  logic [159:0] exits5,
  input  logic [4:0]   guess,
  input  logic [255:0] marks6,
  input  logic [159:0] exits6,
  input  logic [31:0]  upper,
  input  logic         enter_start,
  input  logic         leave,
  input  logic         rechain,
  input  logic         resolved,
  input  logic [14:0]  resolved_entry,
  output logic [15:0]  known,
  output logic         known_stop,
  output logic [14:0]  cut,
  output logic         resolved6,
  output logic [31:0]  starts,
  output logic         exit_64,
  output logic         stop,
  output logic [14:0]  crossing
);

  localparam logic [15:0] KNOWN_START = 16'h8000;

  logic [14:0] exit5;
  logic        stop5;
  logic [14:0] crossing5;
  logic [14:0] exit6;
  logic [14:0] link5;
  logic [14:0] link6;
  logic        known_resolved;

  // stage 5 chain from the guess
  ild_chain u_chain5 (
    .entry(32'd1 << guess),
    .marks(marks5),
    .exits(exits5),
    .starts(),
    .exit(exit5),
    .stop(stop5),
    .crossing(crossing5)
  );

  // stage 6 chain from the verified start
  ild_chain u_chain6 (
    .entry(upper),
    .marks(marks6),
    .exits(exits6),
    .starts(starts),
    .exit(exit6),
    .stop(stop),
    .crossing(crossing)
  );

  // a STOP lies at byte 49 or later
  assign link5 = stop5 ? crossing5 : exit5;
  assign link6 = stop ? crossing : exit6;
  assign exit_64 = exit6[0];

  // known entry of the next block; the first block after reset or flush is a start, which sets it.
  // The resolver works only while stage 5 is empty and no mismatch is pending, so its write never meets
  // a block leaving stage 5 or a re-chain.
  always_ff @(posedge clk) begin
    if (resolved) begin
      known <= {1'b0, resolved_entry};
    end else if (enter_start) begin
      known <= KNOWN_START;
    end else if (leave) begin
      known <= {1'b0, link5};
    end else if (rechain) begin
      known <= {1'b0, link6};
    end
  end

  // zero without a STOP, so that the resolver's decoder stands still at full rate
  always_ff @(posedge clk) begin
    if (resolved || enter_start) begin
      cut <= 15'd0;
    end else if (leave) begin
      cut <= stop5 ? crossing5 : 15'd0;
    end else if (rechain) begin
      cut <= stop ? crossing : 15'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear || resolved || enter_start) begin
      known_stop <= 1'b0;
    end else if (leave) begin
      known_stop <= stop5;
    end else if (rechain) begin
      known_stop <= stop;
    end
  end

  // the block that leaves stage 5 takes its carried predecode from the resolver
  always_ff @(posedge clk) begin
    if (clear) begin
      known_resolved <= 1'b0;
    end else if (resolved) begin
      known_resolved <= 1'b1;
    end else if (enter_start || leave || rechain) begin
      known_resolved <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      resolved6 <= known_resolved;
    end
  end

endmodule
