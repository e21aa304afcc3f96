// One-hot steps of the known entry, for SAT proofs. The synthesis frontend has no $onehot, so
// (x & (x - 1)) == 0 stands for at most one bit set.

// A one-hot entry into the chain gives at most one exit and one crossing bit
module ild_chain_one_hot (
  input  logic [31:0]  entry,
  input  logic [255:0] marks,
  input  logic [159:0] exits,
  output logic         bad
);
  logic [31:0] starts;
  logic [14:0] exit;
  logic        stop;
  logic [14:0] crossing;

  ild_chain u_chain (
    .entry(entry),
    .marks(marks),
    .exits(exits),
    .starts(starts),
    .exit(exit),
    .stop(stop),
    .crossing(crossing)
  );

  assign bad = entry != 0 && (entry & (entry - 1)) == 0 && !((exit & (exit - 1)) == 0 && (crossing & (crossing - 1)) == 0);
endmodule

// The same property for any entry, which must fail: the control of the proof above
module ild_chain_any_entry (
  input  logic [31:0]  entry,
  input  logic [255:0] marks,
  input  logic [159:0] exits,
  output logic         bad
);
  logic [31:0] starts;
  logic [14:0] exit;
  logic        stop;
  logic [14:0] crossing;

  ild_chain u_chain (
    .entry(entry),
    .marks(marks),
    .exits(exits),
    .starts(starts),
    .exit(exit),
    .stop(stop),
    .crossing(crossing)
  );

  assign bad = !((exit & (exit - 1)) == 0 && (crossing & (crossing - 1)) == 0);
endmodule

// A one-hot STOP position gives the resolver a one-hot entry, whatever its decoder's length
module ild_resolver_one_hot (
  input  logic         clk,
  input  logic         clear,
  input  logic         waiting,
  input  logic         mismatch,
  input  logic [14:0]  position,
  input  logic [119:0] tail,
  input  logic [111:0] head,
  output logic         bad
);
  logic        done;
  logic [14:0] entry;
  logic [3:0]  predecode;

  ild_resolver u_resolver (
    .clk(clk),
    .scan_en(1'b0),
    .clear(clear),
    .waiting(waiting),
    .mismatch(mismatch),
    .position(position),
    .tail(tail),
    .head(head),
    .done(done),
    .entry(entry),
    .predecode(predecode)
  );

  assign bad = (position & (position - 1)) == 0 && !((entry & (entry - 1)) == 0);
endmodule
