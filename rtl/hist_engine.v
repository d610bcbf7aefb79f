// Photon-counting histogram engine, top level
//
// Timestamps arrive on the eight-lane TDC link at clk_tdc, are converted to four lanes
// per clk_core cycle, accepted or counted dead by the pass control, mapped to a bin and
// queued for one of eight SRAM banks. After each pass the scan unit reads and clears every
// histogram, finds the peak and writes one record per pixel and a trailer into the result
// FIFO, which is read on clk_rd. The through-bus passes the block in two clk_rd stages.

module hist_engine #(
  parameter QUEUE_DEPTH = 3
) (
  input          clk_core,
  input          clk_tdc,
  input          clk_rd,
  input          rst_core_n,
  input          rst_tdc_n,
  input          rst_rd_n,
  input  [7:0]   tdc_valid,
  input  [7:0]   tdc_type,
  input  [39:0]  tdc_pixel,
  input  [95:0]  tdc_code,
  input  [127:0] thru_in_data,
  input          thru_in_valid,
  output [127:0] thru_out_data,
  output         thru_out_valid,
  output [63:0]  res_data,
  output         res_valid,
  output [3:0]   res_level,
  input          res_ready,
  input          scan_en,
  // The scan chains are stitched in the flow, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // Reset synchronisers
  wire rst_core_sync_n;
  wire rst_tdc_sync_n;
  wire rst_rd_sync_n;

  reset_sync core_reset (
    .clk        (clk_core),
    .rst_raw_n  (rst_core_n),
    .scan_en    (scan_en),
    .rst_sync_n (rst_core_sync_n)
  );

  reset_sync tdc_reset (
    .clk        (clk_tdc),
    .rst_raw_n  (rst_tdc_n),
    .scan_en    (scan_en),
    .rst_sync_n (rst_tdc_sync_n)
  );

  reset_sync rd_reset (
    .clk        (clk_rd),
    .rst_raw_n  (rst_rd_n),
    .scan_en    (scan_en),
    .rst_sync_n (rst_rd_sync_n)
  );

  // TDC link
  wire [151:0] link_word;
  wire         link_phase;

  link_rx link (
    .clk        (clk_tdc),
    .rst_n      (rst_tdc_sync_n),
    .tdc_valid  (tdc_valid),
    .tdc_type   (tdc_type),
    .tdc_pixel  (tdc_pixel),
    .tdc_code   (tdc_code),
    .link_word  (link_word),
    .link_phase (link_phase)
  );

  // Rate converter
  wire [3:0]  lane_valid;
  wire [3:0]  lane_type;
  wire [19:0] lane_pixel;
  wire [47:0] lane_code;

  rate_conv converter (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .scan_en    (scan_en),
    .link_word  (link_word),
    .link_phase (link_phase),
    .lane_valid (lane_valid),
    .lane_type  (lane_type),
    .lane_pixel (lane_pixel),
    .lane_code  (lane_code)
  );

  // Pass control and settings
  wire [3:0]   acc_valid;
  wire [19:0]  acc_pixel;
  wire [47:0]  acc_code;
  wire [31:0]  active_kind;
  wire [383:0] active_start;
  wire [12:0]  active_n;
  wire [12:0]  active_thr_coarse;
  wire [12:0]  active_thr_zoom;
  wire         sweep_busy;
  wire         pipe_busy;
  wire         pass_start;
  wire         scan_start;
  wire         scan_done;
  wire         win_wr_en;
  wire [4:0]   win_wr_pixel;
  wire         win_wr_kind;
  wire [11:0]  win_wr_start;
  wire [15:0]  dead_count;
  wire         dead_take;

  \config  settings (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid),
    .lane_type         (lane_type),
    .lane_pixel        (lane_pixel),
    .lane_code         (lane_code),
    .acc_valid         (acc_valid),
    .acc_pixel         (acc_pixel),
    .acc_code          (acc_code),
    .active_kind       (active_kind),
    .active_start      (active_start),
    .active_n          (active_n),
    .active_thr_coarse (active_thr_coarse),
    .active_thr_zoom   (active_thr_zoom),
    .sweep_busy        (sweep_busy),
    .pipe_busy         (pipe_busy),
    .pass_start        (pass_start),
    .scan_start        (scan_start),
    .scan_done         (scan_done),
    .win_wr_en         (win_wr_en),
    .win_wr_pixel      (win_wr_pixel),
    .win_wr_kind       (win_wr_kind),
    .win_wr_start      (win_wr_start),
    .dead_count        (dead_count),
    .dead_take         (dead_take)
  );

  // Bin mapper
  wire [3:0]  map_valid;
  wire [19:0] map_pixel;
  wire [27:0] map_bin;
  wire [3:0]  map_early;

  bin_mapper mapper (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .acc_valid    (acc_valid),
    .acc_pixel    (acc_pixel),
    .acc_code     (acc_code),
    .active_kind  (active_kind),
    .active_start (active_start),
    .map_valid    (map_valid),
    .map_pixel    (map_pixel),
    .map_bin      (map_bin),
    .map_early    (map_early)
  );

  // Crossbar and bank queues
  wire [7:0]   q_valid;
  wire [79:0]  q_entry;
  wire [7:0]   q_pop;
  wire         q_busy;
  wire [127:0] drop_count;

  bank_xbar #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) xbar (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .map_valid  (map_valid),
    .map_pixel  (map_pixel),
    .map_bin    (map_bin),
    .map_early  (map_early),
    .q_valid    (q_valid),
    .q_entry    (q_entry),
    .q_pop      (q_pop),
    .q_busy     (q_busy),
    .drop_clear (pass_start),
    .drop_count (drop_count)
  );

  // Histogram banks
  wire [7:0]   scan_req;
  wire [7:0]   scan_addr;
  wire [7:0]   scan_rvalid;
  wire [255:0] scan_rdata;
  wire [511:0] early_count;
  wire [7:0]   early_clear;
  wire [1:0]   early_clear_sel;
  wire [7:0]   bank_sweep_busy;
  wire [7:0]   bank_op_busy;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : bank
      bank_update #(
        .BANK (k)
      ) update (
        .clk             (clk_core),
        .rst_n           (rst_core_sync_n),
        .scan_en         (scan_en),
        .q_valid         (q_valid[k]),
        .q_entry         (q_entry[10*k+9:10*k]),
        .q_pop           (q_pop[k]),
        .scan_req        (scan_req[k]),
        .scan_addr       (scan_addr),
        .scan_rvalid     (scan_rvalid[k]),
        .scan_rdata      (scan_rdata[32*k+31:32*k]),
        .early_count     (early_count[64*k+63:64*k]),
        .early_clear     (early_clear[k]),
        .early_clear_sel (early_clear_sel),
        .sweep_busy      (bank_sweep_busy[k]),
        .op_busy         (bank_op_busy[k])
      );
    end
  endgenerate

  assign sweep_busy = |bank_sweep_busy;
  assign pipe_busy = (|map_valid) | q_busy | (|bank_op_busy);

  // Scan and result records
  wire        fifo_wr_en;
  wire [63:0] fifo_wr_data;
  wire [3:0]  fifo_space;

  scan_unit scan (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .scan_start        (scan_start),
    .scan_done         (scan_done),
    .active_kind       (active_kind),
    .active_start      (active_start),
    .active_n          (active_n),
    .active_thr_coarse (active_thr_coarse),
    .active_thr_zoom   (active_thr_zoom),
    .scan_req          (scan_req),
    .scan_addr         (scan_addr),
    .scan_rvalid       (scan_rvalid),
    .scan_rdata        (scan_rdata),
    .early_count       (early_count),
    .early_clear       (early_clear),
    .early_clear_sel   (early_clear_sel),
    .drop_count        (drop_count),
    .dead_count        (dead_count),
    .dead_take         (dead_take),
    .win_wr_en         (win_wr_en),
    .win_wr_pixel      (win_wr_pixel),
    .win_wr_kind       (win_wr_kind),
    .win_wr_start      (win_wr_start),
    .fifo_wr_en        (fifo_wr_en),
    .fifo_wr_data      (fifo_wr_data),
    .fifo_space        (fifo_space)
  );

  // Result FIFO
  result_fifo fifo (
    .wclk      (clk_core),
    .wrst_n    (rst_core_sync_n),
    .scan_en   (scan_en),
    .wr_en     (fifo_wr_en),
    .wr_data   (fifo_wr_data),
    .wr_space  (fifo_space),
    .rclk      (clk_rd),
    .rrst_n    (rst_rd_sync_n),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_level (res_level),
    .res_ready (res_ready)
  );

  // Through-bus
  thru_pipe thru (
    .clk       (clk_rd),
    .rst_n     (rst_rd_sync_n),
    .in_data   (thru_in_data),
    .in_valid  (thru_in_valid),
    .out_data  (thru_out_data),
    .out_valid (thru_out_valid)
  );

endmodule
