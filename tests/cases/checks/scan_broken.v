// Small scan netlist with two faults: chain 5 is cut after its first flop, and one flop of
// chain 6 is cleared by rst_tdc_n, so shifting stops there while the raw reset is low

module hist_engine (clk_core, clk_tdc, clk_rd, rst_core_n, rst_tdc_n, rst_rd_n, tdc_valid, tdc_type,
  tdc_pixel, tdc_code, thru_in_data, thru_in_valid, thru_out_data, thru_out_valid, res_data, res_valid,
  res_level, res_ready, scan_en, scan_in, scan_out);
  input clk_core;
  input clk_tdc;
  input clk_rd;
  input rst_core_n;
  input rst_tdc_n;
  input rst_rd_n;
  input [7:0] tdc_valid;
  input [7:0] tdc_type;
  input [39:0] tdc_pixel;
  input [95:0] tdc_code;
  input [127:0] thru_in_data;
  input thru_in_valid;
  output [127:0] thru_out_data;
  output thru_out_valid;
  output [63:0] res_data;
  output res_valid;
  output [3:0] res_level;
  input res_ready;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  // Ties
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));

  // Clock trees: clk_core up to five levels deep, and a gated branch
  sg13g2_buf_4 core_root (.A(clk_core), .X(core_trunk));
  sg13g2_buf_2 core_leaf_0 (.A(core_trunk), .X(core_leaf_0_clk));
  sg13g2_buf_2 core_leaf_1 (.A(core_trunk), .X(core_leaf_1_clk));
  sg13g2_slgcp_1 core_gate (.GCLK(core_gated_clk), .GATE(low), .CLK(core_leaf_1_clk), .SCE(scan_en));
  sg13g2_buf_2 core_deep_0 (.A(core_leaf_1_clk), .X(core_deep_0_clk));
  sg13g2_buf_2 core_deep_1 (.A(core_deep_0_clk), .X(core_deep_1_clk));
  sg13g2_buf_2 core_deep_2 (.A(core_deep_1_clk), .X(core_deep_clk));
  sg13g2_buf_2 tdc_root (.A(clk_tdc), .X(tdc_clk));
  sg13g2_buf_2 rd_root (.A(clk_rd), .X(rd_clk));

  // Chain 0
  sg13g2_sdfrbpq_1 f0_0 (.Q(f0_0_q), .CLK(core_leaf_0_clk), .D(low), .RESET_B(high), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f0_1 (.Q(f0_1_q), .CLK(core_leaf_0_clk), .D(low), .RESET_B(high), .SCD(f0_0_q), .SCE(scan_en));
  // Lockup latch from clk_core to clk_rd
  sg13g2_dllrq_1 lockup_0 (.D(f0_1_q), .GATE_N(core_leaf_0_clk), .RESET_B(high), .Q(lockup_0_q));
  sg13g2_sdfrbpq_1 f0_2 (.Q(f0_2_q), .CLK(rd_clk), .D(low), .RESET_B(high), .SCD(lockup_0_q), .SCE(scan_en));
  sg13g2_buf_2 scan_out_0 (.A(f0_2_q), .X(scan_out[0]));

  // Chain 1
  sg13g2_sdfrbpq_1 f1_0 (.Q(f1_0_q), .CLK(core_leaf_0_clk), .D(low), .RESET_B(high), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_inv_1 chain_1_invert (.A(f1_0_q), .Y(chain_1_hop));
  sg13g2_sdfrbpq_1 f1_1 (.Q(f1_1_q), .CLK(core_leaf_0_clk), .D(low), .RESET_B(high), .SCD(chain_1_hop), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f1_2 (.Q(f1_2_q), .CLK(core_leaf_0_clk), .D(low), .RESET_B(high), .SCD(f1_1_q), .SCE(scan_en));
  sg13g2_buf_2 scan_out_1 (.A(f1_2_q), .X(scan_out[1]));

  // Chain 2
  sg13g2_sdfrbpq_1 f2_0 (.Q(f2_0_q), .CLK(core_leaf_1_clk), .D(low), .RESET_B(high), .SCD(scan_in[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f2_1 (.Q(f2_1_q), .CLK(core_leaf_1_clk), .D(low), .RESET_B(high), .SCD(f2_0_q), .SCE(scan_en));
  sg13g2_dlygate4sd3_1 hold_2 (.A(f2_1_q), .X(chain_2_hop));
  sg13g2_sdfrbpq_1 f2_2 (.Q(f2_2_q), .CLK(core_leaf_1_clk), .D(low), .RESET_B(high), .SCD(chain_2_hop), .SCE(scan_en));
  sg13g2_buf_2 scan_out_2 (.A(f2_2_q), .X(scan_out[2]));

  // Chain 3
  sg13g2_sdfrbpq_1 f3_0 (.Q(f3_0_q), .CLK(rd_clk), .D(rst_rd_n), .RESET_B(high), .SCD(scan_in[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f3_1 (.Q(f3_1_q), .CLK(rd_clk), .D(f3_0_q), .RESET_B(high), .SCD(f3_0_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f3_2 (.Q(f3_2_q), .CLK(rd_clk), .D(f3_1_q), .RESET_B(high), .SCD(f3_1_q), .SCE(scan_en));
  sg13g2_buf_2 scan_out_3 (.A(f3_2_q), .X(scan_out[3]));

  // Chain 4
  sg13g2_sdfrbpq_1 f4_0 (.Q(f4_0_q), .CLK(core_gated_clk), .D(low), .RESET_B(high), .SCD(scan_in[4]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f4_1 (.Q(f4_1_q), .CLK(core_gated_clk), .D(low), .RESET_B(high), .SCD(f4_0_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f4_2 (.Q(f4_2_q), .CLK(core_gated_clk), .D(low), .RESET_B(high), .SCD(f4_1_q), .SCE(scan_en));
  sg13g2_buf_2 scan_out_4 (.A(f4_2_q), .X(scan_out[4]));

  // Chain 5
  sg13g2_sdfrbpq_1 f5_0 (.Q(f5_0_q), .CLK(tdc_clk), .D(low), .RESET_B(high), .SCD(scan_in[5]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f5_1 (.Q(f5_1_q), .CLK(tdc_clk), .D(low), .RESET_B(high), .SCD(low), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f5_2 (.Q(f5_2_q), .CLK(tdc_clk), .D(low), .RESET_B(high), .SCD(f5_1_q), .SCE(scan_en));
  sg13g2_buf_2 scan_out_5 (.A(f5_2_q), .X(scan_out[5]));

  // Chain 6
  sg13g2_sdfrbpq_1 f6_0 (.Q(f6_0_q), .CLK(core_leaf_0_clk), .D(low), .RESET_B(high), .SCD(scan_in[6]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f6_1 (.Q(f6_1_q), .CLK(core_trunk), .D(low), .RESET_B(rst_tdc_n), .SCD(f6_0_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f6_2 (.Q(f6_2_q), .CLK(core_deep_clk), .D(low), .RESET_B(high), .SCD(f6_1_q), .SCE(scan_en));
  sg13g2_buf_2 scan_out_6 (.A(f6_2_q), .X(scan_out[6]));

  // Chain 7
  sg13g2_sdfrbpq_1 f7_0 (.Q(f7_0_q), .CLK(tdc_clk), .D(low), .RESET_B(high), .SCD(scan_in[7]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f7_1 (.Q(f7_1_q), .CLK(tdc_clk), .D(low), .RESET_B(high), .SCD(f7_0_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f7_2 (.Q(f7_2_q), .CLK(tdc_clk), .D(low), .RESET_B(high), .SCD(f7_1_q), .SCE(scan_en));
  sg13g2_buf_2 scan_out_7 (.A(f7_2_q), .X(scan_out[7]));

endmodule
