// Shad-ILD top level: eight tiles in a row and the band of logic along their south edge. The band
// takes fetch blocks into the tiles, chains the tiles' results through clusters 0 and 1 with the
// boundary predictor and the verifier, finishes crossing instructions that stopped, and sends the marked
// bytes on the decode link. The register port runs on its own clock.
module ild_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [63:6]  fetch_addr,
  input  logic [5:0]   fetch_entry,
  input  logic         fetch_start,
  input  logic [511:0] fetch_data,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:6]  dec_addr,
  output logic [511:0] dec_data,
  output logic [63:0]  dec_start,
  output logic [63:0]  dec_end,
  output logic [255:0] dec_predecode,
  input  logic         flush,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // tile results
  logic [111:0]     lookahead [7];
  logic [13:0]      lookahead_valid [7];
  logic [39:0]      res4_exit [8];
  logic [27:0]      res5_varying [8];
  logic [63:0]      res5_marks [8];
  logic [39:0]      res5_exit [8];
  logic [27:0]      res6_varying [8];
  logic [63:0]      res6_marks [8];
  logic [39:0]      res6_exit [8];
  logic [31:0]      res6_predecode [8];
  logic [63:0]      res6_data [8];

  // input and wrap
  logic         a_accept;
  logic         load_a;
  logic         a_from_spare;
  logic         load_spare;
  logic         wrap_valid_in;
  logic         a_valid;
  logic [63:6]  a_addr;
  logic [5:0]   a_entry;
  logic         a_start;
  logic         spare_valid;
  logic         stream_active;
  logic [111:0] wrap;
  logic         wrap_valid;

  // control
  logic         clear;
  logic         move;
  logic         load_b;
  logic         load_d;
  logic         load_t;
  logic         load_5;
  logic         load_6;
  logic         take;
  logic         mismatch_pending;
  logic         valid2;
  logic         valid3;
  logic         valid4;
  logic         valid5;
  logic         valid6;
  logic [5:0]   entry4;
  logic         start4;
  logic [7:0]   index4;
  logic [5:0]   entry5;
  logic         start5;
  logic [63:6]  addr6;
  logic         start6;
  logic [7:0]   index6;

  // clusters, predictor, verifier, resolver
  logic [59:0]  first_upper;
  logic [4:0]   start_upper;
  logic [4:0]   guess;
  logic [15:0]  known;
  logic         known_stop;
  logic         mismatch;
  logic [31:0]  upper;
  logic [5:0]   entry6;
  logic [31:0]  starts_low;
  logic [31:0]  starts_high;
  logic         exit_64;
  logic         stop6;
  logic [14:0]  crossing6;
  logic [14:0]  cut;
  logic         resolved6;
  logic         resolved;
  logic [14:0]  resolved_entry;
  logic [3:0]   resolved_predecode;

  // output and registers
  logic         skid_valid;
  logic         block_sent;
  logic         backpressure;
  logic         predictor_enable;
  logic         pipeline_busy;
  logic         core_request;
  logic         core_write;
  logic [5:0]   core_address;
  logic [1:0]   core_write_data;
  logic         core_acknowledge;
  logic [31:0]  core_read_data;

  // the band's scan chains are stitched by the flow
  assign scan_out[40:32] = 9'd0;

  // A chain entered at byte e never marks a byte before e and always marks byte e, so the tiles send
  // only the marks above that diagonal
  function automatic logic [63:0] entry_marks(input logic [27:0] varying);
    logic [63:0] marks;
    for (int e = 0; e < 8; e++) begin
      for (int j = 0; j < 8; j++) begin
        if (j < e) begin
          marks[8*e + j] = 1'b0;
        end else if (j == e) begin
          marks[8*e + j] = 1'b1;
        end else begin
          marks[8*e + j] = varying[e * (15 - e) / 2 + j - e - 1];
        end
      end
    end
    return marks;
  endfunction

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      res5_marks[k] = entry_marks(res5_varying[k]);
      res6_marks[k] = entry_marks(res6_varying[k]);
    end
  end

  // tiles, west to east
  ild_tile u_tile0 (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .fetch_data(fetch_data[63:0]),
    .load_a(load_a),
    .a_from_spare(a_from_spare),
    .load_spare(load_spare),
    .load_b(load_b),
    .load_d(load_d),
    .load_t(load_t),
    .load_5(load_5),
    .load_6(load_6),
    .la_in(lookahead[0]),
    .la_valid_in(lookahead_valid[0]),
    .la_out(),
    .la_valid_out(),
    .res4_exit(res4_exit[0]),
    .res5_marks(res5_varying[0]),
    .res5_exit(res5_exit[0]),
    .res6_marks(res6_varying[0]),
    .res6_exit(res6_exit[0]),
    .res6_predecode(res6_predecode[0]),
    .res6_data(res6_data[0])
  );

  ild_tile u_tile1 (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .fetch_data(fetch_data[127:64]),
    .load_a(load_a),
    .a_from_spare(a_from_spare),
    .load_spare(load_spare),
    .load_b(load_b),
    .load_d(load_d),
    .load_t(load_t),
    .load_5(load_5),
    .load_6(load_6),
    .la_in(lookahead[1]),
    .la_valid_in(lookahead_valid[1]),
    .la_out(lookahead[0]),
    .la_valid_out(lookahead_valid[0]),
    .res4_exit(res4_exit[1]),
    .res5_marks(res5_varying[1]),
    .res5_exit(res5_exit[1]),
    .res6_marks(res6_varying[1]),
    .res6_exit(res6_exit[1]),
    .res6_predecode(res6_predecode[1]),
    .res6_data(res6_data[1])
  );

  ild_tile u_tile2 (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .fetch_data(fetch_data[191:128]),
    .load_a(load_a),
    .a_from_spare(a_from_spare),
    .load_spare(load_spare),
    .load_b(load_b),
    .load_d(load_d),
    .load_t(load_t),
    .load_5(load_5),
    .load_6(load_6),
    .la_in(lookahead[2]),
    .la_valid_in(lookahead_valid[2]),
    .la_out(lookahead[1]),
    .la_valid_out(lookahead_valid[1]),
    .res4_exit(res4_exit[2]),
    .res5_marks(res5_varying[2]),
    .res5_exit(res5_exit[2]),
    .res6_marks(res6_varying[2]),
    .res6_exit(res6_exit[2]),
    .res6_predecode(res6_predecode[2]),
    .res6_data(res6_data[2])
  );

  ild_tile u_tile3 (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .fetch_data(fetch_data[255:192]),
    .load_a(load_a),
    .a_from_spare(a_from_spare),
    .load_spare(load_spare),
    .load_b(load_b),
    .load_d(load_d),
    .load_t(load_t),
    .load_5(load_5),
    .load_6(load_6),
    .la_in(lookahead[3]),
    .la_valid_in(lookahead_valid[3]),
    .la_out(lookahead[2]),
    .la_valid_out(lookahead_valid[2]),
    .res4_exit(res4_exit[3]),
    .res5_marks(res5_varying[3]),
    .res5_exit(res5_exit[3]),
    .res6_marks(res6_varying[3]),
    .res6_exit(res6_exit[3]),
    .res6_predecode(res6_predecode[3]),
    .res6_data(res6_data[3])
  );

  ild_tile u_tile4 (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .fetch_data(fetch_data[319:256]),
    .load_a(load_a),
    .a_from_spare(a_from_spare),
    .load_spare(load_spare),
    .load_b(load_b),
    .load_d(load_d),
    .load_t(load_t),
    .load_5(load_5),
    .load_6(load_6),
    .la_in(lookahead[4]),
    .la_valid_in(lookahead_valid[4]),
    .la_out(lookahead[3]),
    .la_valid_out(lookahead_valid[3]),
    .res4_exit(res4_exit[4]),
    .res5_marks(res5_varying[4]),
    .res5_exit(res5_exit[4]),
    .res6_marks(res6_varying[4]),
    .res6_exit(res6_exit[4]),
    .res6_predecode(res6_predecode[4]),
    .res6_data(res6_data[4])
  );

  ild_tile u_tile5 (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .fetch_data(fetch_data[383:320]),
    .load_a(load_a),
    .a_from_spare(a_from_spare),
    .load_spare(load_spare),
    .load_b(load_b),
    .load_d(load_d),
    .load_t(load_t),
    .load_5(load_5),
    .load_6(load_6),
    .la_in(lookahead[5]),
    .la_valid_in(lookahead_valid[5]),
    .la_out(lookahead[4]),
    .la_valid_out(lookahead_valid[4]),
    .res4_exit(res4_exit[5]),
    .res5_marks(res5_varying[5]),
    .res5_exit(res5_exit[5]),
    .res6_marks(res6_varying[5]),
    .res6_exit(res6_exit[5]),
    .res6_predecode(res6_predecode[5]),
    .res6_data(res6_data[5])
  );

  ild_tile u_tile6 (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .fetch_data(fetch_data[447:384]),
    .load_a(load_a),
    .a_from_spare(a_from_spare),
    .load_spare(load_spare),
    .load_b(load_b),
    .load_d(load_d),
    .load_t(load_t),
    .load_5(load_5),
    .load_6(load_6),
    .la_in(lookahead[6]),
    .la_valid_in(lookahead_valid[6]),
    .la_out(lookahead[5]),
    .la_valid_out(lookahead_valid[5]),
    .res4_exit(res4_exit[6]),
    .res5_marks(res5_varying[6]),
    .res5_exit(res5_exit[6]),
    .res6_marks(res6_varying[6]),
    .res6_exit(res6_exit[6]),
    .res6_predecode(res6_predecode[6]),
    .res6_data(res6_data[6])
  );

  ild_tile u_tile7 (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .fetch_data(fetch_data[511:448]),
    .load_a(load_a),
    .a_from_spare(a_from_spare),
    .load_spare(load_spare),
    .load_b(load_b),
    .load_d(load_d),
    .load_t(load_t),
    .load_5(load_5),
    .load_6(load_6),
    .la_in(wrap),
    .la_valid_in({14{wrap_valid}}),
    .la_out(lookahead[6]),
    .la_valid_out(lookahead_valid[6]),
    .res4_exit(res4_exit[7]),
    .res5_marks(res5_varying[7]),
    .res5_exit(res5_exit[7]),
    .res6_marks(res6_varying[7]),
    .res6_exit(res6_exit[7]),
    .res6_predecode(res6_predecode[7]),
    .res6_data(res6_data[7])
  );

  // fetch link and wrap register
  ild_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .move(move),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_addr(fetch_addr),
    .fetch_entry(fetch_entry),
    .fetch_start(fetch_start),
    .a_accept(a_accept),
    .load_a(load_a),
    .a_from_spare(a_from_spare),
    .load_spare(load_spare),
    .wrap_valid_in(wrap_valid_in),
    .a_valid(a_valid),
    .a_addr(a_addr),
    .a_entry(a_entry),
    .a_start(a_start),
    .spare_valid(spare_valid),
    .stream_active(stream_active)
  );

  ild_wrap u_wrap (
    .clk(clk),
    .scan_en(scan_en),
    .clear(clear),
    .load_a(load_a),
    .a_from_spare(a_from_spare),
    .load_spare(load_spare),
    .a_accept(a_accept),
    .valid_in(wrap_valid_in),
    .fetch_head(fetch_data[111:0]),
    .wrap(wrap),
    .wrap_valid(wrap_valid)
  );

  // pipeline control
  ild_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .clear(clear),
    .a_valid(a_valid),
    .a_addr(a_addr),
    .a_entry(a_entry),
    .a_start(a_start),
    .mismatch(mismatch),
    .skid_valid(skid_valid),
    .move(move),
    .load_b(load_b),
    .load_d(load_d),
    .load_t(load_t),
    .load_5(load_5),
    .load_6(load_6),
    .take(take),
    .mismatch_pending(mismatch_pending),
    .valid2(valid2),
    .valid3(valid3),
    .valid4(valid4),
    .valid5(valid5),
    .valid6(valid6),
    .entry4(entry4),
    .start4(start4),
    .index4(index4),
    .entry5(entry5),
    .start5(start5),
    .addr6(addr6),
    .start6(start6),
    .index6(index6)
  );

  // stage 4
  ild_cluster0 u_cluster0 (
    .clk(clk),
    .scan_en(scan_en),
    .load(load_5),
    .exits({res4_exit[3], res4_exit[2], res4_exit[1], res4_exit[0]}),
    .start_entry(entry4),
    .first_upper(first_upper),
    .start_upper(start_upper)
  );

  ild_predictor u_predictor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(predictor_enable),
    .load(load_5),
    .read_index(index4),
    .start(start4),
    .start_entry(entry4),
    .guess(guess),
    .write(take && mismatch),
    .write_index(index6),
    .write_upper(upper[14:0])
  );

  // stages 5 and 6
  ild_verifier u_verifier (
    .clk(clk),
    .scan_en(scan_en),
    .load(load_6),
    .known(known),
    .first_upper(first_upper),
    .start_upper(start_upper),
    .guess(guess),
    .start(start5),
    .start_entry(entry5),
    .marks({res6_marks[3], res6_marks[2], res6_marks[1], res6_marks[0]}),
    .exits({res6_exit[3], res6_exit[2], res6_exit[1], res6_exit[0]}),
    .mismatch(mismatch),
    .upper(upper),
    .entry(entry6),
    .starts(starts_low)
  );

  ild_cluster1 u_cluster1 (
    .clk(clk),
    .clear(clear),
    .marks5({res5_marks[7], res5_marks[6], res5_marks[5], res5_marks[4]}),
    .exits5({res5_exit[7], res5_exit[6], res5_exit[5], res5_exit[4]}),
    .guess(guess),
    .marks6({res6_marks[7], res6_marks[6], res6_marks[5], res6_marks[4]}),
    .exits6({res6_exit[7], res6_exit[6], res6_exit[5], res6_exit[4]}),
    .upper(upper),
    .enter_start(load_5 && start4),
    .leave(load_6),
    .rechain(mismatch_pending && !(valid5 && start5)),
    .resolved(resolved),
    .resolved_entry(resolved_entry),
    .known(known),
    .known_stop(known_stop),
    .cut(cut),
    .resolved6(resolved6),
    .starts(starts_high),
    .exit_64(exit_64),
    .stop(stop6),
    .crossing(crossing6)
  );

  ild_resolver u_resolver (
    .clk(clk),
    .scan_en(scan_en),
    .load_b(load_b),
    .load_d(load_d),
    .load_t(load_t),
    .valid2(valid2),
    .valid3(valid3),
    .valid4(valid4),
    .valid5(valid5),
    .wrap(wrap),
    .known_stop(known_stop),
    .start4(start4),
    .mismatch_pending(mismatch_pending),
    .position(cut),
    .tail({res6_data[7], res6_data[6][63:8]}),
    .resolve(resolved),
    .entry(resolved_entry),
    .predecode(resolved_predecode)
  );

  // decode link
  ild_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .take(take),
    .address(addr6),
    .start(start6),
    .entry(entry6),
    .starts({starts_high, starts_low}),
    .exit_64(exit_64),
    .stop(stop6),
    .crossing_starts(crossing6),
    .predecode({res6_predecode[7], res6_predecode[6], res6_predecode[5], res6_predecode[4],
                 res6_predecode[3], res6_predecode[2], res6_predecode[1], res6_predecode[0]}),
    .data({res6_data[7], res6_data[6], res6_data[5], res6_data[4],
           res6_data[3], res6_data[2], res6_data[1], res6_data[0]}),
    .resolved(resolved6),
    .resolved_predecode(resolved_predecode),
    .dec_ready(dec_ready),
    .dec_valid(dec_valid),
    .dec_addr(dec_addr),
    .dec_data(dec_data),
    .dec_start(dec_start),
    .dec_end(dec_end),
    .dec_predecode(dec_predecode),
    .skid_valid(skid_valid),
    .block_sent(block_sent),
    .backpressure(backpressure)
  );

  // register port
  assign pipeline_busy = a_valid || spare_valid || valid2 || valid3 || valid4 || valid5 || valid6 ||
                         skid_valid || dec_valid;

  ild_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(core_request),
    .write(core_write),
    .address(core_address),
    .write_data(core_write_data),
    .acknowledge(core_acknowledge),
    .read_data(core_read_data),
    .predictor_enable(predictor_enable),
    .stream_active(stream_active),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .pipeline_busy(pipeline_busy),
    .block_sent(block_sent),
    .mispredict(take && mismatch),
    .incomplete(take && resolved6),
    .backpressure(backpressure)
  );

  ild_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(core_request),
    .write(core_write),
    .address(core_address),
    .write_data(core_write_data),
    .acknowledge(core_acknowledge),
    .read_data(core_read_data)
  );

endmodule
