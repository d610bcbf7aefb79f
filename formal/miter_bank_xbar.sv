// Crossbar and its mutant side by side, with every bank popped while it holds entries

module miter_bank_xbar (
  input         clk,
  input         rst_n,
  input  [3:0]  map_valid,
  input  [19:0] map_pixel,
  input  [27:0] map_bin,
  input  [3:0]  map_early,
  input         drop_clear
);

  wire [7:0]   q_valid;
  wire [79:0]  q_entry;
  wire         q_busy;
  wire [127:0] drop_count;

  wire [7:0]   mutant_q_valid;
  wire [79:0]  mutant_q_entry;
  wire         mutant_q_busy;
  wire [127:0] mutant_drop_count;

  // A bank issues its queue head whenever neither the sweep nor a scan request
  // holds its slot, and neither does while a queue has entries.
  wire [7:0] q_pop = q_valid;

  bank_xbar #(.QUEUE_DEPTH(3)) gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .map_valid  (map_valid),
    .map_pixel  (map_pixel),
    .map_bin    (map_bin),
    .map_early  (map_early),
    .q_valid    (q_valid),
    .q_entry    (q_entry),
    .q_pop      (q_pop),
    .q_busy     (q_busy),
    .drop_clear (drop_clear),
    .drop_count (drop_count)
  );

  bank_xbar_mutant #(.QUEUE_DEPTH(3)) mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .map_valid  (map_valid),
    .map_pixel  (map_pixel),
    .map_bin    (map_bin),
    .map_early  (map_early),
    .q_valid    (mutant_q_valid),
    .q_entry    (mutant_q_entry),
    .q_pop      (q_pop),
    .q_busy     (mutant_q_busy),
    .drop_clear (drop_clear),
    .drop_count (mutant_drop_count)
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
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : power_up
      always @*
        if (cycle == 3'd0) begin
          assume (gold.bank[k].fill == mutant.bank[k].fill);
          assume (gold.bank[k].slots == mutant.bank[k].slots);
          assume (gold.bank[k].drop_new == mutant.bank[k].drop_new);
          assume (gold.bank[k].drops == mutant.bank[k].drops);
        end
    end
  endgenerate

  // Induction hint: the queues themselves never differ
  generate
    for (k = 0; k < 8; k = k + 1) begin : same_state
      always @* begin
        assert (gold.bank[k].fill == mutant.bank[k].fill);
        assert (gold.bank[k].slots == mutant.bank[k].slots);
        assert (gold.bank[k].drop_new == mutant.bank[k].drop_new);
        assert (gold.bank[k].drops == mutant.bank[k].drops);
      end
    end
  endgenerate

  // Outputs
  always @* begin
    assert (q_valid == mutant_q_valid);
    assert (q_entry == mutant_q_entry);
    assert (q_busy == mutant_q_busy);
    assert (drop_count == mutant_drop_count);
  end

endmodule
