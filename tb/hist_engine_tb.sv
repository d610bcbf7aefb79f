// Self-checking top-level testbench of hist_engine
`timescale 1ns/1ps

module hist_engine_tb;

  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 12;
  localparam int PASS_RECORDS = 33;
  localparam int MAX_PASSES = 64;
  localparam real RD_PERIOD = 10.0;
  localparam int WAIT_LIMIT = 12000;
  localparam int MAX_ERRORS = 20;
  localparam real DRIVE_DELAY = 1.0;

  localparam int READY_ALWAYS = 0;
  localparam int READY_HALF = 1;
  localparam int READY_BURSTY = 2;
  localparam int READY_HOLD = 3;
  localparam int READY_FILL = 4;
  localparam int READY_PACED = 5;
  localparam int READY_PACED_HOLD = 6;
  localparam int SCAN_CYCLES = 128;
  localparam int RD_SETTLE = 60;
  localparam int SHIFT_EDGES = 700;
  localparam real SHIFT_PERIOD = 40.0;

  localparam int HOOK_NONE = 0;
  localparam int HOOK_TDC = 1;
  localparam int HOOK_RD_FULL = 2;
  localparam int HOOK_RD_EMPTY = 3;
  localparam int HOOK_RD_SWEEP = 4;
  localparam int HOOK_CORE_SWEEP = 5;
  localparam int HOOK_RD_STOP = 6;

  // first clk_tdc edge of the workload case
  localparam int WORKLOAD_EDGE = 13;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_tdc = 1'b0;
  logic clk_rd = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tdc_n = 1'b0;
  logic rst_rd_n = 1'b0;

  // ports
  logic [7:0] tdc_valid = 8'd0;
  logic [7:0] tdc_type = 8'd0;
  logic [39:0] tdc_pixel = 40'd0;
  logic [95:0] tdc_code = 96'd0;
  logic [127:0] thru_in_data = 128'd0;
  logic thru_in_valid = 1'b0;
  wire [127:0] thru_out_data;
  wire thru_out_valid;
  wire [63:0] res_data;
  wire res_valid;
  wire [3:0] res_level;
  logic res_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  hist_engine dut (
    .clk_core(clk_core),
    .clk_tdc(clk_tdc),
    .clk_rd(clk_rd),
    .rst_core_n(rst_core_n),
    .rst_tdc_n(rst_tdc_n),
    .rst_rd_n(rst_rd_n),
    .tdc_valid(tdc_valid),
    .tdc_type(tdc_type),
    .tdc_pixel(tdc_pixel),
    .tdc_code(tdc_code),
    .thru_in_data(thru_in_data),
    .thru_in_valid(thru_in_valid),
    .thru_out_data(thru_out_data),
    .thru_out_valid(thru_out_valid),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_level(res_level),
    .res_ready(res_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "basic";
  string case_name = "";
  int errors = 0;
  real period_ns = 6.944;
  real rd_offset_ns = 3.217;
  real watchdog_us = 8000.0;
  bit finished = 1'b0;

  // The ports carry chain data from the start of a scan shift until the resets act after it.
  // The port monitors stand down while this is set and then start again as from power-up.
  bit shifting = 1'b0;

  // clk_core and clk_tdc from one process, so their rising edges share a time step. With
  // clocks_stopped set, a high clk_tdc takes one more clk_core edge to fall, and then whole
  // clk_core periods are skipped, so both stop low and keep their phase.
  bit clocks_stopped = 1'b0;
  bit tdc_edge_now = 1'b0;
  initial begin : core_clock
    bit pulse;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.944;
    forever begin
      #(period_ns / 2.0);
      pulse = !clocks_stopped || tdc_edge_now;
      if (pulse) begin
        tdc_edge_now = !tdc_edge_now;
        clk_tdc = tdc_edge_now;
        clk_core = 1'b1;
      end
      #(period_ns / 2.0);
      if (pulse)
        clk_core = 1'b0;
    end
  end

  // clk_rd starts at an odd offset and stays asynchronous. A stop skips whole periods, so the
  // edges keep their phase.
  bit rd_stopped = 1'b0;
  initial begin : rd_clock
    bit pulse;
    void'($value$plusargs("rd_offset_ns=%f", rd_offset_ns));
    #(rd_offset_ns);
    forever begin
      pulse = !rd_stopped && !clocks_stopped;
      if (pulse)
        clk_rd = 1'b1;
      #(RD_PERIOD / 2.0);
      if (pulse)
        clk_rd = 1'b0;
      #(RD_PERIOD / 2.0);
    end
  end

  // Reference reset synchronisers. A domain's flops clear at an edge where stage 2 was low before it.
  logic [1:0] core_sync = 2'b11;
  logic [1:0] tdc_sync = 2'b11;
  logic [1:0] rd_sync = 2'b11;

  always @(posedge clk_core)
    core_sync <= {core_sync[0], rst_core_n};

  always @(posedge clk_tdc)
    tdc_sync <= {tdc_sync[0], rst_tdc_n};

  always @(posedge clk_rd)
    rd_sync <= {rd_sync[0], rst_rd_n};

  // cycle counts
  longint core_cycles = 0;
  longint tdc_cycles = 0;
  longint rd_cycles = 0;

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  always @(posedge clk_tdc)
    tdc_cycles <= tdc_cycles + 1;

  always @(posedge clk_rd)
    rd_cycles <= rd_cycles + 1;

  // ---------------------------------------------------------------------------
  // Record checking state

  int rec_index = 0;
  bit case_active = 1'b0;
  bit no_records = 1'b0;
  bit skip_request = 1'b0;
  int skip_request_min = 0;
  int skip_request_max = 0;
  bit skip_armed = 1'b0;
  int skip_min = 0;
  int skip_max = 0;
  int skips_seen = 0;
  real last_rd_clear = 0.0;

  // result stall per pass of the case
  int passes_started = 0;
  int passes_ended = 0;
  int seen_written = 0;
  int rd_settle = 0;
  bit stall_full [0:MAX_PASSES-1];
  bit stall_busy [0:MAX_PASSES-1];
  bit stall_reset [0:MAX_PASSES-1];
  bit stall_paced [0:MAX_PASSES-1];
  int stall_ones = 0;
  int stall_zeros = 0;
  int stall_either = 0;

  // reader of each pass, -1 where ready_mode applies
  int pass_reader [0:MAX_PASSES-1];

  // ---------------------------------------------------------------------------
  // Messages and verdict

  function automatic void fail(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR: %0.3f ns, case %s, record %0d: %s", $realtime, case_name, rec_index, message);
  endfunction

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    latency_summary();
    $display("bench: test %s, %0d core cycles, %0d rd cycles, %0d errors", test_name, core_cycles, rd_cycles, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk_rd)
    if (errors >= MAX_ERRORS && !finished) begin
      $display("bench: stopping after %0d errors", errors);
      finish_bench();
    end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
    finish_bench();
  end

  // ---------------------------------------------------------------------------
  // Random helpers

  function automatic real fraction(input real low, input real high);
    return low + (high - low) * ($urandom_range(0, 9999) / 10000.0);
  endfunction

  function automatic real rd_edge_distance(input real t);
    real x;
    x = t - rd_offset_ns;
    x = x - RD_PERIOD * $floor(x / RD_PERIOD);
    return (x < RD_PERIOD - x) ? x : RD_PERIOD - x;
  endfunction

  // Delay from a clk_core edge to an instant well clear of every rising edge
  function automatic real clear_delay();
    real d;
    d = fraction(0.15, 0.85) * period_ns;
    for (int tries = 0; tries < 40; tries++) begin
      if (rd_edge_distance($realtime + d) > 0.4)
        return d;
      d = fraction(0.15, 0.85) * period_ns;
    end
    return d;
  endfunction

  // ---------------------------------------------------------------------------
  // Case data

  logic [159:0] stim [0:STIM_DEPTH-1];
  logic [63:0] expect_mem [0:EXPECT_DEPTH];
  logic [63:0] got_mem [0:EXPECT_DEPTH-1];
  real pop_time [0:EXPECT_DEPTH-1];
  real arrive_time [0:EXPECT_DEPTH-1];
  int exp_total = 0;

  // pass summary from the stimulus
  int walk_passes = 0;
  int walk_steady [0:MAX_PASSES-1];
  int walk_stamps [0:MAX_PASSES-1];
  int walk_partial [0:MAX_PASSES-1];
  int walk_accum_first = -1;
  int walk_accum_end = -1;
  int walk_start_word [0:MAX_PASSES-1];
  int walk_end_word [0:MAX_PASSES-1];

  // longest run of full lane groups in the first pass, on consecutive link words
  int walk_run_groups = 0;
  int walk_run_first_word = -1;
  int walk_run_first_half = 0;
  int walk_run_last_word = -1;
  int walk_run_last_half = 0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Follows the pass sequence through the stimulus: markers, N and accepted timestamps
  function automatic void walk_stimulus();
    int state;
    int pending_n;
    int active_n;
    int markers;
    int pass;
    int n_start;
    int n_next;
    int stamps_before;
    int pass_before;
    bit steady;
    bit full;
    int run;
    int run_word;
    int run_half;
    logic [7:0] command;
    logic [18:0] lane;

    state = 0;
    pending_n = 16;
    active_n = 16;
    markers = 0;
    pass = -1;
    walk_accum_first = -1;
    walk_accum_end = -1;
    walk_run_groups = 0;
    walk_run_first_word = -1;
    walk_run_last_word = -1;
    run = 0;
    run_word = -1;
    run_half = 0;
    for (int p = 0; p < MAX_PASSES; p++) begin
      walk_steady[p] = 0;
      walk_stamps[p] = 0;
      walk_partial[p] = 0;
      walk_start_word[p] = STIM_DEPTH;
      walk_end_word[p] = STIM_DEPTH;
    end

    for (int index = 0; index < STIM_DEPTH; index++) begin
      command = stim[index][159:152];
      if (command == 8'hff)
        break;
      if (command == 8'h01 && state == 2)
        state = 0;
      if (command != 8'h00) begin
        run = 0;
        continue;
      end

      if (state == 1 && pass == 0 && walk_accum_first < 0)
        walk_accum_first = index;
      steady = (state == 1);
      stamps_before = (pass >= 0 && pass < MAX_PASSES) ? walk_stamps[pass] : 0;
      pass_before = pass;
      for (int half = 0; half < 2; half++) begin
        n_start = pending_n;
        n_next = pending_n;
        full = 1'b1;
        for (int j = 0; j < 4; j++) begin
          lane = stim[index][19 * (4 * half + j) +: 19];
          if (!lane[18]) begin
            steady = 1'b0;
            full = 1'b0;
            continue;
          end
          if (lane[17]) begin
            steady = 1'b0;
            full = 1'b0;
            if (lane[11:10] == 2'b00) begin
              if (state == 0) begin
                active_n = (n_start == 0) ? 1 : n_start;
                state = 1;
                markers = 0;
                pass++;
                if (pass < MAX_PASSES)
                  walk_start_word[pass] = index;
              end
              else if (state == 1) begin
                markers++;
                if (markers >= active_n) begin
                  state = 2;
                  if (pass < MAX_PASSES)
                    walk_end_word[pass] = index;
                  if (pass == 0)
                    walk_accum_end = index;
                end
              end
            end
            else if (lane[11:10] == 2'b01 && lane[16:15] == 2'b00)
              n_next = int'({lane[14:12], lane[9:0]});
          end
          else if (state == 1) begin
            if (pass < MAX_PASSES)
              walk_stamps[pass]++;
          end
          else begin
            steady = 1'b0;
            full = 1'b0;
          end
        end
        pending_n = n_next;

        // a group of four accepted timestamps in the first pass
        if (full && pass == 0) begin
          if (run == 0) begin
            run_word = index;
            run_half = half;
          end
          run++;
          if (run > walk_run_groups) begin
            walk_run_groups = run;
            walk_run_first_word = run_word;
            walk_run_first_half = run_half;
            walk_run_last_word = index;
            walk_run_last_half = half;
          end
        end
        else
          run = 0;
      end
      if (steady && pass >= 0 && pass < MAX_PASSES)
        walk_steady[pass]++;
      else if (pass >= 0 && pass < MAX_PASSES)
        walk_partial[pass] += walk_stamps[pass] - ((pass == pass_before) ? stamps_before : 0);
    end
    walk_passes = pass + 1;
  endfunction

  task automatic load_case(input string name);
    string stim_path;
    string expect_path;
    case_active = 1'b0;
    case_name = name;
    stim_path = {"tests/cases/", name, ".stim.hex"};
    expect_path = {"tests/cases/", name, ".exp.hex"};
    if (!file_exists(stim_path) || !file_exists(expect_path)) begin
      fail($sformatf("case files %s or %s missing", stim_path, expect_path));
      finish_bench();
    end

    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = {8'hff, 152'd0};
    for (int i = 0; i <= EXPECT_DEPTH; i++)
      expect_mem[i] = 64'd0;
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_mem);

    exp_total = int'(expect_mem[0]);
    if (expect_mem[0] > 64'(EXPECT_DEPTH)) begin
      fail($sformatf("%s lists %0d records, more than the bench holds", expect_path, expect_mem[0]));
      finish_bench();
    end
    walk_stimulus();

    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      pop_time[i] = 0.0;
      arrive_time[i] = 0.0;
    end
    rec_index = 0;
    skip_armed = 1'b0;
    skip_request = 1'b0;
    no_records = 1'b0;
    passes_started = 0;
    passes_ended = 0;
    seen_written = 0;
    for (int p = 0; p < MAX_PASSES; p++) begin
      stall_full[p] = 1'b0;
      stall_busy[p] = 1'b0;
      stall_reset[p] = 1'b0;
      stall_paced[p] = 1'b0;
    end
    case_active = 1'b1;
    $display("bench: case %s, %0d records, %0d passes", name, exp_total, walk_passes);
  endtask

  // Index of the trailer that closes the pass holding record index
  function automatic int trailer_of(input int index);
    return (index / PASS_RECORDS) * PASS_RECORDS + PASS_RECORDS - 1;
  endfunction

  // The bench's own timestamps add to the dead-time count of a trailer
  task automatic add_dead(input int index, input int amount);
    logic [63:0] record;
    int sum;
    if (amount == 0)
      return;
    if (index >= exp_total) begin
      fail($sformatf("no trailer at record %0d to take %0d dead timestamps", index, amount));
      return;
    end
    record = expect_mem[1 + index];
    if (!record[63]) begin
      fail($sformatf("expected record %0d is not a trailer (%h)", index, record));
      return;
    end
    sum = int'(record[31:16]) + amount;
    if (sum > 65535)
      sum = 65535;
    record[31:16] = sum[15:0];
    expect_mem[1 + index] = record;
    $display("bench: trailer %0d takes %0d dead timestamps of the bench", index, amount);
  endtask

  // Bit 15 of a trailer, result stall, as the reader of its pass decides it: 1, 0, or -1 for
  // either. A full FIFO decides 1 even in a pass with rst_rd_n in the scan, because only a
  // trailer load or rst_core_n clears the flag.
  function automatic int stall_expected(input int pass);
    if (pass >= MAX_PASSES)
      return -1;
    if (stall_full[pass])
      return 1;
    if (stall_reset[pass])
      return -1;
    if (stall_paced[pass] || !stall_busy[pass])
      return 0;
    return -1;
  endfunction

  function automatic string stall_reason(input int pass);
    if (pass >= MAX_PASSES)
      return "pass not tracked";
    if (stall_full[pass])
      return "res_level 8 with a record of the pass unwritten";
    if (stall_reset[pass])
      return "rst_rd_n in the scan";
    if (stall_paced[pass])
      return "at most six stored at every pixel start, six at pixel 31's";
    if (!stall_busy[pass])
      return "res_level at most 3 from the end marker";
    return "res_level above 3";
  endfunction

  // Expected record, with bit 15 of a trailer from its pass and taken from data where either is allowed
  function automatic logic [63:0] expected_record(input int index, input logic [63:0] data);
    logic [63:0] record;
    int stall;
    record = expect_mem[1 + index];
    if (record[63]) begin
      stall = stall_expected(index / PASS_RECORDS);
      record[15] = (stall < 0) ? data[15] : stall[0];
    end
    return record;
  endfunction

  // Paced reader of a pass, checked from the port times alone. A record written at a clk_core edge
  // W is counted in res_level from the third clk_rd edge after it, so W > arrival - 3 RD_PERIOD.
  // A pop at a clk_rd edge P is in the write side's space from the second clk_core edge after
  // it, so from P + 2 period_ns at the latest. Pixel q starts after record q-2 is written and
  // before record q-1 is (one pixel takes 128 cycles, and its record follows its start by more
  // than 128 and fewer than 256). At that start at most six are stored if the pop of record
  // q-8 is in the space when record q-2 is written, and exactly six wait for pixel 31 if pixel
  // 24 is taken after pixel 30 arrives. The trailer's entry is reserved in time if the pop of
  // pixel 24 reaches the write side two cycles before pixel 31's record is written, when the
  // complete trailer would start to wait.
  function automatic bit paced_verdict(input int pass);
    int first;
    real seen;
    real slack;
    first = PASS_RECORDS * pass;
    slack = 1.0e9;
    for (int q = 1; q < PASS_RECORDS - 1; q++) begin
      if (first + q - 8 < 0)
        continue;
      seen = pop_time[first + q - 8] + 2.0 * period_ns;
      if (arrive_time[first + q - 2] - 3.0 * RD_PERIOD - seen < slack)
        slack = arrive_time[first + q - 2] - 3.0 * RD_PERIOD - seen;
      if (pop_time[first + q - 8] == 0.0 || seen > arrive_time[first + q - 2] - 3.0 * RD_PERIOD) begin
        fail($sformatf("paced reader: record %0d taken at %0.3f ns, too late for the start of pixel %0d (record %0d arrived at %0.3f ns)",
                       first + q - 8, pop_time[first + q - 8], q, first + q - 2, arrive_time[first + q - 2]));
        return 1'b0;
      end
    end
    if (pop_time[first + 24] < arrive_time[first + 30]) begin
      fail($sformatf("paced reader took pixel 24 at %0.3f ns, before pixel 30 arrived at %0.3f ns", pop_time[first + 24], arrive_time[first + 30]));
      return 1'b0;
    end
    if (pop_time[first + 24] + 4.0 * period_ns > arrive_time[first + 31] - 3.0 * RD_PERIOD) begin
      fail($sformatf("paced reader took pixel 24 at %0.3f ns, too late for the trailer's entry (pixel 31 arrived at %0.3f ns)",
                     pop_time[first + 24], arrive_time[first + 31]));
      return 1'b0;
    end
    $display("bench: paced reader of pass %0d, at most six stored at every pixel start (pops %0.1f ns early at least) and six at pixel 31's",
             pass, slack);
    return 1'b1;
  endfunction

  function automatic void take_record(input logic [63:0] data);
    int found;
    int stall;
    if (no_records) begin
      fail($sformatf("record %h received while none can be pending", data));
      return;
    end
    if (!case_active)
      return;

    if (skip_armed) begin
      skip_armed = 1'b0;
      found = -1;
      for (int s = skip_min; s <= skip_max; s++)
        if (found < 0 && rec_index + s < exp_total && data == expected_record(rec_index + s, data))
          found = s;
      if (found < 0)
        fail($sformatf("after rst_rd_n, record %h is none of records %0d to %0d", data, rec_index + skip_min, rec_index + skip_max));
      else begin
        skips_seen += found;
        rec_index += found;
        $display("bench: %0d records lost to rst_rd_n before record %0d", found, rec_index);
      end
    end

    if (rec_index < exp_total && rec_index % PASS_RECORDS == PASS_RECORDS - 1 && rec_index / PASS_RECORDS < MAX_PASSES
        && pass_reader[rec_index / PASS_RECORDS] == READY_PACED)
      stall_paced[rec_index / PASS_RECORDS] = paced_verdict(rec_index / PASS_RECORDS);

    if (rec_index >= exp_total)
      fail($sformatf("extra record %h after all %0d expected", data, exp_total));
    else if (data != expected_record(rec_index, data))
      fail($sformatf("record mismatch: got %h, expected %h", data, expected_record(rec_index, data)));

    if (rec_index < exp_total && expect_mem[1 + rec_index][63]) begin
      stall = stall_expected(rec_index / PASS_RECORDS);
      if (stall < 0)
        stall_either++;
      else if (stall == 1)
        stall_ones++;
      else
        stall_zeros++;
      $display("bench: trailer %0d, result stall %0d, %s (%s)", rec_index, data[15],
               (stall < 0) ? "either allowed" : $sformatf("expected %0d", stall), stall_reason(rec_index / PASS_RECORDS));
    end
    if (rec_index < EXPECT_DEPTH) begin
      got_mem[rec_index] = data;
      pop_time[rec_index] = $realtime;
    end
    rec_index++;
  endfunction

  // ---------------------------------------------------------------------------
  // Result port monitor (values sampled before each clk_rd edge)

  logic prev_valid = 1'b0;
  logic prev_ready = 1'b0;
  logic [63:0] prev_data = 64'd0;
  logic [3:0] prev_level = 4'd0;
  bit prev_clear = 1'b0;
  bit rd_checks_on = 1'b0;
  bit level_hold = 1'b1;
  int level_quiet = 0;
  int level_step = 2;
  int level_extra = 0;
  int level_extra_edges = 0;
  real last_rd_edge = 0.0;
  longint pops = 0;

  // Reader pattern of the passes not yet closed, from the port values before this edge
  function automatic void stall_watch();
    int first;
    int low;
    int high;
    first = rec_index / PASS_RECORDS;

    // FIFO full while a record of a started pass is still to be written
    if (res_level === 4'd8) begin
      low = rec_index + 8 + (skip_armed ? skip_min : 0);
      high = rec_index + 8 + (skip_armed ? skip_max : 0);
      if (high < exp_total && low / PASS_RECORDS == high / PASS_RECORDS && high / PASS_RECORDS < passes_started
          && high / PASS_RECORDS < MAX_PASSES)
        stall_full[high / PASS_RECORDS] = 1'b1;
    end

    if (res_level > 4'd3)
      for (int p = first; p < passes_ended && p < MAX_PASSES; p++)
        stall_busy[p] = 1'b1;

    // res_level as loaded at the previous clk_rd edge counts the records written up to then
    if (rd_sync == 2'b11 && int'(res_level) + rec_index > seen_written) begin
      for (int i = seen_written; i < int'(res_level) + rec_index && i < EXPECT_DEPTH; i++)
        arrive_time[i] = last_rd_edge;
      seen_written = int'(res_level) + rec_index;
    end
    if (rd_settle != 0)
      for (int p = first; p < passes_ended && p < MAX_PASSES; p++)
        if (PASS_RECORDS * p + PASS_RECORDS - 1 >= seen_written)
          stall_reset[p] = 1'b1;
  endfunction

  always @(posedge clk_rd) begin
    if (!rst_rd_n || rd_sync != 2'b11)
      rd_settle = RD_SETTLE;
    else if (rd_settle != 0)
      rd_settle--;

    if (rd_checks_on && !shifting) begin
      if ($isunknown({res_valid, res_level, thru_out_valid}))
        fail("X on res_valid, res_level or thru_out_valid");

      if (prev_clear) begin
        if (res_valid !== 1'b0 || res_level !== 4'd0 || res_data !== 64'd0)
          fail($sformatf("read side not cleared by rst_rd_n: valid %b level %0d data %h", res_valid, res_level, res_data));
      end
      else begin
        if (prev_valid && !prev_ready && (res_valid !== 1'b1 || res_data !== prev_data))
          fail($sformatf("presented record %h changed while stalled (valid %b data %h)", prev_data, res_valid, res_data));
        if (res_data !== prev_data && !(res_valid && (!prev_valid || prev_ready)))
          fail($sformatf("res_data changed from %h to %h without a load", prev_data, res_data));
        if (!level_hold) begin
          if ((res_level != 4'd0) != res_valid)
            fail($sformatf("res_level %0d disagrees with res_valid %b", res_level, res_valid));
          if (int'(res_level) + int'(prev_valid && prev_ready) < int'(prev_level))
            fail($sformatf("res_level fell from %0d to %0d with %0d pops", prev_level, res_level, int'(prev_valid && prev_ready)));
          if (int'(res_level) + int'(prev_valid && prev_ready) > int'(prev_level) + level_step + level_extra)
            fail($sformatf("res_level rose from %0d to %0d in one cycle", prev_level, res_level));
        end
      end

      if (res_level > 4'd8)
        fail($sformatf("res_level %0d above 8", res_level));
      if (case_active && int'(res_level) > exp_total - rec_index)
        fail($sformatf("res_level %0d above the %0d records still to come", res_level, exp_total - rec_index));

      if (case_active)
        stall_watch();

      if (res_valid && res_ready && rd_sync[1]) begin
        pops++;
        take_record(res_data);
      end
    end

    // A reset of this domain drops what was in flight. The range of records that may be lost is set by the sequence.
    if (!rd_sync[1]) begin
      last_rd_clear = $realtime;
      if (skip_request) begin
        skip_request = 1'b0;
        if (skip_request_min == skip_request_max) begin
          rec_index += skip_request_min;
          skips_seen += skip_request_min;
        end
        else begin
          skip_armed = 1'b1;
          skip_min = skip_request_min;
          skip_max = skip_request_max;
        end
      end
    end

    // res_level and res_valid agree again once every flush is over and no detached record is left
    if (!rst_core_n || !rst_rd_n) begin
      level_hold = 1'b1;
      level_quiet = 60;
    end
    else if (level_quiet != 0)
      level_quiet--;
    else if (!res_valid)
      level_hold = 1'b0;

    // after a stop of clk_rd the level may take every record written during the stop at once
    if (level_extra_edges != 0)
      level_extra_edges--;
    else
      level_extra = 0;

    prev_valid = res_valid;
    prev_ready = res_ready;
    prev_data = res_data;
    prev_level = res_level;
    prev_clear = !rd_sync[1];
    if (shifting)
      rd_checks_on = 1'b0;
    else if (prev_clear)
      rd_checks_on = 1'b1;
    last_rd_edge = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Through-bus: a reference of the two stages

  logic model_valid1 = 1'b0;
  logic model_valid2 = 1'b0;
  logic [127:0] model_data1 = 128'd0;
  logic [127:0] model_data2 = 128'd0;
  int thru_filled = 0;
  int thru_clears = 0;
  bit thru_force = 1'b0;
  int thru_burst = 0;
  longint thru_words = 0;

  // Valid is compared once two clear edges have passed, when both sides are known to be cleared
  always @(posedge clk_rd) begin
    // both counts held at their power-up value through a shift
    if (shifting) begin
      thru_clears <= 0;
      thru_filled <= 0;
    end
    else begin
      if (thru_clears >= 2 && thru_out_valid !== model_valid2)
        fail($sformatf("thru_out_valid %b, expected %b", thru_out_valid, model_valid2));
      if (thru_filled >= 2 && thru_out_data !== model_data2)
        fail($sformatf("thru_out_data %h, expected %h", thru_out_data, model_data2));
      if (thru_clears >= 2 && thru_out_valid)
        thru_words++;
      if (!rd_sync[1] && thru_clears < 2)
        thru_clears <= thru_clears + 1;
      if (thru_filled < 2)
        thru_filled <= thru_filled + 1;
    end

    if (!rd_sync[1]) begin
      model_valid1 <= 1'b0;
      model_valid2 <= 1'b0;
    end
    else begin
      model_valid1 <= thru_in_valid;
      model_valid2 <= model_valid1;
    end
    model_data1 <= thru_in_data;
    model_data2 <= model_data1;

    // valid words into every cycle of a reset and the first cycles after it
    if (!rst_rd_n || rd_sync != 2'b11)
      thru_burst <= 4;
    else if (thru_burst != 0)
      thru_burst <= thru_burst - 1;
    thru_in_valid <= (thru_force || !rst_rd_n || rd_sync != 2'b11 || thru_burst != 0) ? 1'b1 : 1'($urandom_range(0, 1));
    thru_in_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  // ---------------------------------------------------------------------------
  // Reader

  int ready_mode = READY_ALWAYS;
  int ready_burst = 0;
  bit ready_state = 1'b1;
  int reader_pass = -1;
  bit reader_released = 1'b0;
  bit pace_on = 1'b0;
  longint pace_due = 0;
  int reader_taken = 0;

  // The record monitor and the reader share the clk_rd edge, so the reader counts the records
  // taken from a copy made between edges.
  always @(negedge clk_rd)
    reader_taken = rec_index;

  always @(posedge clk_rd) begin
    int pass;
    int mode;
    int pop;
    int position;
    pass = rec_index / PASS_RECORDS;
    mode = ready_mode;
    if (case_active && pass < MAX_PASSES && pass_reader[pass] >= 0)
      mode = pass_reader[pass];
    if (pass != reader_pass) begin
      reader_pass = pass;
      reader_released = 1'b0;
      pace_on = 1'b0;
    end

    case (mode)
      READY_ALWAYS:
        res_ready <= 1'b1;
      READY_HALF:
        res_ready <= 1'($urandom_range(0, 1));
      READY_BURSTY: begin
        if (ready_burst == 0) begin
          ready_state = !ready_state;
          ready_burst = ready_state ? $urandom_range(1, 6) : $urandom_range(1, 60);
        end
        ready_burst--;
        res_ready <= ready_state;
      end

      // held until the FIFO shows full, then always ready
      READY_FILL: begin
        if (res_level === 4'd8)
          reader_released = 1'b1;
        res_ready <= reader_released;
      end

      // Up to pixel 24 a record is taken whenever six are on show, one pop for each arrival.
      // Pixel 24 waits until pixel 30 has arrived (seven on show), and from then on one record
      // is taken every SCAN_CYCLES clk_core cycles. The checks are in paced_verdict.
      READY_PACED, READY_PACED_HOLD: begin
        pop = int'(res_valid && res_ready && rd_sync[1]);
        position = (reader_taken + pop) % PASS_RECORDS;
        if (pop != 0)
          pace_due = core_cycles + longint'(SCAN_CYCLES);
        if (mode == READY_PACED_HOLD && rec_index % PASS_RECORDS >= 24) begin
          // pixels 24 to 31 stored and the trailer left waiting for its entry
          if (!reader_released && res_level === 4'd8) begin
            reader_released = 1'b1;
            if (rec_index % PASS_RECORDS != 24)
              fail($sformatf("paced reader held at pixel 24 but found the FIFO full at record %0d", rec_index));
          end
          res_ready <= reader_released;
        end
        else if (position < 24)
          res_ready <= int'(res_level) - pop >= 6;
        else if (position == 24 && !pace_on) begin
          pace_on = int'(res_level) - pop >= 7;
          res_ready <= pace_on;
        end
        else
          res_ready <= core_cycles >= pace_due;
      end

      default:
        res_ready <= 1'b0;
    endcase
  end

  task automatic plan_readers(input int modes[$]);
    for (int p = 0; p < MAX_PASSES; p++)
      pass_reader[p] = (p < modes.size()) ? modes[p] : -1;
  endtask

  // ---------------------------------------------------------------------------
  // Link drivers

  logic pins_filler = 1'b0;
  int pins_stamps = 0;
  bit filler_run = 1'b0;
  real drive_edge = 0.0;

  // Filler timestamps that reach the core after its last clear. The core takes the word
  // captured at every clk_tdc edge where neither side is being cleared.
  int filler_seen = 0;
  always @(posedge clk_core) begin
    if (!core_sync[1])
      filler_seen <= 0;
    else if (tdc_edge_now && tdc_sync[1] && pins_filler)
      filler_seen <= filler_seen + pins_stamps;
  end

  function automatic logic [151:0] filler_word();
    logic [151:0] word;
    for (int i = 0; i < 8; i++)
      word[19 * i +: 19] = {1'b1, 1'b0, 5'($urandom), 12'($urandom)};
    return word;
  endfunction

  task automatic link_drive(input logic [151:0] word, input bit filler);
    logic [7:0] valid;
    logic [7:0] kind;
    logic [39:0] pixel;
    logic [95:0] code;
    logic [18:0] lane;
    int stamps;
    stamps = 0;
    for (int i = 0; i < 8; i++) begin
      lane = word[19 * i +: 19];
      // a lane without valid carries noise in its other bits
      if (!lane[18])
        lane[17:0] = 18'($urandom);
      valid[i] = lane[18];
      kind[i] = lane[17];
      pixel[5 * i +: 5] = lane[16:12];
      code[12 * i +: 12] = lane[11:0];
      if (lane[18] && !lane[17])
        stamps++;
    end
    // Inputs change 1 ns after the edge. A non-blocking assignment from this task would be
    // made blocking by Verilator and race the clk_tdc flops.
    @(posedge clk_tdc);
    drive_edge = $realtime;
    #(DRIVE_DELAY);
    tdc_valid = valid;
    tdc_type = kind;
    tdc_pixel = pixel;
    tdc_code = code;
    pins_filler = filler;
    pins_stamps = stamps;
  endtask

  task automatic link_idle(input int cycles);
    repeat (cycles)
      link_drive(152'd0, 1'b0);
  endtask

  always @(posedge clk_tdc)
    if (filler_run) begin
      tdc_valid <= 8'hff;
      tdc_type <= 8'h00;
      tdc_pixel <= {$urandom, 8'($urandom)};
      tdc_code <= {$urandom, $urandom, $urandom};
      pins_filler <= 1'b1;
      pins_stamps <= 8;
    end

  // The flag changes away from clk_tdc edges so the two drivers never meet on one edge
  task automatic start_filler();
    @(posedge clk_tdc);
    #(0.1);
    filler_run = 1'b1;
  endtask

  task automatic stop_filler();
    @(posedge clk_tdc);
    #(0.1);
    filler_run = 1'b0;
    link_drive(152'd0, 1'b0);
  endtask

  // Random traffic with timestamps, markers and settings
  task automatic random_traffic(input int cycles);
    logic [151:0] word;
    int pick;
    for (int c = 0; c < cycles; c++) begin
      for (int i = 0; i < 8; i++) begin
        pick = $urandom_range(0, 99);
        if (pick < 30)
          word[19 * i +: 19] = 19'd0;
        else if (pick < 88)
          word[19 * i +: 19] = {1'b1, 1'b0, 5'($urandom), 12'($urandom)};
        else if (pick < 96)
          word[19 * i +: 19] = {1'b1, 1'b1, 5'($urandom), 2'b00, 10'($urandom)};
        else if (pick < 98)
          word[19 * i +: 19] = {1'b1, 1'b1, 2'($urandom), 3'd0, 2'b01, 10'($urandom_range(1, 12))};
        else
          word[19 * i +: 19] = {1'b1, 1'b1, 5'($urandom), 1'b1, 11'($urandom)};
      end
      link_drive(word, 1'b0);
    end
    link_drive(152'd0, 1'b0);
  endtask

  // A pass of clustered returns against a long N, so that the scan meets ratios h/D over the
  // whole correction table. With one_cycle set, a pass of N = 1 whose start and end markers
  // share a core cycle comes first. Records are not checked here.
  task automatic shaped_pass(input bit one_cycle);
    logic [151:0] word;
    int n;
    int pick;
    int slot;
    int pixel;
    int centre [0:9];
    if (one_cycle) begin
      word = 152'd0;
      word[18:0] = {1'b1, 1'b1, 5'b00000, 2'b01, 10'd1};
      link_drive(word, 1'b0);
      link_idle(3);
      word = 152'd0;
      word[18:0] = {1'b1, 1'b1, 5'($urandom), 2'b00, 10'($urandom)};
      word[37:19] = {1'b1, 1'b1, 5'($urandom), 2'b00, 10'($urandom)};
      word[56:38] = {1'b1, 1'b0, 5'($urandom), 12'($urandom)};
      link_drive(word, 1'b0);
      link_idle(2400);
    end

    n = $urandom_range(150, 300);
    for (int k = 0; k < 10; k++)
      centre[k] = $urandom_range(100, 3900);
    word = 152'd0;
    word[18:0] = {1'b1, 1'b1, 2'd0, 3'(n >> 10), 2'b01, 10'(n)};
    word[37:19] = {1'b1, 1'b1, 2'd1, 3'd0, 2'b01, 10'($urandom_range(1, 40))};
    word[56:38] = {1'b1, 1'b1, 2'd2, 3'd0, 2'b01, 10'($urandom_range(1, 40))};
    link_drive(word, 1'b0);
    link_idle(3);

    // pixel k of ten is picked with weight k + 1, so totals run from about N/8 to 5N/4
    for (int m = 0; m <= n; m++) begin
      word[18:0] = {1'b1, 1'b1, 5'($urandom), 2'b00, 10'($urandom)};
      for (int i = 1; i < 8; i++) begin
        pick = $urandom_range(0, 54);
        slot = 0;
        while (pick >= slot + 1) begin
          pick -= slot + 1;
          slot++;
        end
        pixel = 3 * slot;
        word[19 * i +: 19] = {1'b1, 1'b0, 5'(pixel), 12'(centre[slot] + $urandom_range(0, 63) - $urandom_range(0, 63))};
      end
      link_drive(word, 1'b0);
    end
    link_idle(2400);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // All three low from one instant, each for the given number of rising edges of its own clock.
  // core_release_tdc (0 or 1, or -1 for either) picks the clk_tdc phase of the first core edge out of reset.
  task automatic full_reset(input int core_len, input int tdc_len, input int rd_len, input int core_release_tdc);
    bit want;
    filler_run = 1'b0;
    want = !core_release_tdc[0] ^ core_len[0];
    @(posedge clk_core);
    while (core_release_tdc >= 0 && tdc_edge_now != want)
      @(posedge clk_core);
    #(clear_delay());
    rst_core_n = 1'b0;
    rst_tdc_n = 1'b0;
    rst_rd_n = 1'b0;
    release_resets(core_len, tdc_len, rd_len);
  endtask

  // Each raw reset, already low, goes high after the given number of rising edges of its own clock
  task automatic release_resets(input int core_len, input int tdc_len, input int rd_len);
    fork
      begin
        repeat (core_len) @(posedge clk_core);
        #(fraction(0.15, 0.85) * period_ns);
        rst_core_n = 1'b1;
      end
      begin
        repeat (tdc_len) @(posedge clk_tdc);
        #(fraction(0.1, 0.9) * 2.0 * period_ns);
        rst_tdc_n = 1'b1;
      end
      begin
        repeat (rd_len) @(posedge clk_rd);
        #(fraction(0.1, 0.9) * RD_PERIOD);
        rst_rd_n = 1'b1;
      end
    join
    link_drive(152'd0, 1'b0);
  endtask

  task automatic start_reset();
    full_reset($urandom_range(4, 20), $urandom_range(4, 10), $urandom_range(4, 16), -1);
  endtask

  // rst_core_n alone. The raw edges sit between clk_core edges, low for exactly len edges.
  // release_tdc selects whether the first edge out of reset is also a clk_tdc edge.
  task automatic core_reset(input int len, input int release_tdc);
    bit want;
    want = !release_tdc[0] ^ len[0];
    @(posedge clk_core);
    while (tdc_edge_now != want)
      @(posedge clk_core);
    #(fraction(0.15, 0.85) * period_ns);
    rst_core_n = 1'b0;
    repeat (len) @(posedge clk_core);
    #(fraction(0.15, 0.85) * period_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic rd_reset(input int len);
    @(posedge clk_rd);
    #(fraction(0.15, 0.85) * RD_PERIOD);
    rst_rd_n = 1'b0;
    repeat (len) @(posedge clk_rd);
    #(fraction(0.15, 0.85) * RD_PERIOD);
    rst_rd_n = 1'b1;
  endtask

  // rst_tdc_n alone while filler words run. The last filler word is captured on the second
  // edge after the raw release, still in reset, so the caller's next word is the first taken.
  task automatic tdc_reset_in_traffic(input int lead, input int len);
    repeat (lead)
      link_drive(filler_word(), 1'b1);
    #(fraction(0.1, 0.8) * 2.0 * period_ns);
    rst_tdc_n = 1'b0;
    repeat (len)
      link_drive(filler_word(), 1'b1);
    #(fraction(0.1, 0.8) * 2.0 * period_ns);
    rst_tdc_n = 1'b1;
    link_drive(filler_word(), 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Case runner and the hooks that inject events while the case waits for records

  int hook_mode = HOOK_NONE;
  bit case_stopped = 1'b0;
  int stop_record = -1;
  int stop_word = -1;
  bit injected [0:MAX_PASSES-1];
  int events = 0;
  int sweep_point = 0;
  int sweep_points = 0;
  real sweep_first = 0.0;
  real sweep_step = 0.0;
  int sweep_record = 3;
  int empty_reset_len = 4;
  int empty_reset_lost = 0;
  int pending_dead_index = -1;
  int pending_dead_start = 0;
  real last_rd_reset = 0.0;
  real run_first_capture = -1.0;
  real run_last_capture = -1.0;

  task automatic settle_dead();
    if (pending_dead_index >= 0) begin
      link_idle(4);
      add_dead(pending_dead_index, filler_seen - pending_dead_start);
      pending_dead_index = -1;
    end
  endtask

  // Arrival of the next record from the spacing of the two before it
  function automatic real predict_arrival(input int index);
    if (index < 2)
      return -1.0;
    if (pop_time[index - 1] <= last_rd_reset || pop_time[index - 2] <= last_rd_reset)
      return -1.0;
    if (pop_time[index - 1] == 0.0 || pop_time[index - 2] == 0.0)
      return -1.0;
    return 2.0 * pop_time[index - 1] - pop_time[index - 2];
  endfunction

  task automatic wait_hook();
    int position;
    int pass;
    int start;
    int len;
    int stable;
    int last_level;
    real target;

    position = rec_index % PASS_RECORDS;
    pass = rec_index / PASS_RECORDS;
    if (pass >= MAX_PASSES)
      return;

    case (hook_mode)
      // rst_tdc_n in the middle of a scan, with filler timestamps counted dead in this pass
      HOOK_TDC:
        if (position >= 1 && position <= 20 && !injected[pass] && trailer_of(rec_index) < exp_total) begin
          injected[pass] = 1'b1;
          start = filler_seen;
          len = (events % 2 == 0) ? 4 : $urandom_range(5, 12);
          tdc_reset_in_traffic($urandom_range(1, 6), len);
          repeat ($urandom_range(4, 8))
            link_drive(filler_word(), 1'b1);
          link_idle(4);
          add_dead(trailer_of(rec_index), filler_seen - start);
          events++;
          $display("bench: rst_tdc_n for %0d edges in the scan of pass %0d", len, pass);
        end

      // rst_rd_n with the FIFO full and the scan waiting: exactly the stored records are lost
      HOOK_RD_FULL:
        if (position >= 2 && position <= 12 && !injected[pass]) begin
          injected[pass] = 1'b1;
          ready_mode = READY_HOLD;
          stable = 0;
          last_level = -1;
          for (int c = 0; c < 6000 && !(last_level == 8 && stable >= 100) && stable < 400; c++) begin
            @(posedge clk_rd);
            if (int'(res_level) == last_level)
              stable++;
            else begin
              stable = 0;
              last_level = int'(res_level);
            end
          end
          if (!(last_level == 8 && stable >= 100) && stable < 400)
            fail("result FIFO never settled with the reader stalled");
          if (!res_valid)
            fail("no record presented with the reader stalled");
          len = (events % 2 == 0) ? 4 : $urandom_range(5, 14);
          skip_request_min = last_level;
          skip_request_max = last_level;
          skip_request = 1'b1;
          thru_force = 1'b1;
          @(posedge clk_rd);
          #(fraction(0.15, 0.85) * RD_PERIOD);
          rst_rd_n = 1'b0;
          repeat (4) @(posedge clk_rd);
          // the reader is ready in the first cycle after release
          ready_mode = READY_ALWAYS;
          repeat (len - 4) @(posedge clk_rd);
          #(fraction(0.15, 0.85) * RD_PERIOD);
          rst_rd_n = 1'b1;
          repeat (4) @(posedge clk_rd);
          thru_force = 1'b0;
          last_rd_reset = $realtime;
          events++;
          $display("bench: rst_rd_n for %0d edges with %0d records stored in pass %0d", len, last_level, pass);
        end

      // rst_rd_n just after a record was taken, with nothing stored: nothing is lost
      HOOK_RD_EMPTY:
        if (position >= 2 && position <= 20 && !injected[pass]) begin
          start = rec_index;
          ready_mode = READY_ALWAYS;
          for (int c = 0; c < 3000 && rec_index == start; c++)
            @(posedge clk_rd);
          @(posedge clk_rd);
          if (res_valid || res_level != 4'd0 || rec_index % PASS_RECORDS == 0)
            return;
          injected[pass] = 1'b1;
          thru_force = 1'b1;
          if (empty_reset_lost != 0) begin
            skip_request_min = empty_reset_lost;
            skip_request_max = empty_reset_lost;
            skip_request = 1'b1;
          end
          rd_reset(empty_reset_len);
          repeat (4) @(posedge clk_rd);
          thru_force = 1'b0;
          last_rd_reset = $realtime;
          events++;
          $display("bench: rst_rd_n for %0d edges with the FIFO empty in pass %0d", empty_reset_len, pass);
        end

      // rst_rd_n at a swept offset around the arrival of one record
      HOOK_RD_SWEEP:
        if (sweep_point < sweep_points && position >= 2 && position <= 28 && position % 3 == 2) begin
          target = predict_arrival(rec_index);
          if (target < 0.0)
            return;
          target = target + sweep_first + sweep_step * sweep_point;
          if (target <= $realtime + 1.0)
            return;
          #(target - $realtime);
          if (rd_edge_distance($realtime) < 0.3)
            #(0.6);
          skip_request_min = 0;
          skip_request_max = 1;
          skip_request = 1'b1;
          rst_rd_n = 1'b0;
          repeat (4) @(posedge clk_rd);
          #(fraction(0.15, 0.85) * RD_PERIOD);
          rst_rd_n = 1'b1;
          repeat (6) @(posedge clk_rd);
          last_rd_reset = $realtime;
          sweep_point++;
          events++;
        end

      // rst_core_n at a swept offset around the arrival of one record; the case stops there
      HOOK_CORE_SWEEP:
        if (rec_index == sweep_record) begin
          target = predict_arrival(rec_index);
          if (target < 0.0) begin
            fail("no record spacing to place the core reset");
            case_stopped = 1'b1;
            return;
          end
          target = target + sweep_first + sweep_step * sweep_point;
          if (target > $realtime + 0.5)
            #(target - $realtime);
          // keep the raw edge off the clk_core edges
          begin
            real x;
            x = $realtime - period_ns / 2.0;
            x = x - period_ns * $floor(x / period_ns);
            if (x < 0.3 || x > period_ns - 0.3)
              #(0.6);
          end
          rst_core_n = 1'b0;
          len = (sweep_point % 2 == 0) ? 4 : $urandom_range(5, 9);
          repeat (len) @(posedge clk_core);
          #(fraction(0.15, 0.85) * period_ns);
          rst_core_n = 1'b1;
          sweep_point++;
          events++;
          case_stopped = 1'b1;
        end

      // clk_rd stopped just after the reader took the record in FIFO word 6 with nothing behind it.
      // The scan then writes word 7 and fills the FIFO before the read side has seen word 7 written,
      // so word 7 is still to be read when the FIFO is full and the write pointer points at it.
      HOOK_RD_STOP:
        if (position == 7 && rec_index % 8 == 7 && !injected[pass]) begin
          injected[pass] = 1'b1;
          if (res_valid || res_level != 4'd0) begin
            fail($sformatf("clk_rd stop: a record is already shown (valid %b level %0d)", res_valid, res_level));
            return;
          end
          rd_stopped = 1'b1;
          repeat (10 * SCAN_CYCLES) @(posedge clk_core);
          level_extra = 8;
          level_extra_edges = 6;
          rd_stopped = 1'b0;
          for (int c = 0; c < 8 && res_level !== 4'd8; c++)
            @(posedge clk_rd);
          if (res_level !== 4'd8)
            fail($sformatf("clk_rd stop: FIFO not full after the stop (res_level %0d)", res_level));
          events++;
          $display("bench: clk_rd stopped for %0d clk_core cycles after record %0d was taken, FIFO full on restart",
                   10 * SCAN_CYCLES, rec_index - 1);
        end

      default: ;
    endcase
  endtask

  // After a wait that closed a pass, rst_tdc_n in traffic takes the place of the idle cycles
  // before the next case word, which is then the first word taken after release.
  task automatic boundary_hook(inout int index);
    int len;
    int pass;
    int next;
    if (hook_mode != HOOK_TDC)
      return;
    if (rec_index % PASS_RECORDS != 0 || rec_index == 0 || rec_index + PASS_RECORDS > exp_total)
      return;
    next = index + 1;
    while (next < STIM_DEPTH - 1 && stim[next][159:152] == 8'h02)
      next++;
    if (stim[next][159:152] != 8'h00)
      return;
    pass = rec_index / PASS_RECORDS;
    pending_dead_index = trailer_of(rec_index);
    pending_dead_start = filler_seen;
    len = (pass % 2 == 1) ? 4 : $urandom_range(5, 10);
    tdc_reset_in_traffic($urandom_range(2, 8), len);
    index = next - 1;
    events++;
    $display("bench: rst_tdc_n for %0d edges before pass %0d, the case's next word is the first after release", len, pass);
  endtask

  // Runs a case from its start; returns early when the case is stopped for a reset.
  task automatic run_case(input string name, input int dead_first_trailer);
    int index;
    int target;
    int stall;
    int seen;
    logic [7:0] command;
    logic [31:0] argument;

    load_case(name);
    if (dead_first_trailer != 0)
      add_dead(PASS_RECORDS - 1, dead_first_trailer);
    for (int p = 0; p < MAX_PASSES; p++)
      injected[p] = 1'b0;
    case_stopped = 1'b0;
    pending_dead_index = -1;
    last_rd_reset = 0.0;
    run_first_capture = -1.0;
    run_last_capture = -1.0;

    index = 0;
    while (1) begin
      command = stim[index][159:152];
      argument = stim[index][31:0];
      if (stop_word >= 0 && index == stop_word) begin
        case_stopped = 1'b1;
        return;
      end
      if (command == 8'h00) begin
        link_drive(stim[index][151:0], 1'b0);
        // link_rx captures the word at the next clk_tdc edge
        if (index == walk_run_first_word)
          run_first_capture = drive_edge + 2.0 * period_ns;
        if (index == walk_run_last_word)
          run_last_capture = drive_edge + 2.0 * period_ns;
        while (passes_started < MAX_PASSES && walk_start_word[passes_started] <= index)
          passes_started++;
        while (passes_ended < MAX_PASSES && walk_end_word[passes_ended] <= index)
          passes_ended++;
      end
      else if (command == 8'h02)
        link_idle(int'(argument));
      else if (command == 8'h01) begin
        settle_dead();
        stall = 0;
        seen = rec_index;
        target = int'(argument);
        if (target > exp_total)
          fail($sformatf("wait for %0d records, but only %0d are expected", target, exp_total));
        while (rec_index < target) begin
          if (stop_record >= 0 && rec_index >= stop_record) begin
            case_stopped = 1'b1;
            return;
          end
          wait_hook();
          if (case_stopped)
            return;
          link_drive(152'd0, 1'b0);
          if (rec_index != seen) begin
            seen = rec_index;
            stall = 0;
          end
          else if (++stall > WAIT_LIMIT) begin
            fail($sformatf("no record for %0d clk_tdc cycles while waiting for %0d records", WAIT_LIMIT, target));
            finish_bench();
          end
        end
        boundary_hook(index);
      end
      else if (command == 8'hff)
        break;
      else begin
        fail($sformatf("unknown command %h at stimulus line %0d", command, index));
        finish_bench();
      end
      index++;
      if (index >= STIM_DEPTH) begin
        fail("stimulus has no end command");
        finish_bench();
      end
    end

    // every record, then a quiet spell in which no extra record may come
    settle_dead();
    stall = 0;
    seen = rec_index;
    while (rec_index < exp_total) begin
      link_drive(152'd0, 1'b0);
      if (rec_index != seen) begin
        seen = rec_index;
        stall = 0;
      end
      else if (++stall > WAIT_LIMIT) begin
        fail($sformatf("missing records: %0d of %0d received", rec_index, exp_total));
        finish_bench();
      end
    end
    link_idle(200);
    if (res_valid || res_level != 4'd0)
      fail($sformatf("FIFO not empty after the case: valid %b level %0d", res_valid, res_level));
    $display("bench: case %s done, %0d records matched, %0d lost to rst_rd_n", name, rec_index - skips_seen, skips_seen);
    skips_seen = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Bin latency from the link register to the SRAM write

`ifdef RTL_PROBES
  // Built only with RTL_PROBES, which tb/run_bench.sh defines. The monitor names nets inside the
  // RTL hierarchy, and the sign-off builds must not, because they also run the bench on netlists.

  // A capture still unmatched after CAPTURE_SPAN cycles was discarded, counted dead or went to an
  // early count, and is dropped. A count write that then finds no capture fails the run.
  localparam longint CAPTURE_SPAN = 64;

  typedef struct {
    longint cycle;
    int pixel;
    int code;
  } capture_t;

  int latency_bound = 10;
  int latency_worst = -1;
  longint latency_timed = 0;
  bit timing = 1'b0;
  string timed_name = "";
  int timed_limit = 0;
  int case_best = 0;
  int case_worst = 0;
  int case_over = 0;
  int case_waits = 0;
  longint case_timed = 0;
  longint case_expected = 0;
  capture_t captured [$];

  initial
    void'($value$plusargs("latency_bound=%d", latency_bound));

  // probes
  logic [7:0] count_write;
  logic [7:0] write_half;
  logic [7:0] write_addr [0:7];
  logic [3:0] queue_fill [0:7];

  for (genvar k = 0; k < 8; k++) begin : probe
    assign count_write[k] = dut.bank[k].update.ram.wr_en & ~dut.bank[k].update.s2_clear;
    assign write_half[k] = dut.bank[k].update.s2_half;
    assign write_addr[k] = dut.bank[k].update.ram.wr_addr;
    assign queue_fill[k] = 4'(dut.xbar.bank[k].fill);
  end

  // Passes timed from the start of a case, in the runs that load every case after a full reset
  // with no hook. thresholds, coates and closing are packed so that no core cycle sends two
  // entries to one bank, and the first workload pass sends four distinct banks per cycle, so no
  // bank queue holds a second entry. The other cases and passes contend on purpose.
  function automatic int timed_passes(input string name);
    case (test_name)
      "basic", "thresholds", "wall", "random", "workload": ;
      default: return 0;
    endcase
    case (name)
      "thresholds", "coates", "closing": return MAX_PASSES;
      "workload": return 1;
      default: return 0;
    endcase
  endfunction

  // Bin of a timestamp under the window of its pass, from the expected record, or -1 outside it
  function automatic int bin_of(input int pixel, input int code);
    logic [63:0] record;
    int start;
    record = expect_mem[1 + PASS_RECORDS * (rec_index / PASS_RECORDS) + pixel];
    if (!record[57])
      return code >> 5;
    start = int'(record[11:0]);
    if (code < start || code - start >= 128)
      return -1;
    return code - start;
  endfunction

  function automatic void count_written(input int bank, input longint cycle);
    int pixel;
    int bin;
    int found;
    int latency;
    pixel = int'(write_addr[bank][7:3]);
    bin = int'({write_addr[bank][2:0], write_half[bank], 3'(bank) ^ write_addr[bank][5:3]});
    while (captured.size() != 0 && cycle - captured[0].cycle > CAPTURE_SPAN)
      void'(captured.pop_front());
    found = -1;
    for (int i = 0; i < captured.size() && found < 0; i++)
      if (captured[i].pixel == pixel && bin_of(pixel, captured[i].code) == bin)
        found = i;
    if (found < 0) begin
      fail($sformatf("count write of pixel %0d bin %0d on bank %0d matches no timestamp captured in the last %0d clk_core cycles",
                     pixel, bin, bank, CAPTURE_SPAN));
      return;
    end
    latency = int'(cycle - captured[found].cycle);
    captured.delete(found);
    case_timed++;
    if (case_timed == 1 || latency < case_best)
      case_best = latency;
    if (latency > case_worst)
      case_worst = latency;
    if (latency > latency_bound) begin
      if (case_over == 0)
        fail($sformatf("bin latency %0d clk_core cycles above the bound of %0d (pixel %0d, bin %0d)", latency, latency_bound, pixel, bin));
      case_over++;
    end
  endfunction

  function automatic void open_timing();
    logic [63:0] record;
    captured.delete();
    case_best = 0;
    case_worst = 0;
    case_over = 0;
    case_waits = 0;
    case_timed = 0;
    case_expected = 0;
    for (int index = 0; index < timed_limit && index < exp_total; index++) begin
      record = expect_mem[1 + index];
      if (!record[63])
        case_expected += longint'(record[27:12]);
    end
  endfunction

  function automatic void close_timing();
    if (case_timed == 0 || case_timed != case_expected)
      fail($sformatf("%0d timestamps timed, the records count %0d in the timed passes", case_timed, case_expected));
    if (case_over != 0)
      $display("bench: %0d timestamps of case %s above the bin latency bound", case_over, case_name);
    if (case_waits != 0)
      $display("bench: %0d bank queue waits in the timed passes of case %s", case_waits, case_name);
    $display("bench: case %s, %0d timestamps timed, bin latency %0d to %0d clk_core cycles", case_name, case_timed, case_best, case_worst);
    latency_timed += case_timed;
    if (case_worst > latency_worst)
      latency_worst = case_worst;
  endfunction

  // Sampled on the falling edge, with rising edges numbered by core_cycles. While clk_tdc is high
  // the link register holds the word it captured at edge core_cycles, and a count write set up
  // on port B lands at edge core_cycles + 1.
  always @(negedge clk_core) begin
    bit now;
    if (case_name != timed_name) begin
      timed_name = case_name;
      timed_limit = PASS_RECORDS * timed_passes(case_name);
    end
    now = case_active && rec_index < timed_limit && rec_index < exp_total;
    if (now && !timing)
      open_timing();
    else if (!now && timing)
      close_timing();
    timing = now;

    if (timing) begin
      if (clk_tdc)
        for (int i = 0; i < 8; i++)
          if (dut.link.lane_valid[i] && !dut.link.lane_type[i])
            captured.push_back('{core_cycles, int'(dut.link.lane_pixel[5 * i +: 5]), int'(dut.link.lane_code[12 * i +: 12])});

      // uncontended: no queue holds a second entry and every head issues at once
      for (int k = 0; k < 8; k++)
        if (queue_fill[k] > 4'd1 || (dut.q_valid[k] && !dut.q_pop[k])) begin
          if (case_waits == 0)
            fail($sformatf("bank %0d queue waits with %0d entries in a timed pass", k, queue_fill[k]));
          case_waits++;
        end

      for (int k = 0; k < 8; k++)
        if (count_write[k])
          count_written(k, core_cycles + 1);
    end
  end

  function automatic void latency_summary();
    if (latency_worst < 0) begin
      $display("bench: bin latency, no pass of this run is timed");
      return;
    end
    $display("bench: bin latency of %0d timestamps, worst %0d clk_core cycles, bound %0d", latency_timed, latency_worst, latency_bound);
    $display("FIGURE bin_latency_cycles %0d", latency_worst);
  endfunction
`else
  function automatic void latency_summary();
    $display("bench: bin latency not timed, RTL_PROBES is not defined in this build");
  endfunction
`endif

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_cases(input string names[$], input int mode);
    foreach (names[i]) begin
      ready_mode = mode;
      start_reset();
      run_case(names[i], 0);
    end
  endtask

  task automatic test_workload();
    longint total;
    int drops;
    int steady_words;
    real figure;
    real steady_start;
    real steady_end;
    ready_mode = READY_ALWAYS;

    // Fixed reset, and the case starts at a fixed clk_tdc edge, so the steady pass lies on the
    // same clk_core edges in every run and build, whatever the seed.
    full_reset(8, 6, 8, -1);
    while (tdc_cycles < WORKLOAD_EDGE)
      link_drive(152'd0, 1'b0);
    run_case("workload", 0);
    if (walk_passes < 2 || exp_total < 2 * PASS_RECORDS) begin
      fail("workload case needs a steady pass and a random-bin pass");
      return;
    end

    // Steady pass: the first. Its marker words also carry timestamps, which are taken
    // out of the count so that it covers the full words alone.
    total = 0;
    for (int p = 0; p < PASS_RECORDS - 1; p++)
      total += longint'(got_mem[p][27:12]);
    total -= walk_partial[0];
    if (total < 0)
      total = 0;
    steady_words = walk_steady[0];
    if (steady_words < 500)
      fail($sformatf("steady pass has %0d full timestamp words, fewer than 1,000 clk_core cycles", steady_words));
    drops = int'(got_mem[PASS_RECORDS - 1][47:32]);
    if (drops != 0)
      fail($sformatf("%0d drops in the steady pass", drops));
    if (steady_words > 0) begin
      $display("bench: steady pass, %0d timestamps counted in %0d full words (%0d more in its marker words)", total, steady_words, walk_partial[0]);
      $display("FIGURE updates_per_kcycle %0d", (1000 * total) / (2 * steady_words));
    end

    // Steady window: the clk_core cycles that open with an edge at which four counts are written.
    // Without contention lanes 0-3 of a word are written 8 cycles after its capture edge and
    // lanes 4-7 9 cycles after, so consecutive full groups write at consecutive edges.
    if (walk_run_groups < 2 * steady_words || run_first_capture < 0.0 || run_last_capture < 0.0)
      fail($sformatf("steady pass: %0d full lane groups in a row, fewer than its %0d full words give", walk_run_groups, steady_words));
    else begin
      steady_start = run_first_capture + (8 + walk_run_first_half) * period_ns;
      steady_end = run_last_capture + (9 + walk_run_last_half) * period_ns;
      if ($rtoi((steady_end - steady_start) / period_ns + 0.5) != walk_run_groups)
        fail($sformatf("steady window %0.3f to %0.3f ns does not span its %0d lane groups", steady_start, steady_end, walk_run_groups));
      $display("bench: steady window, %0d clk_core cycles with four count writes, %0.3f to %0.3f ns", walk_run_groups, steady_start, steady_end);
      $display("FIGURE steady_start_ns %0.3f", steady_start);
      $display("FIGURE steady_end_ns %0.3f", steady_end);
    end

    // random-bin pass: the second
    drops = int'(got_mem[2 * PASS_RECORDS - 1][47:32]);
    if (walk_stamps[1] > 0) begin
      figure = 1000.0 * drops / walk_stamps[1];
      $display("bench: random-bin pass, %0d drops in %0d timestamps", drops, walk_stamps[1]);
      $display("FIGURE drop_per_kupdate %0.3f", figure);
    end
    else
      fail("random-bin pass has no timestamps");
  endtask

  // rst_tdc_n alone, in traffic, inside scans and at pass boundaries
  task automatic test_reset_tdc();
    ready_mode = READY_HALF;
    start_reset();
    hook_mode = HOOK_TDC;
    events = 0;
    run_case("settings", 0);
    hook_mode = HOOK_NONE;
    if (events < 2)
      fail($sformatf("only %0d rst_tdc_n events placed", events));
    ready_mode = READY_BURSTY;
    start_reset();
    hook_mode = HOOK_TDC;
    run_case("thresholds", 0);
    hook_mode = HOOK_NONE;
  endtask

  // rst_core_n alone in one episode of a case; the next case takes the filler counted after release
  task automatic core_episode(input bit stalled, input int len, input int release_tdc, output int dead);
    logic [63:0] presented;
    bit had_presented;
    string reader;
    string phase;
    had_presented = 1'b0;
    presented = 64'd0;
    if (stalled) begin
      ready_mode = READY_HOLD;
      for (int c = 0; c < 3000 && !res_valid; c++)
        @(posedge clk_rd);
      for (int c = 0; c < 300 && res_level < 4'd2; c++)
        @(posedge clk_rd);
      if (!res_valid)
        fail("no record presented before rst_core_n");
      had_presented = res_valid;
      presented = res_data;
    end
    else
      ready_mode = READY_ALWAYS;

    start_filler();
    repeat ($urandom_range(2, 8)) @(posedge clk_tdc);
    core_reset(len, release_tdc);
    repeat (10) @(posedge clk_tdc);
    stop_filler();
    repeat (60) @(posedge clk_rd);
    dead = filler_seen;

    if (had_presented) begin
      if (!res_valid || res_data !== presented)
        fail("presented record not kept through rst_core_n");
      if (res_level != 4'd0)
        fail($sformatf("res_level %0d after the core-side flush", res_level));
      ready_mode = READY_ALWAYS;
      repeat (4) @(posedge clk_rd);
    end
    if (res_valid || res_level != 4'd0)
      fail($sformatf("FIFO not empty after rst_core_n: valid %b level %0d", res_valid, res_level));
    no_records = 1'b1;
    repeat (100) @(posedge clk_rd);
    no_records = 1'b0;
    reader = stalled ? "stalled" : "ready";
    phase = (release_tdc != 0) ? "on" : "between";
    $display("bench: rst_core_n for %0d edges, reader %s, first edge out %s clk_tdc, %0d filler timestamps after release", len, reader, phase, dead);
  endtask

  task automatic test_reset_core();
    int dead;
    ready_mode = READY_HALF;
    start_reset();

    // reader stalled on a presented record
    stop_record = 5;
    run_case("basic", 0);
    stop_record = -1;
    if (!case_stopped)
      fail("case ended before the core reset");
    core_episode(1'b1, 4, 1, dead);

    stop_record = 12;
    ready_mode = READY_BURSTY;
    run_case("thresholds", dead);
    stop_record = -1;
    core_episode(1'b1, $urandom_range(5, 16), 0, dead);

    // reader taking every cycle
    stop_record = 3;
    ready_mode = READY_ALWAYS;
    run_case("wall", dead);
    stop_record = -1;
    core_episode(1'b0, $urandom_range(5, 16), 1, dead);

    // in the middle of accumulation
    load_case("settings");
    stop_word = (walk_accum_first >= 0 && walk_accum_end > walk_accum_first) ? (walk_accum_first + walk_accum_end) / 2 : 1;
    ready_mode = READY_HALF;
    run_case("settings", dead);
    stop_word = -1;
    core_episode(1'b0, 4, 0, dead);

    ready_mode = READY_HALF;
    run_case("basic", dead);

    // The scan unit's data path has no reset and its clock stops between scans, so what a
    // reset leaves in it depends on the reset length. Lengths 4 to 131 cover every bin phase.
    ready_mode = READY_ALWAYS;
    for (int len = 4; len < 132; len++) begin
      core_reset(len, len % 2);
      run_case("short", 0);
    end
  endtask

  // rst_rd_n alone, with the FIFO full and with it empty
  task automatic test_reset_rd();
    ready_mode = READY_ALWAYS;
    start_reset();
    hook_mode = HOOK_RD_FULL;
    events = 0;
    run_case("thresholds", 0);
    hook_mode = HOOK_RD_EMPTY;
    run_case_after_reset("bypass");
    hook_mode = HOOK_NONE;
    if (events < 2)
      fail($sformatf("only %0d rst_rd_n events placed", events));
  endtask

  task automatic run_case_after_reset(input string name);
    start_reset();
    run_case(name, 0);
  endtask

  // From a random state, every reset at exactly its minimum length
  task automatic test_reset_min();
    string names[$] = '{"basic", "deadtime", "bypass"};
    string phase;
    ready_mode = READY_BURSTY;
    start_reset();
    link_idle(200);
    for (int episode = 0; episode < 3; episode++) begin
      case_active = 1'b0;
      ready_mode = READY_BURSTY;
      shaped_pass(episode == 1);
      random_traffic($urandom_range(600, 4000));
      if (episode < 2) begin
        full_reset(4, 4, 4, episode);
        phase = (episode == 1) ? "on" : "between";
        $display("bench: all resets for 4 edges from random traffic, first core edge out %s clk_tdc", phase);
      end
      else begin
        // staggered: each reset alone at its minimum, overlapping
        fork
          begin
            #(fraction(0.0, 30.0));
            core_reset(4, 1);
          end
          begin
            @(posedge clk_tdc);
            #(fraction(0.1, 0.9) * 2.0 * period_ns);
            rst_tdc_n = 1'b0;
            repeat (4) @(posedge clk_tdc);
            #(fraction(0.1, 0.9) * 2.0 * period_ns);
            rst_tdc_n = 1'b1;
          end
          begin
            #(fraction(0.0, 30.0));
            rd_reset(4);
          end
        join
        $display("bench: staggered resets, each for 4 edges, from random traffic");
      end
      ready_mode = (episode == 1) ? READY_ALWAYS : READY_HALF;
      run_case(names[episode], 0);
    end
  endtask

  // Resets placed at swept offsets around the transfer of a record between the clocks
  task automatic test_reset_sweep();
    int dead;
    // rst_rd_n while the reader takes every cycle
    ready_mode = READY_ALWAYS;
    start_reset();
    hook_mode = HOOK_RD_SWEEP;
    sweep_point = 0;
    sweep_points = 24;
    sweep_first = -90.0;
    sweep_step = 100.0 / 23.0;
    events = 0;
    run_case("thresholds", 0);
    if (sweep_point < sweep_points)
      run_case_after_reset("settings");
    hook_mode = HOOK_NONE;
    if (sweep_point < sweep_points)
      fail($sformatf("only %0d of %0d rst_rd_n offsets placed", sweep_point, sweep_points));

    // rst_core_n, one case start per offset
    start_reset();
    hook_mode = HOOK_CORE_SWEEP;
    sweep_point = 0;
    sweep_points = 16;
    sweep_first = -80.0;
    sweep_step = 85.0 / 15.0;
    dead = 0;
    for (int k = 0; k < sweep_points; k++) begin
      run_case("basic", dead);
      if (!case_stopped)
        fail("case ended before the core reset");
      dead = 0;
      repeat (60) @(posedge clk_rd);
      $display("bench: rst_core_n at %0.1f ns from the expected arrival of record %0d, %0d records taken",
               sweep_first + sweep_step * k, sweep_record, rec_index);
      if (res_valid || res_level != 4'd0)
        fail($sformatf("FIFO not empty after rst_core_n: valid %b level %0d", res_valid, res_level));
      no_records = 1'b1;
      repeat (100) @(posedge clk_rd);
      no_records = 1'b0;
    end
    hook_mode = HOOK_NONE;
    run_case("basic", 0);
  endtask

  // Result stall against the reader of each pass
  task automatic test_stall();
    int dead;
    int ones;
    int zeros;
    int either;
    ones = stall_ones;
    zeros = stall_zeros;
    either = stall_either;

    // FIFO held to full, then a reader that keeps up, then one at the scan's rate
    start_reset();
    plan_readers('{READY_FILL, READY_ALWAYS, READY_PACED});
    run_case("basic", 0);

    // only the trailer waits for its entry
    start_reset();
    plan_readers('{READY_PACED_HOLD, READY_ALWAYS});
    run_case("wall", 0);

    // a flag set in a pass that rst_core_n cuts short
    start_reset();
    plan_readers('{READY_FILL});
    stop_record = 20;
    run_case("basic", 0);
    stop_record = -1;
    plan_readers('{READY_ALWAYS});
    if (!case_stopped)
      fail("case ended before the core reset");
    core_episode(1'b0, 4, 1, dead);
    run_case("short", dead);

    // The reader is always ready, but rst_rd_n is held for 250 edges in the scan, longer than
    // a pixel takes, so the write side shows no space at a pixel start. The record in flight
    // reaches the FIFO while it flushes and is lost.
    start_reset();
    hook_mode = HOOK_RD_EMPTY;
    empty_reset_len = 250;
    empty_reset_lost = 1;
    events = 0;
    run_case("short", 0);
    hook_mode = HOOK_NONE;
    empty_reset_len = 4;
    empty_reset_lost = 0;
    if (events != 1)
      fail($sformatf("%0d rst_rd_n events placed, planned 1", events));

    // clk_rd stopped for ten pixels with the FIFO empty and its next record in word 7
    start_reset();
    plan_readers('{READY_ALWAYS});
    hook_mode = HOOK_RD_STOP;
    events = 0;
    run_case("short", 0);
    hook_mode = HOOK_NONE;
    if (events != 1)
      fail($sformatf("%0d clk_rd stops placed, planned 1", events));

    if (stall_ones - ones != 3 || stall_zeros - zeros != 4 || stall_either - either != 1)
      fail($sformatf("result stall decided 1 in %0d, 0 in %0d and either in %0d trailers, planned 3, 4 and 1",
                     stall_ones - ones, stall_zeros - zeros, stall_either - either));
  endtask

  // Functional clocks stopped low. The wait covers the extra clk_core pulse that takes clk_tdc low.
  task automatic stop_clocks();
    clocks_stopped = 1'b1;
    #(2.0 * RD_PERIOD + 3.0 * period_ns);
    if ({clk_core, clk_tdc, clk_rd} !== 3'b000)
      fail($sformatf("clocks not stopped low: clk_core %b clk_tdc %b clk_rd %b", clk_core, clk_tdc, clk_rd));
  endtask

  // Scan shift as the chip drives it, then a case from a fresh reset
  task automatic test_shift();
    ready_mode = READY_ALWAYS;
    start_reset();
    link_idle(20);

    // shift mode, with the raw resets high
    stop_clocks();
    shifting = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'($urandom);
    $display("bench: scan_en high at %0.3f ns, first test clock edge at %0.3f ns", $realtime, $realtime + SHIFT_PERIOD);
    #(SHIFT_PERIOD);

    // one test clock on all three clock ports, scan_in changing at its falling edges
    for (int edge_count = 0; edge_count < SHIFT_EDGES; edge_count++) begin
      clk_core = 1'b1;
      clk_tdc = 1'b1;
      clk_rd = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk_core = 1'b0;
      clk_tdc = 1'b0;
      clk_rd = 1'b0;
      scan_in = 8'($urandom);
      #(SHIFT_PERIOD / 2.0);
    end
    $display("bench: %0d test clock edges of %0.1f ns", SHIFT_EDGES, SHIFT_PERIOD);

    // Back to function mode through a full reset. scan_out is not judged: the
    // chains exist only in the final netlist.
    #(SHIFT_PERIOD);
    scan_en = 1'b0;
    scan_in = 8'd0;
    rst_core_n = 1'b0;
    rst_tdc_n = 1'b0;
    rst_rd_n = 1'b0;
    shifting = 1'b0;
    #(SHIFT_PERIOD);
    clocks_stopped = 1'b0;
    release_resets($urandom_range(4, 20), $urandom_range(4, 10), $urandom_range(4, 16));
    run_case("basic", 0);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin : main
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.944;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    level_step = int'($ceil(RD_PERIOD / period_ns));
    for (int p = 0; p < MAX_PASSES; p++) begin
      injected[p] = 1'b0;
      walk_steady[p] = 0;
      walk_stamps[p] = 0;
      pass_reader[p] = -1;
    end
    $display("bench: test %s, clk_core %0.3f ns, clk_tdc %0.3f ns, clk_rd %0.1f ns from %0.3f ns", test_name, period_ns, 2.0 * period_ns, RD_PERIOD, rd_offset_ns);

    case (test_name)
      "basic": test_cases('{"basic", "coates", "closing"}, READY_ALWAYS);
      "thresholds": test_cases('{"thresholds", "bypass"}, READY_HALF);
      "wall": test_cases('{"wall", "settings"}, READY_BURSTY);
      "random": test_cases('{"deadtime", "random"}, READY_BURSTY);
      "workload": test_workload();
      "reset_tdc": test_reset_tdc();
      "reset_core": test_reset_core();
      "reset_rd": test_reset_rd();
      "reset_min": test_reset_min();
      "reset_sweep": test_reset_sweep();
      "stall": test_stall();
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("bench: %0d records taken, %0d through-bus words checked", pops, thru_words);
    $display("bench: result stall checked in %0d trailers (%0d of them 1), either value allowed in %0d",
             stall_ones + stall_zeros, stall_ones, stall_either);
    finish_bench();
  end

endmodule
