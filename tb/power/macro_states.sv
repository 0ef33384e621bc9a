// Pin sampler bound into every SRAM port, for the macro state count.
`timescale 1ns/1ps

module macro_port_probe #(
  parameter string CELL = "",
  parameter string PORT = "A",
  parameter int    WIDTH = 32,
  parameter int    ADDRESS_WIDTH = 9
) (
  input logic                     clk,
  input logic                     men,
  input logic                     wen,
  input logic                     ren,
  input logic [ADDRESS_WIDTH-1:0] addr,
  input logic [WIDTH-1:0]         din,
  input logic                     dly,
  input logic [WIDTH-1:0]         dout,
  input logic [WIDTH-1:0]         bm,
  input logic                     bist_clk,
  input logic                     bist_en,
  input logic                     bist_men,
  input logic                     bist_wen,
  input logic                     bist_ren,
  input logic [ADDRESS_WIDTH-1:0] bist_addr,
  input logic [WIDTH-1:0]         bist_din,
  input logic [WIDTH-1:0]         bist_bm
);

  // A line is printed only at an edge whose pins differ from the last one,
  // so the reader repeats a line until the next edge number it names.
  longint  edges = 0;
  string   line;
  string   last = "";

  initial
    $display("MACRO_PORT %m %s %s CLK:1 MEN:1 WEN:1 REN:1 ADDR:%0d DIN:%0d DLY:1 DOUT:%0d BM:%0d BIST_CLK:1 BIST_EN:1 BIST_MEN:1 BIST_WEN:1 BIST_REN:1 BIST_ADDR:%0d BIST_DIN:%0d BIST_BM:%0d",
             CELL, PORT, ADDRESS_WIDTH, WIDTH, WIDTH, WIDTH, ADDRESS_WIDTH, WIDTH, WIDTH);

  always @(posedge clk) begin
    line = $sformatf("%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                     clk, men, wen, ren, addr, din, dly, dout, bm, bist_clk, bist_en, bist_men, bist_wen, bist_ren,
                     bist_addr, bist_din, bist_bm);
    if (line != last)
      $display("MACRO_EDGE %m %0d %s", edges, line);
    last = line;
    edges++;
  end

  final
    $display("MACRO_END %m %0d %.3f", edges, $realtime);

endmodule

// BINDINGS
// Every macro type needs its own line with its address width. A line copied
// from another size would cut the address to that size without a warning.
bind RM_IHPSG13_1P_1024x64_c2_bm_bist macro_port_probe #(.CELL("RM_IHPSG13_1P_1024x64_c2_bm_bist"), .PORT("A"), .WIDTH(64),
  .ADDRESS_WIDTH(10)) u_probe_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .dly(A_DLY), .dout(A_DOUT),
  .bm(A_BM), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR), .bist_din(A_BIST_DIN), .bist_bm(A_BIST_BM)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_port_probe #(.CELL("RM_IHPSG13_1P_512x64_c2_bm_bist"), .PORT("A"), .WIDTH(64),
  .ADDRESS_WIDTH(9)) u_probe_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .dly(A_DLY), .dout(A_DOUT),
  .bm(A_BM), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR), .bist_din(A_BIST_DIN), .bist_bm(A_BIST_BM)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist macro_port_probe #(.CELL("RM_IHPSG13_2P_512x32_c2_bm_bist"), .PORT("A"), .WIDTH(32),
  .ADDRESS_WIDTH(9)) u_probe_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .dly(A_DLY), .dout(A_DOUT),
  .bm(A_BM), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR), .bist_din(A_BIST_DIN), .bist_bm(A_BIST_BM)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist macro_port_probe #(.CELL("RM_IHPSG13_2P_512x32_c2_bm_bist"), .PORT("B"), .WIDTH(32),
  .ADDRESS_WIDTH(9)) u_probe_b (
  .clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN), .addr(B_ADDR), .din(B_DIN), .dly(B_DLY), .dout(B_DOUT),
  .bm(B_BM), .bist_clk(B_BIST_CLK), .bist_en(B_BIST_EN), .bist_men(B_BIST_MEN), .bist_wen(B_BIST_WEN),
  .bist_ren(B_BIST_REN), .bist_addr(B_BIST_ADDR), .bist_din(B_BIST_DIN), .bist_bm(B_BIST_BM)
);
