// Scan unit and its mutant side by side

module miter_scan_unit (
  input  clk,
  input  rst_n,
  input  scan_en,
  input  scan_start,
  input  [31:0] active_kind,
  input  [383:0] active_start,
  input  [12:0] active_n,
  input  [12:0] active_thr_coarse,
  input  [12:0] active_thr_zoom,
  input  [7:0] scan_rvalid,
  input  [255:0] scan_rdata,
  input  [511:0] early_count,
  input  [127:0] drop_count,
  input  [15:0] dead_count,
  input  [3:0] fifo_space
);

  wire scan_done;
  wire mutant_scan_done;
  wire [7:0] scan_req;
  wire [7:0] mutant_scan_req;
  wire [7:0] scan_addr;
  wire [7:0] mutant_scan_addr;
  wire [7:0] early_clear;
  wire [7:0] mutant_early_clear;
  wire [1:0] early_clear_sel;
  wire [1:0] mutant_early_clear_sel;
  wire dead_take;
  wire mutant_dead_take;
  wire win_wr_en;
  wire mutant_win_wr_en;
  wire [4:0] win_wr_pixel;
  wire [4:0] mutant_win_wr_pixel;
  wire win_wr_kind;
  wire mutant_win_wr_kind;
  wire [11:0] win_wr_start;
  wire [11:0] mutant_win_wr_start;
  wire fifo_wr_en;
  wire mutant_fifo_wr_en;
  wire [63:0] fifo_wr_data;
  wire [63:0] mutant_fifo_wr_data;

  scan_unit gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_start        (scan_start),
    .active_kind       (active_kind),
    .active_start      (active_start),
    .active_n          (active_n),
    .active_thr_coarse (active_thr_coarse),
    .active_thr_zoom   (active_thr_zoom),
    .scan_rvalid       (scan_rvalid),
    .scan_rdata        (scan_rdata),
    .early_count       (early_count),
    .drop_count        (drop_count),
    .dead_count        (dead_count),
    .fifo_space        (fifo_space),
    .scan_done         (scan_done),
    .scan_req          (scan_req),
    .scan_addr         (scan_addr),
    .early_clear       (early_clear),
    .early_clear_sel   (early_clear_sel),
    .dead_take         (dead_take),
    .win_wr_en         (win_wr_en),
    .win_wr_pixel      (win_wr_pixel),
    .win_wr_kind       (win_wr_kind),
    .win_wr_start      (win_wr_start),
    .fifo_wr_en        (fifo_wr_en),
    .fifo_wr_data      (fifo_wr_data)
  );

  scan_unit_mutant mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_start        (scan_start),
    .active_kind       (active_kind),
    .active_start      (active_start),
    .active_n          (active_n),
    .active_thr_coarse (active_thr_coarse),
    .active_thr_zoom   (active_thr_zoom),
    .scan_rvalid       (scan_rvalid),
    .scan_rdata        (scan_rdata),
    .early_count       (early_count),
    .drop_count        (drop_count),
    .dead_count        (dead_count),
    .fifo_space        (fifo_space),
    .scan_done         (mutant_scan_done),
    .scan_req          (mutant_scan_req),
    .scan_addr         (mutant_scan_addr),
    .early_clear       (mutant_early_clear),
    .early_clear_sel   (mutant_early_clear_sel),
    .dead_take         (mutant_dead_take),
    .win_wr_en         (mutant_win_wr_en),
    .win_wr_pixel      (mutant_win_wr_pixel),
    .win_wr_kind       (mutant_win_wr_kind),
    .win_wr_start      (mutant_win_wr_start),
    .fifo_wr_en        (mutant_fifo_wr_en),
    .fifo_wr_data      (mutant_fifo_wr_data)
  );

  // Reset for the first four cycles
  reg [2:0] cycle = 3'd0;

  always @(posedge clk)
    if (cycle != 3'd4)
      cycle <= cycle + 3'd1;

  always @*
    if (cycle != 3'd4)
      assume (!rst_n);

  always @*
    assert (cycle <= 3'd4);

  // Same power-up state in both copies
  always @*
    if (cycle == 3'd0) begin
      assume (gold.scan_done == mutant.scan_done);
      assume (gold.scan_req == mutant.scan_req);
      assume (gold.scan_addr == mutant.scan_addr);
      assume (gold.early_clear == mutant.early_clear);
      assume (gold.early_clear_sel == mutant.early_clear_sel);
      assume (gold.win_wr_en == mutant.win_wr_en);
      assume (gold.win_wr_pixel == mutant.win_wr_pixel);
      assume (gold.win_wr_kind == mutant.win_wr_kind);
      assume (gold.win_wr_start == mutant.win_wr_start);
      assume (gold.fifo_wr_en == mutant.fifo_wr_en);
      assume (gold.fifo_wr_data == mutant.fifo_wr_data);
      assume (gold.active == mutant.active);
      assume (gold.item == mutant.item);
      assume (gold.in_flight == mutant.in_flight);
      assume (gold.written == mutant.written);
      assume (gold.trailer_reserved == mutant.trailer_reserved);
      assume (gold.s0_valid == mutant.s0_valid);
      assume (gold.s0_bin == mutant.s0_bin);
      assume (gold.prepared == mutant.prepared);
      assume (gold.next_kind == mutant.next_kind);
      assume (gold.next_start == mutant.next_start);
      assume (gold.next_early == mutant.next_early);
      assume (gold.pixel == mutant.pixel);
      assume (gold.pixel_kind == mutant.pixel_kind);
      assume (gold.pixel_start == mutant.pixel_start);
      assume (gold.pixel_thr == mutant.pixel_thr);
      assume (gold.pixel_remaining == mutant.pixel_remaining);
      assume (gold.pixel_empty == mutant.pixel_empty);
      assume (gold.track_valid == mutant.track_valid);
      assume (gold.track_upper == mutant.track_upper);
      assume (gold.track_first == mutant.track_first);
      assume (gold.track_last == mutant.track_last);
      assume (gold.upper_delay == mutant.upper_delay);
      assume (gold.h_valid == mutant.h_valid);
      assume (gold.h_first == mutant.h_first);
      assume (gold.h_last == mutant.h_last);
      assume (gold.h == mutant.h);
      assume (gold.remaining == mutant.remaining);
      assume (gold.empty == mutant.empty);
      assume (gold.sum == mutant.sum);
      assume (gold.total == mutant.total);
      assume (gold.div_valid == mutant.div_valid);
      assume (gold.div_first == mutant.div_first);
      assume (gold.div_last == mutant.div_last);
      assume (gold.div_full == mutant.div_full);
      assume (gold.log_valid == mutant.log_valid);
      assume (gold.log_first == mutant.log_first);
      assume (gold.log_last == mutant.log_last);
      assume (gold.log_q == mutant.log_q);
      assume (gold.log_t == mutant.log_t);
      assume (gold.tap_valid == mutant.tap_valid);
      assume (gold.tap_first == mutant.tap_first);
      assume (gold.tap_last == mutant.tap_last);
      assume (gold.tap == mutant.tap);
      assume (gold.pair_valid == mutant.pair_valid);
      assume (gold.pair_first == mutant.pair_first);
      assume (gold.pair_last == mutant.pair_last);
      assume (gold.pair_outer == mutant.pair_outer);
      assume (gold.pair_inner == mutant.pair_inner);
      assume (gold.pair_center == mutant.pair_center);
      assume (gold.filter_valid == mutant.filter_valid);
      assume (gold.filter_first == mutant.filter_first);
      assume (gold.filter_last == mutant.filter_last);
      assume (gold.filtered == mutant.filtered);
      assume (gold.peak_value == mutant.peak_value);
      assume (gold.peak_bin == mutant.peak_bin);
      assume (gold.bin_count == mutant.bin_count);
      assume (gold.pixel_done == mutant.pixel_done);
      assume (gold.result_pixel == mutant.result_pixel);
      assume (gold.result_kind == mutant.result_kind);
      assume (gold.result_start == mutant.result_start);
      assume (gold.result_thr == mutant.result_thr);
      assume (gold.trailer_wait == mutant.trailer_wait);
      assume (gold.pass_number == mutant.pass_number);
      assume (gold.drop_total == mutant.drop_total);
      assume (gold.result_stall == mutant.result_stall);
      assume (gold.drop_index == mutant.drop_index);
      assume (gold.drop_add == mutant.drop_add);
      assume (gold.drop_value == mutant.drop_value);
      assume (gold.div_rem[0] == mutant.div_rem[0]);
      assume (gold.div_rem[1] == mutant.div_rem[1]);
      assume (gold.div_rem[2] == mutant.div_rem[2]);
      assume (gold.div_rem[3] == mutant.div_rem[3]);
      assume (gold.div_rem[4] == mutant.div_rem[4]);
      assume (gold.div_rem[5] == mutant.div_rem[5]);
      assume (gold.div_rem[6] == mutant.div_rem[6]);
      assume (gold.div_den[0] == mutant.div_den[0]);
      assume (gold.div_den[1] == mutant.div_den[1]);
      assume (gold.div_den[2] == mutant.div_den[2]);
      assume (gold.div_den[3] == mutant.div_den[3]);
      assume (gold.div_den[4] == mutant.div_den[4]);
      assume (gold.div_den[5] == mutant.div_den[5]);
      assume (gold.div_den[6] == mutant.div_den[6]);
      assume (gold.div_den3[0] == mutant.div_den3[0]);
      assume (gold.div_den3[1] == mutant.div_den3[1]);
      assume (gold.div_den3[2] == mutant.div_den3[2]);
      assume (gold.div_den3[3] == mutant.div_den3[3]);
      assume (gold.div_den3[4] == mutant.div_den3[4]);
      assume (gold.div_den3[5] == mutant.div_den3[5]);
      assume (gold.div_den3[6] == mutant.div_den3[6]);
      assume (gold.div_quo[0] == mutant.div_quo[0]);
      assume (gold.div_quo[1] == mutant.div_quo[1]);
      assume (gold.div_quo[2] == mutant.div_quo[2]);
      assume (gold.div_quo[3] == mutant.div_quo[3]);
      assume (gold.div_quo[4] == mutant.div_quo[4]);
      assume (gold.div_quo[5] == mutant.div_quo[5]);
      assume (gold.div_quo[6] == mutant.div_quo[6]);
    end

  // Induction hints. The copies differ only in bin_count, and only in bit 6.
  // A bin other than the first at any stage has its predecessor one stage
  // further on, so the search never takes a held bin_count.
  always @*
    if (cycle != 3'd0) begin
      assert (gold.scan_done == mutant.scan_done);
      assert (gold.scan_req == mutant.scan_req);
      assert (gold.scan_addr == mutant.scan_addr);
      assert (gold.early_clear == mutant.early_clear);
      assert (gold.early_clear_sel == mutant.early_clear_sel);
      assert (gold.win_wr_en == mutant.win_wr_en);
      assert (gold.win_wr_pixel == mutant.win_wr_pixel);
      assert (gold.win_wr_kind == mutant.win_wr_kind);
      assert (gold.win_wr_start == mutant.win_wr_start);
      assert (gold.fifo_wr_en == mutant.fifo_wr_en);
      assert (gold.fifo_wr_data == mutant.fifo_wr_data);
      assert (gold.active == mutant.active);
      assert (gold.item == mutant.item);
      assert (gold.in_flight == mutant.in_flight);
      assert (gold.written == mutant.written);
      assert (gold.trailer_reserved == mutant.trailer_reserved);
      assert (gold.s0_valid == mutant.s0_valid);
      assert (gold.s0_bin == mutant.s0_bin);
      assert (gold.prepared == mutant.prepared);
      assert (gold.next_kind == mutant.next_kind);
      assert (gold.next_start == mutant.next_start);
      assert (gold.next_early == mutant.next_early);
      assert (gold.pixel == mutant.pixel);
      assert (gold.pixel_kind == mutant.pixel_kind);
      assert (gold.pixel_start == mutant.pixel_start);
      assert (gold.pixel_thr == mutant.pixel_thr);
      assert (gold.pixel_remaining == mutant.pixel_remaining);
      assert (gold.pixel_empty == mutant.pixel_empty);
      assert (gold.track_valid == mutant.track_valid);
      assert (gold.track_upper == mutant.track_upper);
      assert (gold.track_first == mutant.track_first);
      assert (gold.track_last == mutant.track_last);
      assert (gold.upper_delay == mutant.upper_delay);
      assert (gold.h_valid == mutant.h_valid);
      assert (gold.h_first == mutant.h_first);
      assert (gold.h_last == mutant.h_last);
      assert (gold.h == mutant.h);
      assert (gold.remaining == mutant.remaining);
      assert (gold.empty == mutant.empty);
      assert (gold.sum == mutant.sum);
      assert (gold.total == mutant.total);
      assert (gold.div_valid == mutant.div_valid);
      assert (gold.div_first == mutant.div_first);
      assert (gold.div_last == mutant.div_last);
      assert (gold.div_full == mutant.div_full);
      assert (gold.log_valid == mutant.log_valid);
      assert (gold.log_first == mutant.log_first);
      assert (gold.log_last == mutant.log_last);
      assert (gold.log_q == mutant.log_q);
      assert (gold.log_t == mutant.log_t);
      assert (gold.tap_valid == mutant.tap_valid);
      assert (gold.tap_first == mutant.tap_first);
      assert (gold.tap_last == mutant.tap_last);
      assert (gold.tap == mutant.tap);
      assert (gold.pair_valid == mutant.pair_valid);
      assert (gold.pair_first == mutant.pair_first);
      assert (gold.pair_last == mutant.pair_last);
      assert (gold.pair_outer == mutant.pair_outer);
      assert (gold.pair_inner == mutant.pair_inner);
      assert (gold.pair_center == mutant.pair_center);
      assert (gold.filter_valid == mutant.filter_valid);
      assert (gold.filter_first == mutant.filter_first);
      assert (gold.filter_last == mutant.filter_last);
      assert (gold.filtered == mutant.filtered);
      assert (gold.peak_value == mutant.peak_value);
      assert (gold.peak_bin == mutant.peak_bin);
      assert (gold.pixel_done == mutant.pixel_done);
      assert (gold.result_pixel == mutant.result_pixel);
      assert (gold.result_kind == mutant.result_kind);
      assert (gold.result_start == mutant.result_start);
      assert (gold.result_thr == mutant.result_thr);
      assert (gold.trailer_wait == mutant.trailer_wait);
      assert (gold.pass_number == mutant.pass_number);
      assert (gold.drop_total == mutant.drop_total);
      assert (gold.result_stall == mutant.result_stall);
      assert (gold.drop_index == mutant.drop_index);
      assert (gold.drop_add == mutant.drop_add);
      assert (gold.drop_value == mutant.drop_value);
      assert (gold.div_rem[0] == mutant.div_rem[0]);
      assert (gold.div_rem[1] == mutant.div_rem[1]);
      assert (gold.div_rem[2] == mutant.div_rem[2]);
      assert (gold.div_rem[3] == mutant.div_rem[3]);
      assert (gold.div_rem[4] == mutant.div_rem[4]);
      assert (gold.div_rem[5] == mutant.div_rem[5]);
      assert (gold.div_rem[6] == mutant.div_rem[6]);
      assert (gold.div_den[0] == mutant.div_den[0]);
      assert (gold.div_den[1] == mutant.div_den[1]);
      assert (gold.div_den[2] == mutant.div_den[2]);
      assert (gold.div_den[3] == mutant.div_den[3]);
      assert (gold.div_den[4] == mutant.div_den[4]);
      assert (gold.div_den[5] == mutant.div_den[5]);
      assert (gold.div_den[6] == mutant.div_den[6]);
      assert (gold.div_den3[0] == mutant.div_den3[0]);
      assert (gold.div_den3[1] == mutant.div_den3[1]);
      assert (gold.div_den3[2] == mutant.div_den3[2]);
      assert (gold.div_den3[3] == mutant.div_den3[3]);
      assert (gold.div_den3[4] == mutant.div_den3[4]);
      assert (gold.div_den3[5] == mutant.div_den3[5]);
      assert (gold.div_den3[6] == mutant.div_den3[6]);
      assert (gold.div_quo[0] == mutant.div_quo[0]);
      assert (gold.div_quo[1] == mutant.div_quo[1]);
      assert (gold.div_quo[2] == mutant.div_quo[2]);
      assert (gold.div_quo[3] == mutant.div_quo[3]);
      assert (gold.div_quo[4] == mutant.div_quo[4]);
      assert (gold.div_quo[5] == mutant.div_quo[5]);
      assert (gold.div_quo[6] == mutant.div_quo[6]);
      assert (gold.bin_count[5:0] == mutant.bin_count[5:0]);
    end

  always @*
    if (cycle != 3'd0) begin
      if (gold.s0_valid && gold.s0_bin != 7'd0) assert (gold.track_valid[0]);
      if (gold.track_valid[0] && !gold.track_first[0]) assert (gold.track_valid[1]);
      if (gold.track_valid[1] && !gold.track_first[1]) assert (gold.track_valid[2]);
      if (gold.track_valid[2] && !gold.track_first[2]) assert (gold.h_valid);
      if (gold.h_valid && !gold.h_first) assert (gold.div_valid[0]);
      for (int stage = 0; stage < 6; stage++)
        if (gold.div_valid[stage] && !gold.div_first[stage]) assert (gold.div_valid[stage + 1]);
      if (gold.div_valid[6] && !gold.div_first[6]) assert (gold.log_valid);
      if (gold.log_valid && !gold.log_first) assert (gold.tap_valid[0]);
      if (gold.tap_valid[0] && !gold.tap_first[0]) assert (gold.tap_valid[1]);
      if (gold.tap_valid[1] && !gold.tap_first[1]) assert (gold.tap_valid[2]);
      if (gold.tap_valid[2] && !gold.tap_first[2]) assert (gold.pair_valid);
      if (gold.pair_valid && !gold.pair_first) assert (gold.filter_valid);
      if (gold.filter_valid && !gold.filter_first) assert (gold.bin_count == mutant.bin_count);
    end

  // Outputs
  always @* begin
    assert (scan_done == mutant_scan_done);
    assert (scan_req == mutant_scan_req);
    assert (scan_addr == mutant_scan_addr);
    assert (early_clear == mutant_early_clear);
    assert (early_clear_sel == mutant_early_clear_sel);
    assert (dead_take == mutant_dead_take);
    assert (win_wr_en == mutant_win_wr_en);
    assert (win_wr_pixel == mutant_win_wr_pixel);
    assert (win_wr_kind == mutant_win_wr_kind);
    assert (win_wr_start == mutant_win_wr_start);
    assert (fifo_wr_en == mutant_fifo_wr_en);
    assert (fifo_wr_data == mutant_fifo_wr_data);
  end

endmodule
