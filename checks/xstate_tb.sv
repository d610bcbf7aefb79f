// Four-state reset check: no control output of hist_engine is unknown once reset has acted
`timescale 1ns/1ps

module xstate_tb;

  localparam real CORE_HALF = 3.472;
  localparam real TDC_HALF = 6.944;
  localparam real RD_HALF = 5.0;
  localparam real RD_OFFSET = 1.3;
  localparam real RUN_NS = 4000.0;

  // Each raw reset is held across this many rising edges of its own clock
  localparam int RESET_EDGES = 4;

  // Assertion takes effect at the third rising edge after the raw edge
  localparam int ACT_EDGES = 3;

  logic clk_core = 1'b0;
  logic clk_tdc = 1'b0;
  logic clk_rd = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tdc_n = 1'b0;
  logic rst_rd_n = 1'b0;

  logic [7:0] tdc_valid = 8'd0;
  logic [7:0] tdc_type = 8'd0;
  logic [39:0] tdc_pixel = 40'd0;
  logic [95:0] tdc_code = 96'd0;
  logic [127:0] thru_in_data = 128'd0;
  logic thru_in_valid = 1'b0;
  logic res_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;

  wire [127:0] thru_out_data;
  wire thru_out_valid;
  wire [63:0] res_data;
  wire res_valid;
  wire [3:0] res_level;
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

  // Clocks: clk_tdc rises with every other clk_core edge, clk_rd is unrelated
  initial begin
    #CORE_HALF;
    forever begin
      #CORE_HALF clk_core = 1'b1;
      #CORE_HALF clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #TDC_HALF clk_tdc = 1'b1;
      #TDC_HALF clk_tdc = 1'b0;
    end
  end

  initial begin
    #RD_OFFSET;
    forever begin
      #RD_HALF clk_rd = 1'b1;
      #RD_HALF clk_rd = 1'b0;
    end
  end

  // Resets low from the start, each for its minimum length
  initial begin
    repeat (RESET_EDGES) @(posedge clk_core);
    #1.0 rst_core_n = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge clk_tdc);
    #1.0 rst_tdc_n = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge clk_rd);
    #1.0 rst_rd_n = 1'b1;
  end

  // Known random inputs, changed after each edge of their clock
  always @(posedge clk_tdc) begin
    #1.0;
    tdc_valid <= $urandom;
    tdc_type <= $urandom;
    tdc_pixel <= {$urandom, $urandom};
    tdc_code <= {$urandom, $urandom, $urandom};
  end

  always @(posedge clk_rd) begin
    #1.0;
    thru_in_valid <= $urandom;
    thru_in_data <= {$urandom, $urandom, $urandom, $urandom};
    res_ready <= $urandom;
  end

  // Outputs sampled in the middle of every clk_rd cycle once reset has acted
  localparam int OUTPUTS = 5;
  string names [OUTPUTS] = '{"res_valid", "res_level", "thru_out_valid", "scan_out", "res_data"};
  int unknown [OUTPUTS];
  real first_unknown [OUTPUTS];
  int rd_edges = 0;
  int samples = 0;
  int valid_samples = 0;

  initial
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = 0.0;
    end

  task automatic sample(input int index, input logic is_unknown);
    if (is_unknown) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index] = unknown[index] + 1;
    end
  endtask

  always @(posedge clk_rd)
    rd_edges <= rd_edges + 1;

  always @(negedge clk_rd)
    if (rd_edges >= ACT_EDGES) begin
      samples = samples + 1;
      sample(0, $isunknown(res_valid));
      sample(1, $isunknown(res_level));
      sample(2, $isunknown(thru_out_valid));
      sample(3, $isunknown(scan_out));
      sample(4, res_valid !== 1'b0 && $isunknown(res_data));
      if (res_valid === 1'b1)
        valid_samples = valid_samples + 1;
    end

  initial begin
    #RUN_NS;
    if (samples == 0)
      $display("check FAIL xstate/samples none taken");
    for (int i = 0; i < OUTPUTS; i++)
      if (unknown[i] == 0)
        $display("check PASS xstate/%s known in %0d samples", names[i], samples);
      else
        $display("check FAIL xstate/%s unknown in %0d of %0d samples, first at %0.1f ns", names[i],
                 unknown[i], samples, first_unknown[i]);
    $display("xstate: %0d clk_rd cycles, %0.0f ns, res_valid high in %0d samples", rd_edges, RUN_NS,
             valid_samples);
    $finish;
  end

endmodule
