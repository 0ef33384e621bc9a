// Magnitude and table index of each input sample.
module dpd_envelope #(
  parameter int NUM_TERMS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [15:0]               in_i,
  input  logic [15:0]               in_q,
  input  logic                      in_valid,
  input  logic                      bank,
  input  logic                      bypass,
  output logic [15:0]               sample_i,
  output logic [15:0]               sample_q,
  output logic                      sample_valid,
  output logic [NUM_TERMS-1:0][8:0] table_address,
  output logic                      table_bypass
);

  localparam int DEPTH = NUM_TERMS - 2;

  // One digit of the square root, returned as the root bit above the new remainder
  function automatic logic [10:0] root_digit(
    input logic [9:0] remainder,
    input logic [8:0] root,
    input logic [1:0] pair
  );
    logic [11:0] partial;
    logic [11:0] trial;
    partial = {remainder, pair};
    trial = {1'b0, root, 2'b01};
    if (partial >= trial) begin
      root_digit = {1'b1, 10'(partial - trial)};
    end else begin
      root_digit = {1'b0, partial[9:0]};
    end
  endfunction

  // STAGE 0: INPUT REGISTER
  logic [15:0] port_i;
  logic [15:0] port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_i <= '0;
      port_q <= '0;
      sample_valid <= 1'b0;
    end else begin
      port_i <= in_i;
      port_q <= in_q;
      sample_valid <= in_valid;
    end
  end

  // invalid cycles enter the datapath as zero
  assign sample_i = sample_valid ? port_i : 16'h0;
  assign sample_q = sample_valid ? port_q : 16'h0;

  // STAGES 1-2: SQUARES AND SUM
  // Each square is split at bit 8 into three narrow products in stage 1, so
  // that stage 2 adds six terms and no stage holds a whole 16-bit square.
  logic signed [7:0]  high_i;
  logic signed [8:0]  low_i;
  logic signed [7:0]  high_q;
  logic signed [8:0]  low_q;
  logic        [15:0] high_high_i;
  logic signed [16:0] high_low_i;
  logic        [15:0] low_low_i;
  logic        [15:0] high_high_q;
  logic signed [16:0] high_low_q;
  logic        [15:0] low_low_q;
  logic        [31:0] power;
  logic        [17:0] radicand;

  assign high_i = sample_i[15:8];
  assign low_i = {1'b0, sample_i[7:0]};
  assign high_q = sample_q[15:8];
  assign low_q = {1'b0, sample_q[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_high_i <= '0;
      high_low_i <= '0;
      low_low_i <= '0;
      high_high_q <= '0;
      high_low_q <= '0;
      low_low_q <= '0;
    end else begin
      high_high_i <= 16'(16'(high_i) * 16'(high_i));
      high_low_i <= 17'(high_i) * 17'(low_i);
      low_low_i <= 16'(16'(low_i) * 16'(low_i));
      high_high_q <= 16'(16'(high_q) * 16'(high_q));
      high_low_q <= 17'(high_q) * 17'(low_q);
      low_low_q <= 16'(16'(low_q) * 16'(low_q));
    end
  end

  // x*x = high*high*2^16 + high*low*2^9 + low*low
  assign power = {high_high_i, 16'd0} + 32'(high_low_i) * 32'sd512 + {16'd0, low_low_i}
               + {high_high_q, 16'd0} + 32'(high_low_q) * 32'sd512 + {16'd0, low_low_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radicand <= '0;
    end else begin
      // the root of 2^18-1 is 511, so saturating here is the clamp
      radicand <= (power[31:30] != 2'b00) ? 18'h3ffff : power[29:12];
    end
  end

  // STAGES 3-6: SQUARE ROOT, TWO DIGITS A STAGE
  logic [10:0] digit_8;
  logic [10:0] digit_7;
  logic [10:0] digit_6;
  logic [10:0] digit_5;
  logic [10:0] digit_4;
  logic [10:0] digit_3;
  logic [10:0] digit_2;
  logic [10:0] digit_1;
  logic [10:0] digit_0;
  logic [1:0]  root_3;
  logic [2:0]  remainder_3;
  logic [13:0] radicand_3;
  logic [3:0]  root_4;
  logic [4:0]  remainder_4;
  logic [9:0]  radicand_4;
  logic [5:0]  root_5;
  logic [6:0]  remainder_5;
  logic [5:0]  radicand_5;
  logic [7:0]  root_6;
  logic [8:0]  remainder_6;
  logic [1:0]  radicand_6;

  assign digit_8 = root_digit(10'd0, 9'd0, radicand[17:16]);
  assign digit_7 = root_digit(digit_8[9:0], {8'd0, digit_8[10]}, radicand[15:14]);
  assign digit_6 = root_digit({7'd0, remainder_3}, {7'd0, root_3}, radicand_3[13:12]);
  assign digit_5 = root_digit(digit_6[9:0], {6'd0, root_3, digit_6[10]}, radicand_3[11:10]);
  assign digit_4 = root_digit({5'd0, remainder_4}, {5'd0, root_4}, radicand_4[9:8]);
  assign digit_3 = root_digit(digit_4[9:0], {4'd0, root_4, digit_4[10]}, radicand_4[7:6]);
  assign digit_2 = root_digit({3'd0, remainder_5}, {3'd0, root_5}, radicand_5[5:4]);
  assign digit_1 = root_digit(digit_2[9:0], {2'd0, root_5, digit_2[10]}, radicand_5[3:2]);
  assign digit_0 = root_digit({1'd0, remainder_6}, {1'd0, root_6}, radicand_6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_3 <= '0;
      remainder_3 <= '0;
      radicand_3 <= '0;
      root_4 <= '0;
      remainder_4 <= '0;
      radicand_4 <= '0;
      root_5 <= '0;
      remainder_5 <= '0;
      radicand_5 <= '0;
      root_6 <= '0;
      remainder_6 <= '0;
      radicand_6 <= '0;
    end else begin
      root_3 <= {digit_8[10], digit_7[10]};
      remainder_3 <= digit_7[2:0];
      radicand_3 <= radicand[13:0];
      root_4 <= {root_3, digit_6[10], digit_5[10]};
      remainder_4 <= digit_5[4:0];
      radicand_4 <= radicand_3[9:0];
      root_5 <= {root_4, digit_4[10], digit_3[10]};
      remainder_5 <= digit_3[6:0];
      radicand_5 <= radicand_4[5:0];
      root_6 <= {root_5, digit_2[10], digit_1[10]};
      remainder_6 <= digit_1[8:0];
      radicand_6 <= radicand_5[1:0];
    end
  end

  // STAGE 7: MAGNITUDE REGISTER
  // A0 reads only bits 8:1. Bit 0 and the last root digit are kept because
  // the rounding change of the B stepping must find them without new cells.
  (* keep *) logic [8:0] magnitude;
  logic [7:0] index;
  logic       table_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      table_bank <= 1'b0;
      table_bypass <= 1'b1;
    end else begin
      magnitude <= {root_6, digit_0[10]};
      table_bank <= bank;
      table_bypass <= bypass;
    end
  end

  // the B stepping rounds on this net, ahead of table 0 and the delay line
  assign index = magnitude[8:1];

  // INDEX DELAY LINE
  logic [7:0] delayed_index [1:DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= DEPTH; k++) begin
        delayed_index[k] <= '0;
      end
    end else begin
      delayed_index[1] <= index;
      for (int k = 2; k <= DEPTH; k++) begin
        delayed_index[k] <= delayed_index[k-1];
      end
    end
  end

  // TABLE ADDRESSES
  always_comb begin
    table_address[0] = {table_bank, index};
    for (int k = 1; k < NUM_TERMS - 1; k++) begin
      table_address[k] = {table_bank, delayed_index[k]};
    end
    // the cross term reads with the previous sample's index
    table_address[NUM_TERMS-1] = {table_bank, delayed_index[1]};
  end

endmodule
