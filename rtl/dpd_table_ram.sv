// Gain table of one term with its read data register.
module dpd_table_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  read_address,
  output logic [27:0] gain,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [27:0] write_data
);

  logic [31:0] read_word;
  logic [31:0] unused_word;

  // Port A reads the active bank and port B writes the shadow bank, so both
  // ports never address one bank in the same cycle.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (1'b1),
    .A_WEN      (1'b0),
    .A_REN      (1'b1),
    .A_ADDR     (read_address),
    .A_DIN      (32'h0),
    .A_DLY      (1'b1),
    .A_DOUT     (read_word),
    .A_BM       (32'hffff_ffff),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'h0),
    .A_BIST_DIN (32'h0),
    .A_BIST_BM  (32'h0),
    .B_CLK      (clk),
    .B_MEN      (write_enable),
    .B_WEN      (write_enable),
    .B_REN      (1'b0),
    .B_ADDR     (write_address),
    .B_DIN      ({4'h0, write_data}),
    .B_DLY      (1'b1),
    .B_DOUT     (unused_word),
    .B_BM       (32'hffff_ffff),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'h0),
    .B_BIST_DIN (32'h0),
    .B_BIST_BM  (32'h0)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else begin
      gain <= read_word[27:0];
    end
  end

endmodule
