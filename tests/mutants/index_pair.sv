// The control and the predictor as wired in the top, original beside mutant, for the proof of mutant 8

// Clock gate read as an enable: the proof's copies of the RTL clock every gated register on clk and load
// it when this output is high, which is what the latch-based gate gives in one cycle
module ild_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
  assign gated_clk = enable || scan_en;
endmodule

// The mutant's table is the original's with entry i at i ^ FLIP. An index in stage 5 or 6 carries the
// flip only once a block has loaded it, because the index registers have no reset.
module ild_index_pair #(
  parameter logic [7:0] FLIP = 8'h02
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        a_valid,
  input  logic [63:6] a_addr,
  input  logic [5:0]  a_entry,
  input  logic        a_start,
  input  logic        mismatch,
  input  logic        skid_valid,
  input  logic        predictor_enable,
  input  logic [14:0] upper,
  output logic        differ,
  output logic        related,
  output logic        identical
);

  // Scan enable is held low. A shift opens every gate, so stage 6 could take a stale index from an
  // empty stage 5 behind a valid block and write the same entry number in both tables.
  localparam logic SCAN_EN = 1'b0;

  typedef struct packed {
    logic        clear;
    logic        move;
    logic        load_b;
    logic        load_d;
    logic        load_t;
    logic        load_5;
    logic        load_6;
    logic        take;
    logic        mismatch_pending;
    logic        valid2;
    logic        valid3;
    logic        valid4;
    logic        valid5;
    logic        valid6;
    logic [5:0]  entry4;
    logic        start4;
    logic [5:0]  entry5;
    logic        start5;
    logic [63:6] addr6;
    logic        start6;
  } outputs_t;

  outputs_t   original;
  outputs_t   mutant;
  logic [4:0] original_guess;
  logic [4:0] mutant_guess;
  logic [7:0] original_index4;
  logic [7:0] original_index6;
  logic [7:0] mutant_index4;
  logic [7:0] mutant_index6;

  // original
  ild_control u_original_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(SCAN_EN),
    .flush(flush),
    .clear(original.clear),
    .a_valid(a_valid),
    .a_addr(a_addr),
    .a_entry(a_entry),
    .a_start(a_start),
    .mismatch(mismatch),
    .skid_valid(skid_valid),
    .move(original.move),
    .load_b(original.load_b),
    .load_d(original.load_d),
    .load_t(original.load_t),
    .load_5(original.load_5),
    .load_6(original.load_6),
    .take(original.take),
    .mismatch_pending(original.mismatch_pending),
    .valid2(original.valid2),
    .valid3(original.valid3),
    .valid4(original.valid4),
    .valid5(original.valid5),
    .valid6(original.valid6),
    .entry4(original.entry4),
    .start4(original.start4),
    .index4(original_index4),
    .entry5(original.entry5),
    .start5(original.start5),
    .addr6(original.addr6),
    .start6(original.start6),
    .index6(original_index6)
  );

  ild_predictor u_original_predictor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(SCAN_EN),
    .enable(predictor_enable),
    .load(original.load_5),
    .read_index(original_index4),
    .start(original.start4),
    .start_entry(original.entry4),
    .guess(original_guess),
    .write(original.take && mismatch),
    .write_index(original_index6),
    .write_upper(upper)
  );

  // mutant
  ild_control_mutant u_mutant_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(SCAN_EN),
    .flush(flush),
    .clear(mutant.clear),
    .a_valid(a_valid),
    .a_addr(a_addr),
    .a_entry(a_entry),
    .a_start(a_start),
    .mismatch(mismatch),
    .skid_valid(skid_valid),
    .move(mutant.move),
    .load_b(mutant.load_b),
    .load_d(mutant.load_d),
    .load_t(mutant.load_t),
    .load_5(mutant.load_5),
    .load_6(mutant.load_6),
    .take(mutant.take),
    .mismatch_pending(mutant.mismatch_pending),
    .valid2(mutant.valid2),
    .valid3(mutant.valid3),
    .valid4(mutant.valid4),
    .valid5(mutant.valid5),
    .valid6(mutant.valid6),
    .entry4(mutant.entry4),
    .start4(mutant.start4),
    .index4(mutant_index4),
    .entry5(mutant.entry5),
    .start5(mutant.start5),
    .addr6(mutant.addr6),
    .start6(mutant.start6),
    .index6(mutant_index6)
  );

  ild_predictor u_mutant_predictor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(SCAN_EN),
    .enable(predictor_enable),
    .load(mutant.load_5),
    .read_index(mutant_index4),
    .start(mutant.start4),
    .start_entry(mutant.entry4),
    .guess(mutant_guess),
    .write(mutant.take && mismatch),
    .write_index(mutant_index6),
    .write_upper(upper)
  );

  // The top reads the guess only as a block leaves stage 5 (the verifier's load and cluster 1's leave).
  // A reset that meets a block in stage 4 loads a guess from the old table, at a different entry in
  // each, and clears stage 5.
  assign differ = original != mutant || (original.valid5 && original_guess != mutant_guess);

  // state of both sides
  logic        same_control;
  logic        same_guess;
  logic        same_indices;
  logic        flipped_indices;
  logic [255:0] same_entries;
  logic [255:0] flipped_entries;

  assign same_control =
    u_original_control.flushing == u_mutant_control.flushing &&
    u_original_control.valid2 == u_mutant_control.valid2 &&
    u_original_control.valid3 == u_mutant_control.valid3 &&
    u_original_control.valid4 == u_mutant_control.valid4 &&
    u_original_control.valid5 == u_mutant_control.valid5 &&
    u_original_control.valid6 == u_mutant_control.valid6 &&
    u_original_control.addr2 == u_mutant_control.addr2 &&
    u_original_control.entry2 == u_mutant_control.entry2 &&
    u_original_control.start2 == u_mutant_control.start2 &&
    u_original_control.addr3 == u_mutant_control.addr3 &&
    u_original_control.entry3 == u_mutant_control.entry3 &&
    u_original_control.start3 == u_mutant_control.start3 &&
    u_original_control.addr4 == u_mutant_control.addr4 &&
    u_original_control.entry4 == u_mutant_control.entry4 &&
    u_original_control.start4 == u_mutant_control.start4 &&
    u_original_control.addr5 == u_mutant_control.addr5 &&
    u_original_control.entry5 == u_mutant_control.entry5 &&
    u_original_control.start5 == u_mutant_control.start5 &&
    u_original_control.addr6 == u_mutant_control.addr6 &&
    u_original_control.start6 == u_mutant_control.start6;

  assign same_guess = original_guess == mutant_guess;

  assign same_indices =
    u_original_control.index5 == u_mutant_control.index5 &&
    u_original_control.index6 == u_mutant_control.index6;

  assign flipped_indices =
    (!u_original_control.valid5 || u_original_control.index5 == (u_mutant_control.index5 ^ FLIP)) &&
    (!u_original_control.valid6 || u_original_control.index6 == (u_mutant_control.index6 ^ FLIP));

  for (genvar i = 0; i < 256; i++) begin : g_entry
    assign same_entries[i] =
      u_original_predictor.g_entry[i].value == u_mutant_predictor.g_entry[i].value;
    assign flipped_entries[i] =
      u_original_predictor.g_entry[i].value == u_mutant_predictor.g_entry[i ^ FLIP].value;
  end

  assign identical = same_control && same_guess && same_indices && &same_entries;
  assign related = same_control && (!original.valid5 || same_guess) && flipped_indices
    && &flipped_entries;

endmodule
