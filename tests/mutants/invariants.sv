// Invariants behind two mutants of the sign-off draw that no run can catch

// A start block never waits in stage 5 with known_stop set, so resolver_waiting needs no !start5
module ild_control_invariant (
  input logic clk,
  input logic valid5,
  input logic start5,
  input logic known_stop
);
  always @(posedge clk) begin
    if (valid5 && start5 && known_stop) begin
      $error("INVARIANT start block in stage 5 with known_stop set");
    end
  end
endmodule

// The known entry holds at most one bit whenever the verifier loads it
module ild_verifier_invariant (
  input logic        clk,
  input logic        load,
  input logic [15:0] known
);
  always @(posedge clk) begin
    if (load && !$onehot0(known)) begin
      $error("INVARIANT known entry %h has more than one bit at load", known);
    end
  end
endmodule

bind ild_control ild_control_invariant u_control_invariant (
  .clk(clk),
  .valid5(valid5),
  .start5(start5),
  .known_stop(known_stop)
);

bind ild_verifier ild_verifier_invariant u_verifier_invariant (
  .clk(clk),
  .load(load),
  .known(known)
);
