// Group averaging and channel-buffer writes

module tpmi_est_average (
  input  logic              clk,
  input  logic              rst,

  // finished groups
  input  logic              group_valid,
  input  logic [8*25-1:0]   group_sums,
  input  logic [5:0]        group_blocks,
  input  logic [3:0]        group_user,
  input  logic [1:0]        group_rxport,
  input  logic [3:0]        group_index,
  input  logic              group_complete,

  // channel-buffer write
  output logic              wr_valid,
  output logic [1:0]        wr_rxport,
  output logic [7:0]        wr_addr,
  output logic [127:0]      wr_data,

  // complete occasion
  output logic              occ_done,
  output logic [3:0]        occ_user,
  output logic              active
);

  // round(2^16 / nb), indexed by nb modulo 64
  // Index 0 serves nb = 64. A group without used blocks also lands there,
  // and its zero sum gives zero whatever the factor.
  localparam logic [16:0] RECIP [64] = '{
    17'd1024, 17'd65536, 17'd32768, 17'd21845, 17'd16384, 17'd13107, 17'd10923, 17'd9362,
    17'd8192, 17'd7282, 17'd6554, 17'd5958, 17'd5461, 17'd5041, 17'd4681, 17'd4369,
    17'd4096, 17'd3855, 17'd3641, 17'd3449, 17'd3277, 17'd3121, 17'd2979, 17'd2849,
    17'd2731, 17'd2621, 17'd2521, 17'd2427, 17'd2341, 17'd2260, 17'd2185, 17'd2114,
    17'd2048, 17'd1986, 17'd1928, 17'd1872, 17'd1820, 17'd1771, 17'd1725, 17'd1680,
    17'd1638, 17'd1598, 17'd1560, 17'd1524, 17'd1489, 17'd1456, 17'd1425, 17'd1394,
    17'd1365, 17'd1337, 17'd1311, 17'd1285, 17'd1260, 17'd1237, 17'd1214, 17'd1192,
    17'd1170, 17'd1150, 17'd1130, 17'd1111, 17'd1092, 17'd1074, 17'd1057, 17'd1040
  };

  // two groups waiting or in work
  logic [8*25-1:0]    slot_sums [2];
  logic [5:0]         slot_blocks [2];
  logic [3:0]         slot_user [2];
  logic [1:0]         slot_rxport [2];
  logic [3:0]         slot_index [2];
  logic               slot_complete [2];
  logic [1:0]         slot_full;
  logic [1:0]         slot_full_next;
  logic               write_slot;
  logic               read_slot;
  logic [2:0]         lane;
  logic               issue;

  // one lane at a time through the multiplier
  logic               operand_valid;
  logic [2:0]         operand_lane;
  logic signed [24:0] operand_sum;
  logic [16:0]        operand_recip;
  logic signed [42:0] product;
  logic               product_valid_1;
  logic               product_valid;
  logic [2:0]         product_lane_1;
  logic [2:0]         product_lane;
  logic               round_valid;
  logic [2:0]         round_lane;
  logic signed [24:0] rounded;
  logic [15:0]        saturated;

  // address of the group in work
  logic [3:0]         info_user;
  logic [1:0]         info_rxport;
  logic [3:0]         info_index;
  logic               info_complete;
  logic               write_complete;

  // take a finished group into the free slot
  always_ff @(posedge clk) begin
    if (group_valid) begin
      slot_sums[write_slot] <= group_sums;
      slot_blocks[write_slot] <= group_blocks;
      slot_user[write_slot] <= group_user;
      slot_rxport[write_slot] <= group_rxport;
      slot_index[write_slot] <= group_index;
      slot_complete[write_slot] <= group_complete;
    end
  end

  assign issue = slot_full[read_slot];

  always_comb begin
    slot_full_next = slot_full;
    if (issue && lane == 3'd7)
      slot_full_next[read_slot] = 1'b0;
    if (group_valid)
      slot_full_next[write_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      lane <= 3'd0;
    end else begin
      slot_full <= slot_full_next;
      write_slot <= write_slot ^ group_valid;
      read_slot <= read_slot ^ (issue && lane == 3'd7);
      lane <= issue ? lane + 3'd1 : lane;
    end
  end

  // synthesis translate_off
  // Check only once a reset held for two edges has acted. Every flop starts
  // at a random value, the reset taps included, and a tap that starts at 1
  // resets one unit alone.
  logic reset_held = 1'b0;
  logic reset_acted = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= rst;
    if (rst && reset_held)
      reset_acted <= 1'b1;
  end

  // A group arrives at least 4 cycles after the one before it, and runs of
  // at least 8 REs per group keep the backlog within one waiting slot.
  assert property (@(posedge clk) disable iff (rst || !reset_acted) !(group_valid && slot_full[write_slot]));
  // synthesis translate_on

  // pick the lane and the factor
  always_ff @(posedge clk) begin
    if (rst)
      operand_valid <= 1'b0;
    else
      operand_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_lane <= lane;
      operand_sum <= signed'(slot_sums[read_slot][lane*25 +: 25]);
      operand_recip <= RECIP[slot_blocks[read_slot]];
    end
  end

  always_ff @(posedge clk) begin
    if (issue && lane == 3'd7) begin
      info_user <= slot_user[read_slot];
      info_rxport <= slot_rxport[read_slot];
      info_index <= slot_index[read_slot];
      info_complete <= slot_complete[read_slot];
    end
  end

  // multiply by RB(nb)
  tpmi_mult #(
    .A_W(25),
    .B_W(18)
  ) u_average_mult (
    .clk(clk),
    .a(operand_sum),
    .b({1'b0, operand_recip}),
    .p(product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_1 <= 1'b0;
      product_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      product_valid_1 <= operand_valid;
      product_valid <= product_valid_1;
      round_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid)
      product_lane_1 <= operand_lane;
  end

  always_ff @(posedge clk) begin
    if (product_valid_1)
      product_lane <= product_lane_1;
  end

  // round half up by 18 bits
  always_ff @(posedge clk) begin
    if (product_valid) begin
      rounded <= product[42:18] + 25'(product[17]);
      round_lane <= product_lane;
    end
  end

  // saturate to 16 bits
  always_comb begin
    if (rounded[24:15] == '0 || rounded[24:15] == '1)
      saturated = rounded[15:0];
    else if (rounded[24])
      saturated = 16'h8000;
    else
      saturated = 16'h7FFF;
  end

  // fill the word lane by lane and write it with its last lane
  for (genvar word_lane = 0; word_lane < 8; word_lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (round_valid && round_lane == 3'(word_lane))
        wr_data[word_lane*16 +: 16] <= saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      occ_done <= 1'b0;
    end else begin
      wr_valid <= round_valid && round_lane == 3'd7;
      occ_done <= wr_valid && write_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid && round_lane == 3'd7) begin
      wr_addr <= {info_user, info_index};
      wr_rxport <= info_rxport;
      write_complete <= info_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid)
      occ_user <= wr_addr[7:4];
  end

  assign active = slot_full != 2'b00 || operand_valid || product_valid_1 || product_valid || round_valid ||
                  wr_valid || occ_done;

endmodule
