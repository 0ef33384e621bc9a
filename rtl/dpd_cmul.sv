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

  // STAGE 11: REAL PRODUCTS
  logic signed [29:0] ii;
  logic signed [29:0] qq;
  logic signed [29:0] iq;
  logic signed [29:0] qi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ii <= '0;
      qq <= '0;
      iq <= '0;
      qi <= '0;
    end else begin
      ii <= {ii_high, 7'd0} + 30'(ii_low);
      qq <= {qq_high, 7'd0} + 30'(qq_low);
      iq <= {iq_high, 7'd0} + 30'(iq_low);
      qi <= {qi_high, 7'd0} + 30'(qi_low);
    end
  end

  // STAGE 12: COMPLEX PRODUCT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= 31'(ii) - 31'(qq);
      product_q <= 31'(iq) + 31'(qi);
    end
  end

endmodule
