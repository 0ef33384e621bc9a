// Pin-hold assertions bound into every SRAM port of the design.
`timescale 1ns/1ps

module sram_hold_port #(
  parameter string PORT = "A",
  parameter bit    CHECK_ADDRESS = 1'b1,       // 0: the address may move while idle
  parameter bit    REST_AFTER_ACCESS = 1'b0,   // 1: the pins may fall back to rest after an access
  parameter int    REPORTS = 8                 // messages printed for each pin group
) (
  input logic        clock,
  input logic        enable,
  input logic        reset_n,
  input logic [15:0] address,
  input logic [63:0] data,
  input logic [63:0] mask
);

  // RESET SINCE THE LAST EDGE
  // A reset clears the registers in front of the pins at any time in a
  // cycle, so the first edge after it compares nothing.
  logic reset_seen = 1'b1;
  logic enabled_before = 1'b0;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= 1'b0;
    end
  end

  always @(posedge clock) begin
    enabled_before <= enable;
  end

  // IDLE EDGES
  logic idle;

  assign idle = enable === 1'b0 && !reset_seen && !(REST_AFTER_ACCESS && enabled_before !== 1'b0);

  // ASSERTIONS
  longint checked = 0;
  longint address_moves = 0;
  longint data_moves = 0;
  longint mask_moves = 0;

  default clocking idle_edge @(posedge clock);
  endclocking

  address_held: assert property (idle && CHECK_ADDRESS |-> $past(address) === address)
    else begin
      address_moves++;
      if (address_moves <= REPORTS)
        $error("SRAM PIN MOVED %m %s_ADDR %h to %h at %.3f ns while %s_MEN is low", PORT, $past(address), address, $realtime, PORT);
    end

  data_held: assert property (idle |-> $past(data) === data)
    else begin
      data_moves++;
      if (data_moves <= REPORTS)
        $error("SRAM PIN MOVED %m %s_DIN %h to %h at %.3f ns while %s_MEN is low", PORT, $past(data), data, $realtime, PORT);
    end

  mask_held: assert property (idle |-> $past(mask) === mask)
    else begin
      mask_moves++;
      if (mask_moves <= REPORTS)
        $error("SRAM PIN MOVED %m %s_BM %h to %h at %.3f ns while %s_MEN is low", PORT, $past(mask), mask, $realtime, PORT);
    end

  always @(posedge clock) begin
    if (idle) checked++;
  end

  final
    $display("SRAM HOLD %m port %s: %0d idle edges checked, moves ADDR %0d DIN %0d BM %0d",
             PORT, checked, address_moves, data_moves, mask_moves);

endmodule

// BINDINGS
// The checker's buses are wider than any macro's pins, so each connection
// is extended with zeros and one binding serves every macro size. The
// capture wrapper has no reset of its own, and takes its parent's.
bind dpd_capture_ram sram_hold_port #(.PORT("A")) u_hold_a (
  .clock  (u_macro.A_CLK),
  .enable (u_macro.A_MEN),
  .reset_n(dpd_capture.rst_n),
  .address(u_macro.A_ADDR),
  .data   (u_macro.A_DIN),
  .mask   (u_macro.A_BM)
);

// The read address follows the sample index in every cycle, bypass
// included, so only the read port's tied data and mask pins are held.
bind dpd_table_ram sram_hold_port #(.PORT("A"), .CHECK_ADDRESS(1'b0)) u_hold_a (
  .clock  (u_macro.A_CLK),
  .enable (u_macro.A_MEN),
  .reset_n(rst_n),
  .address(u_macro.A_ADDR),
  .data   (u_macro.A_DIN),
  .mask   (u_macro.A_BM)
);

// The write pins return to zero in the cycle after a write.
bind dpd_table_ram sram_hold_port #(.PORT("B"), .REST_AFTER_ACCESS(1'b1)) u_hold_b (
  .clock  (u_macro.B_CLK),
  .enable (u_macro.B_MEN),
  .reset_n(rst_n),
  .address(u_macro.B_ADDR),
  .data   (u_macro.B_DIN),
  .mask   (u_macro.B_BM)
);
