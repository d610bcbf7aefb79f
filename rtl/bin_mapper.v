// Bin index, range check and early flag per lane

module bin_mapper (
  input              clk,
  input              rst_n,
  input      [3:0]   acc_valid,
  input      [19:0]  acc_pixel,
  input      [47:0]  acc_code,
  input      [31:0]  active_kind,
  input      [383:0] active_start,
  output reg [3:0]   map_valid,
  output reg [19:0]  map_pixel,
  output reg [27:0]  map_bin,
  output reg [3:0]   map_early
);

  wire [3:0]  keep;
  wire [3:0]  early;
  wire [27:0] bin;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : lane
      wire [4:0]  pixel = acc_pixel[5*j+4:5*j];
      wire [11:0] code = acc_code[12*j+11:12*j];

      // Window lookup in the active table
      wire        zoom = active_kind[pixel];
      wire [11:0] start = active_start[12*pixel +: 12];

      // A zoom hit below the window is early, one above its 128 codes is discarded
      wire [12:0] offset = {1'b0, code} - {1'b0, start};
      wire        below = offset[12];
      wire        above = ~below & (offset[11:7] != 5'b00000);

      assign early[j] = zoom & below;
      assign keep[j] = acc_valid[j] & ~(zoom & above);
      assign bin[7*j+6:7*j] = zoom ? offset[6:0] : code[11:5];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      map_valid <= 4'b0000;
    else
      map_valid <= keep;
  end

  always @(posedge clk) begin
    map_pixel <= acc_pixel;
    map_bin <= bin;
    map_early <= early;
  end

endmodule
