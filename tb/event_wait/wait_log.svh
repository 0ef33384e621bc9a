  // EVENT WAIT LOG
  // Included into the class dpd_bench of a generated copy of the bench, on
  // the line of monitor_done, so that the copy keeps the bench's line numbers.
  // The counters cycle and fb_edge step with every trigger of monitor_done and
  // fb_edge_done, so a wait that sees fewer steps than it waits for has
  // returned on a trigger from before its start. With EVENT_WAIT_COUNTED the
  // waits follow the counters instead of the events, as a candidate repair,
  // and with EVENT_WAIT_OWN they are the bench's own cycles() and fb_edges().
  int wait_calls[int];                 // by line of the bench
  int wait_short[int];
  int wait_long[int];
  int wait_printed = 0;

  function void note_wait(string kind, int line, realtime start_ns, int seen, int expected);
    if (!wait_calls.exists(line)) begin
      wait_calls[line] = 0;
      wait_short[line] = 0;
      wait_long[line] = 0;
    end
    wait_calls[line]++;
    if (seen < expected)
      wait_short[line]++;
    if (seen > expected)
      wait_long[line]++;
    if (seen != expected && wait_printed < 100) begin
      wait_printed++;
      $display("EVENT_WAIT_MISS line=%0d kind=%s start_ns=%0.3f end_ns=%0.3f seen=%0d expected=%0d last_clk_ns=%0.3f",
               line, kind, start_ns, $realtime, seen, expected, clk_time_log[cycle & LOG_MASK]);
    end
  endfunction

  task cycles_at(int line, int count);
    int start_cycle;
    realtime start_ns;
    start_cycle = cycle;
    start_ns = $realtime;
`ifdef EVENT_WAIT_COUNTED
    wait (cycle >= start_cycle + count);
`elsif EVENT_WAIT_OWN
    cycles(count);
`else
    repeat (count) @(monitor_done);
`endif
    note_wait("cycles", line, start_ns, cycle - start_cycle, count);
  endtask

`ifdef EVENT_WAIT_OWN
  task fb_edges_at(int line, int count);
    int start_edge;
    realtime start_ns;
    start_edge = fb_edge;
    start_ns = $realtime;
`ifdef EVENT_WAIT_COUNTED
    wait (fb_edge >= start_edge + count);
`else
    fb_edges(count);
`endif
    note_wait("fb_edges", line, start_ns, fb_edge - start_edge, count);
  endtask
`else
  task monitor_done_at(int line);
    int start_cycle;
    realtime start_ns;
    start_cycle = cycle;
    start_ns = $realtime;
`ifdef EVENT_WAIT_COUNTED
    wait (cycle > start_cycle);
`else
    @(monitor_done);
`endif
    note_wait("monitor_done", line, start_ns, cycle - start_cycle, 1);
  endtask

  task fb_edge_done_at(int line);
    int start_edge;
    realtime start_ns;
    start_edge = fb_edge;
    start_ns = $realtime;
`ifdef EVENT_WAIT_COUNTED
    wait (fb_edge > start_edge);
`else
    @(fb_edge_done);
`endif
    note_wait("fb_edge_done", line, start_ns, fb_edge - start_edge, 1);
  endtask
`endif

  function void report_waits();
    foreach (wait_calls[line])
      $display("EVENT_WAIT_LINE line=%0d waits=%0d short=%0d long=%0d",
               line, wait_calls[line], wait_short[line], wait_long[line]);
  endfunction
