// One histogram bank and its mutant side by side, each with its own SRAM model

module miter_bank_update #(
  parameter BANK = 4
) (
  input        clk,
  input        rst_n,
  input        scan_en,
  input        q_valid,
  input  [9:0] q_entry,
  input        scan_req,
  input  [7:0] scan_addr,
  input        early_clear,
  input  [1:0] early_clear_sel
);

  wire        q_pop;
  wire        scan_rvalid;
  wire [31:0] scan_rdata;
  wire [63:0] early_count;
  wire        sweep_busy;
  wire        op_busy;

  wire        mutant_q_pop;
  wire        mutant_scan_rvalid;
  wire [31:0] mutant_scan_rdata;
  wire [63:0] mutant_early_count;
  wire        mutant_sweep_busy;
  wire        mutant_op_busy;

  bank_update #(.BANK(BANK)) gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .q_valid         (q_valid),
    .q_entry         (q_entry),
    .q_pop           (q_pop),
    .scan_req        (scan_req),
    .scan_addr       (scan_addr),
    .scan_rvalid     (scan_rvalid),
    .scan_rdata      (scan_rdata),
    .early_count     (early_count),
    .early_clear     (early_clear),
    .early_clear_sel (early_clear_sel),
    .sweep_busy      (sweep_busy),
    .op_busy         (op_busy)
  );

  bank_update_mutant #(.BANK(BANK)) mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .q_valid         (q_valid),
    .q_entry         (q_entry),
    .q_pop           (mutant_q_pop),
    .scan_req        (scan_req),
    .scan_addr       (scan_addr),
    .scan_rvalid     (mutant_scan_rvalid),
    .scan_rdata      (mutant_scan_rdata),
    .early_count     (mutant_early_count),
    .early_clear     (early_clear),
    .early_clear_sel (early_clear_sel),
    .sweep_busy      (mutant_sweep_busy),
    .op_busy         (mutant_op_busy)
  );

  // Reset for the first four cycles
  reg [2:0] cycle = 3'd0;

  always @(posedge clk)
    if (cycle != 3'd4)
      cycle <= cycle + 3'd1;

  always @* begin
    if (cycle != 3'd4)
      assume (!rst_n);
    assert (cycle <= 3'd4);
  end

  // A later reset also lasts four cycles or more, as the reset port must
  reg [2:0] held = 3'd0;

  always @(posedge clk)
    if (rst_n)
      held <= 3'd0;
    else if (held != 3'd4)
      held <= held + 3'd1;

  always @* begin
    if (held != 3'd0 && held != 3'd4)
      assume (!rst_n);
    assert (held <= 3'd4);
  end

  // Cycles since the sweep ended, up to three
  reg [1:0] settled = 2'd0;

  always @(posedge clk)
    if (sweep_busy)
      settled <= 2'd0;
    else if (settled != 2'd3)
      settled <= settled + 2'd1;

  // The pass sequencer leaves its clear state one cycle after sweep_busy falls
  // and needs a start marker before it accepts a timestamp, which then passes
  // the mapper and the crossbar queue. No queue entry can reach the bank in the
  // sweep or in the three cycles after it, and a scan comes later still. The
  // queue head is then all zeros, as no lane has been steered to the bank.
  always @*
    if (cycle != 3'd0 && (sweep_busy || settled != 2'd3))
      assume (!q_valid && q_entry == 10'd0 && !scan_req);

  // Same power-up state in both copies. A start inside a sweep also stands for
  // a reset that cuts a sweep short, so there the SRAM words and the sweep's
  // addresses may differ.
  always @*
    if (cycle == 3'd0) begin
      if (!gold.sweep_active) begin
        assume (gold.sweep_addr == mutant.sweep_stored);
        assume (gold.s1_addr == mutant.s1_addr);
        assume (gold.s2_addr == mutant.s2_addr);
      end
      assume (gold.sweep_active == mutant.sweep_active);
      assume (gold.s1_write == mutant.s1_write);
      assume (gold.s1_early == mutant.s1_early);
      assume (gold.s1_clear == mutant.s1_clear);
      assume (gold.s1_scan == mutant.s1_scan);
      assume (gold.s1_half == mutant.s1_half);
      assume (gold.s1_near1 == mutant.s1_near1);
      assume (gold.s1_near2 == mutant.s1_near2);
      assume (gold.s2_valid == mutant.s2_valid);
      assume (gold.s2_clear == mutant.s2_clear);
      assume (gold.s2_scan == mutant.s2_scan);
      assume (gold.s2_half == mutant.s2_half);
      assume (gold.s2_near1 == mutant.s2_near1);
      assume (gold.s2_near2 == mutant.s2_near2);
      assume (gold.rdata == mutant.rdata);
      assume (gold.wdata1 == mutant.wdata1);
      assume (gold.wdata2 == mutant.wdata2);
      assume (gold.early_count == mutant.early_count);
      assume (gold.ram.rd_data == mutant.ram.rd_data);
    end

  // A power-up outside a sweep can read one word before the reset acts
  always @*
    if (cycle == 3'd0 && !gold.sweep_active)
      assume (gold.ram.words[gold.issue_addr] == mutant.ram.words[gold.issue_addr]);

  // Outputs, while the reset is released. In the first cycles of a reset that
  // cuts a sweep short, scan_rdata can still take wdata1 in one copy and rdata
  // in the other, and nothing reads it then because the reset clears s2_valid.
  always @*
    if (rst_n) begin
      assert (q_pop == mutant_q_pop);
      assert (scan_rvalid == mutant_scan_rvalid);
      assert (scan_rdata == mutant_scan_rdata);
      assert (early_count == mutant_early_count);
      assert (sweep_busy == mutant_sweep_busy);
      assert (op_busy == mutant_op_busy);
    end

  // The mutant's sweep clears word s ^ 16 at an even step s and word s at an
  // odd one, so the order is its own inverse
  function [7:0] mutant_address;
    input [7:0] step;
    mutant_address = step ^ {3'd0, !step[0], 4'd0};
  endfunction

  // Induction hints. Both sweeps clear one word per cycle, the mutant's in its
  // own order, and once the last clear has been written the copies agree in
  // every word and register but the sweep address.
  wire [7:0] step = gold.sweep_addr;
  wire [7:0] written = step - {7'd0, gold.s1_write} - {7'd0, gold.s2_valid};
  wire       sweeping = cycle != 3'd0 && gold.sweep_active;
  wire       tail = cycle == 3'd4 && !gold.sweep_active && settled != 2'd3;
  wire       done = cycle == 3'd4 && !gold.sweep_active && settled == 2'd3;

  // Cycles the sweep has been running since the first reset edge, up to four
  reg [2:0] age = 3'd0;

  always @(posedge clk)
    if (cycle == 3'd0 || !gold.sweep_active)
      age <= 3'd0;
    else if (age != 3'd4)
      age <= age + 3'd1;

  always @* begin
    if (cycle != 3'd0) begin
      assert (gold.sweep_active == mutant.sweep_active);
      assert (gold.sweep_active || cycle == 3'd4);
      assert (gold.rdata == mutant.rdata);
      assert (gold.early_count == mutant.early_count);
      assert (gold.ram.rd_data == mutant.ram.rd_data);
    end
    if (held != 3'd0) begin
      assert (gold.sweep_active && gold.sweep_addr == 8'd0 && mutant.sweep_stored == 8'd0);
      assert (!gold.s1_write && !gold.s2_valid && !gold.s1_early);
      assert (age + 3'd1 >= held);
    end
    if ((sweeping && age >= 3'd1) || tail)
      assert (!gold.s1_near1 && !gold.s1_near2 && !mutant.s1_near1 && !mutant.s1_near2);
    if ((sweeping && age >= 3'd2) || tail)
      assert (!gold.s2_near1 && !gold.s2_near2 && !mutant.s2_near1 && !mutant.s2_near2);
    if (sweeping && age >= 3'd1)
      assert (gold.s1_clear && !gold.s1_scan && mutant.s1_clear && !mutant.s1_scan);
    if (sweeping && age >= 3'd2)
      assert (gold.s2_clear && !gold.s2_scan && mutant.s2_clear && !mutant.s2_scan);
    if (sweeping && age >= 3'd3)
      assert (gold.wdata1 == 32'd0 && mutant.wdata1 == 32'd0);
    if (sweeping && age == 3'd4)
      assert (gold.wdata2 == 32'd0 && mutant.wdata2 == 32'd0);
    if (tail)
      assert (gold.wdata1 == mutant.wdata1 && gold.wdata2 == mutant.wdata2);
    if ((sweeping && age >= 3'd1) || tail)
      assert (!gold.s1_half && !mutant.s1_half);
    if ((sweeping && age >= 3'd2) || tail)
      assert (!gold.s2_half && !mutant.s2_half);
    if (sweeping || tail) begin
      assert (gold.s1_write == mutant.s1_write);
      assert (gold.s2_valid == mutant.s2_valid);
      assert (gold.s1_clear == mutant.s1_clear && gold.s1_scan == mutant.s1_scan);
      assert (gold.s2_clear == mutant.s2_clear && gold.s2_scan == mutant.s2_scan);
      assert (!gold.s1_early && !mutant.s1_early);
    end
    if (done) begin
      assert (gold.s1_write == mutant.s1_write);
      assert (gold.s1_early == mutant.s1_early);
      assert (gold.s1_clear == mutant.s1_clear);
      assert (gold.s1_scan == mutant.s1_scan);
      assert (gold.s1_half == mutant.s1_half);
      assert (gold.s1_near1 == mutant.s1_near1);
      assert (gold.s1_near2 == mutant.s1_near2);
      assert (gold.s2_valid == mutant.s2_valid);
      assert (gold.s2_clear == mutant.s2_clear);
      assert (gold.s2_scan == mutant.s2_scan);
      assert (gold.s2_half == mutant.s2_half);
      assert (gold.s2_near1 == mutant.s2_near1);
      assert (gold.s2_near2 == mutant.s2_near2);
      assert (gold.wdata1 == mutant.wdata1);
      assert (gold.wdata2 == mutant.wdata2);
      if (gold.s1_write || gold.s1_early)
        assert (gold.s1_addr == mutant.s1_addr);
      if (gold.s2_valid)
        assert (gold.s2_addr == mutant.s2_addr);
    end
    assert (age <= 3'd4);
    if (cycle == 3'd0)
      assert (age == 3'd0 && settled == 2'd0);
    if (cycle != 3'd4)
      assert (held == cycle && age + 3'd1 >= cycle && (cycle < 3'd2 || settled == 2'd0));
    if (sweeping) begin
      assert (age == 3'd4 || held != 3'd0);
      assert (mutant.sweep_addr == mutant_address(step));
      assert (!gold.s1_early);
      if (gold.s1_write) begin
        assert (step >= 8'd1);
        assert (gold.s1_clear && !gold.s1_scan);
        assert (gold.s1_addr == step - 8'd1);
        assert (mutant.s1_addr == mutant_address(step - 8'd1));
      end
      if (gold.s2_valid) begin
        assert (step >= 8'd2 && gold.s1_write);
        assert (gold.s2_clear && !gold.s2_scan);
        assert (gold.s2_addr == step - 8'd2);
        assert (mutant.s2_addr == mutant_address(step - 8'd2));
      end
    end
    if (tail) begin
      if (gold.s1_write) begin
        assert (gold.s1_clear && !gold.s1_scan && settled == 2'd0);
        assert (gold.s1_addr == 8'd255 && mutant.s1_addr == mutant_address(8'd255));
      end
      if (gold.s2_valid) begin
        assert (gold.s2_clear && !gold.s2_scan && settled != 2'd2);
        if (settled == 2'd0)
          assert (gold.s2_addr == 8'd254 && mutant.s2_addr == mutant_address(8'd254));
        else
          assert (gold.s2_addr == 8'd255 && mutant.s2_addr == mutant_address(8'd255));
      end
    end
  end

  // Every SRAM word: cleared in each copy once its sweep has written it, and
  // alike in both once the sweep is over
  genvar word;
  generate
    for (word = 0; word < 256; word = word + 1) begin : words
      localparam [7:0] WORD = word;
      wire gold_flight = (gold.s1_write && gold.s1_addr == WORD) || (gold.s2_valid && gold.s2_addr == WORD);
      wire mutant_flight = (mutant.s1_write && mutant.s1_addr == WORD) || (mutant.s2_valid && mutant.s2_addr == WORD);

      always @* begin
        if (sweeping && WORD < written)
          assert (gold.ram.words[word] == 32'd0);
        if (sweeping && mutant_address(WORD) < written)
          assert (mutant.ram.words[word] == 32'd0);
        if (tail && !gold_flight)
          assert (gold.ram.words[word] == 32'd0);
        if (tail && !mutant_flight)
          assert (mutant.ram.words[word] == 32'd0);
        if (done)
          assert (gold.ram.words[word] == mutant.ram.words[word]);
      end
    end
  endgenerate

endmodule
