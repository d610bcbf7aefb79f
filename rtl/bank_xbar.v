// Bank crossbar and per-bank entry queues
//
// Each cycle up to four mapped lanes are steered to their banks: bank b[2:0] ^ p[2:0]
// for a bin, bank p[2:0] for an early hit. Every bank keeps a shift-register queue
// with its head in slot 0, and the lanes for that bank are appended behind the stored
// entries in lane order while the occupancy at the start of the cycle leaves room.
// The rest are dropped and counted in a 16-bit saturating counter per bank, whose
// adder runs one cycle behind the queue to keep the stage short.

module bank_xbar #(
  parameter QUEUE_DEPTH = 4
) (
  input              clk,
  input              rst_n,
  input      [3:0]   map_valid,
  input      [19:0]  map_pixel,
  input      [27:0]  map_bin,
  input      [3:0]   map_early,
  output     [7:0]   q_valid,
  output     [79:0]  q_entry,
  input      [7:0]   q_pop,
  output             q_busy,
  input              drop_clear,
  output     [127:0] drop_count
);

  localparam FILL_BITS = (QUEUE_DEPTH > 7) ? 4 : (QUEUE_DEPTH > 3) ? 3 : 2;
  localparam POSITION_BITS = FILL_BITS + 1;
  localparam [POSITION_BITS-1:0] DEPTH = QUEUE_DEPTH[POSITION_BITS-1:0];

  // Lane entries and target banks
  wire [11:0] lane_bank;
  wire [39:0] lane_entry;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : lane
      wire [4:0] pixel = map_pixel[5*j+4:5*j];
      wire [6:0] bin = map_bin[7*j+6:7*j];

      assign lane_bank[3*j+2:3*j] = map_early[j] ? pixel[2:0] : bin[2:0] ^ pixel[2:0];
      assign lane_entry[10*j+9:10*j] = map_early[j] ? {2'b10, pixel, 3'b000} : {1'b0, bin[3], pixel, bin[6:4]};
    end
  endgenerate

  // One queue per bank
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : bank
      localparam [2:0] BANK = k;

      reg [FILL_BITS-1:0] fill;
      reg [10*QUEUE_DEPTH-1:0] slots;
      reg [2:0] drop_new;
      reg [15:0] drops;

      wire [3:0] match;
      wire [POSITION_BITS-1:0] fill_wide = {1'b0, fill};

      assign match[0] = map_valid[0] & (lane_bank[2:0] == BANK);
      assign match[1] = map_valid[1] & (lane_bank[5:3] == BANK);
      assign match[2] = map_valid[2] & (lane_bank[8:6] == BANK);
      assign match[3] = map_valid[3] & (lane_bank[11:9] == BANK);

      // This cycle's entries for the bank, packed in lane order
      wire [7:0] rank;
      assign rank[1:0] = 2'd0;
      assign rank[3:2] = {1'b0, match[0]};
      assign rank[5:4] = rank[3:2] + {1'b0, match[1]};
      assign rank[7:6] = rank[5:4] + {1'b0, match[2]};

      wire [2:0] arrivals = {1'b0, rank[7:6]} + {2'b00, match[3]};

      reg [39:0] ranked;
      integer    i;
      integer    r;

      always @* begin
        ranked = 40'd0;
        for (i = 0; i < 4; i = i + 1)
          for (r = 0; r < 4; r = r + 1)
            if (match[i] && rank[2*i +: 2] == r[1:0])
              ranked[10*r +: 10] = lane_entry[10*i +: 10];
      end

      // Rank m goes to slot fill + m if that slot exists, otherwise it is dropped
      reg [3:0] kept;
      reg [3:0] dropped;
      integer   m;

      always @* begin
        for (m = 0; m < 4; m = m + 1) begin
          kept[m] = (arrivals > m[2:0]) && (fill_wide + m[POSITION_BITS-1:0] < DEPTH);
          dropped[m] = (arrivals > m[2:0]) && !(fill_wide + m[POSITION_BITS-1:0] < DEPTH);
        end
      end

      wire [FILL_BITS-1:0] kept_count = {{(FILL_BITS-1){1'b0}}, kept[0]} + {{(FILL_BITS-1){1'b0}}, kept[1]} + {{(FILL_BITS-1){1'b0}}, kept[2]} + {{(FILL_BITS-1){1'b0}}, kept[3]};
      wire [2:0] dropped_count = {2'b00, dropped[0]} + {2'b00, dropped[1]} + {2'b00, dropped[2]} + {2'b00, dropped[3]};

      // Stored entries followed by this cycle's, then shifted by a pop
      reg [10*QUEUE_DEPTH-1:0] line;
      reg [10*QUEUE_DEPTH-1:0] slots_next;
      integer s;
      integer n;

      always @* begin
        for (s = 0; s < QUEUE_DEPTH; s = s + 1) begin
          line[10*s +: 10] = slots[10*s +: 10];
          for (n = 0; n < 4; n = n + 1)
            if (fill_wide + n[POSITION_BITS-1:0] == s[POSITION_BITS-1:0])
              line[10*s +: 10] = ranked[10*n +: 10];
        end

        slots_next = line;
        if (q_pop[k])
          slots_next[10*QUEUE_DEPTH-11:0] = line[10*QUEUE_DEPTH-1:10];
      end

      always @(posedge clk) begin
        slots <= slots_next;
      end

      // Occupancy
      always @(posedge clk) begin
        if (!rst_n)
          fill <= {FILL_BITS{1'b0}};
        else
          fill <= fill + kept_count - {{(FILL_BITS-1){1'b0}}, q_pop[k]};
      end

      // Drop counter, one cycle behind the queue
      wire [16:0] drop_sum = {1'b0, drops} + {14'b0, drop_new};

      always @(posedge clk) begin
        if (!rst_n) begin
          drop_new <= 3'd0;
          drops <= 16'd0;
        end else begin
          drop_new <= dropped_count;
          if (drop_clear)
            drops <= 16'd0;
          else if (drop_sum[16])
            drops <= 16'hffff;
          else
            drops <= drop_sum[15:0];
        end
      end

      assign q_valid[k] = (fill != {FILL_BITS{1'b0}});
      assign q_entry[10*k+9:10*k] = slots[9:0];
      assign drop_count[16*k+15:16*k] = drops;
    end
  endgenerate

  assign q_busy = |q_valid;

endmodule
