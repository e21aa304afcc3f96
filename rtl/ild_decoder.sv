// The decoder gives the length of the 64-bit mode instruction that starts at byte 0 of a window of WINDOW
// bytes (8 to 15). Every byte is classified at once through the opcode tables, and every byte is decoded as
// if it were the first byte after the prefixes, while a priority encoder finds where the prefixes end. A
// one-hot mux then picks that byte's decode, and only the size changes of 66, 67 and REX.W remain after it.
// In a tile the decodes of a byte are alike in all the decoders that reach far enough past it, so synthesis
// shares them.
module ild_decoder #(
  parameter int WINDOW = 11
) (
  input  logic [8*WINDOW-1:0] window,
  input  logic [WINDOW-1:0]   window_valid,
  output logic [3:0]          length,
  output logic [1:0]          status,
  output logic [3:0]          predecode,
  output logic [2:0]          imm_class
);

  localparam int SPAN = 7;
  localparam int LIMIT = 15;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_LONG = 2'd1;
  localparam logic [1:0] STATUS_INCOMPLETE = 2'd2;

  typedef enum logic [2:0] {
    IMM_NONE,
    IMM_BYTE,
    IMM_WORD,
    IMM_ENTER,
    IMM_REL32,
    IMM_Z,
    IMM_V,
    IMM_MOFFS
  } imm_kind_t;

  // what a byte means in each place it can take
  typedef struct packed {
    logic escape;
    logic vex2;
    logic vex3;
    logic evex;
    logic escape_38;
    logic escape_3a;
    logic [1:0] map_field;
    logic one_modrm;
    imm_kind_t one_kind;
    logic one_group_byte;
    logic one_group_z;
    logic one_test_byte;
    logic one_test_z;
    logic one_branch;
    logic xbegin;
    logic two_modrm;
    logic two_imm8;
    logic two_rel32;
    logic two_control_move;
    logic vector_modrm;
    logic vector_imm8;
    logic modrm_sib;
    logic modrm_disp8;
    logic modrm_disp32;
    logic modrm_sib_disp32;
    logic modrm_reg_low;
    logic modrm_reg_zero_or_f8;
    logic sib_base5;
  } byte_class_t;

  // one-byte map tables
  function automatic logic one_byte_modrm(input logic [7:0] opcode);
    case (opcode) inside
      [8'h00:8'h03], [8'h08:8'h0B], [8'h10:8'h13], [8'h18:8'h1B],
      [8'h20:8'h23], [8'h28:8'h2B], [8'h30:8'h33], [8'h38:8'h3B],
      8'h63, 8'h69, 8'h6B, 8'h80, 8'h81, 8'h83, [8'h84:8'h8F],
      8'hC0, 8'hC1, 8'hC6, 8'hC7, [8'hD0:8'hD3], [8'hD8:8'hDF],
      8'hF6, 8'hF7, 8'hFE, 8'hFF:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // C6, C7, F6 and F7 take their immediate from the ModRM, below
  function automatic imm_kind_t one_byte_immediate(input logic [7:0] opcode);
    case (opcode) inside
      8'h04, 8'h0C, 8'h14, 8'h1C, 8'h24, 8'h2C, 8'h34, 8'h3C,
      8'h6A, 8'h6B, [8'h70:8'h7F], 8'h80, 8'h83, 8'hA8, [8'hB0:8'hB7],
      8'hC0, 8'hC1, 8'hCD, [8'hE0:8'hE7], 8'hEB:
        return IMM_BYTE;
      8'h05, 8'h0D, 8'h15, 8'h1D, 8'h25, 8'h2D, 8'h35, 8'h3D,
      8'h68, 8'h69, 8'h81, 8'hA9:
        return IMM_Z;
      [8'hA0:8'hA3]:
        return IMM_MOFFS;
      [8'hB8:8'hBF]:
        return IMM_V;
      8'hC2, 8'hCA:
        return IMM_WORD;
      8'hC8:
        return IMM_ENTER;
      8'hE8, 8'hE9:
        return IMM_REL32;
      default:
        return IMM_NONE;
    endcase
  endfunction

  function automatic logic one_byte_branch(input logic [7:0] opcode);
    case (opcode) inside
      [8'h70:8'h7F], [8'hE0:8'hE3], 8'hE8, 8'hE9, 8'hEB:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // map 0F tables
  function automatic logic two_byte_modrm(input logic [7:0] opcode);
    case (opcode) inside
      8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0B, 8'h0E, [8'h30:8'h37], 8'h77, [8'h80:8'h8F],
      8'hA0, 8'hA1, 8'hA2, 8'hA8, 8'hA9, 8'hAA, [8'hC8:8'hCF]:
        return 1'b0;
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic logic two_byte_imm8(input logic [7:0] opcode);
    case (opcode) inside
      8'h0F, [8'h70:8'h73], 8'hA4, 8'hAC, 8'hBA, 8'hC2, 8'hC4, 8'hC5, 8'hC6:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // VEX and EVEX in map 0F
  function automatic logic vector_imm8(input logic [7:0] opcode);
    case (opcode) inside
      [8'h70:8'h73], 8'hC2, 8'hC4, 8'hC5, 8'hC6:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // what an instruction gives from its first byte after the prefixes, as if it had no prefixes
  typedef struct packed {
    logic [SPAN:1] need;
    logic disp8;
    logic disp32;
    logic [4:0] imm_fixed;
    logic iz;
    logic iv;
    logic moffs;
    logic branch;
    logic modrm;
    logic [1:0] map;
  } start_t;

  // The immediate of iz, iv and moffs depends on the prefixes, so imm_fixed covers only the other kinds
  function automatic start_t decode_start(input byte_class_t [SPAN-1:0] code);
    start_t result;
    logic form_one;
    logic form_0f;
    logic form_0f38;
    logic form_0f3a;
    logic form_vex2;
    logic form_vex3;
    logic form_evex;
    logic [1:0] vector_map;
    logic [5:1] modrm_place;
    logic [5:1] modrm_at;
    logic [5:1] sib_at;
    logic [5:1] disp8_at;
    logic [5:1] disp32_at;
    logic group_byte;
    logic group_z;
    imm_kind_t kind;

    // encoding form
    form_0f38 = code[0].escape && code[1].escape_38;
    form_0f3a = code[0].escape && code[1].escape_3a;
    form_0f = code[0].escape && !code[1].escape_38 && !code[1].escape_3a;
    form_vex2 = code[0].vex2;
    form_vex3 = code[0].vex3;
    form_evex = code[0].evex;
    form_one = !code[0].escape && !code[0].vex2 && !code[0].vex3 && !code[0].evex;

    // map fields 0 and 4..31 decode as map 0F
    vector_map = code[1].map_field == 2'd0 ? 2'd1 : code[1].map_field;

    modrm_place[1] = form_one;
    modrm_place[2] = form_0f;
    modrm_place[3] = form_0f38 || form_0f3a || form_vex2;
    modrm_place[4] = form_vex3;
    modrm_place[5] = form_evex;

    // ModRM, SIB and displacement
    modrm_at[1] = code[0].one_modrm;
    modrm_at[2] = code[1].two_modrm;
    modrm_at[3] = !form_vex2 || code[2].vector_modrm;
    modrm_at[4] = vector_map != 2'd1 || code[3].vector_modrm;
    modrm_at[5] = 1'b1;
    for (int m = 1; m <= 5; m++) begin
      sib_at[m] = modrm_at[m] && code[m].modrm_sib;
      disp8_at[m] = modrm_at[m] && code[m].modrm_disp8;
      disp32_at[m] = modrm_at[m] && (code[m].modrm_disp32 || (code[m].modrm_sib_disp32 && code[m+1].sib_base5));
    end

    // MOV to and from control and debug registers ignores mod, so nothing follows the ModRM
    if (code[1].two_control_move) begin
      sib_at[2] = 1'b0;
      disp8_at[2] = 1'b0;
      disp32_at[2] = 1'b0;
    end

    result.need = '0;
    for (int m = 1; m <= 5; m++) begin
      result.need[m] = result.need[m] || (modrm_place[m] && !modrm_at[m]);
      result.need[m+1] = result.need[m+1] || (modrm_place[m] && modrm_at[m] && !sib_at[m]);
      result.need[m+2] = result.need[m+2] || (modrm_place[m] && sib_at[m]);
    end

    result.disp8 = |(modrm_place & disp8_at);
    result.disp32 = |(modrm_place & disp32_at);

    // immediate
    group_byte = (code[0].one_group_byte && code[1].modrm_reg_zero_or_f8)
              || (code[0].one_test_byte && code[1].modrm_reg_low);
    group_z = (code[0].one_group_z && code[1].modrm_reg_zero_or_f8)
           || (code[0].one_test_z && code[1].modrm_reg_low);

    kind = form_one ? code[0].one_kind : IMM_NONE;
    if (form_one && group_byte) begin
      kind = IMM_BYTE;
    end
    if (form_one && group_z) begin
      kind = IMM_Z;
    end

    unique case (kind)
      IMM_BYTE:
        result.imm_fixed = 5'd1;
      IMM_WORD:
        result.imm_fixed = 5'd2;
      IMM_ENTER:
        result.imm_fixed = 5'd3;
      IMM_REL32:
        result.imm_fixed = 5'd4;
      default:
        result.imm_fixed = 5'd0;
    endcase
    result.imm_fixed |= form_0f && code[1].two_rel32 ? 5'd4 : 5'd0;
    result.imm_fixed |= form_0f && code[1].two_imm8 ? 5'd1 : 5'd0;
    result.imm_fixed |= form_0f3a ? 5'd1 : 5'd0;
    result.imm_fixed |= form_vex2 && code[2].vector_imm8 ? 5'd1 : 5'd0;
    result.imm_fixed |= form_vex3 && (vector_map == 2'd3 || (vector_map == 2'd1 && code[3].vector_imm8)) ? 5'd1 : 5'd0;
    result.imm_fixed |= form_evex && (vector_map == 2'd3 || (vector_map == 2'd1 && code[4].vector_imm8)) ? 5'd1 : 5'd0;

    result.iz = kind == IMM_Z;
    result.iv = kind == IMM_V;
    result.moffs = kind == IMM_MOFFS;

    // predecode
    result.branch = (form_one && code[0].one_branch)
                 || (form_one && code[0].one_group_z && code[1].xbegin)
                 || (form_0f && code[1].two_rel32);
    result.modrm = |(modrm_place & modrm_at);
    result.map = '0;
    result.map |= form_0f || form_vex2 ? 2'd1 : 2'd0;
    result.map |= form_0f38 ? 2'd2 : 2'd0;
    result.map |= form_0f3a ? 2'd3 : 2'd0;
    result.map |= form_vex3 || form_evex ? vector_map : 2'd0;
    return result;
  endfunction

  logic [7:0] bytes [WINDOW];
  logic [WINDOW-1:0] prefix;
  logic [WINDOW-1:0] rex_w;
  logic [WINDOW-1:0] operand_size;
  logic [WINDOW-1:0] address_size;
  logic [WINDOW-1:0] in_run;
  logic [WINDOW:0] run_end;
  logic run_open;
  logic run_invalid;
  logic [WINDOW-1:0] operand_before;
  logic [WINDOW-1:0] address_before;
  logic [WINDOW-1:0] rex_w_before;
  logic operand_seen;
  logic address_seen;
  logic rex_w_seen;
  byte_class_t byte_class [WINDOW];

  byte_class_t [SPAN-1:0] follow [WINDOW];
  start_t start [WINDOW];
  logic [5:0] start_end [WINDOW];
  logic [4:0] start_imm [WINDOW];
  logic [5:0] start_total [WINDOW];
  logic [WINDOW-1:0] start_over;
  logic [3:0] start_length [WINDOW];
  logic [SPAN-1:0] start_needed [WINDOW];
  logic [WINDOW-1:0] start_beyond;
  logic [WINDOW-1:0] start_bad;

  start_t chosen;
  logic over_long;
  logic beyond_window;
  logic incomplete;

  // byte classes
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      bytes[i] = window[8*i +: 8];
      rex_w[i] = bytes[i][7:3] == 5'b01001;
      operand_size[i] = bytes[i] == 8'h66;
      address_size[i] = bytes[i] == 8'h67;
      unique case (bytes[i]) inside
        [8'h40:8'h4F], 8'h26, 8'h2E, 8'h36, 8'h3E, 8'h64, 8'h65, 8'h66, 8'h67, 8'hF0, 8'hF2, 8'hF3:
          prefix[i] = 1'b1;
        default:
          prefix[i] = 1'b0;
      endcase
    end

    for (int i = 0; i < WINDOW; i++) begin
      byte_class[i].escape = bytes[i] == 8'h0F;
      byte_class[i].vex2 = bytes[i] == 8'hC5;
      byte_class[i].vex3 = bytes[i] == 8'hC4;
      byte_class[i].evex = bytes[i] == 8'h62;
      byte_class[i].escape_38 = bytes[i] == 8'h38;
      byte_class[i].escape_3a = bytes[i] == 8'h3A;
      byte_class[i].map_field = bytes[i][1:0];

      byte_class[i].one_modrm = one_byte_modrm(bytes[i]);
      byte_class[i].one_kind = one_byte_immediate(bytes[i]);
      byte_class[i].one_group_byte = bytes[i] == 8'hC6;
      byte_class[i].one_group_z = bytes[i] == 8'hC7;
      byte_class[i].one_test_byte = bytes[i] == 8'hF6;
      byte_class[i].one_test_z = bytes[i] == 8'hF7;
      byte_class[i].one_branch = one_byte_branch(bytes[i]);
      byte_class[i].xbegin = bytes[i] == 8'hF8;

      byte_class[i].two_modrm = two_byte_modrm(bytes[i]);
      byte_class[i].two_imm8 = two_byte_imm8(bytes[i]);
      byte_class[i].two_rel32 = bytes[i][7:4] == 4'h8;
      byte_class[i].two_control_move = bytes[i][7:2] == 6'b001000;

      byte_class[i].vector_modrm = bytes[i] != 8'h77;
      byte_class[i].vector_imm8 = vector_imm8(bytes[i]);

      byte_class[i].modrm_sib = bytes[i][7:6] != 2'd3 && bytes[i][2:0] == 3'd4;
      byte_class[i].modrm_disp8 = bytes[i][7:6] == 2'd1;
      byte_class[i].modrm_disp32 = bytes[i][7:6] == 2'd2 || (bytes[i][7:6] == 2'd0 && bytes[i][2:0] == 3'd5);
      byte_class[i].modrm_sib_disp32 = bytes[i][7:6] == 2'd0 && bytes[i][2:0] == 3'd4;
      byte_class[i].modrm_reg_low = bytes[i][5:4] == 2'b00;
      byte_class[i].modrm_reg_zero_or_f8 = bytes[i][5:3] == 3'd0 || bytes[i] == 8'hF8;
      byte_class[i].sib_base5 = bytes[i][2:0] == 3'd5;
    end
  end

  // every byte as the first after the prefixes
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      follow[i] = '0;
      for (int j = 0; j < SPAN && i + j < WINDOW; j++) begin
        follow[i][j] = byte_class[i+j];
      end
      start[i] = decode_start(follow[i]);

      // The run length is the candidate's own place, so it joins the count of deciding bytes and the
      // displacement as a constant of one encoder
      start_end[i] = '0;
      for (int n = 1; n <= SPAN; n++) begin
        start_end[i] |= start[i].need[n] && !start[i].disp8 && !start[i].disp32 ? 6'(i + n) : 6'd0;
        start_end[i] |= start[i].need[n] && start[i].disp8 ? 6'(i + n + 1) : 6'd0;
        start_end[i] |= start[i].need[n] && start[i].disp32 ? 6'(i + n + 4) : 6'd0;
      end

      // Only prefixes stand before a candidate that is chosen, so its prefix effects are known here
      if ((start[i].iz || start[i].iv) && operand_before[i] && !rex_w_before[i]) begin
        start_imm[i] = 5'd2;
      end else if (start[i].iv && rex_w_before[i]) begin
        start_imm[i] = 5'd8;
      end else if (start[i].iz || start[i].iv || (start[i].moffs && address_before[i])) begin
        start_imm[i] = 5'd4;
      end else if (start[i].moffs) begin
        start_imm[i] = 5'd8;
      end else begin
        start_imm[i] = start[i].imm_fixed;
      end
      start_total[i] = start_end[i] + 6'(start_imm[i]);
      start_over[i] = start_total[i] > 6'(LIMIT);
      start_length[i] = start_over[i] ? 4'(LIMIT) : start_total[i][3:0];

      start_beyond[i] = 1'b0;
      for (int n = 1; n <= SPAN; n++) begin
        start_beyond[i] |= start[i].need[n] && i + n > WINDOW;
      end

      start_bad[i] = 1'b0;
      for (int j = 0; j < SPAN; j++) begin
        start_needed[i][j] = |(start[i].need >> j);
      end
      for (int j = 0; j < SPAN && i + j < WINDOW; j++) begin
        start_bad[i] |= start_needed[i][j] && !window_valid[i+j];
      end
    end
  end

  // prefix run
  always_comb begin
    run_open = 1'b1;
    for (int i = 0; i < WINDOW; i++) begin
      run_end[i] = run_open && !prefix[i];
      run_open = run_open && prefix[i];
      in_run[i] = run_open;
    end
    run_end[WINDOW] = run_open;

    run_invalid = 1'b0;
    for (int i = 0; i < WINDOW; i++) begin
      run_invalid |= in_run[i] && !window_valid[i];
    end

    // REX counts only directly before the opcode
    operand_seen = 1'b0;
    address_seen = 1'b0;
    rex_w_seen = 1'b0;
    for (int i = 0; i < WINDOW; i++) begin
      operand_before[i] = operand_seen;
      address_before[i] = address_seen;
      rex_w_before[i] = rex_w_seen;
      operand_seen = operand_seen || operand_size[i];
      address_seen = address_seen || address_size[i];
      rex_w_seen = rex_w[i];
    end
  end

  // decode of the first byte after the prefixes
  always_comb begin
    chosen = '0;
    length = run_end[WINDOW] ? 4'(WINDOW) : 4'd0;
    over_long = 1'b0;
    beyond_window = run_end[WINDOW];
    incomplete = run_invalid;
    for (int i = 0; i < WINDOW; i++) begin
      chosen |= run_end[i] ? start[i] : '0;
      length |= run_end[i] ? start_length[i] : 4'd0;
      over_long |= run_end[i] && start_over[i];
      beyond_window |= run_end[i] && start_beyond[i];
      incomplete |= run_end[i] && start_bad[i];
    end
  end

  // status
  always_comb begin
    // A byte beyond the window makes LONG, or the over-long 15 when the window is the full 15 bytes
    if (incomplete) begin
      status = STATUS_INCOMPLETE;
    end else if (beyond_window && WINDOW < LIMIT) begin
      status = STATUS_LONG;
    end else begin
      status = STATUS_OK;
    end

    if (incomplete || beyond_window || over_long) begin
      predecode = '0;
    end else begin
      predecode = {chosen.branch, chosen.modrm, chosen.map};
    end
    imm_class = beyond_window ? 3'd0 : {chosen.moffs, chosen.iv, chosen.iz};
  end

endmodule
