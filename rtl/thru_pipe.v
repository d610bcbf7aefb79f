// Through-bus, two clk_rd register stages

module thru_pipe (
  input              clk,
  input              rst_n,
  input      [127:0] in_data,
  input              in_valid,
  output reg [127:0] out_data,
  output reg         out_valid
);

  reg [127:0] stage1_data;
  reg         stage1_valid;

  always @(posedge clk) begin
    stage1_data <= in_data;
    out_data <= stage1_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      out_valid <= stage1_valid;
    end
  end

endmodule
