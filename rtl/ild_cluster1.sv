// Cluster 1 chains tiles 4 to 7. In stage 5 it chains from the guess on the tiles' stage 5 results and
// sets the known-entry register, which the next block's verifier reads: the exit less 64, or a STOP
// with its position less 49. In stage 6 it chains again from the verified start on the hold copy, which
// gives the block's marks of bytes 32 to 63 and, after a mismatch, corrects the known-entry register.
module ild_cluster1 (
  input  logic         clk,
  input  logic [255:0] marks5,
  input  logic [159:0] exits5,
  input  logic [4:0]   guess,
  input  logic [255:0] marks6,
  input  logic [159:0] exits6,
  input  logic [4:0]   upper,
  input  logic         enter_start,
  input  logic         leave,
  input  logic         rechain,
  input  logic         resolved,
  input  logic [3:0]   resolved_entry,
  output logic [3:0]   known,
  output logic         known_stop,
  output logic [31:0]  starts,
  output logic [3:0]   exit,
  output logic         stop
);

  localparam logic [3:0] KNOWN_START = 4'd15;
  localparam logic [4:0] STOP_BASE = 5'd17;

  logic [3:0] exit5;
  logic       stop5;
  logic [4:0] stop_position5;
  logic [4:0] stop_position6;
  logic [3:0] link5;
  logic [3:0] link6;

  // stage 5 chain from the guess
  ild_chain u_chain5 (
    .entry(32'd1 << guess),
    .marks(marks5),
    .exits(exits5),
    .starts(),
    .exit(exit5),
    .stop(stop5),
    .stop_position(stop_position5)
  );

  // stage 6 chain from the verified start
  ild_chain u_chain6 (
    .entry(32'd1 << upper),
    .marks(marks6),
    .exits(exits6),
    .starts(starts),
    .exit(exit),
    .stop(stop),
    .stop_position(stop_position6)
  );

  // a STOP lies at byte 49 or later, so its position fits in four bits
  assign link5 = stop5 ? 4'(stop_position5 - STOP_BASE) : exit5;
  assign link6 = stop ? 4'(stop_position6 - STOP_BASE) : exit;

  // known entry of the next block; the first block after reset or flush is a start, which sets it
  always_ff @(posedge clk) begin
    if (enter_start) begin
      known <= KNOWN_START;
      known_stop <= 1'b0;
    end else if (leave) begin
      known <= link5;
      known_stop <= stop5;
    end else if (rechain) begin
      known <= link6;
      known_stop <= stop;
    end else if (resolved) begin
      known <= resolved_entry;
      known_stop <= 1'b0;
    end
  end

endmodule
