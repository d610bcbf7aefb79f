// Histogram bank SRAM, port A read only and port B write only

module bank_ram (
  clk,
  rd_en,
  rd_addr,
  rd_data,
  wr_en,
  wr_addr,
  wr_data
);

input clk;
input rd_en;
input [7:0] rd_addr;
output [31:0] rd_data;
input wr_en;
input [7:0] wr_addr;
input [31:0] wr_data;

wire [31:0] unused_b_dout;

RM_IHPSG13_2P_256x32_c2_bm_bist macro (
  .A_CLK(clk),
  .A_MEN(1'b1),
  .A_WEN(1'b0),
  .A_REN(rd_en),
  .A_ADDR(rd_addr),
  .A_DIN(32'd0),
  .A_DLY(1'b1),
  .A_DOUT(rd_data),
  .A_BM({32{1'b1}}),
  .A_BIST_CLK(1'b0),
  .A_BIST_EN(1'b0),
  .A_BIST_MEN(1'b0),
  .A_BIST_WEN(1'b0),
  .A_BIST_REN(1'b0),
  .A_BIST_ADDR(8'd0),
  .A_BIST_DIN(32'd0),
  .A_BIST_BM(32'd0),
  .B_CLK(clk),
  .B_MEN(1'b1),
  .B_WEN(wr_en),
  .B_REN(1'b0),
  .B_ADDR(wr_addr),
  .B_DIN(wr_data),
  .B_DLY(1'b1),
  .B_DOUT(unused_b_dout),
  .B_BM({32{1'b1}}),
  .B_BIST_CLK(1'b0),
  .B_BIST_EN(1'b0),
  .B_BIST_MEN(1'b0),
  .B_BIST_WEN(1'b0),
  .B_BIST_REN(1'b0),
  .B_BIST_ADDR(8'd0),
  .B_BIST_DIN(32'd0),
  .B_BIST_BM(32'd0)
);

// The macro does not define a read of the word that port B writes on the same edge.
// bank_update never issues such a read, in any mode or clock ratio: its read
// enable leaves out an address equal to that of the write in flight.
always @(posedge clk)
  if (rd_en && wr_en)
    assert (rd_addr != wr_addr);

endmodule
