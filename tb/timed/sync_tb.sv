// Directed synchronizer bench of the routed DPD netlist with delays.
`timescale 1ns/1ps

module sync_tb;
  localparam int SYNCHRONIZERS = 8;
  localparam real REACH_NS = 0.3;      // an event counts within this distance of the clock
  localparam real AIM_NS = 0.298;      // events are aimed inside this distance
  localparam int CALIBRATIONS = 1;
  localparam int PLACED = 3;           // placed events of each direction
  localparam logic [31:0] ARM_CAPTURE = 32'h3000_0000;

  // PINS
  logic clk = 0;
  logic fb_clk = 0;
  logic rst_n = 0;
  logic fb_rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] tx_in_i = '0;
  logic [15:0] tx_in_q = '0;
  logic tx_in_valid = 0;
  logic [15:0] fb_i = '0;
  logic [15:0] fb_q = '0;
  logic fb_valid = 0;
  logic [31:0] cfg_data = '0;
  logic cfg_valid = 0;
  logic rsp_ready = 1;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  wire cfg_ready;
  wire rsp_valid;
  wire [31:0] rsp_data;
  wire tx_out_valid;
  wire [15:0] tx_out_i;
  wire [15:0] tx_out_q;

`ifndef SYNC_DUT
`define SYNC_DUT dpd
`endif
  `SYNC_DUT dut (
    .clk          (clk),
    .fb_clk       (fb_clk),
    .rst_n        (rst_n),
    .fb_rst_n     (fb_rst_n),
    .tx_in_i      (tx_in_i),
    .tx_in_q      (tx_in_q),
    .tx_in_valid  (tx_in_valid),
    .tx_out_i     (tx_out_i),
    .tx_out_q     (tx_out_q),
    .tx_out_valid (tx_out_valid),
    .fb_i         (fb_i),
    .fb_q         (fb_q),
    .fb_valid     (fb_valid),
    .cfg_data     (cfg_data),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .rsp_data     (rsp_data),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // NETLIST PINS
  // The level's names, pins and limits come from a generated include.
  wire [SYNCHRONIZERS-1:0] event_pin;
  wire [SYNCHRONIZERS-1:0] second_pin;
  wire [SYNCHRONIZERS-1:0] stage_clock;
  wire [SYNCHRONIZERS-1:0] second_clock;
  wire [SYNCHRONIZERS-1:0] first_q;
  wire [SYNCHRONIZERS-1:0] output_q;
  wire [SYNCHRONIZERS-1:0] launch_d;
  wire [SYNCHRONIZERS-1:0] launch_q;
  real setup_rise [SYNCHRONIZERS];
  real hold_rise [SYNCHRONIZERS];
  real setup_fall [SYNCHRONIZERS];
  real hold_fall [SYNCHRONIZERS];
  real second_recovery [SYNCHRONIZERS];
  real second_removal [SYNCHRONIZERS];
  int stages [SYNCHRONIZERS];
`include "sync_names.svh"

  // SELECTION
  string names [SYNCHRONIZERS] = '{"u_core_reset", "u_fb_reset", "u_core_reset_seen", "u_fb_reset_seen",
                                   "u_arm_sync", "u_overflow_sync", "u_read_pointer_sync", "u_write_pointer_sync"};
  bit captured_by_clk [SYNCHRONIZERS] = '{1, 0, 0, 1, 0, 1, 0, 1};
  bit is_reset [SYNCHRONIZERS] = '{1, 1, 0, 0, 0, 0, 0, 0};
  bit releases_only [SYNCHRONIZERS] = '{1, 1, 1, 1, 0, 0, 0, 0};   // resets are asserted asynchronously
  int unsigned selected = 0;
  string chosen;
  real period = 8.695;

  wire watched_pin = event_pin[selected];
  wire watched_second = second_pin[selected];
  wire watched_clock = stage_clock[selected];
  wire watched_second_clock = second_clock[selected];
  wire watched_first = first_q[selected];
  wire watched_output = output_q[selected];
  wire pending = launch_d[selected] !== launch_q[selected] && !$isunknown({launch_d[selected], launch_q[selected]});

  // EDGE RECORD
  real pin_change = -1;
  real second_change = -1;
  real clock_edges [$];
  real second_edges [$];
  int clock_count = 0;

  always @(watched_pin) pin_change = $realtime;
  always @(watched_second) second_change = $realtime;
  always @(posedge watched_clock) begin
    clock_edges.push_back($realtime);
    clock_count++;
  end
  always @(posedge watched_second_clock) second_edges.push_back($realtime);

  function automatic real nearest(real queue [$], real moment);
    real best = 1.0e9;
    foreach (queue[k]) if ($abs(queue[k] - moment) < $abs(best - moment)) best = queue[k];
    return best;
  endfunction

  // CHECKS
  int failures = 0;
  int events = 0;
  int placed = 0;

  task automatic fail(string message);
    failures++;
    $display("FAIL  %s", message);
  endtask

  function automatic bit outputs_unknown();
    return $isunknown({downstream, first_q, output_q, cfg_ready, rsp_valid, rsp_data, tx_out_valid});
  endfunction

  bit watching = 0;

  task automatic look_for_unknowns(string when);
    if (watching && outputs_unknown())
      fail($sformatf("unknown downstream of %s %s: registers %b, stages %b/%b, cfg_ready %b, rsp_valid %b",
                     chosen, when, downstream, first_q, output_q, cfg_ready, rsp_valid));
  endtask

  // CLOCK SLOTS
  // A slot is two periods long: clk rises at half a period and fb_clk at one
  // period, so inputs that change at the slot's start are half a period or
  // more from every edge, and each clock runs at half its rate.
  task automatic plain_slot(bit run_clk, bit run_fb);
    real start = $realtime;
    fork
      if (run_clk) begin
        #(period / 2) clk = 1;
        #(period / 2) clk = 0;
      end
      if (run_fb) begin
        #(period) fb_clk = 1;
        #(period / 2) fb_clk = 0;
      end
    join
    #(start + 2 * period - $realtime);
    look_for_unknowns("between events");
  endtask

  // EVENT PLACEMENT
  // The launching edge (or reset release) comes at one period into the slot.
  // The first event of each direction is a calibration: the capturing clock
  // comes half a period earlier, clear of the change, and the delay from the
  // launch to the pin and the capturing clock's insertion delay are read off.
  // Later events aim the capturing edge so that the pin changes early and
  // late inside the stage's setup-hold (or recovery-removal) window, trimmed
  // to 0.298 ns of the clock, and then once between the window's end and
  // 0.298 ns, where no check fires but the stage keeps its old value. Both
  // stages of a reset synchronizer take the release, on pins and clocks of
  // their own, so each stage gets its own three events there.
  real launch_delay [2] = '{-1, -1};   // by direction: fall, rise
  real insertion = -1;
  real second_delay = -1;
  real second_insertion = -1;
  int done [2] = '{0, 0};
  real aim_shift = 0;                  // moves every placed event, for the bad-input run

  function automatic real aim(bit rising, int shot, bit second);
    real early = second ? -second_recovery[selected] : -(rising ? setup_rise[selected] : setup_fall[selected]);
    real late = second ? second_removal[selected] : rising ? hold_rise[selected] : hold_fall[selected];
    real low = early > -AIM_NS ? early : -AIM_NS;
    real high = late < AIM_NS ? late : AIM_NS;
    if (shot == 2) return late < AIM_NS ? (late + AIM_NS) / 2 : (early - AIM_NS) / 2;
    if (low >= high) return late < -AIM_NS ? -AIM_NS : AIM_NS;
    return low + (shot == 0 ? 0.1 : 0.9) * (high - low);
  endfunction

  function automatic int wanted_events();
    return CALIBRATIONS + (is_reset[selected] ? 2 : 1) * PLACED;
  endfunction

  function automatic bit wanted(bit rising);
    return (rising || !releases_only[selected]) && done[rising] < wanted_events();
  endfunction

  function automatic bit finished();
    return done[1] >= wanted_events() && (releases_only[selected] || done[0] >= wanted_events());
  endfunction

  task automatic event_slot(bit launch_on_clk, bit rising);
    real start = $realtime;
    real launch_at = start + period;
    real capture_at;
    real distance;
    real second_distance;
    real target = 0;
    bit calibration = launch_delay[rising] < 0;
    bit new_value = rising;
    int shot = (done[rising] - CALIBRATIONS) % PLACED;
    bit second = is_reset[selected] && done[rising] - CALIBRATIONS >= PLACED;
    int edges_before;
    int settled_after = 0;
    string first_way;
    real early;
    real late;

    if (calibration) begin
      capture_at = launch_at - period / 2;
    end else begin
      target = aim(rising, shot, second) + aim_shift;
      if (second) capture_at = launch_at + second_delay - second_insertion - target;
      else capture_at = launch_at + launch_delay[rising] - insertion - target;
    end
    clock_edges.delete();
    second_edges.delete();
    pin_change = -1;
    second_change = -1;
    edges_before = clock_count;

    fork
      begin
        #(launch_at - start);
        if (is_reset[selected]) begin
          if (captured_by_clk[selected]) rst_n = 1;
          else fb_rst_n = 1;
        end else if (launch_on_clk) begin
          clk = 1;
          #(period / 2) clk = 0;
        end else begin
          fb_clk = 1;
          #(period / 2) fb_clk = 0;
        end
      end
      begin
        #(capture_at - start);
        if (captured_by_clk[selected]) begin
          clk = 1;
          #(period / 2) clk = 0;
        end else begin
          fb_clk = 1;
          #(period / 2) fb_clk = 0;
        end
      end
    join
    #(start + 3 * period - $realtime);

    events++;
    done[rising]++;
    if (pin_change < 0) begin
      fail($sformatf("%s: the %s event never reached the pin", chosen, rising ? "rising" : "falling"));
      return;
    end
    distance = pin_change - nearest(clock_edges, pin_change);
    if (is_reset[selected]) second_distance = second_change - nearest(second_edges, second_change);
    if (calibration) begin
      launch_delay[rising] = pin_change - launch_at;
      insertion = nearest(clock_edges, pin_change) - capture_at;
      $display("calibration  %s %s launch to pin %.3f ns, capture clock insertion %.3f ns, distance %.3f ns",
               chosen, rising ? "rising " : "falling", launch_delay[rising], insertion, distance);
      if (is_reset[selected]) begin
        second_delay = second_change - launch_at;
        second_insertion = nearest(second_edges, second_change) - capture_at;
        $display("calibration  %s second stage: launch to pin %.3f ns, capture clock insertion %.3f ns", chosen,
                 second_delay, second_insertion);
      end
    end else begin
      placed++;
      first_way = watched_first === new_value ? "took the new value" : watched_first === !new_value ?
                  "kept the old value" : "went unknown";
      early = second ? -second_recovery[selected] : -(rising ? setup_rise[selected] : setup_fall[selected]);
      late = second ? second_removal[selected] : rising ? hold_rise[selected] : hold_fall[selected];
      $display("event        %s %s %s stage at %.3f ns aimed %+.3f ns, achieved %+.3f ns (window %+.3f..%+.3f), first stage %s",
               chosen, rising ? "rising " : "falling", second ? "second" : "first", second ? second_change : pin_change,
               target, second ? second_distance : distance, early, late, first_way);
      if (is_reset[selected])
        $display("             %s %s stage's RESET_B at %+.3f ns from its clock", chosen,
                 second ? "first" : "second", second ? distance : second_distance);
      if ($abs(second ? second_distance : distance) > REACH_NS)
        fail($sformatf("%s: event %.3f ns from the clock, beyond %.1f ns", chosen, second ? second_distance : distance,
                       REACH_NS));
      if (watched_first !== new_value && watched_first !== !new_value)
        fail($sformatf("%s: first stage unknown after the event", chosen));
    end

    // SETTLING
    // The output must show the new value within the stated stages plus one
    // edges of the capturing clock, the event's edge counted. A calibration's
    // edge comes before its change, so its count starts after the slot.
    if (calibration) edges_before = clock_count;
    while (clock_count - edges_before < stages[selected] + 1) begin
      if (watched_output === new_value && settled_after == 0) settled_after = clock_count - edges_before;
      plain_slot(1, 1);
    end
    if (watched_output === new_value && settled_after == 0) settled_after = clock_count - edges_before;
    if (watched_output !== new_value)
      fail($sformatf("%s: output %b, not %b, %0d edges after the event", chosen, watched_output, new_value,
                     clock_count - edges_before));
    else if (!calibration)
      $display("             %s output at the new value after %0d of %0d allowed edges", chosen, settled_after,
               stages[selected] + 1);
    look_for_unknowns("after the event");
  endtask

  task automatic slot(bit run_clk = 1, bit run_fb = 1);
    bit launch_on_clk = !captured_by_clk[selected];
    if (!is_reset[selected] && pending && (launch_on_clk ? run_clk : run_fb) && wanted(launch_d[selected] === 1'b1))
      event_slot(launch_on_clk, launch_d[selected] === 1'b1);
    else
      plain_slot(run_clk, run_fb);
  endtask

  task automatic slots(int count, bit run_clk = 1, bit run_fb = 1);
    repeat (count) slot(run_clk, run_fb);
  endtask

  // STIMULUS
  task automatic command(logic [31:0] word);
    int waited = 0;
    while (cfg_ready !== 1'b1) begin
      slot();
      if (++waited > 64) begin
        fail("cfg_ready never rose");
        return;
      end
    end
    cfg_data = word;
    cfg_valid = 1;
    slot();
    cfg_valid = 0;
    cfg_data = '0;
  endtask

  task automatic release_reset(bit core);
    if (core) rst_n = 1;
    else fb_rst_n = 1;
    slots(8);
  endtask

  // Both clocks rest while an asserted reset spreads, because the kit's flops
  // check their data even while held in reset.
  task automatic assert_reset(bit core);
    if (core) rst_n = 0;
    else fb_rst_n = 0;
    #(2 * period);
    slots(4);
  endtask

  int rounds;

  initial begin
    if (!$value$plusargs("sync=%s", chosen)) begin
      $display("SYNC FAIL");
      $fatal(1, "no synchronizer given (+sync=NAME)");
    end
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("aim_shift_ns=%f", aim_shift));
    selected = SYNCHRONIZERS;
    foreach (names[k]) if (names[k] == chosen) selected = k;
    if (selected == SYNCHRONIZERS) begin
      $display("SYNC FAIL");
      $fatal(1, "unknown synchronizer %s", chosen);
    end
    $display("synchronizer %s, %0d stages, captured by %s, period %.3f ns", chosen, stages[selected],
             captured_by_clk[selected] ? "clk" : "fb_clk", period);

    #(period);
    slots(4);
    watching = 1;

    // SCENARIOS
    // The other domain's reset is released first, so that only the followed
    // synchronizer sees its event.
    case (selected)
      0, 1: begin
        release_reset(selected == 1);
        for (rounds = 0; rounds < 12 && !finished(); rounds++) begin
          event_slot(0, 1);
          slots(8);
          assert_reset(selected == 0);
        end
      end
      // reset seen by the other domain
      2, 3: begin
        release_reset(selected == 2 ? 0 : 1);
        for (rounds = 0; rounds < 8 && !finished(); rounds++) begin
          if (selected == 2) rst_n = 1;
          else fb_rst_n = 1;
          slots(8);
          assert_reset(selected == 2);
        end
      end
      4, 6, 7: begin
        release_reset(1);
        release_reset(0);
        // arm toggles, one a command
        if (selected == 4) begin
          for (rounds = 0; rounds < 12 && !finished(); rounds++) begin
            command(ARM_CAPTURE);
            slots(40);
          end
        // pointers, one feedback sample at a time
        end else begin
          command(ARM_CAPTURE);
          slots(40);
          for (rounds = 0; rounds < 24 && !finished(); rounds++) begin
            fb_valid = 1;
            slot();
            fb_valid = 0;
            slots(16);
          end
        end
      end
      // Overflow: clk rests while samples fill the FIFO, and the next
      // command's arm clears the flag again.
      5: begin
        release_reset(1);
        release_reset(0);
        for (rounds = 0; rounds < 8 && !finished(); rounds++) begin
          command(ARM_CAPTURE);
          slots(40);
          fb_valid = 1;
          slots(24, 0, 1);
          fb_valid = 0;
          slots(40);
        end
      end
    endcase

    if (!finished())
      fail($sformatf("%s: %0d falling and %0d rising events of the %0d wanted", chosen, done[0], done[1],
                     wanted_events()));
    $display("%s: %0d events, %0d placed, %0d failures", chosen, events, placed, failures);
    if (failures == 0) begin
      $display("SYNC PASS");
      $finish;
    end
    $display("SYNC FAIL");
    $fatal(1, "%0d failures", failures);
  end
endmodule
