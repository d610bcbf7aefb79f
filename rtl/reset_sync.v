// Reset synchroniser, held released in shift

module reset_sync (
  input  clk,
  input  rst_raw_n,
  input  scan_en,
  output rst_sync_n
);

  // No asynchronous clear: the raw reset is data to the first stage
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= rst_raw_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = stage2 | scan_en;

endmodule
