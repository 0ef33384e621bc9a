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

  localparam int HALF = (NUM_TERMS + 1) / 2;
  localparam int SUM_WIDTH = (NUM_TERMS > 4) ? 34 : 33;
  localparam int PART_WIDTH = SUM_WIDTH - 1;

  // STAGE 13: PARTIAL SUMS
  logic [PART_WIDTH-1:0] part_a_i_next;
  logic [PART_WIDTH-1:0] part_a_q_next;
  logic [PART_WIDTH-1:0] part_b_i_next;
  logic [PART_WIDTH-1:0] part_b_q_next;
  logic [PART_WIDTH-1:0] part_a_i;
  logic [PART_WIDTH-1:0] part_a_q;
  logic [PART_WIDTH-1:0] part_b_i;
  logic [PART_WIDTH-1:0] part_b_q;
  logic                  valid_13;
  logic                  bypass_13;

  always_comb begin
    part_a_i_next = '0;
    part_a_q_next = '0;
    part_b_i_next = '0;
    part_b_q_next = '0;
    for (int k = 0; k < HALF; k++) begin
      part_a_i_next = part_a_i_next + {{(PART_WIDTH-31){product_i[k][30]}}, product_i[k]};
      part_a_q_next = part_a_q_next + {{(PART_WIDTH-31){product_q[k][30]}}, product_q[k]};
    end
    for (int k = HALF; k < NUM_TERMS; k++) begin
      part_b_i_next = part_b_i_next + {{(PART_WIDTH-31){product_i[k][30]}}, product_i[k]};
      part_b_q_next = part_b_q_next + {{(PART_WIDTH-31){product_q[k][30]}}, product_q[k]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_a_i <= '0;
      part_a_q <= '0;
      part_b_i <= '0;
      part_b_q <= '0;
      valid_13 <= 1'b0;
      bypass_13 <= 1'b1;
    end else begin
      part_a_i <= part_a_i_next;
      part_a_q <= part_a_q_next;
      part_b_i <= part_b_i_next;
      part_b_q <= part_b_q_next;
      valid_13 <= product_valid;
      bypass_13 <= product_bypass;
    end
  end

  // STAGE 14: TOTAL, ROUND HALF UP, SHIFT
  localparam int SCALED_WIDTH = SUM_WIDTH - 12;

  logic [SUM_WIDTH-1:0]    total_i;
  logic [SUM_WIDTH-1:0]    total_q;
  logic [SCALED_WIDTH-1:0] scaled_i;
  logic [SCALED_WIDTH-1:0] scaled_q;
  logic                    valid_14;
  logic                    bypass_14;

  assign total_i = {part_a_i[PART_WIDTH-1], part_a_i} + {part_b_i[PART_WIDTH-1], part_b_i} + SUM_WIDTH'(2048);
  assign total_q = {part_a_q[PART_WIDTH-1], part_a_q} + {part_b_q[PART_WIDTH-1], part_b_q} + SUM_WIDTH'(2048);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
      valid_14 <= 1'b0;
      bypass_14 <= 1'b1;
    end else begin
      scaled_i <= total_i[SUM_WIDTH-1:12];
      scaled_q <= total_q[SUM_WIDTH-1:12];
      valid_14 <= valid_13;
      bypass_14 <= bypass_13;
    end
  end

  // STAGE 15: SATURATION
  // The clamp terms belong to the sample of valid_14 and bypass_14, which is
  // where a saturation flag taps them.
  logic        clamp_high_i;
  logic        clamp_low_i;
  logic        clamp_high_q;
  logic        clamp_low_q;
  logic [15:0] result_i;
  logic [15:0] result_q;
  logic        valid_15;
  logic        bypass_15;

  assign clamp_high_i = !scaled_i[SCALED_WIDTH-1] && (scaled_i[SCALED_WIDTH-2:15] != '0);
  assign clamp_low_i = scaled_i[SCALED_WIDTH-1] && (scaled_i[SCALED_WIDTH-2:15] != '1);
  assign clamp_high_q = !scaled_q[SCALED_WIDTH-1] && (scaled_q[SCALED_WIDTH-2:15] != '0);
  assign clamp_low_q = scaled_q[SCALED_WIDTH-1] && (scaled_q[SCALED_WIDTH-2:15] != '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
      result_q <= '0;
      valid_15 <= 1'b0;
      bypass_15 <= 1'b1;
    end else begin
      result_i <= clamp_high_i ? 16'h7fff : clamp_low_i ? 16'h8000 : scaled_i[15:0];
      result_q <= clamp_high_q ? 16'h7fff : clamp_low_q ? 16'h8000 : scaled_q[15:0];
      valid_15 <= valid_14;
      bypass_15 <= bypass_14;
    end
  end

  // STAGE 16: BYPASS AND OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_valid <= 1'b0;
    end else begin
      out_i <= !valid_15 ? 16'h0 : bypass_15 ? late_i : result_i;
      out_q <= !valid_15 ? 16'h0 : bypass_15 ? late_q : result_q;
      out_valid <= valid_15;
    end
  end

endmodule
