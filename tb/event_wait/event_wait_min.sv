// Named-event waits that start some time after a trigger, against the triggers they see.
`timescale 1ns/1ps

// The event lives in a class, as in the bench, and is triggered from a
// function called at every rising edge.
class edge_monitor;
  event done;

  function void edge_seen();
    -> done;
  endfunction

  task cycles(int number);
    repeat (number) @(done);
  endtask
endclass

module event_wait_min;
  localparam real PERIOD_NS = 10.0;
  localparam int ROUNDS = 3;

  logic clk = 0;
  int count = 0;                       // rising edges, one trigger of every event each
  int fall_count = 0;                  // falling edges

  // Every case waits on its own event, because the first waiter on an event
  // can change what a later one sees.
  event zero_done, fraction_done, period_done, edge_done, late_done, repeat_done, other_done;
  edge_monitor zero_monitor = new();
  edge_monitor fraction_monitor = new();
  edge_monitor period_monitor = new();
  edge_monitor posedge_monitor = new();
  edge_monitor late_monitor = new();
  edge_monitor repeat_monitor = new();
  edge_monitor other_monitor = new();
  edge_monitor half_monitor = new();   // triggered at falling edges

  // CLOCK AND TRIGGERS
  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    count = count + 1;
    -> zero_done;
    -> fraction_done;
    -> period_done;
    -> edge_done;
    -> late_done;
    -> repeat_done;
    -> other_done;
    zero_monitor.edge_seen();
    fraction_monitor.edge_seen();
    period_monitor.edge_seen();
    posedge_monitor.edge_seen();
    late_monitor.edge_seen();
    repeat_monitor.edge_seen();
    other_monitor.edge_seen();
  end

  always @(negedge clk) begin
    fall_count = fall_count + 1;
    half_monitor.edge_seen();
  end

  // A wait is correct when it ends on exactly the triggers that follow its
  // start: seen = end_count - start_count must equal expected.
  function void report(string name, realtime start_ns, int start_count, int expected);
    $display("EVENT_WAIT case=%s start_ns=%0.3f start_count=%0d end_ns=%0.3f end_count=%0d seen=%0d expected=%0d",
             name, start_ns, start_count, $realtime, count, count - start_count, expected);
  endfunction

  function void report_fall(string name, realtime start_ns, int start_count, int expected);
    $display("EVENT_WAIT case=%s start_ns=%0.3f start_count=%0d end_ns=%0.3f end_count=%0d seen=%0d expected=%0d",
             name, start_ns, start_count, $realtime, fall_count, fall_count - start_count, expected);
  endfunction

  // MODULE EVENTS
  initial begin : module_zero
    realtime start_ns;
    int start_count;
    @(zero_done);
    repeat (ROUNDS) begin
      #0;
      start_ns = $realtime;
      start_count = count;
      @(zero_done);
      report("module_zero", start_ns, start_count, 1);
    end
  end

  initial begin : module_fraction
    realtime start_ns;
    int start_count;
    repeat (ROUNDS) begin
      #(PERIOD_NS * 1.3);
      start_ns = $realtime;
      start_count = count;
      @(fraction_done);
      report("module_fraction", start_ns, start_count, 1);
    end
  end

  // Resumes in the slot of an edge, where the order against the trigger is
  // free: either edge is allowed as long as exactly one trigger is seen.
  initial begin : module_period
    realtime start_ns;
    int start_count;
    @(period_done);
    repeat (ROUNDS) begin
      #(PERIOD_NS);
      start_ns = $realtime;
      start_count = count;
      @(period_done);
      report("module_period", start_ns, start_count, 1);
    end
  end

  initial begin : module_posedge
    realtime start_ns;
    int start_count;
    repeat (ROUNDS) begin
      @(posedge clk);
      start_ns = $realtime;
      start_count = count;
      @(edge_done);
      report("module_posedge", start_ns, start_count, 1);
    end
  end

  initial begin : module_late
    realtime start_ns;
    int start_count;
    repeat (ROUNDS) begin
      #(PERIOD_NS * 3.4);
      start_ns = $realtime;
      start_count = count;
      @(late_done);
      report("module_late", start_ns, start_count, 1);
    end
  end

  initial begin : module_repeat
    realtime start_ns;
    int start_count;
    repeat (ROUNDS) begin
      #(PERIOD_NS * 1.3);
      start_ns = $realtime;
      start_count = count;
      repeat (3) @(repeat_done);
      report("module_repeat3", start_ns, start_count, 3);
    end
  end

  initial begin : module_other
    realtime start_ns;
    int start_count;
    repeat (ROUNDS) begin
      #(PERIOD_NS * 2.0);
      @(negedge clk);
      start_ns = $realtime;
      start_count = count;
      @(other_done);
      report("module_other_event", start_ns, start_count, 1);
    end
  end

  // CLASS EVENTS
  initial begin : class_zero
    realtime start_ns;
    int start_count;
    zero_monitor.cycles(1);
    repeat (ROUNDS) begin
      #0;
      start_ns = $realtime;
      start_count = count;
      zero_monitor.cycles(1);
      report("class_zero", start_ns, start_count, 1);
    end
  end

  initial begin : class_fraction
    realtime start_ns;
    int start_count;
    repeat (ROUNDS) begin
      #(PERIOD_NS * 1.3);
      start_ns = $realtime;
      start_count = count;
      fraction_monitor.cycles(1);
      report("class_fraction", start_ns, start_count, 1);
    end
  end

  initial begin : class_period
    realtime start_ns;
    int start_count;
    period_monitor.cycles(1);
    repeat (ROUNDS) begin
      #(PERIOD_NS);
      start_ns = $realtime;
      start_count = count;
      period_monitor.cycles(1);
      report("class_period", start_ns, start_count, 1);
    end
  end

  initial begin : class_posedge
    realtime start_ns;
    int start_count;
    repeat (ROUNDS) begin
      @(posedge clk);
      start_ns = $realtime;
      start_count = count;
      posedge_monitor.cycles(1);
      report("class_posedge", start_ns, start_count, 1);
    end
  end

  initial begin : class_late
    realtime start_ns;
    int start_count;
    repeat (ROUNDS) begin
      #(PERIOD_NS * 3.4);
      start_ns = $realtime;
      start_count = count;
      late_monitor.cycles(1);
      report("class_late", start_ns, start_count, 1);
    end
  end

  initial begin : class_repeat
    realtime start_ns;
    int start_count;
    repeat (ROUNDS) begin
      #(PERIOD_NS * 1.3);
      start_ns = $realtime;
      start_count = count;
      repeat_monitor.cycles(3);
      report("class_repeat3", start_ns, start_count, 3);
    end
  end

  // The falling-edge event is waited on through the handle, as the bench's
  // reset driver does, and then the rising-edge one at once inside the
  // class, as the bench's sweep goes from one event to the other.
  initial begin : class_other
    realtime start_ns;
    int start_count;
    repeat (ROUNDS) begin
      #(PERIOD_NS * 2.3);
      start_ns = $realtime;
      start_count = fall_count;
      @(half_monitor.done);
      report_fall("handle_fraction", start_ns, start_count, 1);
      start_ns = $realtime;
      start_count = count;
      other_monitor.cycles(1);
      report("class_after_other_event", start_ns, start_count, 1);
    end
  end

  initial begin
    #(PERIOD_NS * 20 * ROUNDS);
    $display("EVENT_WAIT end");
    $finish;
  end
endmodule
