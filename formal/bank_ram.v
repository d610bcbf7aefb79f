// Behavioural stand-in for the bank SRAM. Read data is registered and holds
// between reads, and a read sees the word from before a write on the same edge.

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

reg [31:0] words [0:255];
reg [31:0] rd_data;

always @(posedge clk) begin
  if (rd_en)
    rd_data <= words[rd_addr];
  if (wr_en)
    words[wr_addr] <= wr_data;
end

// Same word on both ports is undefined in the macro. The gate is open for
// every access, so the check is made in every cycle.
always @*
  if (rd_en && wr_en)
    assert (rd_addr != wr_addr);

endmodule
