// 2:1 rate converter from the TDC link to the core clock
//
// The link word is loaded into the holding register only at the core edge in the
// middle of a clk_tdc cycle, which is found by comparing the link phase flop with
// its sample from the previous core edge. Lanes 0-3 leave at the next edge and
// lanes 4-7 at the one after, and the output carries no valid lane between words.
// After a reset no word is taken until the phase sample has been loaded once, so
// the first load is on a mid-cycle edge whichever edge the reset was released on.

module rate_conv (
  input              clk,
  input              rst_n,
  input              scan_en,
  input      [151:0] link_word,
  input              link_phase,
  output reg [3:0]   lane_valid,
  output reg [3:0]   lane_type,
  output reg [19:0]  lane_pixel,
  output reg [47:0]  lane_code
);

  reg         phase_sample;
  reg         armed;
  reg [151:0] hold_word;
  reg         issue_lower;
  reg         issue_upper;

  // Mid-cycle edge detect. The phase sampler is the only flop here with a real
  // same-edge check against clk_tdc.
  wire mid = rst_n & armed & (link_phase != phase_sample);

  always @(posedge clk) begin
    phase_sample <= link_phase;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      issue_lower <= 1'b0;
      issue_upper <= 1'b0;
    end else begin
      armed <= 1'b1;
      issue_lower <= mid;
      issue_upper <= issue_lower;
    end
  end

  // Holding register. Its same-edge hold check is covered by a multicycle
  // exception, so it must never load at an edge where link_rx launches.
  always @(posedge clk) begin
    if (mid)
      hold_word <= link_word;
  end

  // The phase must not have moved at the edge that loaded the holding register.
  // This guards the functional multicycle, so it is off in shift, where one test
  // clock drives all three clock ports, and stays off until the reset acts, since
  // a shift leaves test data as power-up does. check_on drives nothing else.
  reg check_on;

  always @(posedge clk) begin
    if (scan_en)
      check_on <= 1'b0;
    else if (!rst_n)
      check_on <= 1'b1;
  end

  always @(posedge clk)
    if (check_on && !scan_en && issue_lower)
      assert (link_phase == phase_sample);

  // Output lanes, lower half first
  wire [75:0] half_word = issue_lower ? hold_word[75:0] : hold_word[151:76];

  always @(posedge clk) begin
    if (!rst_n)
      lane_valid <= 4'b0000;
    else if (issue_lower || issue_upper)
      lane_valid <= {half_word[75], half_word[56], half_word[37], half_word[18]};
    else
      lane_valid <= 4'b0000;
  end

  integer j;

  always @(posedge clk) begin
    for (j = 0; j < 4; j = j + 1) begin
      lane_type[j] <= half_word[19*j+17];
      lane_pixel[5*j +: 5] <= half_word[19*j+12 +: 5];
      lane_code[12*j +: 12] <= half_word[19*j +: 12];
    end
  end

endmodule
