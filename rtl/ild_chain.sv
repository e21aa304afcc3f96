// Start marks and exit of one instruction chain through four neighbouring tiles. An exit lies 8 to 22
// bytes from its tile's first byte, so the entry into a tile is a one-hot vector fed by the chain's own
// start and by the exits of the two tiles to the west. To shorten the chain, the results of tiles 2 and
// 3 are built from registers for every entry into tile 2 and every direct entry into tile 3, and the
// live chain through tiles 0 and 1 only selects among them. The start of a last instruction that
// crosses byte 32 (or stops) lies at byte 17 or later, and crossing marks it one-hot from there.
module ild_chain (
  input  logic [31:0]  entry,
  input  logic [255:0] marks,
  input  logic [159:0] exits,
  output logic [31:0]  starts,
  output logic [14:0]  exit,
  output logic         stop,
  output logic [14:0]  crossing
);

  localparam logic [4:0] EXIT_STOP = 5'd31;

  // an exit code as a one-hot offset of 8 to 22 bytes
  function automatic logic [14:0] exit_onehot(input logic [4:0] code);
    logic [14:0] onehot;
    for (int k = 0; k < 15; k++) begin
      onehot[k] = code == 5'(k + 8);
    end
    return onehot;
  endfunction

  // last start of an entry's marks, one-hot
  function automatic logic [7:0] last_start(input logic [7:0] entry_marks);
    logic [7:0] last;
    logic       later;
    last = 8'd0;
    later = 1'b0;
    for (int j = 7; j >= 0; j--) begin
      last[j] = entry_marks[j] && !later;
      later = later || entry_marks[j];
    end
    return last;
  endfunction

  logic [7:0]  tile_marks [4][8];
  logic [14:0] tile_exit [4][8];
  logic        tile_stop [4][8];
  logic [7:0]  tile_crossing [2:3][8];

  logic [15:0] tile2_starts [8];
  logic [14:0] tile2_exit [8];
  logic        tile2_stop [8];
  logic [14:0] tile2_crossing [8];

  logic [14:0] exit0;
  logic [14:0] exit1;
  logic [7:0]  entry1;
  logic [7:0]  entry2;
  logic [7:0]  entry3;
  logic        stop01;

  // per entry, from registers
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int e = 0; e < 8; e++) begin
        tile_marks[t][e] = marks[64*t + 8*e +: 8];
        tile_exit[t][e] = exit_onehot(exits[40*t + 5*e +: 5]);
        tile_stop[t][e] = exits[40*t + 5*e +: 5] == EXIT_STOP;
      end
    end

    // the last instruction crosses the end of tile 3 unless it ends exactly there
    for (int e = 0; e < 8; e++) begin
      tile_crossing[3][e] = 8'd0;
      if (tile_stop[3][e] || tile_exit[3][e][14:1] != 14'd0) begin
        tile_crossing[3][e] = last_start(tile_marks[3][e]);
      end
      tile_crossing[2][e] = 8'd0;
      if (tile_stop[2][e] || tile_exit[2][e][14:9] != 6'd0) begin
        tile_crossing[2][e] = last_start(tile_marks[2][e]);
      end
    end
  end

  // tiles 2 and 3 for every entry into tile 2
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [7:0] into3;
      into3 = tile_exit[2][e][7:0];
      tile2_starts[e] = {8'd0, tile_marks[2][e]};
      tile2_exit[e] = {8'd0, tile_exit[2][e][14:8]};
      tile2_stop[e] = tile_stop[2][e];
      tile2_crossing[e] = {8'd0, tile_crossing[2][e][7:1]};
      for (int i = 0; i < 8; i++) begin
        if (into3[i]) begin
          tile2_starts[e][15:8] = tile2_starts[e][15:8] | tile_marks[3][i];
          tile2_exit[e] = tile2_exit[e] | tile_exit[3][i];
          tile2_stop[e] = tile2_stop[e] | tile_stop[3][i];
          tile2_crossing[e][14:7] = tile2_crossing[e][14:7] | tile_crossing[3][i];
        end
      end
    end
  end

  // live chain through tiles 0 and 1
  always_comb begin
    starts[15:0] = 16'd0;
    exit0 = 15'd0;
    exit1 = 15'd0;
    stop01 = 1'b0;
    for (int e = 0; e < 8; e++) begin
      if (entry[e]) begin
        starts[7:0] = starts[7:0] | tile_marks[0][e];
        exit0 = exit0 | tile_exit[0][e];
        stop01 = stop01 | tile_stop[0][e];
      end
    end
    entry1 = entry[15:8] | exit0[7:0];
    for (int e = 0; e < 8; e++) begin
      if (entry1[e]) begin
        starts[15:8] = starts[15:8] | tile_marks[1][e];
        exit1 = exit1 | tile_exit[1][e];
        stop01 = stop01 | tile_stop[1][e];
      end
    end
    entry2 = entry[23:16] | exit1[7:0] | {1'b0, exit0[14:8]};
    entry3 = entry[31:24] | {1'b0, exit1[14:8]};
  end

  // select the results of tiles 2 and 3
  always_comb begin
    starts[31:16] = 16'd0;
    exit = 15'd0;
    stop = stop01;
    crossing = 15'd0;
    for (int e = 0; e < 8; e++) begin
      if (entry2[e]) begin
        starts[31:16] = starts[31:16] | tile2_starts[e];
        exit = exit | tile2_exit[e];
        stop = stop | tile2_stop[e];
        crossing = crossing | tile2_crossing[e];
      end
      if (entry3[e]) begin
        starts[31:24] = starts[31:24] | tile_marks[3][e];
        exit = exit | tile_exit[3][e];
        stop = stop | tile_stop[3][e];
        crossing[14:7] = crossing[14:7] | tile_crossing[3][e];
      end
    end
  end

endmodule
