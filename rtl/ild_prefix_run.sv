// Prefix run over the 15 bytes from one position, for the resolution of long positions. The run length
// leaves one-hot (bit k: k prefix bytes, none for a run of 0), because it only selects the entry after the run.
module ild_prefix_run (
  input  logic [8*15-1:0] window,
  input  logic [14:0]     window_valid,
  output logic [15:1]     run_end,
  output logic            operand_size,
  output logic            address_size,
  output logic            rex_w,
  output logic            hit_invalid
);

  localparam int LIMIT = 15;

  logic [7:0] bytes [LIMIT];
  logic [LIMIT-1:0] prefix;
  logic [LIMIT-1:0] in_run;
  logic [LIMIT:0] ends;
  logic run_open;

  // An invalid byte ends the run, because what follows it is not known yet
  always_comb begin
    for (int i = 0; i < LIMIT; i++) begin
      bytes[i] = window[8*i +: 8];
      unique case (bytes[i]) inside
        [8'h40:8'h4F], 8'h26, 8'h2E, 8'h36, 8'h3E, 8'h64, 8'h65, 8'h66, 8'h67, 8'hF0, 8'hF2, 8'hF3:
          prefix[i] = window_valid[i];
        default:
          prefix[i] = 1'b0;
      endcase
    end

    run_open = 1'b1;
    for (int i = 0; i < LIMIT; i++) begin
      ends[i] = run_open && !prefix[i];
      run_open = run_open && prefix[i];
      in_run[i] = run_open;
    end
    ends[LIMIT] = run_open;
  end

  always_comb begin
    run_end = ends[LIMIT:1];

    operand_size = 1'b0;
    address_size = 1'b0;
    for (int i = 0; i < LIMIT; i++) begin
      operand_size |= in_run[i] && bytes[i] == 8'h66;
      address_size |= in_run[i] && bytes[i] == 8'h67;
    end

    rex_w = 1'b0;
    hit_invalid = 1'b0;
    for (int i = 1; i <= LIMIT; i++) begin
      rex_w |= ends[i] && bytes[i-1][7:3] == 5'b01001;
    end
    for (int i = 0; i < LIMIT; i++) begin
      hit_invalid |= ends[i] && !window_valid[i];
    end
  end

endmodule
