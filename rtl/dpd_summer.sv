// Sum, rounding, saturation and bypass of the term products.
module dpd_summer #(
  parameter int NUM_TERMS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [NUM_TERMS-1:0][30:0] product_i,
  input  logic [NUM_TERMS-1:0][30:0] product_q,
  input  logic                       product_valid,
  input  logic                       product_bypass,
  input  logic [15:0]                late_i,
  input  logic [15:0]                late_q,
  output logic [15:0]                out_i,
  output logic [15:0]                out_q,
  output logic                       out_valid
);

  // The total is cut at bit 12, below which only the rounding carry is
  // kept, and at bit 28, above which only the saturation test looks.
  localparam int SUM_WIDTH = (NUM_TERMS > 4) ? 34 : 33;
  localparam int UPPER = SUM_WIDTH - 12;
  localparam int TOP = SUM_WIDTH - 28;

  // carry row of a 3:2 compressor
  function automatic logic [SUM_WIDTH-1:0] carry_row(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c
  );
    logic [SUM_WIDTH-1:0] major;
    major = (a & b) | (a & c) | (b & c);
    carry_row = {major[SUM_WIDTH-2:0], 1'b0};
  endfunction

  // STAGE 13: CARRY-SAVE SUM AND ROUNDING CARRY
  // The products are folded into a sum and a carry word by a chain of 3:2
  // compressors, written as gates so that synthesis keeps them. Adding 2048
  // and dropping 12 bits leaves only the carry out of bit 11 to add later.
  // Three words meet at each cut, so its carry can be 2 and takes two bits.
  logic [SUM_WIDTH-1:0] row_i [NUM_TERMS];
  logic [SUM_WIDTH-1:0] row_q [NUM_TERMS];
  logic [SUM_WIDTH-1:0] sum_i [1:NUM_TERMS-1];
  logic [SUM_WIDTH-1:0] carry_i [1:NUM_TERMS-1];
  logic [SUM_WIDTH-1:0] sum_q [1:NUM_TERMS-1];
  logic [SUM_WIDTH-1:0] carry_q [1:NUM_TERMS-1];
  logic [13:0]          round_i_next;
  logic [13:0]          round_q_next;

  always_comb begin
    for (int k = 0; k < NUM_TERMS; k++) begin
      row_i[k] = {{(SUM_WIDTH-31){product_i[k][30]}}, product_i[k]};
      row_q[k] = {{(SUM_WIDTH-31){product_q[k][30]}}, product_q[k]};
    end
    sum_i[1] = row_i[0];
    carry_i[1] = row_i[1];
    sum_q[1] = row_q[0];
    carry_q[1] = row_q[1];
    for (int k = 2; k < NUM_TERMS; k++) begin
      sum_i[k] = sum_i[k-1] ^ carry_i[k-1] ^ row_i[k];
      carry_i[k] = carry_row(sum_i[k-1], carry_i[k-1], row_i[k]);
      sum_q[k] = sum_q[k-1] ^ carry_q[k-1] ^ row_q[k];
      carry_q[k] = carry_row(sum_q[k-1], carry_q[k-1], row_q[k]);
    end
  end

  assign round_i_next = 14'(sum_i[NUM_TERMS-1][11:0]) + 14'(carry_i[NUM_TERMS-1][11:0]) + 14'd2048;
  assign round_q_next = 14'(sum_q[NUM_TERMS-1][11:0]) + 14'(carry_q[NUM_TERMS-1][11:0]) + 14'd2048;

  logic [UPPER-1:0] upper_sum_i;
  logic [UPPER-1:0] upper_carry_i;
  logic [UPPER-1:0] upper_sum_q;
  logic [UPPER-1:0] upper_carry_q;
  logic [1:0]       round_i;
  logic [1:0]       round_q;
  logic             valid_13;
  logic             bypass_13;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_sum_i <= '0;
      upper_carry_i <= '0;
      upper_sum_q <= '0;
      upper_carry_q <= '0;
      round_i <= '0;
      round_q <= '0;
      valid_13 <= 1'b0;
      bypass_13 <= 1'b1;
    end else begin
      upper_sum_i <= sum_i[NUM_TERMS-1][SUM_WIDTH-1:12];
      upper_carry_i <= carry_i[NUM_TERMS-1][SUM_WIDTH-1:12];
      upper_sum_q <= sum_q[NUM_TERMS-1][SUM_WIDTH-1:12];
      upper_carry_q <= carry_q[NUM_TERMS-1][SUM_WIDTH-1:12];
      round_i <= round_i_next[13:12];
      round_q <= round_q_next[13:12];
      valid_13 <= product_valid;
      bypass_13 <= product_bypass;
    end
  end

  // STAGE 14: RESULT BITS
  logic [17:0]    middle_i;
  logic [17:0]    middle_q;
  logic [15:0]    scaled_i;
  logic [15:0]    scaled_q;
  logic [1:0]     middle_carry_i;
  logic [1:0]     middle_carry_q;
  logic [TOP-1:0] top_sum_i;
  logic [TOP-1:0] top_carry_i;
  logic [TOP-1:0] top_sum_q;
  logic [TOP-1:0] top_carry_q;
  logic           valid_14;
  logic           bypass_14;

  assign middle_i = 18'(upper_sum_i[15:0]) + 18'(upper_carry_i[15:0]) + 18'(round_i);
  assign middle_q = 18'(upper_sum_q[15:0]) + 18'(upper_carry_q[15:0]) + 18'(round_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
      middle_carry_i <= '0;
      middle_carry_q <= '0;
      top_sum_i <= '0;
      top_carry_i <= '0;
      top_sum_q <= '0;
      top_carry_q <= '0;
      valid_14 <= 1'b0;
      bypass_14 <= 1'b1;
    end else begin
      scaled_i <= middle_i[15:0];
      scaled_q <= middle_q[15:0];
      middle_carry_i <= middle_i[17:16];
      middle_carry_q <= middle_q[17:16];
      top_sum_i <= upper_sum_i[UPPER-1:16];
      top_carry_i <= upper_carry_i[UPPER-1:16];
      top_sum_q <= upper_sum_q[UPPER-1:16];
      top_carry_q <= upper_carry_q[UPPER-1:16];
      valid_14 <= valid_13;
      bypass_14 <= bypass_13;
    end
  end

  // STAGE 15: SATURATION TEST
  // The sample fits in 16 bits when the top bits all repeat bit 15. The
  // clamp flags are registered with valid_15 and bypass_15, which is where a
  // saturation flag taps them.
  logic [TOP-1:0] top_i;
  logic [TOP-1:0] top_q;
  logic [15:0]    result_i;
  logic [15:0]    result_q;
  logic           clamp_high_i;
  logic           clamp_low_i;
  logic           clamp_high_q;
  logic           clamp_low_q;
  logic           valid_15;
  logic           bypass_15;

  assign top_i = top_sum_i + top_carry_i + TOP'(middle_carry_i);
  assign top_q = top_sum_q + top_carry_q + TOP'(middle_carry_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
      result_q <= '0;
      clamp_high_i <= 1'b0;
      clamp_low_i <= 1'b0;
      clamp_high_q <= 1'b0;
      clamp_low_q <= 1'b0;
      valid_15 <= 1'b0;
      bypass_15 <= 1'b1;
    end else begin
      result_i <= scaled_i;
      result_q <= scaled_q;
      clamp_high_i <= !top_i[TOP-1] && {top_i, scaled_i[15]} != '0;
      clamp_low_i <= top_i[TOP-1] && {top_i, scaled_i[15]} != '1;
      clamp_high_q <= !top_q[TOP-1] && {top_q, scaled_q[15]} != '0;
      clamp_low_q <= top_q[TOP-1] && {top_q, scaled_q[15]} != '1;
      valid_15 <= valid_14;
      bypass_15 <= bypass_14;
    end
  end

  // STAGE 16: CLAMP, BYPASS AND OUTPUT REGISTER
  logic [15:0] clamped_i;
  logic [15:0] clamped_q;

  assign clamped_i = clamp_high_i ? 16'h7fff : clamp_low_i ? 16'h8000 : result_i;
  assign clamped_q = clamp_high_q ? 16'h7fff : clamp_low_q ? 16'h8000 : result_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_valid <= 1'b0;
    end else begin
      out_i <= !valid_15 ? 16'h0 : bypass_15 ? late_i : clamped_i;
      out_q <= !valid_15 ? 16'h0 : bypass_15 ? late_q : clamped_q;
      out_valid <= valid_15;
    end
  end

endmodule
