// Testbench model of the instruction length decoder
package ild_tb_pkg;

  localparam int FAST_LIMIT = 15;
  localparam int MAX_LENGTH = 15;
  localparam int LOOKAHEAD_BYTES = 14;
  localparam int BLOCK_BYTES = 64;
  localparam int PREDICTOR_ENTRIES = 256;

  typedef enum int {DECODE_OK, DECODE_LONG, DECODE_INCOMPLETE} decode_status_t;

  typedef struct {
    decode_status_t status;
    int length;
    logic [3:0] predecode;
  } decode_result_t;

  typedef logic [7:0] window_t [MAX_LENGTH];

  typedef enum int {NEED_READY, NEED_OVERLONG, NEED_INCOMPLETE, NEED_LONG} need_t;

  // Byte lists

  function automatic bit is_legacy_prefix(logic [7:0] value);
    case (value)
      8'hF0, 8'hF2, 8'hF3, 8'h2E, 8'h36, 8'h3E, 8'h26, 8'h64, 8'h65, 8'h66, 8'h67: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_rex(logic [7:0] value);
    return value[7:4] == 4'h4;
  endfunction

  function automatic bit is_prefix(logic [7:0] value);
    return is_legacy_prefix(value) || is_rex(value);
  endfunction

  function automatic bit one_byte_has_modrm(logic [7:0] opcode);
    if (opcode <= 8'h3F) return opcode[2] == 1'b0;
    case (opcode)
      8'h63, 8'h69, 8'h6B, 8'h80, 8'h81, 8'h83, 8'hC0, 8'hC1, 8'hC6, 8'hC7,
      8'hD0, 8'hD1, 8'hD2, 8'hD3, 8'hF6, 8'hF7, 8'hFE, 8'hFF: return 1;
      default: return opcode inside {[8'h84:8'h8F], [8'hD8:8'hDF]};
    endcase
  endfunction

  function automatic bit map0f_has_modrm(logic [7:0] opcode);
    case (opcode)
      8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0B, 8'h0E, 8'h77, 8'hA0, 8'hA1, 8'hA2,
      8'hA8, 8'hA9, 8'hAA: return 0;
      default: return !(opcode inside {[8'h30:8'h37], [8'h80:8'h8F], [8'hC8:8'hCF]});
    endcase
  endfunction

  function automatic bit map0f_has_imm8(logic [7:0] opcode);
    return opcode inside {[8'h70:8'h73], 8'hA4, 8'hAC, 8'hBA, 8'hC2, 8'hC4, 8'hC5, 8'hC6};
  endfunction

  function automatic bit one_byte_has_imm8(logic [7:0] opcode);
    return opcode inside {8'h04, 8'h0C, 8'h14, 8'h1C, 8'h24, 8'h2C, 8'h34, 8'h3C, 8'h6A, 8'h6B,
                          [8'h70:8'h7F], 8'h80, 8'h83, 8'hA8, [8'hB0:8'hB7], 8'hC0, 8'hC1,
                          8'hCD, [8'hE0:8'hE7], 8'hEB};
  endfunction

  function automatic bit one_byte_has_iz(logic [7:0] opcode);
    return opcode inside {8'h05, 8'h0D, 8'h15, 8'h1D, 8'h25, 8'h2D, 8'h35, 8'h3D, 8'h68, 8'h69,
                          8'h81, 8'hA9};
  endfunction

  function automatic bit one_byte_is_branch(logic [7:0] opcode);
    return opcode inside {[8'h70:8'h7F], [8'hE0:8'hE3], 8'hE8, 8'hE9, 8'hEB};
  endfunction

  // Length function

  function automatic need_t need_byte(int index, int valid_count, int window);
    if (index >= MAX_LENGTH) return NEED_OVERLONG;
    if (index >= valid_count) return NEED_INCOMPLETE;
    if (index >= window) return NEED_LONG;
    return NEED_READY;
  endfunction

  function automatic decode_result_t undecided(need_t need);
    decode_result_t result;
    result.length = 0;
    result.predecode = 4'd0;
    case (need)
      NEED_OVERLONG: begin
        result.status = DECODE_OK;
        result.length = MAX_LENGTH;
      end
      NEED_INCOMPLETE: result.status = DECODE_INCOMPLETE;
      default: result.status = DECODE_LONG;
    endcase
    return result;
  endfunction

  // Decodes the instruction at bytes[0] with a decoder of the given window.
  // Bytes from valid_count on have not arrived.
  function automatic decode_result_t decode_instruction(window_t bytes, int valid_count, int window);
    /*verilator no_inline_task*/
    decode_result_t result;
    need_t need;
    int index;
    int payload;
    int displacement;
    int immediate;
    int length;
    bit operand_size;
    bit address_size;
    bit rex_last;
    bit rex_w;
    bit has_modrm;
    bit relative;
    bit vector;
    logic [1:0] map;
    logic [7:0] lead;
    logic [7:0] opcode;
    logic [7:0] modrm;
    logic [7:0] sib;
    logic [1:0] mod;

    index = 0;
    operand_size = 0;
    address_size = 0;
    rex_last = 0;
    rex_w = 0;

    // prefixes
    forever begin
      need = need_byte(index, valid_count, window);
      if (need != NEED_READY) return undecided(need);
      if (is_legacy_prefix(bytes[index])) begin
        if (bytes[index] == 8'h66) operand_size = 1;
        if (bytes[index] == 8'h67) address_size = 1;
        rex_last = 0;
      end else if (is_rex(bytes[index])) begin
        rex_last = 1;
        rex_w = bytes[index][3];
      end else begin
        break;
      end
      index++;
    end
    rex_w = rex_last && rex_w;

    // opcode and map
    lead = bytes[index];
    vector = 0;
    relative = 0;
    immediate = 0;
    if (lead == 8'hC5 || lead == 8'hC4 || lead == 8'h62) begin
      payload = (lead == 8'hC5) ? 1 : (lead == 8'hC4) ? 2 : 3;
      for (int k = 1; k <= payload + 1; k++) begin
        need = need_byte(index + k, valid_count, window);
        if (need != NEED_READY) return undecided(need);
      end
      if (lead == 8'hC5) map = 2'd1;
      else map = (bytes[index + 1][1:0] == 2'd0) ? 2'd1 : bytes[index + 1][1:0];
      opcode = bytes[index + payload + 1];
      index = index + payload + 2;
      vector = 1;
      has_modrm = !(lead != 8'h62 && map == 2'd1 && opcode == 8'h77);
      if (map == 2'd3) immediate = 1;
      if (map == 2'd1 && opcode inside {[8'h70:8'h73], 8'hC2, 8'hC4, 8'hC5, 8'hC6}) immediate = 1;
    end else if (lead == 8'h0F) begin
      need = need_byte(index + 1, valid_count, window);
      if (need != NEED_READY) return undecided(need);
      opcode = bytes[index + 1];
      if (opcode == 8'h38 || opcode == 8'h3A) begin
        need = need_byte(index + 2, valid_count, window);
        if (need != NEED_READY) return undecided(need);
        map = (opcode == 8'h38) ? 2'd2 : 2'd3;
        immediate = (opcode == 8'h3A) ? 1 : 0;
        opcode = bytes[index + 2];
        has_modrm = 1;
        index = index + 3;
      end else begin
        map = 2'd1;
        index = index + 2;
        if (opcode == 8'h0F) begin
          has_modrm = 1;
          immediate = 1;
        end else if (opcode inside {[8'h80:8'h8F]}) begin
          has_modrm = 0;
          immediate = 4;
          relative = 1;
        end else begin
          has_modrm = map0f_has_modrm(opcode);
          immediate = map0f_has_imm8(opcode) ? 1 : 0;
        end
      end
    end else begin
      map = 2'd0;
      opcode = lead;
      index = index + 1;
      has_modrm = one_byte_has_modrm(opcode);
      relative = one_byte_is_branch(opcode);
    end

    // ModRM and SIB
    displacement = 0;
    modrm = 8'h00;
    if (has_modrm) begin
      need = need_byte(index, valid_count, window);
      if (need != NEED_READY) return undecided(need);
      modrm = bytes[index];
      index++;
      // MOV to and from control and debug registers ignores mod
      mod = modrm[7:6];
      if (!vector && map == 2'd1 && opcode inside {[8'h20:8'h23]}) mod = 2'd3;
      if (mod != 2'd3 && modrm[2:0] == 3'd4) begin
        need = need_byte(index, valid_count, window);
        if (need != NEED_READY) return undecided(need);
        sib = bytes[index];
        index++;
        if (mod == 2'd0 && sib[2:0] == 3'd5) displacement = 4;
      end
      if (mod == 2'd1) displacement = 1;
      if (mod == 2'd2) displacement = 4;
      if (mod == 2'd0 && modrm[2:0] == 3'd5) displacement = 4;
    end

    // one-byte map immediates
    if (!vector && map == 2'd0) begin
      if (one_byte_has_imm8(opcode)) immediate = 1;
      if (one_byte_has_iz(opcode)) immediate = (operand_size && !rex_w) ? 2 : 4;
      if (opcode inside {[8'hB8:8'hBF]}) immediate = rex_w ? 8 : operand_size ? 2 : 4;
      if (opcode inside {[8'hA0:8'hA3]}) immediate = address_size ? 4 : 8;
      if (opcode == 8'hC2 || opcode == 8'hCA) immediate = 2;
      if (opcode == 8'hC8) immediate = 3;
      if (opcode == 8'hE8 || opcode == 8'hE9) immediate = 4;
      if (opcode == 8'hC6 && (modrm[5:3] == 3'd0 || modrm == 8'hF8)) immediate = 1;
      if (opcode == 8'hC7 && (modrm[5:3] == 3'd0 || modrm == 8'hF8)) immediate = (operand_size && !rex_w) ? 2 : 4;
      if (opcode == 8'hC7 && modrm == 8'hF8) relative = 1;
      if (opcode == 8'hF6 && modrm[5:4] == 2'd0) immediate = 1;
      if (opcode == 8'hF7 && modrm[5:4] == 2'd0) immediate = (operand_size && !rex_w) ? 2 : 4;
    end

    length = index + displacement + immediate;
    if (length > MAX_LENGTH) return undecided(NEED_OVERLONG);
    result.status = DECODE_OK;
    result.length = length;
    result.predecode = {relative, has_modrm, map};
    return result;
  endfunction

  // Block helpers

  function automatic logic [7:0] block_byte(logic [511:0] block, int index);
    return block[8 * index +: 8];
  endfunction

  // Window at a position of a block, followed by the next block when it is there
  function automatic window_t window_at(logic [511:0] block, logic [511:0] next, int position);
    /*verilator no_inline_task*/
    window_t bytes;
    for (int k = 0; k < MAX_LENGTH; k++) begin
      if (position + k < BLOCK_BYTES) bytes[k] = block_byte(block, position + k);
      else bytes[k] = block_byte(next, position + k - BLOCK_BYTES);
    end
    return bytes;
  endfunction

  function automatic int valid_at(int position, bit next_valid, int next_bytes);
    int count;
    count = BLOCK_BYTES - position + (next_valid ? next_bytes : 0);
    return (count > MAX_LENGTH) ? MAX_LENGTH : count;
  endfunction

  function automatic decode_result_t decode_at(logic [511:0] block, logic [511:0] next, bit next_valid,
                                               int position, int window);
    /*verilator no_inline_task*/
    int next_bytes;
    next_bytes = (window == MAX_LENGTH) ? BLOCK_BYTES : LOOKAHEAD_BYTES;
    return decode_instruction(window_at(block, next, position), valid_at(position, next_valid, next_bytes), window);
  endfunction

  // Whether the position decoders and the long resolution leave the instruction at a
  // position unresolved (a stop, finished by the resolver once the next block is there)
  function automatic bit hardware_stop(logic [511:0] block, logic [511:0] next, bit next_valid, int position);
    /*verilator no_inline_task*/
    decode_result_t fast;
    decode_result_t after;
    window_t bytes;
    int valid_count;
    int run;
    int after_position;

    fast = decode_at(block, next, next_valid, position, FAST_LIMIT);
    if (fast.status == DECODE_INCOMPLETE) return 1;
    if (fast.status == DECODE_OK) return 0;

    // prefix run of a long position
    bytes = window_at(block, next, position);
    valid_count = valid_at(position, next_valid, LOOKAHEAD_BYTES);
    run = 0;
    while (run < MAX_LENGTH && run < valid_count && is_prefix(bytes[run])) run++;
    if (run == MAX_LENGTH) return 0;
    if (run == valid_count) return 1;
    after_position = position + run;
    if (after_position >= BLOCK_BYTES) return 1;
    after = decode_at(block, next, next_valid, after_position, FAST_LIMIT);
    return after.status == DECODE_INCOMPLETE;
  endfunction

  function automatic bit fast_long(logic [511:0] block, logic [511:0] next, bit next_valid, int position);
    decode_result_t fast;
    fast = decode_at(block, next, next_valid, position, FAST_LIMIT);
    return fast.status == DECODE_LONG;
  endfunction

  // Marks of one block

  typedef struct {
    int entry;
    logic [63:0] start;
    logic [63:0] end_mark;
    logic [255:0] predecode;
    int last_start;
    int first_after_32;
    int long_positions;
    int long_instructions;
  } block_model_t;

  // Chains a block from its entry with its own bytes. The instruction that reaches byte 63
  // is left for finish_block, which knows whether the stream continues.
  function automatic block_model_t chain_block(logic [511:0] block, int entry, bit continuing,
                                               logic [3:0] crossing_predecode);
    /*verilator no_inline_task*/
    block_model_t model;
    decode_result_t result;
    int position;

    model.entry = entry;
    model.start = '0;
    model.end_mark = '0;
    model.predecode = '0;
    model.first_after_32 = -1;
    model.long_positions = 0;
    model.long_instructions = 0;
    position = entry;
    forever begin
      model.start[position] = 1'b1;
      if (position >= 32 && model.first_after_32 < 0) model.first_after_32 = position;
      result = decode_at(block, '0, 1'b0, position, MAX_LENGTH);
      if (result.status != DECODE_OK || position + result.length >= BLOCK_BYTES) break;
      model.predecode[4 * position +: 4] = result.predecode;
      if (fast_long(block, '0, 1'b0, position)) model.long_positions++;
      if (result.length > FAST_LIMIT) model.long_instructions++;
      position = position + result.length;
    end
    model.last_start = position;
    if (result.status == DECODE_OK && position + result.length == BLOCK_BYTES) begin
      model.end_mark[63] = 1'b1;
      model.predecode[4 * position +: 4] = result.predecode;
    end

    for (int i = 0; i < 63; i++) model.end_mark[i] = model.start[i + 1];
    if (entry > 0) begin
      model.end_mark[entry - 1] = continuing;
      if (continuing) model.predecode[4 * (entry - 1) +: 4] = crossing_predecode;
    end
    return model;
  endfunction

  typedef struct {
    int exit;
    logic [3:0] predecode;
    bit stop;
    bit long_position;
    bit long_instruction;
  } last_model_t;

  // The instruction that reaches byte 63: its exit when the stream continues, and what the
  // pipeline does with it given whether the next block was there as lookahead
  function automatic last_model_t finish_block(logic [511:0] block, logic [511:0] next, bit continuing,
                                               bit lookahead_valid, int last_start);
    /*verilator no_inline_task*/
    last_model_t last;
    decode_result_t truth;
    truth = decode_at(block, next, continuing, last_start, MAX_LENGTH);
    last.exit = (truth.status == DECODE_OK) ? last_start + truth.length : -1;
    last.predecode = truth.predecode;
    last.stop = hardware_stop(block, next, lookahead_valid && continuing, last_start);
    last.long_position = !last.stop && fast_long(block, next, lookahead_valid && continuing, last_start);
    last.long_instruction = truth.status == DECODE_OK && truth.length > FAST_LIMIT;
    return last;
  endfunction

  // Predictor index: XOR fold of the block address
  function automatic logic [7:0] predictor_index(logic [63:6] address);
    logic [63:0] folded;
    logic [7:0] index;
    folded = {6'd0, address};
    index = 8'd0;
    for (int k = 0; k < 8; k++) index = index ^ folded[8 * k +: 8];
    return index;
  endfunction

  // Register map

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_HOLD = 6'h03;
  localparam logic [5:0] ADDRESS_BLOCKS = 6'h04;
  localparam logic [5:0] ADDRESS_MISPREDICTS = 6'h06;
  localparam logic [5:0] ADDRESS_BUBBLES = 6'h08;
  localparam logic [5:0] ADDRESS_INCOMPLETE = 6'h0A;
  localparam logic [5:0] ADDRESS_BACKPRESSURE = 6'h0C;
  localparam logic [31:0] ID_VALUE = 32'h494C_4402;
  localparam logic [1:0] CONTROL_RESET = 2'b11;

  typedef enum int {COUNTER_BLOCKS, COUNTER_MISPREDICTS, COUNTER_BUBBLES, COUNTER_INCOMPLETE,
                    COUNTER_BACKPRESSURE} counter_t;

  function automatic logic [5:0] counter_address(counter_t counter);
    return ADDRESS_BLOCKS + 6'(2 * int'(counter));
  endfunction

  function automatic bit register_mapped(logic [5:0] address);
    return address <= 6'h0D;
  endfunction

  // Random numbers, one state per stream of draws
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int draw_from(inout logic [31:0] state, input int limit);
    return int'(next_random(state) % limit);
  endfunction

  // Code-like bytes: prefixes, REX, the four maps, VEX and EVEX, then random bytes
  typedef logic [7:0] byte_queue_t [$];

  function automatic logic [7:0] legacy_prefix(inout logic [31:0] state);
    logic [7:0] list [11] = '{8'hF0, 8'hF2, 8'hF3, 8'h2E, 8'h36, 8'h3E, 8'h26, 8'h64, 8'h65, 8'h66, 8'h67};
    return list[draw_from(state, 11)];
  endfunction

  function automatic logic [7:0] opcode_byte(inout logic [31:0] state);
    logic [7:0] value;
    do value = 8'(draw_from(state, 256));
    while (is_prefix(value) || value == 8'h0F || value == 8'hC4 || value == 8'hC5 || value == 8'h62);
    return value;
  endfunction

  function automatic void code_instruction(inout logic [31:0] state, inout byte_queue_t code);
    /*verilator no_inline_task*/
    int kind;
    int count;
    kind = draw_from(state, 100);
    count = (kind < 55) ? 0 : (kind < 82) ? 1 : (kind < 95) ? 2 + draw_from(state, 2) : 4 + draw_from(state, 8);
    repeat (count) code.push_back(legacy_prefix(state));
    if (draw_from(state, 100) < 25) code.push_back(8'h40 + 8'(draw_from(state, 16)));
    kind = draw_from(state, 100);
    if (kind < 50) begin
      code.push_back(opcode_byte(state));
    end else if (kind < 70) begin
      code.push_back(8'h0F);
      code.push_back(8'(draw_from(state, 256)));
    end else if (kind < 76) begin
      code.push_back(8'h0F);
      code.push_back(8'h38);
      code.push_back(8'(draw_from(state, 256)));
    end else if (kind < 82) begin
      code.push_back(8'h0F);
      code.push_back(8'h3A);
      code.push_back(8'(draw_from(state, 256)));
    end else if (kind < 88) begin
      code.push_back(8'hC5);
      code.push_back(8'(draw_from(state, 256)));
      code.push_back(8'(draw_from(state, 256)));
    end else if (kind < 94) begin
      code.push_back(8'hC4);
      repeat (3) code.push_back(8'(draw_from(state, 256)));
    end else begin
      code.push_back(8'h62);
      repeat (4) code.push_back(8'(draw_from(state, 256)));
    end
    repeat (draw_from(state, 7)) code.push_back(8'(draw_from(state, 256)));
  endfunction

  // Maximum-length and prefix-run instructions
  function automatic void code_pattern(input int kind, inout logic [31:0] state, inout byte_queue_t code);
    /*verilator no_inline_task*/
    case (kind)
      0: begin
        repeat (6) code.push_back(8'h66);
        code.push_back(8'h2E);
        code.push_back(8'h0F);
        code.push_back(8'h1F);
        code.push_back(8'h84);
        repeat (5) code.push_back(8'h00);
      end
      1: begin
        repeat (11) code.push_back(8'h66);
        code.push_back(8'h90);
      end
      2: begin
        repeat (11) code.push_back(8'h66);
        code.push_back(8'h05);
        code.push_back(8'h34);
        code.push_back(8'h12);
      end
      3: begin
        repeat (11) code.push_back(8'h66);
        code.push_back(8'hB8);
        code.push_back(8'h34);
        code.push_back(8'h12);
      end
      4: begin
        repeat (10) code.push_back(8'h66);
        code.push_back(8'h48);
        code.push_back(8'hB8);
        repeat (8) code.push_back(8'h11);
      end
      5: begin
        repeat (11) code.push_back(8'h67);
        code.push_back(8'hA1);
        repeat (4) code.push_back(8'h22);
      end
      6: begin
        repeat (5) code.push_back(8'h66);
        code.push_back(8'h62);
        code.push_back(8'hF1);
        code.push_back(8'h7C);
        code.push_back(8'h48);
        code.push_back(8'h58);
        code.push_back(8'h04);
        code.push_back(8'h00);
      end
      7: repeat (15) code.push_back(8'h66);
      8: begin
        repeat (14) code.push_back(8'hF3);
        code.push_back(8'h0F);
        code.push_back(8'h1F);
      end
      9: begin
        code.push_back(8'h48);
        repeat (10) code.push_back(8'h66);
        code.push_back(8'h05);
        code.push_back(8'h78);
        code.push_back(8'h56);
      end
      10: begin
        repeat (10) code.push_back(8'h66);
        code.push_back(8'h48);
        code.push_back(8'h05);
        repeat (4) code.push_back(8'h33);
      end
      11: begin
        code.push_back(8'h66);
        code.push_back(8'hF2);
        code.push_back(8'h2E);
        code.push_back(8'h3E);
        code.push_back(8'hC4);
        code.push_back(8'hE2);
        code.push_back(8'h79);
        code.push_back(8'h18);
        code.push_back(8'h84);
        code.push_back(8'h24);
        repeat (4) code.push_back(8'h44);
      end
      12: begin
        code.push_back(8'h2E);
        code.push_back(8'h3E);
        code.push_back(8'h64);
        code.push_back(8'h48);
        code.push_back(8'hC7);
        code.push_back(8'h84);
        code.push_back(8'h24);
        repeat (8) code.push_back(8'h55);
      end
      13: begin
        repeat (6) code.push_back(8'hF2);
        code.push_back(8'h62);
        code.push_back(8'hF1);
        code.push_back(8'h7C);
        code.push_back(8'h48);
        code.push_back(8'h58);
        code.push_back(8'hC1);
      end
      14: begin
        repeat (12) code.push_back(legacy_prefix(state));
        code.push_back(8'hE8);
        repeat (4) code.push_back(8'h10);
      end
      default: begin
        repeat (10) code.push_back(8'h26);
        code.push_back(8'h4F);
        code.push_back(8'h0F);
        code.push_back(8'h05);
      end
    endcase
  endfunction

  // Instructions that cross out of a block: a body behind prefixes, or one of two over-long forms
  // (prefixes alone reaching 15 bytes, or a ModRM at byte 15). Returns 0 when the form cannot
  // have the length.
  localparam int CROSSING_FORMS = 7;

  function automatic bit crossing_form(int form, int length, int seed, inout byte_queue_t bytes);
    /*verilator no_inline_task*/
    logic [7:0] prefixes [12] = '{8'h2E, 8'h3E, 8'h26, 8'h64, 8'h65, 8'h36, 8'hF0, 8'hF2, 8'hF3, 8'h67,
                                  8'h66, 8'h48};
    logic [7:0] body [$];
    int run;
    int choices;
    bytes.delete();
    choices = 12;
    case (form)
      0: body = '{8'h90};
      1: body = '{8'h0F, 8'h1F, 8'h84, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44};
      // 66 would make the immediate 2 bytes
      2: begin
        body = '{8'h81, 8'h80, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88};
        choices = 10;
      end
      3: body = '{8'hC4, 8'hE2, 8'h79, 8'h18, 8'hC0};
      4: body = '{8'h0F, 8'h85, 8'h11, 8'h22, 8'h33, 8'h44};
      5: begin
        if (length != MAX_LENGTH) return 0;
        body.delete();
      end
      default: begin
        if (length != MAX_LENGTH) return 0;
        body = '{8'h0F, 8'h1F};
      end
    endcase
    run = length - body.size();
    if (run < 0) return 0;
    for (int k = 0; k < run; k++) bytes.push_back(prefixes[(seed + k) % choices]);
    foreach (body[k]) bytes.push_back(body[k]);
    return 1;
  endfunction

endpackage
