// Scan shift through every chain of the hist_engine netlist, one test clock on all clock ports
`timescale 1ns/1ps

module scan_shift_tb;

  // PATTERN, CYCLES, INVERT and chain_length() of the traced chains, -1 where untraced
  `include "chains.svh"

  localparam real HALF = 20.0;

  logic clock = 1'b0;
  logic rst_core_n;
  logic rst_tdc_n;
  logic rst_rd_n;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire [127:0] thru_out_data;
  wire thru_out_valid;
  wire [63:0] res_data;
  wire res_valid;
  wire [3:0] res_level;

  hist_engine dut (
    .clk_core(clock),
    .clk_tdc(clock),
    .clk_rd(clock),
    .rst_core_n(rst_core_n),
    .rst_tdc_n(rst_tdc_n),
    .rst_rd_n(rst_rd_n),
    .tdc_valid(8'd0),
    .tdc_type(8'd0),
    .tdc_pixel(40'd0),
    .tdc_code(96'd0),
    .thru_in_data(128'd0),
    .thru_in_valid(1'b0),
    .thru_out_data(thru_out_data),
    .thru_out_valid(thru_out_valid),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_level(res_level),
    .res_ready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #HALF clock = ~clock;

  bit pattern [8][PATTERN];
  int length [8];
  int wrong [8];
  int first_wrong [8];
  string run;
  string failed;
  int seed = 1;

  // Runs: released (every raw reset high), resets_low (all three low), and
  // core_low, tdc_low, rd_low (that reset alone low, the others high).
  // Each falling edge first compares scan_out with the bit shifted in length[k]
  // cycles earlier, then drives the next bit.
  initial begin
    if (!$value$plusargs("run=%s", run))
      run = "released";
    if (run != "released" && run != "resets_low" && run != "core_low" && run != "tdc_low" && run != "rd_low") begin
      $display("check FAIL scan_shift/%s unknown run", run);
      $finish;
    end
    rst_core_n = !(run == "resets_low" || run == "core_low");
    rst_tdc_n = !(run == "resets_low" || run == "tdc_low");
    rst_rd_n = !(run == "resets_low" || run == "rd_low");
    for (int k = 0; k < 8; k++) begin
      length[k] = chain_length(k);
      wrong[k] = 0;
      first_wrong[k] = -1;
      for (int i = 0; i < PATTERN; i++)
        pattern[k][i] = $random(seed);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < 8; k++) begin
        if (length[k] >= 0 && cycle >= length[k] && cycle < length[k] + PATTERN)
          if (scan_out[k] !== (pattern[k][cycle - length[k]] ^ INVERT[k])) begin
            if (wrong[k] == 0)
              first_wrong[k] = cycle - length[k];
            wrong[k] = wrong[k] + 1;
          end
        scan_in[k] = cycle < PATTERN ? pattern[k][cycle] : 1'b0;
      end
      @(negedge clock);
    end

    failed = "";
    for (int k = 0; k < 8; k++)
      if (length[k] < 0)
        failed = {failed, $sformatf(" chain %0d not traced;", k)};
      else if (wrong[k] > 0)
        failed = {failed, $sformatf(" chain %0d %0d wrong from bit %0d;", k, wrong[k], first_wrong[k])};
    if (failed == "")
      $display("check PASS scan_shift/%s %0d bits through each of 8 chains, %0d cycles", run, PATTERN, CYCLES);
    else
      $display("check FAIL scan_shift/%s%s", run, failed);
    $finish;
  end

endmodule
