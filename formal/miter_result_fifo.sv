// Result FIFO and its mutant side by side on two free-running clocks. Either
// clock may rise in any step, so every ratio and phase of the two is covered.

module miter_result_fifo (
  input        wclk,
  input        wrst_n,
  input        scan_en,
  input        wr_en,
  input [63:0] wr_data,
  input        rclk,
  input        rrst_n,
  input        res_ready
);

  wire [3:0]  wr_space;
  wire        res_valid;
  wire [63:0] res_data;
  wire [3:0]  res_level;

  wire [3:0]  mutant_wr_space;
  wire        mutant_res_valid;
  wire [63:0] mutant_res_data;
  wire [3:0]  mutant_res_level;

  result_fifo gold (
    .wclk      (wclk),
    .wrst_n    (wrst_n),
    .scan_en   (scan_en),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .wr_space  (wr_space),
    .rclk      (rclk),
    .rrst_n    (rrst_n),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_level (res_level),
    .res_ready (res_ready)
  );

  result_fifo_mutant mutant (
    .wclk      (wclk),
    .wrst_n    (wrst_n),
    .scan_en   (scan_en),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .wr_space  (mutant_wr_space),
    .rclk      (rclk),
    .rrst_n    (rrst_n),
    .res_valid (mutant_res_valid),
    .res_data  (mutant_res_data),
    .res_level (mutant_res_level),
    .res_ready (res_ready)
  );

  // Both resets for the first four edges of their own clocks
  reg [2:0] write_edges = 3'd0;
  reg [2:0] read_edges = 3'd0;

  always @(posedge wclk)
    if (write_edges != 3'd4)
      write_edges <= write_edges + 3'd1;

  always @(posedge rclk)
    if (read_edges != 3'd4)
      read_edges <= read_edges + 3'd1;

  always @* begin
    if (write_edges != 3'd4)
      assume (!wrst_n);
    if (read_edges != 3'd4)
      assume (!rrst_n);
    assume (write_edges <= 3'd4);
    assume (read_edges <= 3'd4);
  end

  // A later reset also lasts four edges or more of its own clock
  reg [2:0] write_held = 3'd0;
  reg [2:0] read_held = 3'd0;

  always @(posedge wclk)
    if (wrst_n)
      write_held <= 3'd0;
    else if (write_held != 3'd4)
      write_held <= write_held + 3'd1;

  always @(posedge rclk)
    if (rrst_n)
      read_held <= 3'd0;
    else if (read_held != 3'd4)
      read_held <= read_held + 3'd1;

  always @* begin
    if (write_held != 3'd0 && write_held != 3'd4)
      assume (!wrst_n);
    if (read_held != 3'd0 && read_held != 3'd4)
      assume (!rrst_n);
    assume (write_held <= 3'd4);
    assume (read_held <= 3'd4);
  end

  // Same power-up state in both copies. The copies differ only in logic on
  // wclk, so they are still alike up to the first wclk edge.
  always @*
    if (write_edges == 3'd0) begin
      assume (gold.storage == mutant.storage);
      assume (gold.wptr == mutant.wptr);
      assume (gold.wptr_gray == mutant.wptr_gray);
      assume (gold.wreq == mutant.wreq);
      assume (gold.wreq_hold == mutant.wreq_hold);
      assume (gold.wack == mutant.wack);
      assume (gold.rptr == mutant.rptr);
      assume (gold.rptr_gray == mutant.rptr_gray);
      assume (gold.rreq == mutant.rreq);
      assume (gold.rreq_hold == mutant.rreq_hold);
      assume (gold.rack == mutant.rack);
      assume (gold.detached == mutant.detached);
      assume (gold.res_valid == mutant.res_valid);
      assume (gold.res_data == mutant.res_data);
      assume (gold.res_level == mutant.res_level);
      assume (gold.wreq_to_read.stage1 == mutant.wreq_to_read.stage1);
      assume (gold.wreq_to_read.stage2 == mutant.wreq_to_read.stage2);
      assume (gold.wack_to_read.stage1 == mutant.wack_to_read.stage1);
      assume (gold.wack_to_read.stage2 == mutant.wack_to_read.stage2);
      assume (gold.rreq_to_write.stage1 == mutant.rreq_to_write.stage1);
      assume (gold.rreq_to_write.stage2 == mutant.rreq_to_write.stage2);
      assume (gold.rack_to_write.stage1 == mutant.rack_to_write.stage1);
      assume (gold.rack_to_write.stage2 == mutant.rack_to_write.stage2);
    end

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : pointer_power_up
      always @*
        if (write_edges == 3'd0) begin
          assume (gold.pointer_sync[index].wptr_to_read.stage1 == mutant.pointer_sync[index].wptr_to_read.stage1);
          assume (gold.pointer_sync[index].wptr_to_read.stage2 == mutant.pointer_sync[index].wptr_to_read.stage2);
          assume (gold.pointer_sync[index].rptr_to_write.stage1 == mutant.pointer_sync[index].rptr_to_write.stage1);
          assume (gold.pointer_sync[index].rptr_to_write.stage2 == mutant.pointer_sync[index].rptr_to_write.stage2);
        end
    end
  endgenerate

  // Outputs
  always @* begin
    assert (wr_space == mutant_wr_space);
    assert (res_valid == mutant_res_valid);
    assert (res_data == mutant_res_data);
    assert (res_level == mutant_res_level);
  end

endmodule
