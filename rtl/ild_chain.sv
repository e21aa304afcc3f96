// Start marks and exit of one instruction chain through four neighbouring tiles. The entry into each
// tile is a one-hot vector: the chain's own start if it lies in the tile, or the exit of one of the two
// tiles to the west (an exit lies 8 to 22 bytes from a tile's first byte, so it can skip a tile). The
// exit is the first start at or after byte 32 of the four tiles; a STOP ends the chain in its tile.
module ild_chain (
  input  logic [31:0]  entry,
  input  logic [255:0] marks,
  input  logic [159:0] exits,
  output logic [31:0]  starts,
  output logic [3:0]   exit,
  output logic         stop,
  output logic [4:0]   stop_position
);

  localparam logic [4:0] EXIT_STOP = 5'd31;

  typedef struct packed {
    logic [7:0]  starts;
    logic [14:0] exit;
    logic        stop;
    logic [2:0]  last;
  } step_t;

  // last start of an entry's marks
  function automatic logic [2:0] last_start(input logic [7:0] entry_marks);
    logic [2:0] position;
    position = 3'd0;
    for (int j = 0; j < 8; j++) begin
      if (entry_marks[j]) begin
        position = 3'(j);
      end
    end
    return position;
  endfunction

  // one tile: marks of its entry, and its exit one-hot over 8 to 22
  function automatic step_t tile_step(input logic [7:0] into, input logic [63:0] tile_marks,
                                      input logic [39:0] tile_exits);
    step_t result;
    result = '0;
    for (int e = 0; e < 8; e++) begin
      if (into[e]) begin
        result.starts = result.starts | tile_marks[8*e +: 8];
        if (tile_exits[5*e +: 5] == EXIT_STOP) begin
          result.stop = 1'b1;
          result.last = result.last | last_start(tile_marks[8*e +: 8]);
        end
        for (int k = 0; k < 15; k++) begin
          if (tile_exits[5*e +: 5] == 5'(k + 8)) begin
            result.exit[k] = 1'b1;
          end
        end
      end
    end
    return result;
  endfunction

  step_t       step0;
  step_t       step1;
  step_t       step2;
  step_t       step3;
  logic [14:0] exit_onehot;

  always_comb begin
    step0 = tile_step(entry[7:0], marks[63:0], exits[39:0]);
    step1 = tile_step(entry[15:8] | step0.exit[7:0], marks[127:64], exits[79:40]);
    step2 = tile_step(entry[23:16] | step1.exit[7:0] | {1'b0, step0.exit[14:8]}, marks[191:128],
                      exits[119:80]);
    step3 = tile_step(entry[31:24] | step2.exit[7:0] | {1'b0, step1.exit[14:8]}, marks[255:192],
                      exits[159:120]);
  end

  assign starts = {step3.starts, step2.starts, step1.starts, step0.starts};

  // first start at or after byte 32: from tile 3, or from tile 2 skipping tile 3
  assign exit_onehot = step3.exit | {8'd0, step2.exit[14:8]};

  always_comb begin
    exit = 4'd0;
    for (int k = 0; k < 15; k++) begin
      if (exit_onehot[k]) begin
        exit = exit | 4'(k);
      end
    end
  end

  assign stop = step0.stop || step1.stop || step2.stop || step3.stop;

  always_comb begin
    stop_position = 5'd0;
    if (step0.stop) begin
      stop_position = stop_position | {2'd0, step0.last};
    end
    if (step1.stop) begin
      stop_position = stop_position | {2'd1, step1.last};
    end
    if (step2.stop) begin
      stop_position = stop_position | {2'd2, step2.last};
    end
    if (step3.stop) begin
      stop_position = stop_position | {2'd3, step3.last};
    end
  end

endmodule
