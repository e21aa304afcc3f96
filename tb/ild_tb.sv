// Top-level testbench of ild_top
module ild_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ild_tb_pkg::*;

  localparam int LATENCY = 7;
  localparam int REGISTER_TIMEOUT = 200;
  localparam int MAX_FILE_BLOCKS = 2048;
  localparam int FAILURE_LIMIT = 20;
  localparam int STALL_LIMIT = 3000;

  // Clocks
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  // The register clock starts 3.7 ns in, so its edges fall between the core clock's
  initial begin
    #(3.7ns);
    forever begin
      reg_clk = 1'b1;
      #(5ns);
      reg_clk = 1'b0;
      #(5ns);
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [40:0] scan_in = '0;
  logic [40:0] scan_out;
  logic fetch_valid = 1'b0;
  logic fetch_ready;
  logic [63:6] fetch_addr = '0;
  logic [5:0] fetch_entry = '0;
  logic fetch_start = 1'b0;
  logic [511:0] fetch_data = '0;
  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [63:6] dec_addr;
  logic [511:0] dec_data;
  logic [63:0] dec_start;
  logic [63:0] dec_end;
  logic [255:0] dec_predecode;
  logic flush = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  ild_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_addr(fetch_addr),
    .fetch_entry(fetch_entry),
    .fetch_start(fetch_start),
    .fetch_data(fetch_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_addr(dec_addr),
    .dec_data(dec_data),
    .dec_start(dec_start),
    .dec_end(dec_end),
    .dec_predecode(dec_predecode),
    .flush(flush),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Results
  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s", reason);
  endfunction

  // Random draws: one state for stimulus, one for each handshake driver
  logic [31:0] generator_state = 32'h1234_5678;
  logic [31:0] fetch_state = 32'h0BAD_F00D;
  logic [31:0] ready_state = 32'h5EED_1234;

  function automatic int draw(int limit);
    return int'(next_random(generator_state) % limit);
  endfunction

  function automatic int draw_fetch(int limit);
    return int'(next_random(fetch_state) % limit);
  endfunction

  function automatic int draw_ready(int limit);
    return int'(next_random(ready_state) % limit);
  endfunction

  // Draws are made one statement at a time, since simulators order a call's arguments differently
  function automatic logic [511:0] random_block();
    logic [511:0] block;
    for (int k = 0; k < 16; k++) block[32 * k +: 32] = next_random(generator_state);
    return block;
  endfunction

  // Fetch items, consumed one at a time by the fetch driver
  typedef enum int {ITEM_BLOCK, ITEM_IDLE, ITEM_DRAIN, ITEM_FLUSH, ITEM_READY} item_kind_t;

  typedef struct {
    item_kind_t kind;
    logic [511:0] data;
    logic [63:6] address;
    int entry;
    bit start;
    int count;
  } item_t;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS, READY_LOW, READY_PROGRAM} ready_mode_t;

  typedef struct {
    int serial;
    logic [511:0] data;
    logic [63:6] address;
    int entry;
    bit starts_stream;
    logic [63:0] start;
    logic [63:0] end_mark;
    logic [255:0] predecode;
    longint handshake;
    logic [7:0] index;
    int first_after_32;
    bit guessed;
    bit mispredict;
    bit stop_before;
    int resolve_wait;
    int held;
    int mismatch_held;
    logic [7:0][31:0] stage_cycle;
    longint model_output;
    int tag;
  } expected_t;

  item_t items[$];
  expected_t expected[$];

  // Core-side bench state
  longint cycle = 0;
  int reset_low_cycles = 0;
  bit reset_acted = 1'b0;
  longint last_progress = 0;

  item_t offer;
  bit offering = 1'b0;
  longint last_handshake = -10;
  int idle_left = 0;
  int flush_left = 0;
  longint discard_from = -1;
  longint discard_to = -1;
  bit junk_enabled = 1'b0;
  bit junk_driving = 1'b0;

  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int burst_left = 0;
  bit burst_level = 1'b1;
  bit ready_program [$];
  int flush_request = 0;
  bit flush_request_junk = 1'b0;
  longint last_ready_low = -1;

  // Stream and predictor model
  bit segment_open = 1'b0;
  logic [511:0] previous_data = '0;
  int previous_last_start = 0;
  int previous_serial = -1;
  bit previous_left_b = 1'b1;
  int serial = 0;
  logic [3:0] predictor_table [PREDICTOR_ENTRIES];
  bit predictor_known = 1'b1;
  logic [1:0] control = CONTROL_RESET;

  // Counter model; events_seen counts every event, enabled or not
  longint counts [5];
  bit counts_known [5];
  longint events_seen [5];
  longint event_cycle [5];
  logic [15:0] hold_model = '0;
  bit hold_known = 1'b1;

  // FETCH_BUBBLES: STATUS bit 0 of the current cycle as the model has it. An event between the
  // request and the acknowledge of a write of counters_enable may count or not, so the count is a
  // range from counts to counts plus spread.
  bit model_stream_active = 1'b0;
  longint bubbles_spread = 0;
  longint stalled_idle_cycles = 0;
  longint stalled_offer_cycles = 0;

  // A write of CONTROL may land in any core cycle of its access, so until the bench takes its value
  // the bits that it changes are not known
  bit control_pending = 1'b0;
  logic [1:0] control_pending_value = '0;
  bit enable_writing = 1'b0;

  // The acknowledge of a CONTROL write, unless a reset came during its access
  bit control_acknowledged = 1'b0;
  bit control_request_reset = 1'b0;

  // Pipeline model: the serial of the block in the spare entry, in A (1) to R (6), in the output
  // register (7) and in the skid, as the stall rules move them
  localparam int EMPTY = -1;
  localparam int PHANTOM = -2;
  int model_place [8];
  int model_spare = EMPTY;
  int model_skid = EMPTY;
  bit model_flushing = 1'b0;
  bit model_fetch_ready = 1'b0;
  bit model_clear;
  bit model_move;
  bit model_take;
  bit model_out_load;
  bit model_a_accept;
  bit model_mismatch_stall;
  int handshake_id = EMPTY;

  // Stage 5 wait behind a crossing stop; the earlier resolver's 2 is a control that must fail
  int crossing_stall = 0;

  // Timing and figures
  longint last_output_cycle = -100;
  bit last_output_mispredict = 1'b0;
  int latency_clean = 0;
  int latency_any = 0;
  longint first_handshake = -1;
  longint final_output = -1;
  int stat_blocks = 0;
  int stat_mispredicts = 0;
  int stat_stops = 0;
  int stat_long = 0;
  int stat_long_instructions = 0;
  longint stat_outputs = 0;
  longint timed_outputs = 0;

  // Directed cases: name, latency and misprediction that a tagged block must show (-1: any)
  string case_names [int];
  int case_latencies [int];
  int case_mispredicts [int];
  int case_latencies_checked = 0;

  // Directed cases whose marks and predecode are given as literals
  logic [63:0] case_starts [int];
  logic [63:0] case_ends [int];
  logic [255:0] case_predecodes [int];
  int case_marks_checked = 0;

  // Model

  function automatic void count_event(counter_t counter, int amount);
    events_seen[counter] += amount;
    if (amount != 0) event_cycle[counter] = cycle;
    if (counter == COUNTER_BUBBLES && enable_writing) begin
      if (!control_acknowledged) bubbles_spread += amount;
      else if (control_pending_value[0]) counts[counter] += amount;
      return;
    end
    if (amount != 0 && enable_writing) counts_known[counter] = 1'b0;
    if (control[0]) counts[counter] += amount;
  endfunction

  // The predictor's contents, and with them every stall, are no longer known
  function automatic void model_lost();
    predictor_known = 1'b0;
    counts_known[COUNTER_MISPREDICTS] = 1'b0;
    counts_known[COUNTER_INCOMPLETE] = 1'b0;
  endfunction

  function automatic void clear_places();
    for (int p = 0; p < 8; p++) model_place[p] = EMPTY;
    model_spare = EMPTY;
    model_skid = EMPTY;
  endfunction

  function automatic void reset_model();
    expected.delete();
    segment_open = 1'b0;
    previous_serial = EMPTY;
    previous_left_b = 1'b1;
    for (int k = 0; k < PREDICTOR_ENTRIES; k++) predictor_table[k] = 4'd0;
    predictor_known = 1'b1;
    control = CONTROL_RESET;
    hold_model = '0;
    hold_known = 1'b1;
    for (int k = 0; k < 5; k++) begin
      counts[k] = 0;
      counts_known[k] = 1'b1;
    end
    bubbles_spread = 0;
    clear_places();
    model_flushing = 1'b0;
    discard_from = -1;
    discard_to = -1;
    flush_left = 0;
  endfunction

  function automatic void close_segment();
    segment_open = 1'b0;
  endfunction

  // Marks of a block taken on the fetch link. The previous block saw this one as lookahead
  // if it had not yet left stage 2; its guess is read later, as it leaves stage 4.
  function automatic void accept(item_t item, longint handshake);
    expected_t entry_record;
    block_model_t model;
    last_model_t last;
    bit continuing;
    int entry;
    logic [3:0] crossing;
    bit stop_before;

    continuing = segment_open && !item.start;
    entry = item.entry;
    crossing = 4'd0;
    stop_before = 1'b0;

    // the previous block's last instruction
    if (segment_open) begin
      last = finish_block(previous_data, item.data, continuing, !previous_left_b, previous_last_start);
      stat_long += last.long_position;
      if (continuing) begin
        entry = last.exit - BLOCK_BYTES;
        if (last.exit > BLOCK_BYTES) crossing = last.predecode;
        stop_before = last.stop;
        stat_stops += last.stop;
        stat_long_instructions += last.long_instruction;
      end
    end

    model = chain_block(item.data, entry, continuing, crossing);
    stat_long += model.long_positions;
    stat_long_instructions += model.long_instructions;
    stat_blocks++;
    if (first_handshake < 0) first_handshake = handshake;

    entry_record.serial = serial;
    entry_record.data = item.data;
    entry_record.address = item.address;
    entry_record.entry = entry;
    entry_record.starts_stream = !continuing;
    entry_record.start = model.start;
    entry_record.end_mark = model.end_mark;
    entry_record.predecode = model.predecode;
    entry_record.handshake = handshake;
    entry_record.index = predictor_index(item.address);
    entry_record.first_after_32 = model.first_after_32;
    entry_record.guessed = 1'b0;
    entry_record.mispredict = 1'b0;
    entry_record.stop_before = stop_before;
    entry_record.resolve_wait = 0;
    entry_record.held = 0;
    entry_record.mismatch_held = 0;
    entry_record.stage_cycle = '0;
    entry_record.model_output = -1;
    entry_record.tag = item.count;
    expected.push_back(entry_record);
    handshake_id = serial;
    previous_serial = serial;
    previous_left_b = 1'b0;
    serial++;

    segment_open = 1'b1;
    previous_data = item.data;
    previous_last_start = model.last_start;
  endfunction

  // Pipeline model

  function automatic bit model_busy();
    if (expected.size() != 0 || model_spare != EMPTY || model_skid != EMPTY) return 1'b1;
    for (int p = 1; p < 8; p++) if (model_place[p] != EMPTY) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void control_window();
    enable_writing = control_pending && control_pending_value[0] != control[0];
    if (control_pending && control_pending_value[1] != control[1] && (model_busy() || fetch_valid === 1'b1))
      model_lost();
  endfunction

  // Place of a block in the queue of expected blocks, which holds consecutive serials
  function automatic int record_slot(int id);
    int slot;
    if (id < 0 || expected.size() == 0) return -1;
    slot = id - expected[0].serial;
    if (slot < 0 || slot >= expected.size()) return -1;
    return slot;
  endfunction

  function automatic void read_guess(int slot);
    int guess;
    if (expected[slot].guessed) return;
    expected[slot].guessed = 1'b1;
    if (expected[slot].starts_stream && expected[slot].entry >= 32) guess = expected[slot].entry;
    else guess = control[1] ? 32 + int'(predictor_table[expected[slot].index]) : 32;
    expected[slot].mispredict = expected[slot].entry < 32 && expected[slot].first_after_32 != guess;
    stat_mispredicts += expected[slot].mispredict;
  endfunction

  function automatic void hold_block(int id);
    int slot;
    slot = record_slot(id);
    if (slot < 0) return;
    expected[slot].held++;
    if (model_mismatch_stall) expected[slot].mismatch_held++;
  endfunction

  function automatic void enter_place(int id, int place);
    int slot;
    slot = record_slot(id);
    if (slot < 0) return;
    expected[slot].stage_cycle[place] = 32'(cycle + 1);
    if (place == 7) expected[slot].model_output = cycle + 1;
    if (place == 5 && crossing_stall > 0 && expected[slot].stop_before) expected[slot].resolve_wait = crossing_stall;
  endfunction

  // What the registers of the cycle decide: the stall, the take, and the predictor's read and write
  function automatic void model_decide();
    int slot;
    bit stall;
    model_clear = rst_n !== 1'b1 || model_flushing;
    slot = record_slot(model_place[6]);
    model_mismatch_stall = slot >= 0 && expected[slot].mispredict;
    stall = model_skid != EMPTY || model_mismatch_stall;

    slot = record_slot(model_place[5]);
    if (slot >= 0 && expected[slot].resolve_wait > 0) begin
      stall = 1'b1;
      if (!model_clear) expected[slot].resolve_wait--;
    end

    model_move = !stall;
    model_take = model_place[6] != EMPTY && model_skid == EMPTY && !model_flushing;
    model_out_load = dec_ready === 1'b1 || model_place[7] == EMPTY;
    model_a_accept = model_place[1] == EMPTY || model_move;

    if (model_clear) return;

    // the guess is read as a block leaves stage 4; MISPREDICTS, the training and INCOMPLETE follow
    // the output stage's take
    slot = record_slot(model_place[4]);
    if (model_move && slot >= 0) read_guess(slot);
    slot = record_slot(model_place[6]);
    if (model_take && slot >= 0) begin
      if (expected[slot].stop_before) count_event(COUNTER_INCOMPLETE, 1);
      if (expected[slot].mispredict) begin
        count_event(COUNTER_MISPREDICTS, 1);
        if (control[1]) predictor_table[expected[slot].index] = 4'(expected[slot].first_after_32 - 32);
      end
    end

    if (stall) begin
      for (int p = 1; p <= 5; p++) hold_block(model_place[p]);
      hold_block(model_spare);
      if (!model_take) hold_block(model_place[6]);
    end
    if (model_move && model_place[2] >= 0 && model_place[2] == previous_serial) previous_left_b = 1'b1;
  endfunction

  // The places at the end of the cycle, with the block handshaken in it
  function automatic void model_commit();
    int next_place [8];
    int next_spare;
    int next_skid;
    next_place = model_place;
    next_spare = model_spare;
    next_skid = model_skid;
    if (model_clear) begin
      for (int p = 0; p < 8; p++) next_place[p] = EMPTY;
      next_spare = EMPTY;
      next_skid = EMPTY;
    end else begin
      // output register and skid
      if (model_out_load) begin
        if (model_skid != EMPTY) begin
          next_place[7] = model_skid;
          next_skid = EMPTY;
        end else begin
          next_place[7] = model_take ? model_place[6] : EMPTY;
        end
      end else if (model_take) begin
        next_skid = model_place[6];
      end

      // stages 1 to 6
      if (model_move) begin
        for (int p = 6; p >= 2; p--) next_place[p] = model_place[p - 1];
      end else if (model_take) begin
        next_place[6] = EMPTY;
      end

      // A and the spare entry
      if (model_spare != EMPTY) begin
        if (model_a_accept) begin
          next_place[1] = model_spare;
          next_spare = EMPTY;
        end
      end else if (handshake_id != EMPTY) begin
        if (model_a_accept) begin
          next_place[1] = handshake_id;
        end else begin
          next_spare = handshake_id;
          hold_block(handshake_id);
        end
      end else if (model_a_accept) begin
        next_place[1] = EMPTY;
      end

      for (int p = 1; p <= 7; p++)
        if (next_place[p] >= 0 && next_place[p] != model_place[p]) enter_place(next_place[p], p);
    end

    model_place = next_place;
    model_spare = next_spare;
    model_skid = next_skid;
    model_fetch_ready = rst_n === 1'b1 && (model_clear || next_spare == EMPTY);
    model_flushing = rst_n === 1'b1 && flush === 1'b1;
    handshake_id = EMPTY;
  endfunction

  // Output checks

  function automatic string byte_differences(logic [255:0] expected_bits, logic [255:0] got_bits, int width);
    string text;
    int shown;
    logic [3:0] expected_field;
    logic [3:0] got_field;
    text = "";
    shown = 0;
    for (int i = 0; i < BLOCK_BYTES; i++) begin
      expected_field = 4'((expected_bits >> (width * i)) & ((256'd1 << width) - 1));
      got_field = 4'((got_bits >> (width * i)) & ((256'd1 << width) - 1));
      if (expected_field !== got_field) begin
        if (shown < 6) text = {text, $sformatf(" byte %0d expected %h got %h;", i, expected_field, got_field)};
        shown++;
      end
    end
    if (shown > 6) text = {text, $sformatf(" %0d bytes in all", shown)};
    return text;
  endfunction

  // Literals in a conditional are widened like vectors in some simulators, so notes are chosen here
  function automatic string note(bit condition, string text);
    if (condition) return text;
    return "";
  endfunction

  function automatic string byte_string(logic [511:0] block);
    string text;
    text = "";
    for (int i = 0; i < BLOCK_BYTES; i++) text = {text, $sformatf("%h", block[8 * i +: 8])};
    return text;
  endfunction

  function automatic string model_trace(expected_t record);
    return $sformatf("the model had it in A from cycle %0d, B %0d, D %0d, T %0d, S5 %0d, R %0d, output register %0d, held %0d cycles (%0d by a mismatch)",
                     record.stage_cycle[1], record.stage_cycle[2], record.stage_cycle[3], record.stage_cycle[4],
                     record.stage_cycle[5], record.stage_cycle[6], record.model_output, record.held,
                     record.mismatch_held);
  endfunction

  function automatic void check_output();
    expected_t record;
    bit timed;
    int latency;

    if (expected.size() == 0) begin
      fail($sformatf("cycle %0d: block with address %h sent, none outstanding", cycle, dec_addr));
      return;
    end
    record = expected.pop_front();
    stat_outputs++;
    final_output = cycle;
    if (dec_addr !== record.address || dec_data !== record.data) begin
      fail($sformatf("cycle %0d: expected block %0d (address %h), got address %h%s", cycle, record.serial,
                     record.address, dec_addr, note(dec_data !== record.data, " and other bytes")));
      return;
    end
    if (dec_start !== record.start)
      fail($sformatf("cycle %0d: block %0d (address %h, entry %0d) dec_start:%s", cycle, record.serial,
                     record.address, record.entry, byte_differences(256'(record.start), 256'(dec_start), 1)));
    if (dec_end !== record.end_mark)
      fail($sformatf("cycle %0d: block %0d (address %h, entry %0d) dec_end:%s", cycle, record.serial,
                     record.address, record.entry, byte_differences(256'(record.end_mark), 256'(dec_end), 1)));
    if (dec_predecode !== record.predecode)
      fail($sformatf("cycle %0d: block %0d (address %h, entry %0d) dec_predecode:%s", cycle, record.serial,
                     record.address, record.entry, byte_differences(record.predecode, dec_predecode, 4)));
    if ((dec_start !== record.start || dec_end !== record.end_mark || dec_predecode !== record.predecode)
        && failures <= FAILURE_LIMIT)
      $display("  block %0d bytes 0 to 63: %s", record.serial, byte_string(record.data));

    // Cycle of a block with dec_ready high from its handshake on: the model's, whatever gaps came
    // before it. The model needs the predictor's contents for the stalls.
    latency = int'(cycle - record.handshake);
    timed = predictor_known && last_ready_low < record.handshake;
    timed_outputs += timed;
    if (timed) begin
      if (cycle != record.model_output)
        fail($sformatf("cycle %0d: block %0d (address %h%s%s%s) taken in cycle %0d, sent %0d cycles later, expected in cycle %0d: %s",
                       cycle, record.serial, record.address, note(record.tag != 0, $sformatf(", case %0d", record.tag)),
                       note(record.mispredict, ", mispredicted"), note(record.stop_before, ", behind a crossing stop"),
                       record.handshake, latency, record.model_output, model_trace(record)));
      else if (record.held == 0 && latency > latency_clean)
        latency_clean = latency;
    end
    if (latency > latency_any) latency_any = latency;
    if (record.tag != 0) check_case(record, timed, latency);
    last_output_cycle = cycle;
    last_output_mispredict = record.mispredict;
  endfunction

  // A tagged block against what its directed case was built for
  function automatic void check_case(expected_t record, bit timed, int latency);
    string name;
    name = case_names.exists(record.tag) ? case_names[record.tag] : "";
    $display("block %0d (case %0d%s%s%s): latency %0d cycles", record.serial, record.tag,
             note(name != "", {", ", name}), note(record.mispredict, ", mispredicted"),
             note(record.stop_before, ", behind a crossing stop"), latency);
    if (case_mispredicts.exists(record.tag) && case_mispredicts[record.tag] >= 0
        && int'(record.mispredict) != case_mispredicts[record.tag])
      fail($sformatf("case %0d (%s): block %0d %s, the case is built for the opposite", record.tag, name,
                     record.serial, record.mispredict ? string'("mispredicted") : string'("was predicted")));
    if (case_latencies.exists(record.tag) && case_latencies[record.tag] >= 0) begin
      if (!timed)
        fail($sformatf("case %0d (%s): block %0d was not timed", record.tag, name, record.serial));
      else if (crossing_stall == 0 && latency != case_latencies[record.tag])
        fail($sformatf("case %0d (%s): block %0d sent %0d cycles after its handshake, the specification gives %0d",
                       record.tag, name, record.serial, latency, case_latencies[record.tag]));
      case_latencies_checked++;
    end
    if (case_starts.exists(record.tag)) begin
      if (dec_start !== case_starts[record.tag] || dec_end !== case_ends[record.tag]
          || dec_predecode !== case_predecodes[record.tag])
        fail($sformatf("case %0d (%s): block %0d dec_start %h dec_end %h, the case gives %h %h%s", record.tag, name,
                       record.serial, dec_start, dec_end, case_starts[record.tag], case_ends[record.tag],
                       note(dec_predecode !== case_predecodes[record.tag],
                            {", predecode:", byte_differences(case_predecodes[record.tag], dec_predecode, 4)})));
      if (record.start !== case_starts[record.tag] || record.end_mark !== case_ends[record.tag]
          || record.predecode !== case_predecodes[record.tag])
        fail($sformatf("case %0d (%s): the bench model gives dec_start %h dec_end %h, the case %h %h%s", record.tag,
                       name, record.start, record.end_mark, case_starts[record.tag], case_ends[record.tag],
                       note(record.predecode !== case_predecodes[record.tag],
                            {", predecode:", byte_differences(case_predecodes[record.tag], record.predecode, 4)})));
      case_marks_checked++;
    end
  endfunction

  // Per-cycle work of the core clock, in a fixed order: checks, decode link, fetch link,
  // resets and flushes, then the drive of the next cycle

  task automatic core_checks();
    if (rst_n === 1'b0) reset_low_cycles++;
    else reset_low_cycles = 0;
    if (reset_low_cycles >= 2) begin
      reset_acted = 1'b1;
      assert (fetch_ready === 1'b0) else fail($sformatf("cycle %0d: fetch_ready high during rst_n", cycle));
      assert (dec_valid === 1'b0) else fail($sformatf("cycle %0d: dec_valid high during rst_n", cycle));
    end
    if (reset_acted) begin
      assert (!$isunknown(fetch_ready) && !$isunknown(dec_valid))
        else fail($sformatf("cycle %0d: fetch_ready or dec_valid unknown", cycle));
      if (dec_valid === 1'b1)
        assert (!$isunknown({dec_addr, dec_data, dec_start, dec_end, dec_predecode}))
          else fail($sformatf("cycle %0d: unknown bits on the decode link", cycle));
      // fetch_ready is low only in reset and while the spare entry is full
      if (predictor_known && fetch_ready !== model_fetch_ready)
        fail($sformatf("cycle %0d: fetch_ready is %b, the model gives %b%s", cycle, fetch_ready, model_fetch_ready,
                       note(model_spare != EMPTY, " (the spare entry holds a block)")));
    end
  endtask

  // Transfers up to cycle t+1 of a flush raised in cycle t belong to the old stream and are checked
  // as such; from cycle t+2 the link is quiet
  task automatic decode_side();
    if (!reset_acted) return;
    if (dec_valid === 1'b1 && cycle > discard_from && cycle <= discard_to)
      fail($sformatf("cycle %0d: dec_valid high %0d cycles after a flush", cycle, cycle - discard_from + 1));
    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      count_event(COUNTER_BLOCKS, 1);
      last_progress = cycle;
      if (cycle <= discard_from || cycle > discard_to) check_output();
    end
    if (rst_n === 1'b1 && dec_valid === 1'b1 && dec_ready === 1'b0) count_event(COUNTER_BACKPRESSURE, 1);
    if (dec_ready !== 1'b1) last_ready_low = cycle;
  endtask

  // A handshake that the bench does not track (noise offered during a flush) still fills A or
  // the spare until the flush clears it
  task automatic fetch_side();
    if (!reset_acted || fetch_valid !== 1'b1 || fetch_ready !== 1'b1) return;
    if (junk_driving || !offering) begin
      handshake_id = PHANTOM;
      return;
    end
    offering = 1'b0;
    last_handshake = cycle;
    last_progress = cycle;
    if (rst_n === 1'b1) accept(offer, cycle);
    else handshake_id = PHANTOM;
  endtask

  // A transfer of any kind sets STATUS bit 0 for the next cycle, and the clear of a reset or of a
  // flush's drop resets it
  function automatic void fetch_bubble();
    count_event(COUNTER_BUBBLES, (model_stream_active && fetch_ready === 1'b1 && fetch_valid === 1'b0) ? 1 : 0);
    if (model_stream_active && rst_n === 1'b1 && fetch_ready === 1'b0) begin
      if (fetch_valid === 1'b1) stalled_offer_cycles++;
      else stalled_idle_cycles++;
    end
    if (model_clear) model_stream_active = 1'b0;
    else if (fetch_valid === 1'b1 && fetch_ready === 1'b1) model_stream_active = 1'b1;
  endfunction

  task automatic resets_and_flushes();
    if (rst_n === 1'b0) begin
      reset_model();
      last_progress = cycle;
    end
    if (cycle == discard_to) begin
      expected.delete();
      close_segment();
    end
  endtask

  task automatic drive_fetch();
    longint next;
    bit flush_now;
    item_t head;

    next = cycle + 1;
    flush_now = 1'b0;
    junk_driving = 1'b0;
    if (flush_left > 0) begin
      flush_now = 1'b1;
      flush_left--;
    end
    if (flush_request > 0 && next > discard_to) begin
      // the fetch unit withdraws its offer and flushes at once
      offering = 1'b0;
      idle_left = 0;
      flush_now = 1'b1;
      flush_left = flush_request - 1;
      discard_from = next + 1;
      discard_to = next + flush_request;
      junk_enabled = flush_request_junk;
      flush_request = 0;
    end
    if (!offering && next <= discard_to) begin
      junk_driving = junk_enabled && draw_fetch(2) == 0;
    end else if (!offering && idle_left > 0) begin
      idle_left--;
    end else begin
      while (!offering && items.size() > 0) begin
        head = items[0];
        if (head.kind == ITEM_IDLE) begin
          idle_left = head.count - 1;
          void'(items.pop_front());
          break;
        end
        if (head.kind == ITEM_READY) begin
          ready_mode = ready_mode_t'(head.count);
          ready_percent = head.entry;
          void'(items.pop_front());
          continue;
        end
        if (head.kind == ITEM_DRAIN) begin
          if (expected.size() != 0 || next <= discard_to + 2) break;
          void'(items.pop_front());
          continue;
        end
        if (head.kind == ITEM_FLUSH) begin
          flush_now = 1'b1;
          flush_left = head.count - 1;
          discard_from = next + 1;
          discard_to = next + head.count;
          junk_enabled = head.start;
          junk_driving = junk_enabled && draw_fetch(2) == 0;
          void'(items.pop_front());
          break;
        end
        offer = items.pop_front();
        offering = 1'b1;
      end
    end

    flush <= flush_now;
    if (offering) begin
      fetch_valid <= 1'b1;
      fetch_data <= offer.data;
      fetch_addr <= offer.address;
      fetch_entry <= offer.entry[5:0];
      fetch_start <= offer.start;
    end else begin
      // idle cycles carry noise, so nothing may load without fetch_valid
      fetch_valid <= junk_driving;
      for (int k = 0; k < 16; k++) fetch_data[32 * k +: 32] <= next_random(fetch_state);
      fetch_addr <= {next_random(fetch_state), next_random(fetch_state)};
      fetch_entry <= 6'(draw_fetch(64));
      fetch_start <= 1'(draw_fetch(2));
    end
  endtask

  task automatic drive_decode();
    case (ready_mode)
      READY_ALWAYS: dec_ready <= 1'b1;
      READY_LOW: dec_ready <= 1'b0;
      READY_RANDOM: dec_ready <= draw_ready(100) < ready_percent;
      READY_PROGRAM: dec_ready <= (ready_program.size() != 0) ? ready_program.pop_front() : 1'b1;
      default: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = 1 + draw_ready(ready_percent);
        end
        burst_left--;
        dec_ready <= burst_level;
      end
    endcase
  endtask

  always @(posedge clk) begin
    control_window();
    core_checks();
    decode_side();
    model_decide();
    fetch_side();
    fetch_bubble();
    model_commit();
    resets_and_flushes();
    drive_fetch();
    drive_decode();
    if (expected.size() != 0 && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("cycle %0d: no transfer for %0d cycles with %0d blocks outstanding", cycle, STALL_LIMIT,
                     expected.size()));
      last_progress = cycle;
    end
    if (failures > FAILURE_LIMIT) finish_run();
    cycle = cycle + 1;
  end

  // Register port: master and monitor in reg_clk

  int register_reset_cycles = 0;
  int reset_quiet_cycles = 100;
  bit register_reset_acted = 1'b0;
  bit ack_seen = 1'b0;
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  logic [31:0] previous_rdata = '0;

  // $realtime goes through a variable, because Verilator truncates it to whole nanoseconds when it is
  // scaled in place
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  longint core_edge_ps = 0;
  longint register_edge_ps = 0;

  // The open access runs from the first edge at which the front end can start it. Its core reset is
  // the core clock edge, counted from that start, at which rst_n is first sampled low (0 if it already
  // was), and the first edge after it with rst_n high again. The core cannot perform an access before
  // its third edge, so a reset by then leaves the access to be performed after it.
  bit access_open = 1'b0;
  longint access_start_ps = 0;
  int access_edges = 0;
  int access_reset_edge = -1;
  longint access_reset_end_ps = -1;
  int edges_after_core_reset = 0;
  longint acknowledged_start_ps = 0;
  int acknowledged_reset_edge = -1;

  localparam int EARLIEST_PERFORM = 3;

  bit core_in_reset = 1'b0;

  always @(posedge clk) begin
    core_edge_ps = now_ps();
    core_in_reset = rst_n === 1'b0;
    if (access_open && core_edge_ps > access_start_ps) access_edges++;
    if (access_open && rst_n === 1'b0 && access_reset_edge < 0) access_reset_edge = access_edges;
    if (access_open && rst_n === 1'b1 && access_reset_edge >= 0 && access_reset_end_ps < 0)
      access_reset_end_ps = core_edge_ps;
  end

  always @(posedge reg_clk) begin
    register_edge_ps = now_ps();
    if (reg_rst_n === 1'b0) register_reset_cycles++;
    else register_reset_cycles = 0;
    if (reg_rst_n === 1'b0 || rst_n === 1'b0) control_request_reset = 1'b1;
    if (reg_rst_n === 1'b0) begin
      reset_quiet_cycles = 0;
      ack_seen = 1'b0;
    end else begin
      reset_quiet_cycles++;
    end
    if (access_reset_end_ps >= 0 && register_edge_ps > access_reset_end_ps) edges_after_core_reset++;
    if (register_reset_cycles >= 2) begin
      register_reset_acted = 1'b1;
      assert (reg_ack === 1'b0) else fail($sformatf("%0t: reg_ack high during reg_rst_n", $realtime));
    end
    if (register_reset_acted) begin
      assert (!$isunknown(reg_ack)) else fail($sformatf("%0t: reg_ack unknown", $realtime));
      if (reg_req === 1'b1 && previous_req === 1'b0) begin
        ack_seen = 1'b0;
        control_pending = reg_write === 1'b1 && reg_addr === ADDRESS_CONTROL;
        control_pending_value = reg_wdata[1:0];
        control_acknowledged = 1'b0;
        control_request_reset = 1'b0;
      end
      // reg_ack rose at the edge before this one; after a core reset that the access could not have
      // been performed before, it needs the core out of reset and its acknowledge through both
      // synchronizers, so it rises no earlier than the third register edge after the reset
      if (reg_ack === 1'b1 && previous_ack === 1'b0) begin
        assert (reg_req === 1'b1) else fail($sformatf("%0t: reg_ack rose with no request", $realtime));
        assert (!ack_seen) else fail($sformatf("%0t: a second reg_ack for one request", $realtime));
        if (access_open && access_reset_edge >= 0 && access_reset_edge <= EARLIEST_PERFORM) begin
          if (access_reset_end_ps < 0)
            fail($sformatf("%0t: reg_ack rose while the core was in reset, for an access it could not have performed before rst_n",
                           $realtime));
          else if (edges_after_core_reset < 4)
            fail($sformatf("%0t: reg_ack rose %0d register edges after the core left reset, for an access it could not have performed before rst_n",
                           $realtime, edges_after_core_reset - 1));
        end
        ack_seen = 1'b1;
        control_acknowledged = control_pending && !control_request_reset;
        acknowledged_start_ps = access_start_ps;
        acknowledged_reset_edge = access_reset_edge;
        access_open = 1'b0;
      end
      if (reg_ack === 1'b1) assert (!$isunknown(reg_rdata)) else fail($sformatf("%0t: reg_rdata unknown", $realtime));
      if (reg_ack === 1'b1 && previous_ack === 1'b1)
        assert (reg_rdata === previous_rdata)
          else fail($sformatf("%0t: reg_rdata changed while reg_ack was high", $realtime));
      if (reg_ack === 1'b0 && previous_ack === 1'b1 && reset_quiet_cycles > 4)
        assert (reg_req === 1'b0) else fail($sformatf("%0t: reg_ack fell before reg_req", $realtime));
    end

    // the access ends with its acknowledge, a register reset or the request's fall
    if (reg_rst_n !== 1'b1 || reg_req !== 1'b1) access_open = 1'b0;
    if (!access_open && reg_rst_n === 1'b1 && reg_req === 1'b1 && reg_ack === 1'b0) begin
      access_open = 1'b1;
      access_start_ps = register_edge_ps;
      access_edges = 0;
      access_reset_edge = core_in_reset ? 0 : -1;
      access_reset_end_ps = -1;
      edges_after_core_reset = 0;
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_rdata = reg_rdata;
  end

  // One four-phase access at a time, made by the master thread below. Threads drive the
  // ports on falling edges and sample on rising ones: a thread resumed by a rising edge
  // may run ahead of the clocked logic, so a change made there could be seen at once.
  // With at_edge set the caller is at a falling edge, and the request goes out there.
  typedef struct {
    bit write;
    logic [5:0] address;
    logic [31:0] data;
    bit at_edge;
  } register_request_t;

  register_request_t register_requests [$];
  int register_issued = 0;
  int register_done = 0;
  logic [31:0] register_result = '0;

  // The bench's counts when the last request rose and when its acknowledge was seen
  longint request_counts [5];
  longint request_events [5];
  longint acknowledge_counts [5];
  longint acknowledge_events [5];
  longint request_spread;
  longint acknowledge_spread;

  initial begin : register_master
    register_request_t request;
    int waited;
    forever begin
      wait (register_requests.size() != 0);
      request = register_requests.pop_front();
      if (!request.at_edge) @(negedge reg_clk);
      request_counts = counts;
      request_events = events_seen;
      request_spread = bubbles_spread;
      reg_req <= 1'b1;
      reg_write <= request.write;
      reg_addr <= request.address;
      reg_wdata <= request.data;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
      acknowledge_counts = counts;
      acknowledge_events = events_seen;
      acknowledge_spread = bubbles_spread;
      register_result = reg_rdata;
      if (reg_ack !== 1'b1) begin
        fail($sformatf("%0t: no reg_ack for the %s of address %h", $realtime,
                       request.write ? string'("write") : string'("read"), request.address));
        register_result = 'x;
      end
      @(negedge reg_clk);
      reg_req <= 1'b0;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b0 && waited < REGISTER_TIMEOUT);
      if (reg_ack !== 1'b0) fail($sformatf("%0t: reg_ack stayed high after reg_req fell", $realtime));
      if (request.write && request.address == ADDRESS_CONTROL) set_control(request.data[1:0]);
      register_done++;
    end
  end

  task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                                 input bit at_edge, output logic [31:0] read_data);
    register_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.at_edge = at_edge;
    ticket = register_issued;
    register_issued++;
    register_requests.push_back(request);
    wait (register_done > ticket);
    read_data = register_result;
  endtask

  function automatic void set_control(logic [1:0] value);
    control = value;
    control_pending = 1'b0;
  endfunction

  task automatic register_write(logic [5:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, 1'b0, ignored);
  endtask

  task automatic register_check(logic [5:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    register_access(1'b0, address, '0, 1'b0, data);
    if (data !== value) fail($sformatf("%0t: %s (address %h) read %h, expected %h", $realtime, what, address, data, value));
  endtask

  // Counters are read once the pipeline is empty; the low word loads HOLD
  function automatic string counter_name(counter_t counter);
    string names [5] = '{"BLOCKS", "MISPREDICTS", "FETCH_BUBBLES", "INCOMPLETE", "BACKPRESSURE"};
    return names[counter];
  endfunction

  // FETCH_BUBBLES counts through every fetch gap of a stream, idle links included, so its low word
  // is read against the model's range from the request to the acknowledge. A read during which that
  // range stood still gives the count exactly, and the model takes it.
  task automatic read_bubbles(string when, bit at_edge, output longint value);
    logic [31:0] data;
    longint least;
    longint most;
    register_access(1'b0, ADDRESS_BUBBLES, '0, at_edge, data);
    least = request_counts[COUNTER_BUBBLES];
    most = acknowledge_counts[COUNTER_BUBBLES] + acknowledge_spread;
    value = {least[63:32], data};
    if (value < least) value += 64'h1_0000_0000;
    hold_model = value[47:32];
    hold_known = value <= most;
    if (value > most) begin
      fail($sformatf("%s: FETCH_BUBBLES low word read %0d, the model's count ran from %0d to %0d during the access", when,
                     data, least & 64'hFFFF_FFFF_FFFF, most & 64'hFFFF_FFFF_FFFF));
      return;
    end
    $display("%s: FETCH_BUBBLES %0d%s", when, value & 64'hFFFF_FFFF_FFFF,
             note(least != most, $sformatf(" (%0d to %0d)", least & 64'hFFFF_FFFF_FFFF, most & 64'hFFFF_FFFF_FFFF)));
    if (request_counts[COUNTER_BUBBLES] == acknowledge_counts[COUNTER_BUBBLES] && request_spread == acknowledge_spread) begin
      counts[COUNTER_BUBBLES] += value - acknowledge_counts[COUNTER_BUBBLES];
      bubbles_spread -= acknowledge_spread;
    end
  endtask

  // High word and HOLD after a read of the low word
  task automatic check_bubbles_hold(string when);
    if (!hold_known) return;
    register_check(ADDRESS_BUBBLES + 6'd1, {16'd0, hold_model}, {when, ": FETCH_BUBBLES high word"});
    register_check(ADDRESS_HOLD, {16'd0, hold_model}, {when, ": HOLD after FETCH_BUBBLES"});
  endtask

  task automatic check_bubbles(string when);
    longint value;
    read_bubbles(when, 1'b0, value);
    check_bubbles_hold(when);
  endtask

  task automatic check_counter(counter_t counter, string when);
    logic [31:0] data;
    longint value;
    if (counter == COUNTER_BUBBLES) begin
      read_bubbles(when, 1'b0, value);
      return;
    end
    value = counts[counter] & 64'hFFFF_FFFF_FFFF;
    register_access(1'b0, counter_address(counter), '0, 1'b0, data);
    if (counts_known[counter] && data !== value[31:0])
      fail($sformatf("%s: %s counter is %0d, expected %0d", when, counter_name(counter), data, value[31:0]));
    $display("%s: %s %0d%s", when, counter_name(counter), data, note(!counts_known[counter], " (not predicted)"));
    hold_model = value[47:32];
    hold_known = counts_known[counter];
  endtask

  task automatic check_counters(string when);
    logic [31:0] data;
    for (int k = 0; k < 5; k++) begin
      check_counter(counter_t'(k), when);
      register_access(1'b0, counter_address(counter_t'(k)) + 6'd1, '0, 1'b0, data);
      if (hold_known && data !== {16'd0, hold_model})
        fail($sformatf("%s: %s high word is %h, expected %h", when, counter_name(counter_t'(k)), data, hold_model));
    end
    if (hold_known) register_check(ADDRESS_HOLD, {16'd0, hold_model}, "HOLD after the counters");
  endtask

  // Stimulus

  function automatic void push_block(logic [511:0] data, logic [63:6] address, int entry, bit start);
    item_t item;
    item.kind = ITEM_BLOCK;
    item.data = data;
    item.address = address;
    item.entry = entry;
    item.start = start;
    item.count = 0;
    items.push_back(item);
  endfunction

  function automatic void push_control(item_kind_t kind, int count, int value, bit flag);
    item_t item;
    item.kind = kind;
    item.data = '0;
    item.address = '0;
    item.entry = value;
    item.start = flag;
    item.count = count;
    items.push_back(item);
  endfunction

  function automatic void push_idle(int count);
    if (count > 0) push_control(ITEM_IDLE, count, 0, 1'b0);
  endfunction

  function automatic void push_drain();
    push_control(ITEM_DRAIN, 0, 0, 1'b0);
  endfunction

  // A flush held for count cycles; with junk set, fetch keeps offering old blocks meanwhile
  function automatic void push_flush(int count, bit junk);
    push_control(ITEM_FLUSH, count, 0, junk);
  endfunction

  function automatic void push_ready(ready_mode_t mode, int percent);
    push_control(ITEM_READY, int'(mode), percent, 1'b0);
  endfunction

  function automatic bit items_pending();
    return items.size() != 0 || offering || idle_left != 0 || expected.size() != 0 || flush_left != 0
           || cycle <= discard_to + 1;
  endfunction

  task automatic wait_items();
    while (items_pending()) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  // Bounded waits, for cases that stop the decode link on purpose
  task automatic wait_items_within(int limit, string when);
    longint start;
    start = cycle;
    while (items_pending() && cycle - start < limit) @(negedge clk);
    if (items_pending()) fail($sformatf("%s: fetch items still pending after %0d cycles", when, limit));
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_serial(int target, int limit, string when);
    longint start;
    start = cycle;
    while (serial < target && cycle - start < limit) @(negedge clk);
    if (serial < target) fail($sformatf("%s: block %0d not taken within %0d cycles", when, target, limit));
  endtask

  // Code-like bytes
  logic [7:0] code [$];
  logic [119:0] vector_bytes [$];
  int vector_lengths [$];

  localparam int PATTERNS = 16;

  function automatic void code_instruction();
    ild_tb_pkg::code_instruction(generator_state, code);
  endfunction

  function automatic void code_pattern(int kind);
    ild_tb_pkg::code_pattern(kind, generator_state, code);
  endfunction

  function automatic void code_from_vector();
    int pick;
    if (vector_bytes.size() == 0) begin
      code_instruction();
      return;
    end
    pick = draw(vector_bytes.size());
    for (int k = 0; k < vector_lengths[pick]; k++) code.push_back(vector_bytes[pick][8 * (14 - k) +: 8]);
  endfunction

  function automatic void code_fill(int count, int style);
    while (code.size() < count) begin
      case (style)
        0: code_instruction();
        1: code.push_back(8'(draw(256)));
        2: code_from_vector();
        3: code.push_back(8'h90);
        default: begin
          if (draw(10) == 0) code_pattern(draw(PATTERNS));
          else if (draw(3) == 0) code_from_vector();
          else code_instruction();
        end
      endcase
    end
  endfunction

  // Bytes from the code queue from a position on; bytes before it are noise
  function automatic logic [511:0] code_block(int from, int style);
    logic [511:0] block;
    block = random_block();
    code_fill(BLOCK_BYTES - from, style);
    for (int i = from; i < BLOCK_BYTES; i++) block[8 * i +: 8] = code.pop_front();
    return block;
  endfunction

  logic [63:6] next_address = 58'h100;

  function automatic logic [63:6] random_address();
    logic [63:0] address;
    address[63:32] = next_random(generator_state);
    address[31:0] = next_random(generator_state);
    return address[63:6];
  endfunction

  // A block of noise that starts a new stream at a random entry
  function automatic void push_new_stream();
    logic [511:0] data;
    logic [63:6] address;
    int entry;
    data = random_block();
    address = random_address();
    entry = draw(64);
    push_block(data, address, entry, 1'b1);
  endfunction

  function automatic void push_random_flush();
    int count;
    count = 1 + draw(3);
    push_flush(count, draw(2));
  endfunction

  // A stream of blocks: a start at the entry, then continuing blocks
  function automatic void push_stream(int count, int entry, int style);
    code.delete();
    next_address = random_address();
    push_block(code_block(entry, style), next_address, entry, 1'b1);
    for (int k = 1; k < count; k++) begin
      next_address++;
      push_block(code_block(0, style), next_address, 0, 1'b0);
    end
  endfunction

  // A stream with a fetch gap of up to longest_gap cycles before each continuing block
  function automatic void push_gapped_stream(int count, int longest_gap);
    int entry;
    entry = draw(64);
    code.delete();
    next_address = random_address();
    push_block(code_block(entry, 4), next_address, entry, 1'b1);
    for (int k = 1; k < count; k++) begin
      push_idle(draw(longest_gap + 1));
      next_address++;
      push_block(code_block(0, 4), next_address, 0, 1'b0);
    end
  endfunction

  // Files

  function automatic logic [511:0] file_block(logic [511:0] word);
    logic [511:0] block;
    for (int i = 0; i < BLOCK_BYTES; i++) block[8 * i +: 8] = word[8 * (63 - i) +: 8];
    return block;
  endfunction

  logic [511:0] file_words [MAX_FILE_BLOCKS];

  typedef struct {
    int blocks;
    int mismatches;
    int crossing_stops;
    int long_positions;
    int cycles;
    bit present;
  } figures_t;

  function automatic figures_t scan_figures(string path, logic [63:0] base);
    figures_t figures;
    string line;
    int fd;
    int limit;
    int values [6];
    figures.present = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) return figures;
    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 2) == "// ") line = line.substr(3, line.len() - 1);
      if ($sscanf(line, "fast_limit %d blocks %d mismatches %d crossing_stops %d long %d cycles %d", limit,
                  values[0], values[1], values[2], values[3], values[4]) == 6) begin
        if (limit == FAST_LIMIT) begin
          figures.blocks = values[0];
          figures.mismatches = values[1];
          figures.crossing_stops = values[2];
          figures.long_positions = values[3];
          figures.cycles = values[4];
          figures.present = 1'b1;
        end
      end
    end
    $fclose(fd);
    return figures;
  endfunction

  // Loads a stream file: one start at entry 0 and continuing blocks at consecutive addresses
  task automatic load_stream(string path, output int count);
    int fd;
    string line;
    logic [63:0] base;
    fd = $fopen(path, "r");
    count = 0;
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    base = 64'h0;
    while ($fgets(line, fd) > 0) void'($sscanf(line, "// address %h", base));
    $fclose(fd);
    for (int i = 0; i < MAX_FILE_BLOCKS; i++) file_words[i] = {16{32'hDEAD_BEEF}};
    $readmemh(path, file_words);
    while (count < MAX_FILE_BLOCKS && file_words[count] !== {16{32'hDEAD_BEEF}}) count++;
    if (count == 0) fail($sformatf("%s holds no blocks", path));
    for (int i = 0; i < count; i++)
      push_block(file_block(file_words[i]), base[63:6] + 58'(i), 0, i == 0);
  endtask

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // Hex digits of a line from a position on; false if any is not a digit
  function automatic bit hex_field(string line, int from, int digits, output logic [511:0] value);
    int digit;
    value = '0;
    for (int k = 0; k < digits; k++) begin
      digit = hex_digit(line[from + k]);
      if (digit < 0) return 1'b0;
      value = (value << 4) | 512'(digit);
    end
    return 1'b1;
  endfunction

  // Loads a file of blocks that each carry their own address, entry and start bit:
  // "AAAAAAAAAAAAAAA EE S" and the 64 bytes in hex, byte 0 leftmost, one block a line
  localparam int BLOCK_LINE = 15 + 1 + 2 + 1 + 1 + 1 + 128;

  task automatic load_blocks(string path, output int count);
    int fd;
    int line_number;
    string line;
    logic [511:0] address;
    logic [511:0] entry;
    logic [511:0] bytes;
    logic [511:0] data;
    bit good;
    fd = $fopen(path, "r");
    count = 0;
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (line.len() >= 3 && line.substr(0, 2) == "// ") continue;
      good = line.len() == BLOCK_LINE && line[15] == " " && line[18] == " " && line[20] == " "
             && (line[19] == "0" || line[19] == "1");
      if (good) good = hex_field(line, 0, 15, address) && hex_field(line, 16, 2, entry) && hex_field(line, 21, 128, bytes);
      if (good) good = address < 512'(64'h0400_0000_0000_0000) && entry < 64;
      if (!good) begin
        fail($sformatf("%s line %0d is neither a comment nor a block", path, line_number));
        continue;
      end
      for (int i = 0; i < BLOCK_BYTES; i++) data[8 * i +: 8] = bytes[8 * (63 - i) +: 8];
      push_block(data, address[57:0], int'(entry), line[19] == "1");
      count++;
    end
    $fclose(fd);
    if (count == 0) fail($sformatf("%s holds no blocks", path));
  endtask

  task automatic load_vectors(bit check_model);
    int fd;
    string line;
    logic [119:0] window_bits;
    logic [15:0] mask;
    int need;
    int length;
    logic [3:0] predecode;
    logic [2:0] imm_class;
    window_t window;
    decode_result_t result;
    int valid_count;
    int checked;
    int disagreements;
    fd = $fopen("tests/cases/decoder_vectors.txt", "r");
    if (fd == 0) begin
      fail("cannot read tests/cases/decoder_vectors.txt");
      return;
    end
    checked = 0;
    disagreements = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%h %h %d %d %h %h", window_bits, mask, need, length, predecode, imm_class) != 6) continue;
      if (line.substr(0, 0) == "#") continue;
      valid_count = 0;
      while (valid_count < MAX_LENGTH && mask[valid_count]) valid_count++;
      for (int k = 0; k < MAX_LENGTH; k++) window[k] = window_bits[8 * (14 - k) +: 8];
      if (valid_count == MAX_LENGTH && length > 0 && need <= MAX_LENGTH) begin
        vector_bytes.push_back(window_bits);
        vector_lengths.push_back(length);
      end
      if (!check_model) continue;

      // the full window decoder: INCOMPLETE exactly when a needed byte has not come
      result = decode_instruction(window, valid_count, MAX_LENGTH);
      checked++;
      if (((need < MAX_LENGTH) ? need : MAX_LENGTH) > valid_count ? result.status != DECODE_INCOMPLETE
          : (result.status != DECODE_OK || result.length != length || result.predecode != predecode)) begin
        disagreements++;
        if (disagreements <= 5)
          fail($sformatf("bench model and decoder_vectors.txt differ on %h (valid %0d): length %0d predecode %h, vectors %0d %h",
                         window_bits, valid_count, result.length, result.predecode, length, predecode));
      end
    end
    $fclose(fd);
    if (check_model) $display("decoder vectors: %0d checked against the bench model, %0d differ", checked, disagreements);
  endtask

  // Figures of a full-pipeline stream

  function automatic void clear_statistics();
    first_handshake = -1;
    final_output = -1;
    stat_blocks = 0;
    stat_mispredicts = 0;
    stat_stops = 0;
    stat_long = 0;
    stat_long_instructions = 0;
    latency_clean = 0;
    latency_any = 0;
  endfunction

  function automatic void compare_figures(string name, figures_t figures, int cycles);
    if (!figures.present) begin
      fail($sformatf("%s: no figures for fast limit %0d in the case file", name, FAST_LIMIT));
      return;
    end
    if (figures.blocks != stat_blocks || figures.mismatches != stat_mispredicts
        || figures.crossing_stops != stat_stops || figures.long_positions != stat_long || figures.cycles != cycles)
      fail($sformatf("%s: case file gives blocks %0d mismatches %0d crossing_stops %0d long %0d cycles %0d, bench model %0d %0d %0d %0d %0d",
                     name, figures.blocks, figures.mismatches, figures.crossing_stops, figures.long_positions,
                     figures.cycles, stat_blocks, stat_mispredicts, stat_stops, stat_long, cycles));
  endfunction

  // Tests

  task automatic run_stream_file(string name, string path, string figures_path, bit own_addresses);
    int count;
    longint cycles;
    figures_t figures;
    clear_statistics();
    if (own_addresses) load_blocks(path, count);
    else load_stream(path, count);
    push_drain();
    wait_items();
    // the last block's own re-chain holds stage 5 for a cycle after it, so that cycle counts
    cycles = final_output - first_handshake + 1 + last_output_mispredict;
    $display("%s: %0d blocks, %0d mispredictions, %0d long positions resolved in the tiles, %0d crossing stops, %0d cycles",
             name, stat_blocks, stat_mispredicts, stat_long, stat_stops, cycles);
    $display("%s: %.3f bytes per cycle, longest latency %0d cycles, %0d instructions longer than %0d bytes", name,
             64.0 * stat_blocks / (cycles - LATENCY), latency_any, stat_long_instructions, FAST_LIMIT);
    figures = scan_figures(figures_path, 0);
    compare_figures(name, figures, int'(cycles));
    if (name == "workload") begin
      $display("FIGURE latency_cycles %0d", latency_clean);
      $display("FIGURE workload_excess_cycles %0d", cycles - LATENCY - (stat_blocks + stat_mispredicts));
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE max_latency_cycles %0d", latency_any);
    end
  endtask

  // Loops of compiled code, each iteration a stream of its own from the loop head
  task automatic test_workload();
    run_stream_file("workload", "tests/cases/loop.hex", "tests/cases/loop.hex", 1'b1);
    check_counters("workload");
  endtask

  // MOV to and from control and debug registers ignores mod, so nothing follows the ModRM. The marks
  // and predecode of each form are those of a stream from byte 0 of a block of NOPs.
  function automatic void control_move_form(int form, ref logic [7:0] bytes [$], output logic [63:0] starts,
                                            output logic [63:0] ends, output logic [255:0] predecodes);
    case (form)
      // 0F 20 05, ADD at 3 and 5
      0: begin
        bytes = '{8'h0F, 8'h20, 8'h05, 8'h00, 8'h00, 8'h00, 8'h00};
        starts = 64'hFFFF_FFFF_FFFF_FFA9;
        ends = 64'hFFFF_FFFF_FFFF_FFD4;
        predecodes = 256'h40_4005;
      end
      // 0F 22 44, AND AL, imm8 at 3
      1: begin
        bytes = '{8'h0F, 8'h22, 8'h44, 8'h24, 8'h08};
        starts = 64'hFFFF_FFFF_FFFF_FFE9;
        ends = 64'hFFFF_FFFF_FFFF_FFF4;
        predecodes = 256'h5;
      end
      // 0F 21 80, REX.W MOV at 3
      2: begin
        bytes = '{8'h0F, 8'h21, 8'h80, 8'h48, 8'h89, 8'hC3};
        starts = 64'hFFFF_FFFF_FFFF_FFC9;
        ends = 64'hFFFF_FFFF_FFFF_FFE4;
        predecodes = 256'h4005;
      end
      // 0F 23 04, AND EAX, imm32 at 3
      3: begin
        bytes = '{8'h0F, 8'h23, 8'h04, 8'h25, 8'h11, 8'h22, 8'h33, 8'h44};
        starts = 64'hFFFF_FFFF_FFFF_FF09;
        ends = 64'hFFFF_FFFF_FFFF_FF84;
        predecodes = 256'h5;
      end
      // REX 0F 22 58, ADC with ModRM 90 and disp32 at 4
      default: begin
        bytes = '{8'h41, 8'h0F, 8'h22, 8'h58, 8'h10};
        starts = 64'hFFFF_FFFF_FFFF_FC11;
        ends = 64'hFFFF_FFFF_FFFF_FE08;
        predecodes = 256'h4_0005;
      end
    endcase
  endfunction

  // Every byte of a block starts one of the first four forms and also the REX form, each behind NOPs.
  // The stream runs on into a continuing block of NOPs, so the forms near byte 63 cross into it.
  // Marks at a later byte are those from byte 0 moved up behind NOP marks.
  task automatic control_move_blocks();
    logic [7:0] bytes [$];
    logic [63:0] form_starts;
    logic [63:0] form_ends;
    logic [255:0] form_predecodes;
    logic [1023:0] data;
    logic [127:0] starts;
    logic [127:0] ends;
    logic [511:0] predecodes;
    logic [63:6] address;
    string name;
    int tag;
    int first;
    int blocks;
    int last;
    int crossing_end;
    first = case_marks_checked;
    blocks = 0;
    address = 58'h400;
    for (int position = 0; position < BLOCK_BYTES; position++) begin
      for (int pass = 0; pass < 2; pass++) begin
        control_move_form((pass == 0) ? position % 4 : 4, bytes, form_starts, form_ends, form_predecodes);

        // NOPs, the form at the position, NOPs to the end of the next block
        data = {128{8'h90}};
        name = "";
        foreach (bytes[k]) begin
          data[8 * (position + k) +: 8] = bytes[k];
          name = {name, $sformatf("%h ", bytes[k])};
        end
        starts = ({{64{1'b1}}, form_starts} << position) | ((128'd1 << position) - 128'd1);
        ends = ({{64{1'b1}}, form_ends} << position) | ((128'd1 << position) - 128'd1);
        predecodes = {256'd0, form_predecodes} << (4 * position);

        // an instruction that crosses into the next block has its predecode at its last byte
        if (!ends[63]) begin
          last = 63;
          while (!starts[last]) last--;
          crossing_end = 64;
          while (!ends[crossing_end]) crossing_end++;
          predecodes[4 * crossing_end +: 4] = predecodes[4 * last +: 4];
          predecodes[4 * last +: 4] = 4'd0;
        end

        push_drain();
        tag = case_tag($sformatf("%sat byte %0d", name, position), LATENCY, -1);
        case_starts[tag] = starts[63:0];
        case_ends[tag] = ends[63:0];
        case_predecodes[tag] = predecodes[255:0];
        push_tagged(data[511:0], address, 0, 1'b1, tag);
        tag = case_tag($sformatf("%sat byte %0d, next block", name, position), -1, -1);
        case_starts[tag] = starts[127:64];
        case_ends[tag] = ends[127:64];
        case_predecodes[tag] = predecodes[511:256];
        push_tagged(data[1023:512], address + 58'd1, 0, 1'b0, tag);
        address += 58'd2;
        blocks += 2;
      end
    end
    push_drain();
    wait_items();
    if (case_marks_checked != first + blocks)
      fail($sformatf("straight: %0d of the %0d MOV to and from control and debug register blocks checked",
                     case_marks_checked - first, blocks));
    control_move_prefixed();
  endtask

  localparam logic [7:0] LEGACY_PREFIXES [11] = '{8'h66, 8'hF3, 8'h2E, 8'h67, 8'hF2, 8'h3E, 8'h26, 8'h64,
                                                  8'h36, 8'h65, 8'hF0};

  // Each decoder decodes every byte of its window as the first after the prefixes, so a MOV to or
  // from a control or debug register must also start at every byte behind runs of 2 to 12 prefixes
  // (legacy ones, then a REX) to reach every candidate. The forms rotate over the runs and starts.
  // The marks come from the bench model.
  task automatic control_move_prefixed();
    logic [7:0] bytes [$];
    logic [63:0] form_starts;
    logic [63:0] form_ends;
    logic [255:0] form_predecodes;
    logic [1023:0] data;
    logic [63:6] address;
    longint first;
    int blocks;
    first = stat_outputs;
    blocks = 0;
    address = 58'h800;
    for (int run = 2; run + 3 <= MAX_LENGTH; run++) begin
      for (int position = 0; position < BLOCK_BYTES; position++) begin
        control_move_form((position + run) % 4, bytes, form_starts, form_ends, form_predecodes);
        bytes.push_front(8'h40 | 8'((position + 3 * run) % 16));
        for (int k = 0; k < run - 1; k++) bytes.push_front(LEGACY_PREFIXES[(position + run + 2 * k) % 11]);

        data = {128{8'h90}};
        foreach (bytes[k]) data[8 * (position + k) +: 8] = bytes[k];
        push_block(data[511:0], address, 0, 1'b1);
        push_block(data[1023:512], address + 58'd1, 0, 1'b0);
        address += 58'd2;
        blocks += 2;
        while (items.size() > 64) @(negedge clk);
      end
    end
    push_drain();
    wait_items();
    if (stat_outputs != first + blocks)
      fail($sformatf("straight: %0d of the %0d blocks with prefixed MOV to and from control and debug registers checked",
                     stat_outputs - first, blocks));
  endtask

  task automatic test_straight();
    run_stream_file("straight", "tests/cases/workload.hex", "tests/cases/workload.expect", 1'b0);
    control_move_blocks();
    check_counters("straight");
  endtask

  // No counter reads after the stream: the run's activity sets sign-off's power and IR load, so the
  // stream must fill nearly all of it
  task automatic test_virus();
    run_stream_file("virus", "tests/cases/virus.hex", "tests/cases/virus.hex", 1'b0);
  endtask

  // Decoder sweep: each instruction form behind every prefix run that keeps it within 15 bytes,
  // repeated through continuing streams whose entries put it at every byte of a block
  localparam int SWEEP_FORMS = 56;
  localparam logic [7:0] SWEEP_PREFIXES [14] = '{8'h2E, 8'h66, 8'hF3, 8'h3E, 8'h67, 8'h48, 8'hF2, 8'h26,
                                                 8'h40, 8'h64, 8'h4F, 8'h65, 8'h36, 8'hF0};

  function automatic void sweep_form(int kind, ref logic [7:0] body [$]);
    body.delete();
    case (kind)
      0: body = '{8'h90};
      1: body = '{8'h04, 8'h11};
      2: body = '{8'h05, 8'h11, 8'h22, 8'h33, 8'h44};
      3: body = '{8'hB8, 8'h11, 8'h22, 8'h33, 8'h44};
      4: body = '{8'hA1, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88};
      5: body = '{8'hC2, 8'h11, 8'h22};
      6: body = '{8'hC8, 8'h11, 8'h22, 8'h33};
      7: body = '{8'hE8, 8'h11, 8'h22, 8'h33, 8'h44};
      8: body = '{8'h6B, 8'hC0, 8'h11};
      9: body = '{8'h69, 8'hC0, 8'h11, 8'h22, 8'h33, 8'h44};
      10: body = '{8'h01, 8'h00};
      11: body = '{8'h01, 8'h45, 8'h11};
      12: body = '{8'h01, 8'h85, 8'h11, 8'h22, 8'h33, 8'h44};
      13: body = '{8'h01, 8'h05, 8'h11, 8'h22, 8'h33, 8'h44};
      14: body = '{8'h01, 8'h04, 8'h11};
      15: body = '{8'h01, 8'h04, 8'h25, 8'h11, 8'h22, 8'h33, 8'h44};
      16: body = '{8'h01, 8'h44, 8'h11, 8'h22};
      17: body = '{8'h01, 8'h84, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
      18: body = '{8'hC6, 8'h00, 8'h11};
      19: body = '{8'hC6, 8'h08};
      20: body = '{8'hC7, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44};
      21: body = '{8'hC7, 8'hF8, 8'h11, 8'h22, 8'h33, 8'h44};
      22: body = '{8'hF6, 8'h00, 8'h11};
      23: body = '{8'hF6, 8'h10};
      24: body = '{8'hF7, 8'hC0, 8'h11, 8'h22, 8'h33, 8'h44};
      25: body = '{8'h0F, 8'h1F, 8'h00};
      26: body = '{8'h0F, 8'h05};
      27: body = '{8'h0F, 8'h84, 8'h11, 8'h22, 8'h33, 8'h44};
      28: body = '{8'h0F, 8'h70, 8'hC0, 8'h11};
      29: body = '{8'h0F, 8'hBA, 8'h60, 8'h11, 8'h22};
      30: body = '{8'h0F, 8'h38, 8'h00, 8'hC0};
      31: body = '{8'h0F, 8'h3A, 8'h0F, 8'hC0, 8'h11};
      32: body = '{8'hC5, 8'hF8, 8'h77};
      33: body = '{8'hC5, 8'hF9, 8'h70, 8'hC0, 8'h11};
      34: body = '{8'hC5, 8'hF9, 8'h58, 8'h04, 8'h24};
      35: body = '{8'hC4, 8'hE2, 8'h79, 8'h18, 8'h40, 8'h11};
      36: body = '{8'hC4, 8'hE3, 8'h79, 8'h0F, 8'hC0, 8'h11};
      37: body = '{8'hC4, 8'hE1, 8'h79, 8'hC2, 8'hC0, 8'h11};
      38: body = '{8'h62, 8'hF1, 8'h7C, 8'h48, 8'h58, 8'h44, 8'h11, 8'h22};
      39: body = '{8'h62, 8'hF3, 8'h7D, 8'h48, 8'h0F, 8'hC0, 8'h11};
      40: body = '{8'h0F, 8'h0F, 8'hC0, 8'h11};
      41: body = '{8'hA8, 8'h11};
      42: body = '{8'h70, 8'h11};
      43: body = '{8'hD8, 8'hC0};
      // MOV to and from control and debug registers: mod is ignored, so nothing follows the ModRM
      44: body = '{8'h0F, 8'h20, 8'h05, 8'h11, 8'h22, 8'h33, 8'h44};
      45: body = '{8'h0F, 8'h22, 8'h44, 8'h24, 8'h11};
      46: body = '{8'h0F, 8'h21, 8'h80, 8'h11, 8'h22, 8'h33, 8'h44};
      47: body = '{8'h0F, 8'h23, 8'h04, 8'h25, 8'h11, 8'h22, 8'h33, 8'h44};
      // the byte after the first one in 20 to 23 in every other form
      48: body = '{8'h01, 8'h20};
      49: body = '{8'hC5, 8'h20, 8'h58, 8'hC0};
      50: body = '{8'hC4, 8'h21, 8'h78, 8'h58, 8'hC0};
      51: body = '{8'h62, 8'h21, 8'h7C, 8'h48, 8'h58, 8'hC0};
      // the MOV forms alone, so that their prefix runs reach 12 and the instruction 15 bytes: a wrong
      // displacement then makes it over-long, which only the candidate after the twelfth prefix decides
      52: body = '{8'h0F, 8'h20, 8'h05};
      53: body = '{8'h0F, 8'h22, 8'h44};
      54: body = '{8'h0F, 8'h21, 8'h80};
      default: body = '{8'h0F, 8'h23, 8'hC4};
    endcase
  endfunction

  // For a length that shares a factor with 64, each stream reaches only some byte positions,
  // so one stream is made per residue
  task automatic sweep_decoders();
    logic [7:0] body [$];
    logic [7:0] instruction [$];
    window_t window;
    decode_result_t result;
    int length;
    int streams;
    int blocks;
    for (int kind = 0; kind < SWEEP_FORMS; kind++) begin
      sweep_form(kind, body);
      for (int run = 0; run + body.size() <= MAX_LENGTH; run++) begin
        // operand and address size prefixes and REX.W resize some immediates
        instruction.delete();
        for (int k = 0; k < run; k++) instruction.push_back(SWEEP_PREFIXES[(k + run + kind) % 14]);
        foreach (body[k]) instruction.push_back(body[k]);
        for (int k = 0; k < MAX_LENGTH; k++) window[k] = (k < instruction.size()) ? instruction[k] : 8'h11;
        result = decode_instruction(window, MAX_LENGTH, MAX_LENGTH);
        while (instruction.size() > result.length) void'(instruction.pop_back());
        while (instruction.size() < result.length) instruction.push_back(8'h11);
        length = instruction.size();
        streams = 1;
        while (length % (2 * streams) == 0) streams *= 2;
        blocks = length / streams + 1;
        for (int stream = 0; stream < streams; stream++) begin
          code.delete();
          while (code.size() < BLOCK_BYTES * (blocks + 1))
            foreach (instruction[k]) code.push_back(instruction[k]);
          next_address = random_address();
          push_block(code_block(stream, 0), next_address, stream, 1'b1);
          for (int k = 1; k < blocks; k++) push_block(code_block(0, 0), next_address + 58'(k), 0, 1'b0);
        end
        while (items.size() > 64) @(negedge clk);
      end
    end
  endtask

  // Long instructions at every position: the case file as one stream, then each pattern
  // behind a start at every entry, with a continuing successor at once, after a gap, or
  // with the next block a new stream
  task automatic test_long();
    int count;
    load_vectors(1'b1);
    run_stream_file("long", "tests/cases/long.hex", "tests/cases/long.hex", 1'b0);
    // near the end of the block every pattern meets every kind of successor
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      for (int step = 0; step < BLOCK_BYTES + 48; step++) begin
        int position;
        int successor;
        position = (step < BLOCK_BYTES) ? step : 40 + (step - BLOCK_BYTES) / 2;
        successor = (step < BLOCK_BYTES) ? (position + pattern) % 3 : 1 + (step - BLOCK_BYTES) % 2;
        code.delete();
        if (pattern % 2 == 0 && position > 0) begin
          repeat (position) code.push_back(8'h90);
          code_pattern(pattern);
          next_address = random_address();
          push_block(code_block(0, 0), next_address, 0, 1'b1);
        end else begin
          code_pattern(pattern);
          next_address = random_address();
          push_block(code_block(position, 0), next_address, position, 1'b1);
        end
        if (successor == 1) push_drain();
        if (successor != 2) push_block(code_block(0, 0), next_address + 1, 0, 1'b0);
        else push_new_stream();
      end
      push_drain();
    end
    // a 15-byte NOP at each position, with and without a successor in every way; a new stream
    // after a drain must not wait for the resolver behind the crossing stop
    for (int position = 0; position < BLOCK_BYTES; position++) begin
      for (int successor = 0; successor < 4; successor++) begin
        code.delete();
        code_pattern(0);
        next_address = random_address();
        push_block(code_block(position, 0), next_address, position, 1'b1);
        if (successor == 1 || successor == 3) push_drain();
        if (successor < 2) push_block(code_block(0, 0), next_address + 1, 0, 1'b0);
        else push_new_stream();
      end
    end
    push_drain();
    wait_items();
    sweep_decoders();
    push_drain();
    wait_items();
    $display("long: longest latency %0d cycles", latency_any);
    check_counters("long");
  endtask

  task automatic test_random();
    int blocks;
    int style;
    load_vectors(1'b0);
    blocks = 0;
    while (blocks < 700) begin
      int length;
      int choice;
      int entry;
      logic [511:0] data;
      choice = draw(100);
      if (choice < 8) begin
        push_drain();
        case (draw(4))
          0: push_ready(READY_ALWAYS, 100);
          1: push_ready(READY_RANDOM, 20 + draw(80));
          2: push_ready(READY_BURSTS, 1 + draw(12));
          default: push_ready(READY_RANDOM, 90);
        endcase
      end else if (choice < 12) begin
        push_random_flush();
      end
      style = draw(6);
      length = 1 + draw(12);
      entry = draw(64);
      code.delete();
      next_address = random_address();
      data = code_block(entry, style);
      push_block(data, next_address, entry, draw(8) != 0);
      for (int k = 1; k < length; k++) begin
        if (draw(100) < 15) push_idle(1 + draw(6));
        next_address++;
        push_block(code_block(0, style), next_address, 0, 1'b0);
      end
      blocks += length;
    end
    push_drain();
    push_ready(READY_ALWAYS, 100);
    fork
      wait_items();
      begin
        for (int k = 0; k < 20; k++) begin
          register_check(ADDRESS_ID, ID_VALUE, "ID under traffic");
          register_check(ADDRESS_CONTROL, {30'd0, control}, "CONTROL under traffic");
        end
      end
    join
    check_counters("random");
  endtask


  // Flush: a stream is cut at every distance from its first handshake, with the decode link
  // ready, random or stopped, and the new stream starts in the first cycle allowed
  task automatic flush_case(int offset, ready_mode_t mode, int pattern_position, bit junk, bit new_start);
    int first;
    int entry;
    push_ready(mode, 50);
    code.delete();
    entry = draw(64);
    next_address = random_address();
    push_block(code_block(entry, 4), next_address, entry, 1'b1);
    for (int k = 1; k < 9; k++) begin
      next_address++;
      if (k == 3 && pattern_position >= 0) begin
        code.delete();
        code_fill(pattern_position, 4);
        while (code.size() > pattern_position) void'(code.pop_back());
        code_pattern(1 + draw(PATTERNS - 1));
      end
      push_block(code_block(0, 4), next_address, 0, 1'b0);
    end
    first = serial;
    while (serial == first) @(negedge clk);
    repeat (offset) @(negedge clk);
    items.delete();
    flush_request = 1 + draw(3);
    flush_request_junk = junk;
    push_ready(READY_ALWAYS, 100);
    push_stream(3, draw(64), 4);
    items[1].start = new_start;
    push_drain();
    wait_items();
  endtask

  task automatic test_flush();
    // a flush in an empty pipeline; the next block is a start whatever fetch_start says
    push_flush(1, 1'b0);
    code.delete();
    next_address = random_address();
    push_block(code_block(5, 0), next_address, 5, 1'b0);
    push_block(code_block(0, 0), next_address + 1, 0, 1'b0);
    push_drain();
    wait_items();
    for (int offset = 0; offset < 16; offset++) begin
      flush_case(offset, READY_ALWAYS, -1, offset % 2, offset % 3 == 0);
      flush_case(offset, READY_RANDOM, 48 + offset, (offset + 1) % 2, offset % 3 == 1);
      flush_case(offset, READY_LOW, 52, 1'b1, 1'b1);
    end

    // flushes back to back, and flushes with the stream resuming between them
    push_flush(2, 1'b1);
    push_flush(1, 1'b0);
    push_stream(2, 0, 0);
    push_flush(3, 1'b1);
    push_stream(4, 9, 4);
    push_idle(2);
    push_flush(1, 1'b1);
    push_stream(4, 30, 4);
    push_drain();
    wait_items();

    // random streams with random flushes
    for (int k = 0; k < 60; k++) begin
      int length;
      if (draw(4) == 0) push_ready(READY_RANDOM, 30 + draw(70));
      length = 1 + draw(8);
      push_stream(length, draw(64), 4);
      if (draw(3) == 0) push_idle(draw(9));
      push_random_flush();
    end
    push_ready(READY_ALWAYS, 100);
    push_drain();
    wait_items();
    check_counters("flush");
  endtask

  // Taken branches to non-zero entries after blocks whose last instruction crosses byte 63
  task automatic test_redirect();
    for (int target = 1; target < BLOCK_BYTES; target++) begin
      for (int variant = 0; variant < 2; variant++) begin
        int position;
        position = 49 + draw(15);
        code.delete();
        case (draw(4))
          0: code_pattern(0);
          1: code_pattern(1 + draw(PATTERNS - 1));
          2: begin
            code.push_back(8'hE8);
            repeat (4) code.push_back(8'(draw(256)));
          end
          default: repeat (15) code.push_back(8'h66);
        endcase
        next_address = random_address();
        if (variant == 0) begin
          push_block(code_block(position, 4), next_address, position, 1'b1);
        end else begin
          push_block(nop_block(0, position), next_address, 0, 1'b1);
          push_drain();
        end
        code.delete();
        next_address = random_address();
        push_block(code_block(target, 4), next_address, target, 1'b1);
        push_block(code_block(0, 4), next_address + 1, 0, 1'b0);
      end
    end

    // a run of taken branches, each block cut off by the next
    for (int k = 0; k < 40; k++) begin
      int target;
      target = 1 + draw(63);
      code.delete();
      code_pattern(draw(PATTERNS));
      code_fill(100, 4);
      next_address = random_address();
      push_block(code_block(target, 4), next_address, target, 1'b1);
    end
    push_drain();
    wait_items();
  endtask

  // Streams that mispredict and stop at crossings, under every kind of backpressure
  function automatic void push_hard_stream(int count);
    int entry;
    entry = draw(32);
    code.delete();
    next_address = random_address();
    push_block(code_block(entry, 4), next_address, entry, 1'b1);
    for (int k = 1; k < count; k++) begin
      next_address++;
      if (draw(3) == 0) begin
        code.delete();
        code_fill(48 + draw(16), 4);
        code_pattern(1 + draw(PATTERNS - 1));
      end
      push_block(code_block(0, 4), next_address, 0, 1'b0);
    end
  endfunction

  task automatic test_backpressure();
    push_ready(READY_RANDOM, 50);
    push_hard_stream(60);
    push_ready(READY_RANDOM, 85);
    push_hard_stream(60);
    push_ready(READY_RANDOM, 15);
    push_hard_stream(30);
    push_ready(READY_BURSTS, 3);
    push_hard_stream(60);
    push_ready(READY_BURSTS, 25);
    push_hard_stream(60);
    push_drain();
    wait_items();

    // one short stop of the decode link at every distance from a block's handshake
    for (int delay = 0; delay < 16; delay++) begin
      for (int length = 1; length <= 4; length++) begin
        push_drain();
        wait_items();
        ready_program.delete();
        repeat (delay) ready_program.push_back(1'b1);
        repeat ((length == 4) ? 9 : length) ready_program.push_back(1'b0);
        ready_mode = READY_PROGRAM;
        push_hard_stream(8);
        push_drain();
        wait_items();
        ready_mode = READY_ALWAYS;
      end
    end

    // A crossing instruction's predecode waits for the next block, which itself ends in a
    // crossing stop; the decode link stops while that block is in stage 6 behind a full
    // output register and skid, and the resolver works on the block behind it
    // A fetch gap before the third block makes the second block's crossing a stop
    for (int step = 0; step < 42; step++) begin
      int delay;
      int gap;
      logic [511:0] first;
      logic [511:0] second;
      logic [63:6] address;
      delay = step % 14;
      gap = step / 14;
      push_drain();
      wait_items();
      first = random_block();
      for (int i = 0; i < 62; i++) first[8 * i +: 8] = 8'h90;
      first[8 * 62 +: 16] = 16'h560F;
      second = random_block();
      second[7:0] = 8'h7D;
      for (int i = 2; i < 53; i++) second[8 * i +: 8] = 8'h90;
      for (int i = 53; i < 64; i++) second[8 * i +: 8] = 8'h66;
      code.delete();
      code.push_back(8'h90);
      address = random_address();
      ready_program.delete();
      repeat (delay) ready_program.push_back(1'b1);
      repeat (8) ready_program.push_back(1'b0);
      ready_mode = READY_PROGRAM;
      push_block({64{8'h90}}, address - 1, 0, 1'b1);
      push_block(first, address, 0, 1'b0);
      push_block(second, address + 1, 0, 1'b0);
      if (gap != 0) push_idle(gap);
      push_block(code_block(0, 0), address + 2, 0, 1'b0);
      push_drain();
      wait_items();
      ready_mode = READY_ALWAYS;
    end
    check_counters("backpressure");
  endtask

  // A block whose bytes are NOPs from the entry to a position, then the given code
  function automatic logic [511:0] nop_block(int entry, int position);
    logic [511:0] block;
    block = random_block();
    for (int i = entry; i < position; i++) block[8 * i +: 8] = 8'h90;
    code_fill(BLOCK_BYTES - position, 0);
    for (int i = position; i < BLOCK_BYTES; i++) block[8 * i +: 8] = code.pop_front();
    return block;
  endfunction

  function automatic void push_tagged(logic [511:0] data, logic [63:6] address, int entry, bit start, int tag);
    push_block(data, address, entry, start);
    items[items.size() - 1].count = tag;
  endfunction

  logic [511:0] loop_blocks [12];

  task automatic test_predictor();
    logic [63:6] address;
    logic [511:0] data;
    int entry;

    // cold predictor: one address taken again and again, its first start after 32 moving
    address = random_address();
    for (int k = 0; k < 40; k++) begin
      code.delete();
      entry = draw(32);
      repeat (draw(4)) code.push_back(8'h90);
      code_fill(80, 0);
      push_block(code_block(entry, 0), address, entry, 1'b1);
    end
    push_drain();

    // a loop of continuing blocks, taken four times, learned after the first pass
    address = random_address();
    code.delete();
    for (int k = 0; k < 12; k++) loop_blocks[k] = code_block(k == 0 ? 3 : 0, 4);
    for (int pass = 0; pass < 4; pass++)
      for (int k = 0; k < 12; k++) push_block(loop_blocks[k], address + 58'(k), 3, k == 0);
    push_drain();

    // a misprediction with long instructions in tiles 4 to 7, and two long instructions
    // in one block, each case twice so that the second one is predicted
    address = random_address();
    for (int repeat_case = 0; repeat_case < 2; repeat_case++) begin
      for (int position = 35; position < 52; position++) begin
        code.delete();
        code.push_back(8'hB8);
        repeat (4) code.push_back(8'h01);
        repeat (position - 35) code.push_back(8'h90);
        code_pattern(6);
        if (position % 2 == 0) code_pattern(13);
        push_drain();
        push_tagged(nop_block(0, 30), address + 58'(position), 0, 1'b1, position);
        push_block(code_block(0, 4), address + 58'(position) + 58'd100, 0, 1'b0);
      end
      code.delete();
      code_pattern(6);
      code_pattern(1);
      push_drain();
      push_tagged(nop_block(2, 20), address + 58'd200, 2, 1'b1, 200);
      code.delete();
      code.push_back(8'hB8);
      repeat (4) code.push_back(8'h01);
      code_pattern(2);
      code_pattern(6);
      code_pattern(1);
      push_drain();
      push_tagged(nop_block(0, 30), address + 58'd201, 0, 1'b1, 201);
      push_block(code_block(0, 4), address + 58'd202, 0, 1'b0);
      push_drain();
    end

    // a misprediction in a block whose last instruction stops at the crossing
    for (int position = 50; position < 64; position++) begin
      code.delete();
      code.push_back(8'hB8);
      repeat (4) code.push_back(8'h01);
      repeat (position - 35) code.push_back(8'h90);
      code_pattern(1);
      data = nop_block(0, 30);
      push_tagged(data, random_address(), 0, 1'b1, 300 + position);
      push_tagged(code_block(0, 4), next_address, 0, 1'b0, 400 + position);
      push_drain();
    end
    wait_items();
    $display("predictor: longest latency %0d cycles, %0d with no contention", latency_any, latency_clean);
    check_counters("predictor");
  endtask


  // Crossing stops: blocks built from a byte stream, with predictor entries chosen by address

  logic [7:0] stream [$];
  int groups_used = 0;
  int case_count = 0;
  int case_latencies_set = 0;

  function automatic void stream_clear(int blocks);
    stream.delete();
    repeat (BLOCK_BYTES * blocks) stream.push_back(8'h90);
  endfunction

  function automatic void stream_noise(int from, int to);
    for (int i = from; i < to; i++) stream[i] = 8'(draw(256));
  endfunction

  function automatic void stream_put(int position, logic [7:0] bytes [$]);
    foreach (bytes[k]) stream[position + k] = bytes[k];
  endfunction

  function automatic void stream_code(int from, int to);
    code.delete();
    code_fill(to - from, 0);
    for (int i = from; i < to; i++) stream[i] = code.pop_front();
  endfunction

  function automatic logic [511:0] stream_block(int index);
    logic [511:0] block;
    for (int i = 0; i < BLOCK_BYTES; i++) block[8 * i +: 8] = stream[BLOCK_BYTES * index + i];
    return block;
  endfunction

  // An address whose block and the three after it index predictor entries 4 group to 4 group + 3.
  // Group 0 only holds blocks that a cold entry predicts, so it never trains, and every other
  // group serves one case.
  function automatic logic [63:6] group_address(int group);
    logic [63:6] address;
    address = random_address();
    address[21:6] = '0;
    address[21:14] = predictor_index(address);
    address[13:6] = 8'(4 * group);
    return address;
  endfunction

  function automatic int fresh_group();
    groups_used++;
    if (groups_used > 63) fail("crossing: more than 63 predictor groups");
    return groups_used;
  endfunction

  function automatic int case_tag(string name, int latency, int mispredict);
    case_count++;
    case_names[case_count] = name;
    case_latencies[case_count] = latency;
    case_mispredicts[case_count] = mispredict;
    if (latency >= 0) case_latencies_set++;
    return case_count;
  endfunction

  // The chain of a block from an entry ends on a STOP at the position when the next block is missing
  function automatic bit stops_at(logic [511:0] block, int entry, int position);
    block_model_t model;
    model = chain_block(block, entry, 1'b0, 4'd0);
    return model.last_start == position && hardware_stop(block, '0, 1'b0, position);
  endfunction

  // Stream of M, M+1 and M+2: M starts at an entry, runs NOPs to the crossing instruction at the
  // position, M+1 runs NOPs to byte 31 and code after it, M+2 is NOPs. A mispredicted block has a
  // 5-byte instruction at byte 30, so that its first start after 32 is 35.
  function automatic bit build_stop(int position, logic [7:0] crossing [$], int length, int entry,
                                    bit mispredict_m, bit mispredict_next);
    decode_result_t result;
    stream_clear(3);
    stream_noise(0, entry);
    if (mispredict_m) stream_put(30, '{8'hB8, 8'h01, 8'h01, 8'h01, 8'h01});
    stream_put(position, crossing);
    if (mispredict_next) stream_put(BLOCK_BYTES + 30, '{8'hB8, 8'h02, 8'h02, 8'h02, 8'h02});
    else stream_code(BLOCK_BYTES + 32, 2 * BLOCK_BYTES);
    result = decode_at(stream_block(0), stream_block(1), 1'b1, position, MAX_LENGTH);
    return stops_at(stream_block(0), entry, position) && result.length == length;
  endfunction

  function automatic string relative_cycle(int offset);
    if (offset == 0) return "in the cycle of";
    return $sformatf("%0d cycle%s %s%s", offset < 0 ? -offset : offset, note(offset != 1 && offset != -1, "s"),
                     note(offset < 0, "before"), note(offset > 0, "after"));
  endfunction

  // Latency of M+1 when M mispredicted: one cycle more if it was taken before M's stall cycle
  function automatic int after_mispredict(int gap);
    return LATENCY + ((gap + 1 < LATENCY - 1) ? 1 : 0);
  endfunction

  task automatic test_crossing();
    int gaps [4] = '{1, 2, 3, 5};
    int starts [9] = '{0, 1, 9, 14, 15, 31, 32, 40, 63};
    logic [7:0] crossing [$];
    logic [7:0] second [$];
    logic [63:6] address;
    block_model_t true_chain;
    block_model_t guessed_chain;
    string name;
    int position;
    int length;
    int gap;
    int entry;
    int first;

    // every STOP position and crossing length: each form behind one gap, the prefix form behind all
    for (position = 50; position < BLOCK_BYTES; position++)
      for (length = 65 - position; length <= MAX_LENGTH; length++)
        for (int form = 0; form < CROSSING_FORMS; form++)
          for (int g = 0; g < 4; g++) begin
            if (form != 0 && g != (position + length + form) % 4) continue;
            if (!crossing_form(form, length, position + g, crossing)) continue;
            name = $sformatf("stop at %0d, length %0d, form %0d, gap %0d", position, length, form, gaps[g]);
            entry = (7 * position + length + g) % 30;
            if (!build_stop(position, crossing, length, entry, 1'b0, 1'b0)) begin
              if (form == 0) fail({"crossing: no stop of that length in case ", name});
              continue;
            end
            address = group_address(0);
            push_tagged(stream_block(0), address, entry, 1'b1, case_tag({name, ", M"}, LATENCY, 0));
            push_idle(gaps[g]);
            push_tagged(stream_block(1), address + 1, 0, 1'b0, case_tag({name, ", M+1"}, LATENCY, 0));
            push_drain();
            while (items.size() > 64) @(negedge clk);
          end
    wait_items();

    // M mispredicted, with a cold entry
    for (int k = 0; k < 12; k++) begin
      position = (k % 3 == 0) ? 50 : (k % 3 == 1) ? 57 : 63;
      length = (k % 3 == 0) ? 15 : (k % 3 == 1) ? 10 : 3;
      gap = gaps[k / 3];
      void'(crossing_form(0, length, k, crossing));
      name = $sformatf("M mispredicted, stop at %0d, length %0d, gap %0d", position, length, gap);
      if (!build_stop(position, crossing, length, 0, 1'b1, 1'b0)) fail({"crossing: case not built: ", name});
      address = group_address(fresh_group());
      push_tagged(stream_block(0), address, 0, 1'b1, case_tag({name, ", M"}, LATENCY, 1));
      push_idle(gap);
      push_tagged(stream_block(1), address + 1, 0, 1'b0, case_tag({name, ", M+1"}, after_mispredict(gap), 0));
      push_drain();
    end

    // M+1 mispredicted, with M+2 right behind it
    for (int k = 0; k < 12; k++) begin
      position = (k % 3 == 0) ? 63 : (k % 3 == 1) ? 54 : 50;
      length = (k % 3 == 0) ? 2 : (k % 3 == 1) ? 12 : 15;
      gap = gaps[k / 3];
      void'(crossing_form(0, length, k, crossing));
      name = $sformatf("M+1 mispredicted, stop at %0d, length %0d, gap %0d", position, length, gap);
      if (!build_stop(position, crossing, length, 0, 1'b0, 1'b1)) fail({"crossing: case not built: ", name});
      address = group_address(fresh_group());
      push_tagged(stream_block(0), address, 0, 1'b1, case_tag({name, ", M"}, LATENCY, 0));
      push_idle(gap);
      push_tagged(stream_block(1), address + 1, 0, 1'b0, case_tag({name, ", M+1"}, LATENCY, 1));
      push_tagged(stream_block(2), address + 2, 0, 1'b0, case_tag({name, ", M+2"}, LATENCY + 1, 0));
      push_drain();
    end

    // M mispredicted where only the guessed chain stops, or only the true one. The true chain
    // runs through the odd bytes from 33, the guess of a cold entry through the even ones.
    for (int k = 0; k < 8; k++) begin
      bit guessed_stops;
      guessed_stops = k < 4;
      gap = gaps[k % 4];
      stream_clear(3);
      for (int i = 31; i < 63; i++) stream[i] = 8'h04;
      if (guessed_stops) begin
        stream[62] = 8'h0F;
        stream[63] = 8'h90;
      end else begin
        stream_put(63, '{8'h0F, 8'h1F, 8'h00});
      end
      true_chain = chain_block(stream_block(0), 0, 1'b0, 4'd0);
      guessed_chain = chain_block(stream_block(0), 32, 1'b0, 4'd0);
      name = $sformatf("M mispredicted, %s chain stops, gap %0d", guessed_stops ? string'("only the guessed") : string'("only the true"), gap);
      if (true_chain.first_after_32 != 33
          || hardware_stop(stream_block(0), '0, 1'b0, guessed_chain.last_start) != guessed_stops
          || hardware_stop(stream_block(0), '0, 1'b0, true_chain.last_start) == guessed_stops)
        fail({"crossing: case not built: ", name});
      address = group_address(fresh_group());
      push_tagged(stream_block(0), address, 0, 1'b1, case_tag({name, ", M"}, LATENCY, 1));
      push_idle(gap);
      push_tagged(stream_block(1), address + 1, 0, 1'b0, case_tag({name, ", M+1"}, after_mispredict(gap), 0));
      push_drain();
    end

    // M+1 starts a new stream; M's crossing instruction stays open
    for (int k = 0; k < 18; k++) begin
      position = 63 - (3 * k) % 14;
      length = MAX_LENGTH - k % (position - 49);
      gap = gaps[k % 4];
      entry = starts[k % 9];
      void'(crossing_form(k % 2 == 0 ? 0 : 3, length, k, crossing));
      name = $sformatf("new stream at %0d after a stop at %0d, length %0d, gap %0d", entry, position, length, gap);
      if (!build_stop(position, crossing, length, 0, 1'b0, 1'b0)) void'(crossing_form(0, length, k, crossing));
      if (!build_stop(position, crossing, length, 0, 1'b0, 1'b0)) fail({"crossing: case not built: ", name});
      for (int i = BLOCK_BYTES; i < 2 * BLOCK_BYTES; i++) stream[i] = 8'h90;
      stream_noise(BLOCK_BYTES, BLOCK_BYTES + entry);
      address = group_address(0);
      push_tagged(stream_block(0), address, 0, 1'b1, case_tag({name, ", M"}, LATENCY, 0));
      push_idle(gap);
      push_tagged(stream_block(1), address + 1, entry, 1'b1, case_tag({name, ", M+1"}, LATENCY, 0));
      if (k % 2 == 1) push_tagged(stream_block(2), address + 2, 0, 1'b0, case_tag({name, ", M+2"}, LATENCY, 0));
      push_drain();
    end

    // two stops in a row: M+1 ends in a stop too, and M+2 follows after a gap
    for (int k = 0; k < 12; k++) begin
      int second_position;
      int second_length;
      int second_gap;
      position = 50 + (5 * k) % 14;
      length = MAX_LENGTH - k % (position - 49);
      second_position = 63 - (3 * k) % 14;
      second_length = MAX_LENGTH - (k + 1) % (second_position - 49);
      gap = gaps[k % 4];
      second_gap = gaps[(k / 4 + k) % 4];
      void'(crossing_form(0, length, k, crossing));
      void'(crossing_form(0, second_length, k + 5, second));
      stream_clear(3);
      stream_put(position, crossing);
      stream_put(BLOCK_BYTES + second_position, second);
      name = $sformatf("stops at %0d and %0d, lengths %0d and %0d, gaps %0d and %0d", position, second_position,
                       length, second_length, gap, second_gap);
      if (!stops_at(stream_block(0), 0, position)
          || !stops_at(stream_block(1), position + length - BLOCK_BYTES, second_position))
        fail({"crossing: case not built: ", name});
      address = group_address(0);
      push_tagged(stream_block(0), address, 0, 1'b1, case_tag({name, ", M"}, LATENCY, 0));
      push_idle(gap);
      push_tagged(stream_block(1), address + 1, 0, 1'b0, case_tag({name, ", M+1"}, LATENCY, 0));
      push_idle(second_gap);
      push_tagged(stream_block(2), address + 2, 0, 1'b0, case_tag({name, ", M+2"}, LATENCY, 0));
      push_drain();
    end
    wait_items();

    // a flush in each cycle from 2 before to 3 after the resolve, which is M+1's cycle 4; INCOMPLETE
    // counts the stop only if M+1 reaches the output stage before the flush acts
    for (int k = 0; k < 24; k++) begin
      int offset;
      gap = gaps[k % 4];
      offset = k / 4 - 2;
      position = 50 + (5 * k) % 14;
      length = MAX_LENGTH - k % (position - 49);
      void'(crossing_form(0, length, k, crossing));
      name = $sformatf("flush %s the resolve, stop at %0d, length %0d, gap %0d", relative_cycle(offset), position,
                       length, gap);
      if (!build_stop(position, crossing, length, 0, 1'b0, 1'b0)) fail({"crossing: case not built: ", name});
      address = group_address(0);
      push_tagged(stream_block(0), address, 0, 1'b1, case_tag({name, ", M"}, -1, 0));
      push_idle(gap);
      push_tagged(stream_block(1), address + 1, 0, 1'b0, case_tag({name, ", M+1"}, -1, 0));
      push_idle(offset + 3);
      push_flush(1, k % 2);
      push_drain();
      wait_items();
      check_counter(COUNTER_INCOMPLETE, name);
    end

    // dec_ready low from the first block's output on, so that the skid fills and M waits in stage 6
    // while the resolver works; M's own carried predecode (from the E8 at byte 61 of the block before)
    // must stay with M
    for (int k = 0; k < 12; k++) begin
      int low_cycles;
      low_cycles = (k % 3 == 0) ? 2 : (k % 3 == 1) ? 4 : 7;
      position = (k % 3 == 0) ? 57 : (k % 3 == 1) ? 60 : 63;
      length = (k % 3 == 0) ? 12 : (k % 3 == 1) ? 9 : 8;
      gap = gaps[k / 3];
      void'(crossing_form(1, length, k, crossing));
      stream_clear(5);
      stream_put(BLOCK_BYTES + 61, '{8'hE8, 8'h11, 8'h22, 8'h33, 8'h44});
      stream_put(2 * BLOCK_BYTES + position, crossing);
      name = $sformatf("dec_ready low for %0d cycles from the first block's output, stop at %0d, gap %0d", low_cycles,
                       position, gap);
      if (!stops_at(stream_block(2), 2, position)) fail({"crossing: case not built: ", name});
      address = group_address(0);
      wait_items();
      ready_program.delete();
      repeat (LATENCY) ready_program.push_back(1'b1);
      repeat (low_cycles) ready_program.push_back(1'b0);
      ready_mode = READY_PROGRAM;
      push_block(stream_block(0), address, 0, 1'b1);
      push_block(stream_block(1), address + 1, 0, 1'b0);
      push_tagged(stream_block(2), address + 2, 0, 1'b0, case_tag({name, ", M"}, -1, 0));
      push_idle(gap);
      push_tagged(stream_block(3), address + 3, 0, 1'b0, case_tag({name, ", M+1"}, -1, 0));
      push_drain();
      wait_items();
      ready_mode = READY_ALWAYS;
    end

    // dec_ready low in the cycles around the resolve
    for (int k = 0; k < 4; k++) begin
      gap = gaps[k];
      position = 55 + 2 * k;
      length = MAX_LENGTH;
      void'(crossing_form(4, length, k, crossing));
      name = $sformatf("dec_ready low around the resolve, stop at %0d, gap %0d", position, gap);
      if (!build_stop(position, crossing, length, 0, 1'b0, 1'b0)) fail({"crossing: case not built: ", name});
      address = group_address(0);
      wait_items();
      ready_program.delete();
      repeat (gap + 4) ready_program.push_back(1'b1);
      repeat (3) ready_program.push_back(1'b0);
      ready_mode = READY_PROGRAM;
      push_tagged(stream_block(0), address, 0, 1'b1, case_tag({name, ", M"}, -1, 0));
      push_idle(gap);
      push_tagged(stream_block(1), address + 1, 0, 1'b0, case_tag({name, ", M+1"}, -1, 0));
      push_drain();
      wait_items();
      ready_mode = READY_ALWAYS;
    end

    // rst_n first sampled low at the end of the cycle before the resolve, of the resolve or after it,
    // once with a flush in the same cycle; the counters then hold only what came after the reset
    for (int k = 0; k < 7; k++) begin
      int offset;
      offset = k % 3 - 1;
      gap = (k < 3) ? 1 : (k < 6) ? 3 : 2;
      position = 52 + k;
      length = 14;
      void'(crossing_form(0, length, k, crossing));
      name = $sformatf("rst_n low first %s the resolve%s, stop at %0d, gap %0d", relative_cycle(offset),
                       note(k == 6, " with a flush"), position, gap);
      if (!build_stop(position, crossing, length, 0, 1'b0, 1'b0)) fail({"crossing: case not built: ", name});
      address = group_address(0);
      wait_items();
      first = serial;
      push_tagged(stream_block(0), address, 0, 1'b1, case_tag({name, ", M"}, -1, 0));
      push_idle(gap);
      push_tagged(stream_block(1), address + 1, 0, 1'b0, case_tag({name, ", M+1"}, -1, 0));
      while (serial < first + 2) @(negedge clk);
      repeat (3 + offset) @(negedge clk);
      rst_n <= 1'b0;
      if (k == 6) flush <= 1'b1;
      repeat (3) @(negedge clk);
      rst_n <= 1'b1;
      check_counter(COUNTER_INCOMPLETE, name);
      check_counter(COUNTER_BLOCKS, name);
    end
    wait_items();

    $display("crossing: %0d cases, %0d block latencies checked against them", case_count, case_latencies_checked);
    if (case_latencies_checked != case_latencies_set)
      fail($sformatf("crossing: %0d block latencies were set, %0d checked", case_latencies_set, case_latencies_checked));
    check_counters("crossing");
  endtask

  // Register port: every address, read-only and unmapped writes, CONTROL, the counters
  // against the bench's own counts, STATUS, and HOLD
  task automatic test_regs();
    int waited;
    int first;
    register_check(ADDRESS_ID, ID_VALUE, "ID");
    register_check(ADDRESS_CONTROL, 32'd3, "CONTROL after reset");
    register_check(ADDRESS_STATUS, 32'd0, "STATUS after reset");
    register_check(ADDRESS_HOLD, 32'd0, "HOLD after reset");
    for (int address = 4; address < 64; address++) register_check(6'(address), 32'd0, "register after reset");

    // writes that must change nothing
    for (int address = 0; address < 64; address++) begin
      if (address == ADDRESS_CONTROL) continue;
      register_write(6'(address), 32'hFFFF_FFFF);
      register_check(6'(address), (address == ADDRESS_ID) ? ID_VALUE : 32'd0, "register after a write");
    end
    register_check(ADDRESS_CONTROL, 32'd3, "CONTROL after writes elsewhere");

    // CONTROL holds two bits
    register_write(ADDRESS_CONTROL, 32'd0);
    register_check(ADDRESS_CONTROL, 32'd0, "CONTROL");
    register_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    register_check(ADDRESS_CONTROL, 32'd3, "CONTROL");
    register_write(ADDRESS_CONTROL, 32'hA5A5_A5A6);
    register_check(ADDRESS_CONTROL, 32'd2, "CONTROL");
    register_write(ADDRESS_CONTROL, 32'd3);

    // counters after traffic with backpressure
    push_ready(READY_RANDOM, 70);
    push_hard_stream(40);
    push_drain();
    push_ready(READY_BURSTS, 6);
    push_hard_stream(30);
    push_drain();
    wait_items();
    check_counters("traffic");
    register_check(ADDRESS_STATUS, 32'd1, "STATUS with the stream idle");

    // a crossing stop finished by the resolver: the successor comes after a drain
    code.delete();
    code_pattern(0);
    next_address = random_address();
    push_block(code_block(57, 0), next_address, 57, 1'b1);
    push_drain();
    push_block(code_block(0, 0), next_address + 1, 0, 1'b0);
    push_drain();
    wait_items();
    check_counters("resolver");

    // counters stopped
    register_write(ADDRESS_CONTROL, 32'd2);
    push_ready(READY_RANDOM, 60);
    push_hard_stream(30);
    push_drain();
    wait_items();
    check_counters("counters disabled");
    register_write(ADDRESS_CONTROL, 32'd3);

    // predictor off: the guess is 32 and nothing is learned
    register_write(ADDRESS_CONTROL, 32'd1);
    push_ready(READY_ALWAYS, 100);
    for (int pass = 0; pass < 2; pass++) begin
      code.delete();
      for (int k = 0; k < 10; k++) push_block(code_block(k == 0 ? 5 : 0, 4), 58'h1234 + 58'(k), 5, k == 0);
    end
    push_drain();
    wait_items();
    check_counters("predictor disabled");
    register_write(ADDRESS_CONTROL, 32'd3);

    // STATUS with blocks held in the pipeline, then after a flush
    ready_mode = READY_LOW;
    waited = serial + 3;
    push_stream(3, 0, 0);
    while (serial < waited || items.size() != 0 || offering) @(negedge clk);
    repeat (20) @(negedge clk);
    register_check(ADDRESS_STATUS, 32'd3, "STATUS with blocks held");
    ready_mode = READY_ALWAYS;
    wait_items();
    register_check(ADDRESS_STATUS, 32'd1, "STATUS after the blocks left");
    push_flush(1, 1'b0);
    wait_items();
    register_check(ADDRESS_STATUS, 32'd0, "STATUS after a flush");
    check_counters("end");

    // writes to the counters' addresses under traffic are ignored, and no increment is lost
    first = serial;
    push_ready(READY_RANDOM, 70);
    push_hard_stream(300);
    push_drain();
    push_ready(READY_ALWAYS, 100);
    while (serial < first + 20) @(negedge clk);
    register_write(counter_address(COUNTER_BLOCKS), 32'hFFFF_FFFF);
    register_write(counter_address(COUNTER_BACKPRESSURE) + 6'd1, 32'h0000_FFFF);
    register_write(counter_address(COUNTER_MISPREDICTS), 32'd0);
    if (items.size() == 0) fail("regs: the stream ended before the counter writes");
    wait_items();
    check_counters("counter writes under traffic");

    // counters_enable written under traffic: events before the request's rise follow the old
    // value, events after the acknowledge the new one, and those between either
    begin
      longint least;
      longint most;
      longint stopped;
      logic [31:0] data;
      first = serial;
      push_hard_stream(300);
      push_drain();
      while (serial < first + 40) @(negedge clk);
      register_write(ADDRESS_CONTROL, 32'd2);
      least = request_counts[COUNTER_BLOCKS];
      most = request_counts[COUNTER_BLOCKS] + acknowledge_events[COUNTER_BLOCKS] - request_events[COUNTER_BLOCKS];
      while (serial < first + 120) @(negedge clk);
      register_access(1'b0, counter_address(COUNTER_BLOCKS), '0, 1'b0, data);
      if (data < least[31:0] || data > most[31:0])
        fail($sformatf("BLOCKS stopped under traffic at %0d, the write's access allows %0d to %0d", data, least, most));
      stopped = data;
      register_write(ADDRESS_CONTROL, 32'd3);
      least = acknowledge_events[COUNTER_BLOCKS];
      most = request_events[COUNTER_BLOCKS];
      if (items.size() == 0) fail("regs: the stream ended before counters_enable was set again");
      wait_items();
      least = stopped + events_seen[COUNTER_BLOCKS] - least;
      most = stopped + events_seen[COUNTER_BLOCKS] - most;
      register_access(1'b0, counter_address(COUNTER_BLOCKS), '0, 1'b0, data);
      if (data < least[31:0] || data > most[31:0])
        fail($sformatf("BLOCKS restarted under traffic ends at %0d, the write's access allows %0d to %0d", data, least, most));
      $display("regs: BLOCKS %0d with counters_enable written twice under traffic", data);
    end

    // predictor_enable written under traffic changes no mark; the cycle counts are then free
    first = serial;
    push_hard_stream(200);
    push_drain();
    while (serial < first + 30) @(negedge clk);
    register_write(ADDRESS_CONTROL, 32'd1);
    while (serial < first + 100) @(negedge clk);
    register_write(ADDRESS_CONTROL, 32'd3);
    wait_items();
    register_check(ADDRESS_CONTROL, 32'd3, "CONTROL after writes under traffic");
  endtask

  // Counters across the carry into bit 32. Only a bench built with ILD_COUNTER_PRESET can set a
  // counter, by a deposit into the design's register; sign-off's bench and the netlist benches
  // reach nothing inside the design.
`ifdef ILD_COUNTER_PRESET
  task automatic preset_counter(counter_t counter, longint value);
    case (counter)
      COUNTER_BLOCKS: dut.u_regs.g_counter[0].value = value[47:0];
      COUNTER_MISPREDICTS: dut.u_regs.g_counter[1].value = value[47:0];
      COUNTER_INCOMPLETE: dut.u_regs.g_counter[2].value = value[47:0];
      COUNTER_BACKPRESSURE: dut.u_regs.g_counter[3].value = value[47:0];
      COUNTER_BUBBLES: dut.u_regs.g_counter[4].value = value[47:0];
    endcase
    // an event of the cycle before is still on its way to the counter
    counts[counter] = value + ((control[0] && event_cycle[counter] == cycle - 1) ? 1 : 0);
    counts_known[counter] = 1'b1;
    if (counter == COUNTER_BUBBLES) bubbles_spread = 0;
  endtask
`else
  task automatic preset_counter(counter_t counter, longint value);
    fail("the counter preset needs a bench built with ILD_COUNTER_PRESET");
  endtask
`endif

  function automatic longint counter_value(logic [31:0] high, logic [31:0] low);
    return {16'd0, high[15:0], low};
  endfunction

  // A 48-bit value read while the counter runs, against the bench's counts at the low read's
  // request and acknowledge
  function automatic void check_snapshot(counter_t counter, longint value, longint earliest, longint latest,
                                         string how);
    if (value < (earliest & 64'hFFFF_FFFF_FFFF) || value > (latest & 64'hFFFF_FFFF_FFFF))
      fail($sformatf("%s %s read %h, the counter ran from %h to %h during the low word's access", counter_name(counter),
                     how, value, earliest, latest));
  endfunction

  // Both read orders around the carry: low then high is one snapshot, and a high word read
  // first returns what the last low read left in HOLD. Counts the reads between which the
  // counter carried.
  task automatic carry_reads(counter_t counter, inout int carried);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] first_high;
    longint earliest;
    longint latest;
    longint first_value;
    longint value;
    register_access(1'b0, counter_address(counter), '0, 1'b0, low);
    earliest = request_counts[counter];
    latest = acknowledge_counts[counter];
    register_access(1'b0, counter_address(counter) + 6'd1, '0, 1'b0, high);
    first_value = counter_value(high, low);
    check_snapshot(counter, first_value, earliest, latest, "low then high");
    if (first_value < 64'h1_0000_0000 && acknowledge_counts[counter] >= 64'h1_0000_0000) carried++;

    register_access(1'b0, counter_address(counter) + 6'd1, '0, 1'b0, first_high);
    if (first_high !== high)
      fail($sformatf("%s high word read first is %h, the last low read left %h in HOLD", counter_name(counter),
                     first_high, high));
    if (first_value < 64'h1_0000_0000 && acknowledge_counts[counter] >= 64'h1_0000_0000) carried++;
    register_access(1'b0, counter_address(counter), '0, 1'b0, low);
    earliest = request_counts[counter];
    latest = acknowledge_counts[counter];
    register_access(1'b0, ADDRESS_HOLD, '0, 1'b0, high);
    value = counter_value(high, low);
    check_snapshot(counter, value, earliest, latest, "high, low, then HOLD");
    hold_model = high[15:0];
    $display("carry: %s read %h, then high word %h, then %h", counter_name(counter), first_value, first_high, value);
  endtask

  task automatic test_carry();
    logic [31:0] data;
    int first;
    int carried;

    // BACKPRESSURE with the decode link stopped counts once a cycle; one block goes between steps
    carried = 0;
    ready_mode = READY_LOW;
    push_stream(24, 0, 0);
    repeat (30) @(negedge clk);
    for (int step = 0; step < 12; step++) begin
      preset_counter(COUNTER_BACKPRESSURE, 64'h1_0000_0000 - 64'(40 + 30 * step));
      carry_reads(COUNTER_BACKPRESSURE, carried);
      ready_mode = READY_ALWAYS;
      @(negedge clk);
      ready_mode = READY_LOW;
      repeat (4) @(negedge clk);
    end
    ready_mode = READY_ALWAYS;
    wait_items();
    if (carried < 2) fail($sformatf("carry: BACKPRESSURE carried between two reads %0d times", carried));

    // BLOCKS with the stream at full rate
    carried = 0;
    first = serial;
    push_stream(3500, draw(64), 4);
    while (serial < first + 20) @(negedge clk);
    for (int step = 0; step < 12; step++) begin
      @(negedge clk);
      preset_counter(COUNTER_BLOCKS, 64'h1_0000_0000 - 64'(20 + 20 * step));
      carry_reads(COUNTER_BLOCKS, carried);
    end
    if (items.size() == 0) fail("carry: the stream ended before the last read");
    wait_items();
    if (carried < 2) fail($sformatf("carry: BLOCKS carried between two reads %0d times", carried));
    check_counters("carry at full rate");

    // HOLD belongs to the counter whose low word was read last
    register_access(1'b0, counter_address(COUNTER_BLOCKS), '0, 1'b0, data);
    register_access(1'b0, counter_address(COUNTER_BACKPRESSURE) + 6'd1, '0, 1'b0, data);
    if (data !== {16'd0, counts[COUNTER_BLOCKS][47:32]})
      fail($sformatf("BACKPRESSURE high word after a BLOCKS low read is %h, BLOCKS bits 47:32 are %h", data,
                     counts[COUNTER_BLOCKS][47:32]));

    // FETCH_BUBBLES through fetch gaps of up to eight cycles
    carried = 0;
    first = serial;
    push_gapped_stream(1000, 8);
    wait_serial(first + 20, 400, "carry with fetch gaps");
    for (int step = 0; step < 12; step++) begin
      @(negedge clk);
      preset_counter(COUNTER_BUBBLES, 64'h1_0000_0000 - 64'(12 + 24 * step));
      carry_reads(COUNTER_BUBBLES, carried);
    end
    if (items.size() == 0) fail("carry: the stream ended before the last FETCH_BUBBLES read");
    wait_items_within(20000, "carry with fetch gaps");
    if (carried < 2) fail($sformatf("carry: FETCH_BUBBLES carried between two reads %0d times", carried));
    check_counters("carry with fetch gaps");

    // every counter carries, and BLOCKS and FETCH_BUBBLES wrap at 48 bits, with traffic that makes
    // each count
    @(negedge clk);
    preset_counter(COUNTER_BLOCKS, 64'hFFFF_FFFF_FFFD);
    preset_counter(COUNTER_BUBBLES, 64'hFFFF_FFFF_FFF0);
    preset_counter(COUNTER_MISPREDICTS, 64'hFFFF_FFFF);
    preset_counter(COUNTER_INCOMPLETE, 64'hFFFF_FFFF);
    preset_counter(COUNTER_BACKPRESSURE, 64'hFFFF_FFFE);
    push_ready(READY_RANDOM, 60);
    push_hard_stream(40);
    push_drain();
    push_ready(READY_ALWAYS, 100);
    code.delete();
    code_pattern(0);
    next_address = random_address();
    push_block(code_block(57, 0), next_address, 57, 1'b1);
    push_drain();
    push_block(code_block(0, 0), next_address + 1, 0, 1'b0);
    push_drain();
    wait_items();
    check_counters("carry");
  endtask

  // An access driven by hand from a falling edge of reg_clk, so that it starts at the next rising edge.
  // As with the master thread, reg_req is held for one edge after reg_ack is seen and stays low for one
  // edge after reg_ack falls. The task returns at a falling edge from which the next access can start
  // at once.
  task automatic port_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    int waited;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%0t: no reg_ack for the %s of address %h", $realtime,
                     write ? string'("write") : string'("read"), address));
      read_data = 'x;
    end
    @(negedge reg_clk);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REGISTER_TIMEOUT);
    if (reg_ack !== 1'b0) fail($sformatf("%0t: reg_ack stayed high after reg_req fell", $realtime));
    @(negedge reg_clk);
  endtask

  // rst_n sampled low at a number of core clock edges in a row, from the given edge after a time on
  // (1 is the first edge after it). Drives on falling edges of clk.
  task automatic core_reset_at(input longint after_ps, input int first_edge, input int cycles,
                               output longint release_ps);
    int count;
    longint next_ps;
    count = 0;
    do begin
      @(negedge clk);
      next_ps = 2 * now_ps() - core_edge_ps;
      if (next_ps > after_ps) count++;
    end while (count < first_edge);
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
    release_ps = now_ps();
  endtask

  // An access of CONTROL with rst_n sampled low for a number of core cycles from the given core clock
  // edge after its start edge on, checked against the monitor's view of it
  task automatic access_across_reset(input bit write, input int first_edge, input int cycles, input string name,
                                     output logic [31:0] read_data);
    longint start_ps;
    longint access_end_ps;
    longint release_ps;
    start_ps = 2 * now_ps() - register_edge_ps;
    fork
      begin
        port_access(write, ADDRESS_CONTROL, 32'd2, read_data);
        access_end_ps = now_ps();
      end
      core_reset_at(start_ps, first_edge, cycles, release_ps);
    join
    if (acknowledged_start_ps != start_ps || acknowledged_reset_edge != first_edge || release_ps > access_end_ps) begin
      fail({"resets: case not built: ", name});
      @(negedge reg_clk);
    end
  endtask

  // rst_n low for 1 to 14 core cycles, from each core clock edge after the start edge of a read or a
  // write of CONTROL up to the acknowledge's edge (27 edges with the nominal clocks). The read finds
  // CONTROL at 1 and the write is of 2, against the reset value 3, so the outcome tells whether the core
  // performed the access before the reset. It cannot have when rst_n is first sampled low at one of the
  // first three core edges, and it must have when that is the fifth or a later one. The fourth allows
  // either, as one cycle of slack for the request synchronizer.
  localparam int ACCESS_EDGES = 27;
  localparam int LONGEST_CORE_RESET = 14;

  task automatic resets_in_access();
    logic [31:0] data;
    logic [31:0] before_value;
    logic [31:0] after_value;
    bit may_before;
    bit may_after;
    string name;
    int performed_before;
    int performed_after;
    performed_before = 0;
    performed_after = 0;
    @(negedge reg_clk);
    for (int first_edge = 1; first_edge <= ACCESS_EDGES; first_edge++) begin
      may_after = first_edge <= EARLIEST_PERFORM + 1;
      may_before = first_edge > EARLIEST_PERFORM;
      for (int cycles = 1; cycles <= LONGEST_CORE_RESET; cycles++) begin
        for (int kind = 0; kind < 2; kind++) begin
          bit write;
          write = kind == 1;
          name = $sformatf("%s of CONTROL with rst_n low from core edge %0d of the access for %0d cycles",
                           write ? string'("write") : string'("read"), first_edge, cycles);

          // The write comes straight after the read's reset, with CONTROL at 3. It leaves 3 when the reset
          // undid it and 2 when the core performed it after the reset, whatever CONTROL held before.
          if (write) begin
            access_across_reset(1'b1, first_edge, cycles, name, data);
            port_access(1'b0, ADDRESS_CONTROL, '0, data);
            before_value = 32'd3;
            after_value = 32'd2;
          end else begin
            port_access(1'b1, ADDRESS_CONTROL, 32'd1, data);
            set_control(2'd1);
            access_across_reset(1'b0, first_edge, cycles, name, data);
            before_value = 32'd1;
            after_value = 32'd3;
          end
          if (may_before && data === before_value) performed_before++;
          else if (may_after && data === after_value) performed_after++;
          else
            fail($sformatf("resets: %s: %s %h, expected %s", name, write ? string'("CONTROL then read") : string'("read"),
                           data, (may_before && may_after) ? $sformatf("%h or %h", before_value, after_value)
                           : $sformatf("%h (access performed %s the reset)", may_before ? before_value : after_value,
                                       may_before ? string'("before") : string'("after"))));
          set_control(write ? data[1:0] : 2'd3);
        end
      end
    end
    $display("resets: %0d accesses with rst_n in them, %0d performed before the reset, %0d after it",
             2 * ACCESS_EDGES * LONGEST_CORE_RESET, performed_before, performed_after);
  endtask

  // reg_rst_n sampled low at one edge of a read of CONTROL, from its start edge to its acknowledge's,
  // with the request held through the reset so that it starts a new access. reg_rdata keeps the ID
  // read before it until that new access is acknowledged.
  task automatic register_reset_in_read();
    logic [31:0] data;
    int edges;
    bit changed;
    @(negedge reg_clk);
    port_access(1'b1, ADDRESS_CONTROL, 32'd1, data);
    set_control(2'd1);
    for (int offset = 0; offset < 4; offset++) begin
      port_access(1'b0, ADDRESS_ID, '0, data);
      if (data !== ID_VALUE) fail($sformatf("resets: ID read %h before reg_rst_n", data));
      repeat (4) @(negedge reg_clk);
      reg_req <= 1'b1;
      reg_write <= 1'b0;
      reg_addr <= ADDRESS_CONTROL;
      edges = 0;
      changed = 1'b0;
      forever begin
        if (edges == offset) reg_rst_n <= 1'b0;
        if (edges == offset + 1) reg_rst_n <= 1'b1;
        @(negedge reg_clk);
        if (edges == offset && reg_ack !== 1'b0)
          fail($sformatf("resets: reg_ack high after reg_rst_n at edge %0d of a read", offset));
        if (reg_ack === 1'b1 || edges > REGISTER_TIMEOUT) break;
        if (reg_rdata !== ID_VALUE && !changed) begin
          fail($sformatf("resets: reg_rst_n at edge %0d of a read of CONTROL: reg_rdata is %h after edge %0d with reg_ack low, expected %h",
                         offset, reg_rdata, edges, ID_VALUE));
          changed = 1'b1;
        end
        edges++;
      end
      if (reg_ack !== 1'b1)
        fail($sformatf("resets: no reg_ack for a read held through reg_rst_n at edge %0d", offset));
      else if (reg_rdata !== {30'd0, control})
        fail($sformatf("resets: a read of CONTROL held through reg_rst_n at edge %0d returned %h, expected %h", offset,
                       reg_rdata, {30'd0, control}));
      @(negedge reg_clk);
      reg_req <= 1'b0;
      do @(negedge reg_clk); while (reg_ack !== 1'b0);
      @(negedge reg_clk);
    end
  endtask

  // Register reset: the master is reset with the port, so it drops its request
  task automatic register_reset_pulse(int cycles);
    @(negedge reg_clk);
    reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n <= 1'b1;
  endtask

  bit traffic_stop = 1'b0;

  task automatic test_resets();
    logic [31:0] data;
    int waited;

    fork
      // traffic for as long as the resets go on
      begin
        while (!traffic_stop) begin
          if (items.size() < 30) begin
            if (draw(6) == 0) push_ready(READY_RANDOM, 40 + draw(60));
            push_hard_stream(2 + draw(8));
            if (draw(3) == 0) push_idle(draw(6));
          end
          @(negedge clk);
        end
        push_ready(READY_ALWAYS, 100);
        push_drain();
        wait_items();
      end

      begin
        // reg_rst_n alone, idle after an odd number of accesses, then an access at once
        register_write(ADDRESS_CONTROL, 32'd1);
        register_check(ADDRESS_ID, ID_VALUE, "ID");
        register_check(ADDRESS_CONTROL, 32'd1, "CONTROL");
        repeat (3) @(negedge reg_clk);
        register_reset_pulse(3);
        register_access(1'b0, ADDRESS_CONTROL, '0, 1'b1, data);
        if (data !== 32'd1) fail($sformatf("CONTROL read %h in the first cycle after reg_rst_n, expected 1", data));
        register_check(ADDRESS_ID, ID_VALUE, "ID after reg_rst_n");

        // reg_rst_n with the acknowledge seen and the request still up
        @(negedge reg_clk);
        reg_req <= 1'b1;
        reg_write <= 1'b1;
        reg_addr <= ADDRESS_CONTROL;
        reg_wdata <= 32'd3;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
        if (reg_ack !== 1'b1) fail("no reg_ack before the register reset");
        set_control(2'd3);
        @(negedge reg_clk);
        reg_rst_n <= 1'b0;
        repeat (2) @(negedge reg_clk);
        reg_req <= 1'b0;
        repeat (2) @(negedge reg_clk);
        reg_rst_n <= 1'b1;
        register_access(1'b0, ADDRESS_CONTROL, '0, 1'b1, data);
        if (data !== 32'd3) fail($sformatf("CONTROL read %h after a reset in mid-handshake, expected 3", data));

        // reg_rst_n one cycle after a request rose: performed once or not at all
        @(negedge reg_clk);
        reg_req <= 1'b1;
        reg_write <= 1'b1;
        reg_addr <= ADDRESS_CONTROL;
        reg_wdata <= 32'd1;
        register_reset_pulse(3);
        register_access(1'b0, ADDRESS_CONTROL, '0, 1'b1, data);
        if (data !== 32'd1 && data !== 32'd3)
          fail($sformatf("CONTROL read %h after a reset of a fresh request, expected 1 or 3", data));
        set_control(data[1:0]);

        // a request raised during reg_rst_n and held is performed once after it
        @(negedge reg_clk);
        reg_rst_n <= 1'b0;
        @(negedge reg_clk);
        reg_req <= 1'b1;
        reg_write <= 1'b1;
        reg_addr <= ADDRESS_CONTROL;
        reg_wdata <= 32'd1;
        repeat (3) @(negedge reg_clk);
        reg_rst_n <= 1'b1;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
        if (reg_ack !== 1'b1) fail("a request held through reg_rst_n was never acknowledged");
        @(negedge reg_clk);
        reg_req <= 1'b0;
        do @(posedge reg_clk); while (reg_ack !== 1'b0);
        set_control(2'd1);
        register_check(ADDRESS_CONTROL, 32'd1, "CONTROL after a request held through reg_rst_n");

        // a request that lives only inside reg_rst_n is never performed
        @(negedge reg_clk);
        reg_rst_n <= 1'b0;
        @(negedge reg_clk);
        reg_req <= 1'b1;
        reg_write <= 1'b1;
        reg_addr <= ADDRESS_CONTROL;
        reg_wdata <= 32'd2;
        repeat (2) @(negedge reg_clk);
        reg_req <= 1'b0;
        @(negedge reg_clk);
        reg_rst_n <= 1'b1;
        register_access(1'b0, ADDRESS_CONTROL, '0, 1'b1, data);
        if (data !== 32'd1) fail($sformatf("CONTROL read %h after a request inside reg_rst_n, expected 1", data));

        // rst_n alone in mid-traffic, with a write waiting for the core
        @(negedge clk);
        rst_n <= 1'b0;
        fork
          begin
            repeat (60) @(negedge clk);
            rst_n <= 1'b1;
          end
          begin
            repeat (2) @(negedge reg_clk);
            register_write(ADDRESS_CONTROL, 32'd1);
          end
        join
        register_check(ADDRESS_CONTROL, 32'd1, "CONTROL written while the core was in reset");

        // rst_n with a read outstanding, and a read in the first cycle after rst_n
        @(negedge reg_clk);
        reg_req <= 1'b1;
        reg_write <= 1'b0;
        reg_addr <= ADDRESS_ID;
        @(negedge clk);
        @(negedge clk);
        rst_n <= 1'b0;
        repeat (40) @(negedge clk);
        rst_n <= 1'b1;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
        if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
          fail($sformatf("read of ID across rst_n: ack %b data %h", reg_ack, reg_rdata));
        @(negedge reg_clk);
        reg_req <= 1'b0;
        do @(posedge reg_clk); while (reg_ack !== 1'b0);
        register_check(ADDRESS_CONTROL, 32'd3, "CONTROL after rst_n");

        @(negedge clk);
        rst_n <= 1'b0;
        repeat (20) @(negedge clk);
        rst_n <= 1'b1;
        fork
          register_check(ADDRESS_ID, ID_VALUE, "ID in the first cycles after rst_n");
        join
        repeat (200) @(negedge clk);
        traffic_stop = 1'b1;
      end
    join
    resets_in_access();
    register_reset_in_read();
    register_check(ADDRESS_CONTROL, {30'd0, control}, "CONTROL after the resets in accesses");
    check_counters("resets");
  endtask

  // FETCH_BUBBLES against the model: fetch gaps of every length, decode stalls, flushes, writes to
  // the counter and to counters_enable under traffic, and each reset alone in mid-traffic
  task automatic test_bubbles();
    logic [31:0] data;
    longint value;
    longint stopped;
    longint least;
    longint idle_events;
    longint write_request;
    longint write_acknowledge;
    int first;
    int reads;

    register_check(ADDRESS_ID, ID_VALUE, "ID");

    // no block since reset, so idle cycles do not count
    repeat (40) @(negedge clk);
    check_bubbles("before the first block");

    // one stream with a gap of each length
    code.delete();
    next_address = random_address();
    push_block(code_block(0, 4), next_address, 0, 1'b1);
    for (int gap = 1; gap <= 26; gap++) begin
      push_idle((gap <= 24) ? gap : 40 * (gap - 24));
      next_address++;
      push_block(code_block(0, 4), next_address, 0, 1'b0);
    end
    for (reads = 0; items.size() != 0 && reads < 40; reads++) check_bubbles("gaps of 1 to 80 cycles");
    wait_items_within(2000, "gaps of 1 to 80 cycles");
    check_bubbles("gaps of 1 to 80 cycles, idle after");

    // A read under traffic is only known within its access, so each part ends with a flush, after
    // which the count stands still and is compared exactly
    push_flush(1, 1'b0);
    wait_items_within(100, "gaps of 1 to 80 cycles");
    check_bubbles("gaps of 1 to 80 cycles, after a flush");

    // decode stalls, so that fetch_ready falls in some gaps
    push_ready(READY_BURSTS, 6);
    push_gapped_stream(40, 5);
    push_ready(READY_RANDOM, 40);
    push_gapped_stream(40, 3);
    push_ready(READY_ALWAYS, 100);
    push_drain();
    for (reads = 0; items.size() != 0 && reads < 40; reads++) check_bubbles("gaps and decode stalls");
    wait_items_within(4000, "gaps and decode stalls");
    push_flush(1, 1'b0);
    wait_items_within(100, "gaps and decode stalls");
    check_bubbles("gaps and decode stalls, after a flush");

    // A full pipeline with the fetch link idle counts nothing. Blocks go one at a time until the
    // spare entry holds one, so that no block is left on offer.
    ready_mode = READY_LOW;
    code.delete();
    next_address = random_address();
    first = serial;
    push_block(code_block(0, 4), next_address, 0, 1'b1);
    for (int k = 1; k <= 12; k++) begin
      wait_serial(first + k, 20, "pipeline full, fetch link idle");
      repeat (4) @(negedge clk);
      if (model_spare != EMPTY) break;
      next_address++;
      push_block(code_block(0, 4), next_address, 0, 1'b0);
    end
    idle_events = events_seen[COUNTER_BUBBLES];
    repeat (40) @(negedge clk);
    if (model_spare == EMPTY || offering || fetch_ready !== 1'b0 || events_seen[COUNTER_BUBBLES] != idle_events)
      fail($sformatf("bubbles: case not built: the spare entry holds %0d, fetch_ready %b, %0d events in 40 idle cycles",
                     model_spare, fetch_ready, events_seen[COUNTER_BUBBLES] - idle_events));
    check_bubbles("pipeline full, fetch link idle");
    ready_mode = READY_ALWAYS;
    wait_items_within(200, "pipeline full, fetch link idle");

    // flushes with gaps before and after them; the count stands still from the flush's drop on
    for (int k = 0; k < 14; k++) begin
      push_gapped_stream(1 + draw(4), 4);
      push_idle(k % 7);
      push_flush(1 + k % 3, k % 2);
      wait_items_within(1000, "flushes");
      check_bubbles($sformatf("flush of %0d cycles %0d cycles after a block", 1 + k % 3, k % 7));
    end

    // writes to the counter's words and to counters_enable under traffic with gaps
    first = serial;
    push_ready(READY_RANDOM, 80);
    push_gapped_stream(400, 6);
    push_ready(READY_ALWAYS, 100);
    push_drain();
    wait_serial(first + 10, 200, "writes under traffic");
    register_write(ADDRESS_BUBBLES, 32'hFFFF_FFFF);
    register_write(ADDRESS_BUBBLES + 6'd1, 32'h0000_FFFF);
    register_write(ADDRESS_BUBBLES, 32'd0);
    check_bubbles("after writes to its words under traffic");

    // events before the write's request follow the old value, events after its acknowledge the new one
    register_write(ADDRESS_CONTROL, 32'd2);
    least = request_counts[COUNTER_BUBBLES];
    write_request = request_events[COUNTER_BUBBLES];
    write_acknowledge = acknowledge_events[COUNTER_BUBBLES];
    read_bubbles("counters_enable cleared under traffic", 1'b0, stopped);
    if (stopped < least || stopped > least + write_acknowledge - write_request)
      fail($sformatf("FETCH_BUBBLES stopped under traffic at %0d, the write's access allows %0d to %0d", stopped, least,
                     least + write_acknowledge - write_request));
    check_bubbles_hold("counters_enable cleared under traffic");
    check_bubbles("counters_enable cleared, traffic going on");
    register_write(ADDRESS_CONTROL, 32'd3);
    write_request = request_events[COUNTER_BUBBLES];
    write_acknowledge = acknowledge_events[COUNTER_BUBBLES];
    read_bubbles("counters_enable set again under traffic", 1'b0, value);
    if (value < stopped + request_events[COUNTER_BUBBLES] - write_acknowledge
        || value > stopped + acknowledge_events[COUNTER_BUBBLES] - write_request)
      fail($sformatf("FETCH_BUBBLES restarted under traffic read %0d, the write's access allows %0d to %0d", value,
                     stopped + request_events[COUNTER_BUBBLES] - write_acknowledge,
                     stopped + acknowledge_events[COUNTER_BUBBLES] - write_request));
    check_bubbles_hold("counters_enable set again under traffic");
    if (items.size() == 0) fail("bubbles: the stream ended before counters_enable was set again");
    wait_items_within(4000, "writes under traffic");
    push_flush(1, 1'b0);
    wait_items_within(100, "writes under traffic");
    check_bubbles("after the writes under traffic");

    // HOLD is 0 until a counter passes 2^32, so only a preset shows that a read of 0x08 loads it.
    // The count then carries into bit 32 during the reads after reg_rst_n below.
`ifdef ILD_COUNTER_PRESET
    @(negedge clk);
    preset_counter(COUNTER_BUBBLES, 64'h5A5A_FFFF_FF80);
    register_access(1'b0, counter_address(COUNTER_BACKPRESSURE), '0, 1'b0, data);
    check_bubbles("preset above 2^32");
`else
    $display("bubbles: no counter preset in this bench, so HOLD is checked at 0 only");
`endif

    // each reset alone in mid-traffic, with FETCH_BUBBLES read in the first cycle after it
    traffic_stop = 1'b0;
    fork
      begin
        while (!traffic_stop) begin
          if (items.size() < 20) begin
            if (draw(4) == 0) push_ready(READY_RANDOM, 50 + draw(50));
            push_gapped_stream(2 + draw(6), 6);
            if (draw(3) == 0) push_idle(draw(10));
          end
          @(negedge clk);
        end
        push_ready(READY_ALWAYS, 100);
        push_drain();
        wait_items_within(4000, "resets");
      end

      begin
        for (int k = 0; k < 3; k++) begin
          repeat (50 + 40 * k) @(negedge clk);
          register_reset_pulse(1 + k);
          read_bubbles("first access after reg_rst_n", 1'b1, value);
          check_bubbles_hold("after reg_rst_n");
        end

        // rst_n: first a read raised during the reset, which waits for the core and is performed on
        // the reset state, then reads raised in the first register cycle after it
        for (int k = 0; k < 3; k++) begin
          repeat (50 + 40 * k) @(negedge clk);
          rst_n <= 1'b0;
          repeat (2 + 6 * k) @(negedge clk);
          if (k == 0) begin
            @(negedge reg_clk);
            fork
              read_bubbles("access raised during rst_n", 1'b1, value);
              begin
                repeat (20) @(negedge clk);
                rst_n <= 1'b1;
              end
            join
          end else begin
            rst_n <= 1'b1;
            @(negedge reg_clk);
            read_bubbles("first access after rst_n", 1'b1, value);
          end
          check_bubbles_hold("after rst_n");
        end
        repeat (100) @(negedge clk);
        traffic_stop = 1'b1;
      end
    join
    push_flush(1, 1'b0);
    wait_items_within(100, "end");
    check_counters("bubbles");

    // the stream was active in cycles with fetch_ready low, with and without a block on offer
    $display("bubbles: fetch_ready low in a stream for %0d cycles with the link idle, %0d with a block offered",
             stalled_idle_cycles, stalled_offer_cycles);
    if (stalled_idle_cycles == 0 || stalled_offer_cycles == 0)
      fail("bubbles: case not built: no cycle with fetch_ready low in a stream, with or without a block offered");
  endtask

  task automatic init_run();
    void'($value$plusargs("seed=%d", generator_state));
    void'($value$plusargs("crossing_stall=%d", crossing_stall));
    generator_state = generator_state * 32'h9E37_79B9 + 32'h7F4A_7C15;
    fetch_state = generator_state ^ 32'h0BAD_F00D;
    ready_state = generator_state ^ 32'h5EED_1234;
    if (generator_state == 0) generator_state = 1;
    reset_model();
  endtask

  // Both resets from time 0; the register domain leaves reset first
  task automatic initial_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic finish_run();
    if (expected.size() != 0) fail($sformatf("%0d blocks never came out", expected.size()));
    $display("%0d blocks sent, %0d checked, %0d of them on cycle counts", serial, stat_outputs, timed_outputs);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
      $error("testbench failed");
    end
    $finish(0);
  endtask

  string test_name = "";

  initial begin : watchdog
    #(400us);
    fail("watchdog: the run did not end");
    finish_run();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    init_run();
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "straight": test_straight();
      "crossing": test_crossing();
      "carry": test_carry();
      "virus": test_virus();
      "long": test_long();
      "random": test_random();
      "flush": test_flush();
      "redirect": test_redirect();
      "backpressure": test_backpressure();
      "predictor": test_predictor();
      "regs": test_regs();
      "resets": test_resets();
      "bubbles": test_bubbles();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
