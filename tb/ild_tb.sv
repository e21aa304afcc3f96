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
    logic [63:0] start;
    logic [63:0] end_mark;
    logic [255:0] predecode;
    longint handshake;
    longint offered;
    bit timed;
    bit follows_timed;
    bit mispredict;
    bit crossing_wait;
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
  bit offer_back_to_back = 1'b0;
  bit offer_drained = 1'b1;
  longint offer_cycle = 0;
  longint ready_from = 0;
  bit drained = 1'b1;
  longint last_handshake = -10;
  int idle_left = 0;
  int flush_left = 0;
  longint discard_from = -1;
  longint discard_to = -1;
  bit flush_busy = 1'b0;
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
  int serial = 0;
  logic [3:0] predictor_table [PREDICTOR_ENTRIES];
  bit pending_write = 1'b0;
  logic [7:0] pending_index = '0;
  logic [3:0] pending_value = '0;
  bit predictor_known = 1'b1;
  logic [1:0] control = CONTROL_RESET;

  // Counter model
  longint counts [5];
  bit counts_known [5];
  logic [15:0] hold_model = '0;

  // Timing and figures
  bit previous_timed = 1'b0;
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

  // Model

  function automatic void apply_pending();
    if (pending_write) predictor_table[pending_index] = pending_value;
    pending_write = 1'b0;
  endfunction

  function automatic void count_event(counter_t counter, int amount);
    if (control[0]) counts[counter] += amount;
  endfunction

  function automatic void reset_model();
    expected.delete();
    segment_open = 1'b0;
    for (int k = 0; k < PREDICTOR_ENTRIES; k++) predictor_table[k] = 4'd0;
    pending_write = 1'b0;
    predictor_known = 1'b1;
    control = CONTROL_RESET;
    hold_model = '0;
    for (int k = 0; k < 5; k++) begin
      counts[k] = 0;
      counts_known[k] = 1'b1;
    end
    drained = 1'b1;
    offer_back_to_back = 1'b0;
    offer_drained = 1'b1;
    previous_timed = 1'b0;
    discard_from = -1;
    discard_to = -1;
    flush_left = 0;
  endfunction

  // Long positions of the open segment's last block, as the pipeline left them: the
  // next block has not come, so the lookahead was empty
  function automatic int pending_long();
    last_model_t last;
    if (!segment_open) return 0;
    last = finish_block(previous_data, '0, 1'b0, 1'b0, previous_last_start);
    return last.long_position;
  endfunction

  function automatic void close_segment();
    count_event(COUNTER_LONG, pending_long());
    segment_open = 1'b0;
  endfunction

  function automatic void accept(item_t item, longint handshake);
    expected_t entry_record;
    block_model_t model;
    last_model_t last;
    last_model_t other;
    bit continuing;
    int entry;
    logic [3:0] crossing;
    bit wait_resolver;
    bit lookahead_known;
    bit mismatch;
    int guess;
    logic [7:0] index;

    continuing = segment_open && !item.start;
    lookahead_known = offer_back_to_back || offer_drained;
    entry = item.entry;
    crossing = 4'd0;
    wait_resolver = 1'b0;

    // the previous block's last instruction
    if (segment_open) begin
      last = finish_block(previous_data, item.data, continuing, offer_back_to_back, previous_last_start);
      if (!lookahead_known) begin
        other = finish_block(previous_data, item.data, continuing, 1'b0, previous_last_start);
        if (other.stop != last.stop || other.long_position != last.long_position) begin
          counts_known[COUNTER_LONG] = 1'b0;
          counts_known[COUNTER_INCOMPLETE] = 1'b0;
        end
      end
      count_event(COUNTER_LONG, last.long_position);
      stat_long += last.long_position;
      if (continuing) begin
        entry = last.exit - BLOCK_BYTES;
        if (last.exit > BLOCK_BYTES) crossing = last.predecode;
        wait_resolver = last.stop;
        count_event(COUNTER_INCOMPLETE, last.stop);
        stat_stops += last.stop;
        stat_long_instructions += last.long_instruction;
      end
    end

    model = chain_block(item.data, entry, continuing, crossing);
    count_event(COUNTER_LONG, model.long_positions);
    stat_long += model.long_positions;
    stat_long_instructions += model.long_instructions;

    // predictor, read before the previous block's write when the pipeline is full
    index = predictor_index(item.address);
    if (!offer_back_to_back) begin
      if (!offer_drained) predictor_known = 1'b0;
      apply_pending();
    end
    guess = control[1] ? 32 + int'(predictor_table[index]) : 32;
    if (offer_back_to_back) apply_pending();
    mismatch = entry < 32 && model.first_after_32 != guess;
    if (mismatch && control[1]) begin
      pending_write = 1'b1;
      pending_index = index;
      pending_value = 4'(model.first_after_32 - 32);
    end
    if (!predictor_known) counts_known[COUNTER_MISPREDICTS] = 1'b0;
    count_event(COUNTER_MISPREDICTS, mismatch);
    stat_mispredicts += mismatch;
    stat_blocks++;
    if (first_handshake < 0) first_handshake = handshake;

    entry_record.serial = serial;
    entry_record.data = item.data;
    entry_record.address = item.address;
    entry_record.entry = entry;
    entry_record.start = model.start;
    entry_record.end_mark = model.end_mark;
    entry_record.predecode = model.predecode;
    entry_record.handshake = handshake;
    entry_record.offered = (offer_cycle > ready_from) ? offer_cycle : ready_from;
    entry_record.mispredict = mismatch;
    entry_record.crossing_wait = wait_resolver;
    entry_record.tag = item.count;
    entry_record.follows_timed = offer_back_to_back && previous_timed && expected.size() != 0;
    entry_record.timed = ready_mode == READY_ALWAYS && predictor_known && lookahead_known
                         && (entry_record.follows_timed || expected.size() == 0);
    previous_timed = entry_record.timed;
    expected.push_back(entry_record);
    serial++;

    segment_open = 1'b1;
    previous_data = item.data;
    previous_last_start = model.last_start;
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

  function automatic void check_output();
    expected_t record;
    longint predicted;
    bit clean;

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

    // Cycle count of a full pipeline. A block offered without a break leaves as if taken in
    // the first cycle of its offer, since fetch_ready may only fall while stages 1 to 5 hold.
    if (last_ready_low >= record.offered) record.timed = 1'b0;
    timed_outputs += record.timed;
    if (record.timed) begin
      predicted = record.offered + LATENCY;
      clean = 1'b1;
      if (record.follows_timed && last_output_cycle + 1 + last_output_mispredict > predicted) begin
        predicted = last_output_cycle + 1 + last_output_mispredict;
        clean = 1'b0;
      end
      if (record.crossing_wait) begin
        predicted += 2;
        clean = 1'b0;
      end
      if (cycle != predicted)
        fail($sformatf("cycle %0d: block %0d (address %h) offered in cycle %0d, taken in %0d, sent %0d cycles later, expected in cycle %0d%s%s",
                       cycle, record.serial, record.address, record.offered, record.handshake,
                       cycle - record.handshake, predicted,
                       note(record.crossing_wait, " (behind a crossing stop)"),
                       note(record.follows_timed && last_output_mispredict, " (behind a misprediction)")));
      else if (clean && record.handshake == record.offered && cycle - record.handshake > latency_clean)
        latency_clean = int'(cycle - record.handshake);
    end
    if (cycle - record.handshake > latency_any) latency_any = int'(cycle - record.handshake);
    if (record.tag != 0)
      $display("block %0d (case %0d%s%s): latency %0d cycles", record.serial, record.tag,
               note(record.mispredict, ", mispredicted"), note(record.crossing_wait, ", behind a crossing stop"),
               cycle - record.handshake);
    last_output_cycle = cycle;
    last_output_mispredict = record.mispredict;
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
    end
  endtask

  task automatic decode_side();
    if (!reset_acted) return;
    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      count_event(COUNTER_BLOCKS, 1);
      last_progress = cycle;
      if (cycle >= discard_from && cycle <= discard_to) begin
        // the decode queues drop a transfer in the cycle after a flush
        counts_known[COUNTER_BLOCKS] = 1'b0;
      end else begin
        check_output();
      end
    end
    if (rst_n === 1'b1 && dec_valid === 1'b1 && dec_ready === 1'b0) count_event(COUNTER_BACKPRESSURE, 1);
    if (dec_ready !== 1'b1) last_ready_low = cycle;
  endtask

  task automatic fetch_side();
    if (!reset_acted || fetch_valid !== 1'b1 || fetch_ready !== 1'b1) return;
    if (junk_driving) return;
    if (!offering) return;
    offering = 1'b0;
    last_handshake = cycle;
    last_progress = cycle;
    if (rst_n === 1'b1) accept(offer, cycle);
    drained = 1'b0;
  endtask

  task automatic resets_and_flushes();
    if (rst_n === 1'b0) begin
      reset_model();
      last_progress = cycle;
      ready_from = cycle + 2;
    end
    if (cycle == discard_to) begin
      expected.delete();
      if (flush_busy) begin
        predictor_known = 1'b0;
        counts_known[COUNTER_MISPREDICTS] = 1'b0;
        counts_known[COUNTER_LONG] = 1'b0;
        counts_known[COUNTER_INCOMPLETE] = 1'b0;
        segment_open = 1'b0;
      end else begin
        close_segment();
      end
      apply_pending();
      previous_timed = 1'b0;
      drained = 1'b1;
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
      flush_busy = expected.size() != 0;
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
          drained = 1'b1;
          continue;
        end
        if (head.kind == ITEM_FLUSH) begin
          flush_now = 1'b1;
          flush_left = head.count - 1;
          discard_from = next + 1;
          discard_to = next + head.count;
          flush_busy = expected.size() != 0;
          junk_enabled = head.start;
          junk_driving = junk_enabled && draw_fetch(2) == 0;
          void'(items.pop_front());
          break;
        end
        offer = items.pop_front();
        offering = 1'b1;
        offer_cycle = next;
        offer_back_to_back = last_handshake == cycle;
        offer_drained = drained;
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
    core_checks();
    decode_side();
    fetch_side();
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
  int core_reset_register_cycles = 0;
  int reset_quiet_cycles = 100;
  bit register_reset_acted = 1'b0;
  bit ack_seen = 1'b0;
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  logic [31:0] previous_rdata = '0;

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) register_reset_cycles++;
    else register_reset_cycles = 0;
    if (rst_n === 1'b0) core_reset_register_cycles++;
    else core_reset_register_cycles = 0;
    if (reg_rst_n === 1'b0 || rst_n === 1'b0) begin
      reset_quiet_cycles = 0;
      ack_seen = 1'b0;
    end else begin
      reset_quiet_cycles++;
    end
    if (register_reset_cycles >= 2) begin
      register_reset_acted = 1'b1;
      assert (reg_ack === 1'b0) else fail($sformatf("%0t: reg_ack high during reg_rst_n", $realtime));
    end
    if (register_reset_acted) begin
      assert (!$isunknown(reg_ack)) else fail($sformatf("%0t: reg_ack unknown", $realtime));
      if (reg_req === 1'b1 && previous_req === 1'b0) ack_seen = 1'b0;
      if (reg_ack === 1'b1 && previous_ack === 1'b0) begin
        assert (reg_req === 1'b1) else fail($sformatf("%0t: reg_ack rose with no request", $realtime));
        assert (!ack_seen) else fail($sformatf("%0t: a second reg_ack for one request", $realtime));
        assert (core_reset_register_cycles < 4)
          else fail($sformatf("%0t: reg_ack rose while the core was in reset", $realtime));
        ack_seen = 1'b1;
      end
      if (reg_ack === 1'b1) assert (!$isunknown(reg_rdata)) else fail($sformatf("%0t: reg_rdata unknown", $realtime));
      if (reg_ack === 1'b1 && previous_ack === 1'b1)
        assert (reg_rdata === previous_rdata)
          else fail($sformatf("%0t: reg_rdata changed while reg_ack was high", $realtime));
      if (reg_ack === 1'b0 && previous_ack === 1'b1 && reset_quiet_cycles > 4)
        assert (reg_req === 1'b0) else fail($sformatf("%0t: reg_ack fell before reg_req", $realtime));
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

  initial begin : register_master
    register_request_t request;
    int waited;
    forever begin
      wait (register_requests.size() != 0);
      request = register_requests.pop_front();
      if (!request.at_edge) @(negedge reg_clk);
      reg_req <= 1'b1;
      reg_write <= request.write;
      reg_addr <= request.address;
      reg_wdata <= request.data;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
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

  // A change of CONTROL with blocks in flight leaves the counters and the predictor
  // unpredicted, since the block that first sees it is not known
  function automatic void set_control(logic [1:0] value);
    if (expected.size() != 0 || items.size() != 0) begin
      if (value[1] != control[1]) begin
        predictor_known = 1'b0;
        counts_known[COUNTER_MISPREDICTS] = 1'b0;
      end
      if (value[0] != control[0]) for (int k = 0; k < 5; k++) counts_known[k] = 1'b0;
    end
    control = value;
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
  task automatic check_counters(string when);
    logic [31:0] data;
    longint value;
    string names [5] = '{"BLOCKS", "MISPREDICTS", "LONG", "INCOMPLETE", "BACKPRESSURE"};
    for (int k = 0; k < 5; k++) begin
      value = counts[k];
      if (k == COUNTER_LONG) value += pending_long();
      register_access(1'b0, counter_address(counter_t'(k)), '0, 1'b0, data);
      if (counts_known[k] && data !== value[31:0])
        fail($sformatf("%s: %s counter is %0d, expected %0d", when, names[k], data, value));
      $display("%s: %s %0d%s", when, names[k], data, note(!counts_known[k], " (not predicted)"));
      hold_model = value[47:32];
      register_access(1'b0, counter_address(counter_t'(k)) + 6'd1, '0, 1'b0, data);
      if (counts_known[k] && data !== {16'd0, hold_model})
        fail($sformatf("%s: %s high word is %h, expected %h", when, names[k], data, hold_model));
    end
    register_check(ADDRESS_HOLD, {16'd0, hold_model}, "HOLD after the counters");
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

  task automatic wait_items();
    while (items.size() != 0 || offering || idle_left != 0 || expected.size() != 0 || flush_left != 0
           || cycle <= discard_to + 1)
      @(negedge clk);
    repeat (4) @(negedge clk);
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

  task automatic run_stream_file(string name, string path, string figures_path);
    int count;
    longint cycles;
    figures_t figures;
    clear_statistics();
    load_stream(path, count);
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
      $display("FIGURE workload_excess_cycles %0d",
               cycles - LATENCY - (stat_blocks + stat_mispredicts + stat_long + stat_stops));
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE max_latency_cycles %0d", latency_any);
    end
  endtask

  task automatic test_workload();
    run_stream_file("workload", "tests/cases/workload.hex", "tests/cases/workload.expect");
    check_counters("workload");
  endtask

  task automatic test_virus();
    run_stream_file("virus", "tests/cases/virus.hex", "tests/cases/virus.hex");
    check_counters("virus");
  endtask

  // Decoder sweep: each instruction form behind every prefix run that keeps it within 15 bytes,
  // repeated through continuing streams whose entries put it at every byte of a block
  localparam int SWEEP_FORMS = 44;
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
      default: body = '{8'hD8, 8'hC0};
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
    run_stream_file("long", "tests/cases/long.hex", "tests/cases/long.hex");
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


  // Register port: every address, read-only and unmapped writes, CONTROL, the counters
  // against the bench's own counts, STATUS, and HOLD
  task automatic test_regs();
    int waited;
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
    check_counters("resets");
  endtask

  task automatic init_run();
    void'($value$plusargs("seed=%d", generator_state));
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
      "virus": test_virus();
      "long": test_long();
      "random": test_random();
      "flush": test_flush();
      "redirect": test_redirect();
      "backpressure": test_backpressure();
      "predictor": test_predictor();
      "regs": test_regs();
      "resets": test_resets();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
