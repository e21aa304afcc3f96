// Long resolution and chaining of the tile's eight positions. A long position takes the entry of the first
// byte after its prefix run, adds the run length and the size changes of 66, 67 and REX.W, and stops the
// chain where that entry is not there yet. Every other position points at the next start, and the start marks
// of each entry are the rows of the reflexive-transitive closure of that relation, formed by three squarings.
module ild_tile_chain (
  input  logic [8*13-1:0]  own_entries,
  input  logic [14*13-1:0] next_entries,
  input  logic [8*15-1:0]  run_end,
  input  logic [7:0]       run_operand_size,
  input  logic [7:0]       run_address_size,
  input  logic [7:0]       run_rex_w,
  input  logic [7:0]       run_hit_invalid,
  output logic [63:0]      marks,
  output logic [39:0]      exits,
  output logic [31:0]      predecode,
  output logic [7:0]       long_resolved
);

  localparam int OWN = 8;
  localparam int AHEAD = 14;
  localparam int LIMIT = 15;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_LONG = 2'd1;
  localparam logic [4:0] STOP = 5'd31;

  typedef struct packed {
    logic [3:0] predecode;
    logic       moffs;
    logic       iv;
    logic       iz;
    logic [1:0] status;
    logic [3:0] length;
  } entry_t;

  typedef logic [OWN-1:0][OWN-1:0] relation_t;

  // paths of up to twice the length
  function automatic relation_t square(input relation_t step);
    relation_t result;
    for (int a = 0; a < OWN; a++) begin
      for (int c = 0; c < OWN; c++) begin
        result[a][c] = 1'b0;
        for (int b = a; b <= c; b++) begin
          result[a][c] |= step[a][b] && step[b][c];
        end
      end
    end
    return result;
  endfunction

  entry_t entry [OWN+AHEAD];
  logic [5:0] after [OWN+AHEAD];
  entry_t target [OWN];
  logic [5:0] target_after [OWN];
  logic [15:1] run [OWN];
  logic [5:0] adjust [OWN];
  logic [5:0] reach_end [OWN];
  logic [OWN-1:0] full_run;
  logic [OWN-1:0] long_stop;
  logic [OWN-1:0] long_over;
  logic [4:0] long_exit [OWN];
  logic [OWN-1:0] ok;
  logic [4:0] next [OWN];
  logic [4:0] exit_code [OWN];
  logic [OWN-1:0] terminal;
  relation_t link;
  relation_t reach2;
  relation_t reach4;
  relation_t reach8;

  always_comb begin
    for (int k = 0; k < OWN; k++) begin
      entry[k] = own_entries[13*k +: 13];
    end
    for (int k = 0; k < AHEAD; k++) begin
      entry[OWN+k] = next_entries[13*k +: 13];
    end
    for (int k = 0; k < OWN + AHEAD; k++) begin
      after[k] = 6'(k) + 6'(entry[k].length);
    end
  end

  // long positions from the entry after the prefix run
  always_comb begin
    for (int p = 0; p < OWN; p++) begin
      run[p] = run_end[15*p +: 15];

      // a long position starts with a prefix, so its run is never 0
      target[p] = '0;
      target_after[p] = '0;
      for (int k = 1; k < LIMIT; k++) begin
        target[p] |= run[p][k] ? entry[p+k] : '0;
        target_after[p] |= run[p][k] ? after[p+k] : 6'd0;
      end

      adjust[p] = 6'd0;
      if (target[p].iz && run_operand_size[p] && !run_rex_w[p]) begin
        adjust[p] = -6'd2;
      end
      if (target[p].iv && run_rex_w[p]) begin
        adjust[p] = 6'd4;
      end
      if (target[p].iv && run_operand_size[p] && !run_rex_w[p]) begin
        adjust[p] = -6'd2;
      end
      if (target[p].moffs && run_address_size[p]) begin
        adjust[p] = -6'd4;
      end
      reach_end[p] = target_after[p] + adjust[p];

      full_run[p] = run[p][LIMIT];
      long_stop[p] = !full_run[p] && (run_hit_invalid[p] || target[p].status != STATUS_OK);
      long_over[p] = full_run[p] || reach_end[p] > 6'(p + LIMIT);
      long_exit[p] = long_over[p] ? 5'(p + LIMIT) : reach_end[p][4:0];

      long_resolved[p] = entry[p].status == STATUS_LONG && !long_stop[p];
      if (entry[p].status == STATUS_OK) begin
        predecode[4*p +: 4] = entry[p].predecode;
      end else if (long_resolved[p] && !long_over[p]) begin
        predecode[4*p +: 4] = target[p].predecode;
      end else begin
        predecode[4*p +: 4] = 4'd0;
      end
    end
  end

  // A long instruction is longer than the decoder window of at least 8 bytes, so it always leaves the tile
  always_comb begin
    for (int p = 0; p < OWN; p++) begin
      ok[p] = entry[p].status == STATUS_OK;
      next[p] = 5'(p) + 5'(entry[p].length);
      terminal[p] = !ok[p] || next[p] >= 5'(OWN);
      if (ok[p]) begin
        exit_code[p] = next[p];
      end else if (long_resolved[p]) begin
        exit_code[p] = long_exit[p];
      end else begin
        exit_code[p] = STOP;
      end
      for (int c = 0; c < OWN; c++) begin
        link[p][c] = p == c || (ok[p] && next[p] == 5'(c));
      end
    end
  end

  // A chain has at most seven steps inside the tile, so eight steps of the closure cover it
  always_comb begin
    reach2 = square(link);
    reach4 = square(reach2);
    reach8 = square(reach4);

    for (int e = 0; e < OWN; e++) begin
      marks[8*e +: 8] = reach8[e];
      exits[5*e +: 5] = '0;
      for (int p = 0; p < OWN; p++) begin
        exits[5*e +: 5] |= reach8[e][p] && terminal[p] ? exit_code[p] : 5'd0;
      end
    end
  end

endmodule
