// Invariants behind two mutants of the sign-off draw that no run can catch

// No block in stage 5 finds the stop flag set: the resolver is done before a continuing block leaves
// stage 4, and a start block clears the flag as it enters
module ild_stop_invariant (
  input logic clk,
  input logic valid5,
  input logic known_stop
);
  always @(posedge clk) begin
    if (valid5 && known_stop) begin
      $error("INVARIANT block in stage 5 with known_stop set");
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

bind ild_top ild_stop_invariant u_stop_invariant (
  .clk(clk),
  .valid5(valid5),
  .known_stop(known_stop)
);

bind ild_verifier ild_verifier_invariant u_verifier_invariant (
  .clk(clk),
  .load(load),
  .known(known)
);
