// TDC link input register and phase toggle

module link_rx (
  input              clk,
  input              rst_n,
  input      [7:0]   tdc_valid,
  input      [7:0]   tdc_type,
  input      [39:0]  tdc_pixel,
  input      [95:0]  tdc_code,
  output     [151:0] link_word,
  output             link_phase
);

  reg [7:0]  lane_valid;
  reg [7:0]  lane_type;
  reg [39:0] lane_pixel;
  reg [95:0] lane_code;
  reg        phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 8'd0;
      phase <= 1'b0;
    end else begin
      lane_valid <= tdc_valid;
      phase <= ~phase;
    end
  end

  always @(posedge clk) begin
    lane_type <= tdc_type;
    lane_pixel <= tdc_pixel;
    lane_code <= tdc_code;
  end

  // Lane i at [19i+18:19i] as {valid, type, pixel, code}
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : lane
      assign link_word[19*i+18:19*i] = {lane_valid[i], lane_type[i], lane_pixel[5*i+4:5*i], lane_code[12*i+11:12*i]};
    end
  endgenerate

  assign link_phase = phase;

endmodule
