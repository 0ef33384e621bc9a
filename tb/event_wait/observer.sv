// Observer of the bench's clock edges and resets, bound into dpd_tb.
`timescale 1ns/1ps

// It reads the bench through its ports and hierarchical names and never
// waits on a named event of the bench: in Verilator such a wait would clear
// the trigger that this observation looks for.
module event_wait_observer (
  input logic clk,
  input logic fb_clk,
  input logic rst_n,
  input logic fb_rst_n
);
  realtime last_clk_ns = -1.0;
  realtime last_fb_ns = -1.0;
  realtime fall_ns[$];                 // resets that fell since the last clk edge
  string fall_signal[$];
  int falls = 0;

  always @(posedge fb_clk)
    last_fb_ns = $realtime;

  // A fall in the slot of a clk edge counts as after that edge.
  always @(posedge clk) begin
    while (fall_ns.size() > 0 && fall_ns[0] < $realtime) begin
      $display("EVENT_WAIT_RESET signal=%s fall_ns=%0.3f before_clk_ns=%0.3f",
               fall_signal[0], fall_ns[0], $realtime - fall_ns[0]);
      void'(fall_ns.pop_front());
      void'(fall_signal.pop_front());
    end
    last_clk_ns = $realtime;
  end

  task automatic note_fall(string signal);
    falls++;
    $display("EVENT_WAIT_FALL signal=%s number=%0d fall_ns=%0.3f after_clk_ns=%0.3f after_fb_ns=%0.3f cycle=%0d",
             signal, falls, $realtime, $realtime - last_clk_ns, $realtime - last_fb_ns, dpd_tb.bench.cycle);
    fall_ns.push_back($realtime);
    fall_signal.push_back(signal);
  endtask

  always @(negedge fb_rst_n)
    note_fall("fb_rst_n");

  always @(negedge rst_n)
    note_fall("rst_n");

  final begin
    if (dpd_tb.bench != null) begin
      $display("EVENT_WAIT_RUN test=%s seed=%0d cycles=%0d fb_edges=%0d errors=%0d end_ns=%0.3f",
               dpd_tb.bench.test_name, dpd_tb.bench.seed, dpd_tb.bench.cycle, dpd_tb.bench.fb_edge,
               dpd_tb.bench.errors, $realtime);
`ifdef EVENT_WAIT_COPY
      dpd_tb.bench.report_waits();
`endif
    end
  end
endmodule

bind dpd_tb event_wait_observer u_event_wait_observer (
  .clk     (clk),
  .fb_clk  (fb_clk),
  .rst_n   (rst_n),
  .fb_rst_n(fb_rst_n)
);
