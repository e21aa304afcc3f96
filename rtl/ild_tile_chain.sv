// Chaining of the tile's eight positions. Every decided position points at the next start, and the start
// marks of each entry are the rows of the reflexive-transitive closure of that relation, formed by three
// squarings. An incomplete position has a deciding byte in the next block, which has not arrived, so a
// chain that reaches it ends there with STOP.
module ild_tile_chain (
  input  logic [31:0] lengths,
  input  logic [7:0]  incomplete,
  output logic [63:0] marks,
  output logic [39:0] exits
);

  localparam int OWN = 8;

  localparam logic [4:0] STOP = 5'd31;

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

  logic [4:0] next [OWN];
  logic [4:0] exit_code [OWN];
  logic [OWN-1:0] terminal;
  relation_t link;
  relation_t reach2;
  relation_t reach4;
  relation_t reach8;

  // next start of every position
  always_comb begin
    for (int p = 0; p < OWN; p++) begin
      next[p] = 5'(p) + 5'(lengths[4*p +: 4]);
      terminal[p] = incomplete[p] || next[p] >= 5'(OWN);
      exit_code[p] = incomplete[p] ? STOP : next[p];
      for (int c = 0; c < OWN; c++) begin
        link[p][c] = p == c || (!incomplete[p] && next[p] == 5'(c));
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
