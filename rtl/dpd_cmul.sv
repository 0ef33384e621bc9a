// Pipelined complex product of a sample and a table gain.
module dpd_cmul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [27:0] gain,
  output logic [30:0] product_i,
  output logic [30:0] product_q
);

  localparam int WIDTH = 31;
  localparam int LOW = 15;
  localparam int HIGH = WIDTH - LOW;

  // Each 14-bit gain splits into a signed upper half and an unsigned lower
  // half of 7 bits, so stage 10 holds narrow products only.
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [6:0]  gain_i_high;
  logic signed [7:0]  gain_i_low;
  logic signed [6:0]  gain_q_high;
  logic signed [7:0]  gain_q_low;

  assign x_i = sample_i;
  assign x_q = sample_q;
  assign gain_i_high = gain[13:7];
  assign gain_i_low = {1'b0, gain[6:0]};
  assign gain_q_high = gain[27:21];
  assign gain_q_low = {1'b0, gain[20:14]};

  // STAGE 10: HALF PRODUCTS
  logic signed [22:0] ii_high;
  logic signed [22:0] ii_low;
  logic signed [22:0] qq_high;
  logic signed [22:0] qq_low;
  logic signed [22:0] iq_high;
  logic signed [22:0] iq_low;
  logic signed [22:0] qi_high;
  logic signed [22:0] qi_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ii_high <= '0;
      ii_low <= '0;
      qq_high <= '0;
      qq_low <= '0;
      iq_high <= '0;
      iq_low <= '0;
      qi_high <= '0;
      qi_low <= '0;
    end else begin
      ii_high <= 23'(x_i) * 23'(gain_i_high);
      ii_low <= 23'(x_i) * 23'(gain_i_low);
      qq_high <= 23'(x_q) * 23'(gain_q_high);
      qq_low <= 23'(x_q) * 23'(gain_q_low);
      iq_high <= 23'(x_i) * 23'(gain_q_high);
      iq_low <= 23'(x_i) * 23'(gain_q_low);
      qi_high <= 23'(x_q) * 23'(gain_i_high);
      qi_low <= 23'(x_q) * 23'(gain_i_low);
    end
  end

  // STAGE 11: CARRY-SAVE ROWS AND LOW HALF
  // The four half products of each part pass two rows of 3:2 compressors,
  // written as gates so that synthesis keeps them, and only the low half is
  // added here. The high half goes on as sum and carry words with the carry
  // out of the low half, so no stage carries across the whole word. The real
  // part subtracts its q terms as inverted rows, and the two ones that this
  // leaves out enter at the free bit 0 of each carry row.
  function automatic logic [WIDTH-1:0] carry_row(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c,
    input logic             fill
  );
    logic [WIDTH-1:0] major;
    major = (a & b) | (a & c) | (b & c);
    carry_row = {major[WIDTH-2:0], fill};
  endfunction

  logic [WIDTH-1:0] row_i [4];
  logic [WIDTH-1:0] row_q [4];
  logic [WIDTH-1:0] first_sum_i;
  logic [WIDTH-1:0] first_carry_i;
  logic [WIDTH-1:0] first_sum_q;
  logic [WIDTH-1:0] first_carry_q;
  logic [WIDTH-1:0] sum_i;
  logic [WIDTH-1:0] carry_i;
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;
  logic [LOW:0]     low_i_next;
  logic [LOW:0]     low_q_next;

  assign row_i[0] = {ii_high[22], ii_high, 7'd0};
  assign row_i[1] = {{8{ii_low[22]}}, ii_low};
  assign row_i[2] = ~{qq_high[22], qq_high, 7'd0};
  assign row_i[3] = ~{{8{qq_low[22]}}, qq_low};
  assign row_q[0] = {iq_high[22], iq_high, 7'd0};
  assign row_q[1] = {{8{iq_low[22]}}, iq_low};
  assign row_q[2] = {qi_high[22], qi_high, 7'd0};
  assign row_q[3] = {{8{qi_low[22]}}, qi_low};

  assign first_sum_i = row_i[0] ^ row_i[1] ^ row_i[2];
  assign first_carry_i = carry_row(row_i[0], row_i[1], row_i[2], 1'b1);
  assign sum_i = first_sum_i ^ first_carry_i ^ row_i[3];
  assign carry_i = carry_row(first_sum_i, first_carry_i, row_i[3], 1'b1);

  assign first_sum_q = row_q[0] ^ row_q[1] ^ row_q[2];
  assign first_carry_q = carry_row(row_q[0], row_q[1], row_q[2], 1'b0);
  assign sum_q = first_sum_q ^ first_carry_q ^ row_q[3];
  assign carry_q = carry_row(first_sum_q, first_carry_q, row_q[3], 1'b0);

  assign low_i_next = {1'b0, sum_i[LOW-1:0]} + {1'b0, carry_i[LOW-1:0]};
  assign low_q_next = {1'b0, sum_q[LOW-1:0]} + {1'b0, carry_q[LOW-1:0]};

  logic [LOW-1:0]  low_i;
  logic [LOW-1:0]  low_q;
  logic            low_carry_i;
  logic            low_carry_q;
  logic [HIGH-1:0] high_sum_i;
  logic [HIGH-1:0] high_carry_i;
  logic [HIGH-1:0] high_sum_q;
  logic [HIGH-1:0] high_carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_i <= '0;
      low_q <= '0;
      low_carry_i <= 1'b0;
      low_carry_q <= 1'b0;
      high_sum_i <= '0;
      high_carry_i <= '0;
      high_sum_q <= '0;
      high_carry_q <= '0;
    end else begin
      low_i <= low_i_next[LOW-1:0];
      low_q <= low_q_next[LOW-1:0];
      low_carry_i <= low_i_next[LOW];
      low_carry_q <= low_q_next[LOW];
      high_sum_i <= sum_i[WIDTH-1:LOW];
      high_carry_i <= carry_i[WIDTH-1:LOW];
      high_sum_q <= sum_q[WIDTH-1:LOW];
      high_carry_q <= carry_q[WIDTH-1:LOW];
    end
  end

  // STAGE 12: HIGH HALF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= {high_sum_i + high_carry_i + HIGH'(low_carry_i), low_i};
      product_q <= {high_sum_q + high_carry_q + HIGH'(low_carry_q), low_q};
    end
  end

endmodule
