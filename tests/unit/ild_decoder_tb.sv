// Position decoder against the decoder vectors, at the tile window and at the full window
module ild_decoder_tb;

  localparam int FAST = 11;
  localparam int FULL = 15;
  localparam int SHOWN = 20;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_LONG = 2'd1;
  localparam logic [1:0] STATUS_INCOMPLETE = 2'd2;

  logic [8*FULL-1:0] window;
  logic [FULL-1:0] window_valid;

  logic [3:0] fast_length;
  logic [1:0] fast_status;
  logic [3:0] fast_predecode;
  logic [2:0] fast_imm_class;
  logic [3:0] full_length;
  logic [1:0] full_status;
  logic [3:0] full_predecode;
  logic [2:0] full_imm_class;

  int vectors;
  int failures;
  int status_count [2][3];

  ild_decoder #(
    .WINDOW(FAST)
  ) u_fast (
    .window(window[8*FAST-1:0]),
    .window_valid(window_valid[FAST-1:0]),
    .length(fast_length),
    .status(fast_status),
    .predecode(fast_predecode),
    .imm_class(fast_imm_class)
  );

  ild_decoder #(
    .WINDOW(FULL)
  ) u_full (
    .window(window),
    .window_valid(window_valid),
    .length(full_length),
    .status(full_status),
    .predecode(full_predecode),
    .imm_class(full_imm_class)
  );

  // Expected result of one vector for a window of w bytes, compared with one decoder
  task automatic check(input int w, input int line_number, input int need, input int final_length,
                       input logic [3:0] want_predecode, input logic [2:0] want_imm_class,
                       input logic [3:0] length, input logic [1:0] status, input logic [3:0] predecode,
                       input logic [2:0] imm_class);
    int decided;
    logic [1:0] want_status;
    logic good;

    decided = need < FULL ? need : FULL;
    want_status = STATUS_OK;
    for (int i = 0; i < decided && i < w; i++) begin
      if (!window_valid[i]) begin
        want_status = STATUS_INCOMPLETE;
      end
    end
    if (want_status == STATUS_OK && decided > w) begin
      want_status = STATUS_LONG;
    end

    // predecode is zero whenever no length is given
    if (want_status != STATUS_OK || need > FULL) begin
      want_predecode = 4'd0;
    end

    good = status == want_status && predecode == want_predecode;
    if (want_status == STATUS_OK) begin
      good = good && length == 4'(final_length) && imm_class == want_imm_class;
    end

    if (status != 2'd3) begin
      status_count[w == FAST ? 0 : 1][status] += 1;
    end
    if (!good) begin
      failures += 1;
      if (failures <= SHOWN) begin
        $display("line %0d window %0d: got status %0d length %0d predecode %h class %h", line_number, w, status,
                 length, predecode, imm_class);
        $display("  expected status %0d length %0d predecode %h class %h", want_status, final_length,
                 want_predecode, want_imm_class);
      end
    end
  endtask

  initial begin
    string path;
    string line;
    int file;
    int line_number;
    int fields;
    logic [8*FULL-1:0] text_bytes;
    logic [15:0] mask;
    int need;
    int final_length;
    logic [3:0] want_predecode;
    logic [2:0] want_imm_class;

    vectors = 0;
    failures = 0;
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < 3; s++) begin
        status_count[w][s] = 0;
      end
    end
    line_number = 0;
    window = '0;
    window_valid = '0;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/decoder_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $fatal(1, "no vector file");
    end

    // A continue in this loop skips the statements after it in the simulator, so comments are passed by an if
    while ($fgets(line, file) > 0) begin
      line_number += 1;
      if (line.len() > 1 && line[0] != "#") begin
        fields = $sscanf(line, "%h %h %d %d %h %h", text_bytes, mask, need, final_length, want_predecode,
                         want_imm_class);
        if (fields != 6 || mask[15] || need < 1 || need > 16 || final_length < 1 || final_length > 15) begin
          $display("BENCH FAIL %s line %0d cannot be read: %s", path, line_number, line);
          $fatal(1, "bad vector line");
        end

        // byte 0 comes first in the text, so it is the top byte of the number
        for (int i = 0; i < FULL; i++) begin
          window[8*i +: 8] = text_bytes[8*(FULL-1-i) +: 8];
        end
        window_valid = mask[FULL-1:0];
        #1;

        check(FAST, line_number, need, final_length, want_predecode, want_imm_class, fast_length, fast_status,
              fast_predecode, fast_imm_class);
        check(FULL, line_number, need, final_length, want_predecode, want_imm_class, full_length, full_status,
              full_predecode, full_imm_class);
        vectors += 1;
      end
    end
    $fclose(file);

    $display("window %0d: %0d OK, %0d LONG, %0d INCOMPLETE", FAST, status_count[0][0], status_count[0][1],
             status_count[0][2]);
    $display("window %0d: %0d OK, %0d LONG, %0d INCOMPLETE", FULL, status_count[1][0], status_count[1][1],
             status_count[1][2]);
    $display("vectors: %0d", vectors);
    $display("checks: %0d passed, %0d failed", 2 * vectors - failures, failures);
    if (vectors == 0) begin
      $display("BENCH FAIL no vectors in %s", path);
      $fatal(1, "empty vector file");
    end else if (failures != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "decoder mismatches");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
