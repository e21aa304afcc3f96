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
  input  logic         load_b,
  input  logic         load_d,
  input  logic         load_t,
  input  logic [3:0]   valid,
  input  logic [111:0] wrap,
  input  logic         known_stop,
  input  logic         start4,
  input  logic         mismatch_pending,
  input  logic [14:0]  position,
  input  logic [119:0] tail,
  output logic         bad
);
  logic        resolve;
  logic [14:0] entry;
  logic [3:0]  predecode;

  ild_resolver u_resolver (
    .clk(clk),
    .scan_en(1'b0),
    .load_b(load_b),
    .load_d(load_d),
    .load_t(load_t),
    .valid2(valid[0]),
    .valid3(valid[1]),
    .valid4(valid[2]),
    .valid5(valid[3]),
    .wrap(wrap),
    .known_stop(known_stop),
    .start4(start4),
    .mismatch_pending(mismatch_pending),
    .position(position),
    .tail(tail),
    .resolve(resolve),
    .entry(entry),
    .predecode(predecode)
  );

  assign bad = (position & (position - 1)) == 0 && !((entry & (entry - 1)) == 0);
endmodule
