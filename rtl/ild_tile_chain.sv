// Long resolution and chaining of the tile's eight positions. A long position takes the entry of the first
// byte after its prefix run, adds the run length and the size changes of 66, 67 and REX.W, and stops the
// chain where that entry is not there yet. Every position then points at the next start, and the start marks
// of each entry are the rows of the reflexive-transitive closure of that relation, formed by three squarings.
module ild_tile_chain (
  input  logic [8*13-1:0]  own_entries,
  input  logic [14*13-1:0] next_entries,
  input  logic [8*4-1:0]   run_length,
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
  entry_t target [OWN];
  logic [3:0] run [OWN];
  logic [5:0] adjust [OWN];
  logic [5:0] sum [OWN];
  logic [3:0] resolved [OWN];
  logic [OWN-1:0] stop;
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
  end

  // long positions from the entry after the prefix run
  always_comb begin
    for (int p = 0; p < OWN; p++) begin
      run[p] = run_length[4*p +: 4];

      target[p] = '0;
      for (int k = 0; k < LIMIT; k++) begin
        target[p] |= run[p] == 4'(k) ? entry[p+k] : '0;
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
      sum[p] = 6'(run[p]) + 6'(target[p].length) + adjust[p];

      resolved[p] = entry[p].length;
      stop[p] = 1'b0;
      long_resolved[p] = 1'b0;
      predecode[4*p +: 4] = entry[p].predecode;
      if (entry[p].status == STATUS_LONG) begin
        predecode[4*p +: 4] = 4'd0;
        if (run[p] == 4'(LIMIT)) begin
          resolved[p] = 4'(LIMIT);
          long_resolved[p] = 1'b1;
        end else if (run_hit_invalid[p] || target[p].status != STATUS_OK) begin
          stop[p] = 1'b1;
        end else if (sum[p] > 6'(LIMIT)) begin
          resolved[p] = 4'(LIMIT);
          long_resolved[p] = 1'b1;
        end else begin
          resolved[p] = sum[p][3:0];
          long_resolved[p] = 1'b1;
          predecode[4*p +: 4] = target[p].predecode;
        end
      end else if (entry[p].status != STATUS_OK) begin
        stop[p] = 1'b1;
        predecode[4*p +: 4] = 4'd0;
      end
    end
  end

  // successor of each position
  always_comb begin
    for (int p = 0; p < OWN; p++) begin
      next[p] = 5'(p) + 5'(resolved[p]);
      terminal[p] = stop[p] || next[p] >= 5'(OWN);
      exit_code[p] = stop[p] ? STOP : next[p];
      for (int c = 0; c < OWN; c++) begin
        link[p][c] = p == c || (!stop[p] && next[p] == 5'(c));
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
