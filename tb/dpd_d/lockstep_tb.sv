// Lockstep of revision D's RTL against revision C's, compared at every output port.
`timescale 1ns/1ps

`ifndef LOCKSTEP_DESIGN
`define LOCKSTEP_DESIGN dpd
`endif
`ifndef LOCKSTEP_REFERENCE
`define LOCKSTEP_REFERENCE rev_c_dpd
`endif

class lockstep_command;
  bit [31:0] header;
  bit [3:0]  opcode;
  int        header_edge = -1;
  int        response_edge = -1;
  int        status = -1;
  int        count = 0;
  bit [31:0] data[$];
  bit        done;
  bit        lost;
endclass

class lockstep_word;
  bit [31:0]       word;
  bit              first;
  lockstep_command command;
endclass

module dpd_d_lockstep_tb;

  localparam int NUM_TERMS = 4;
  localparam int TABLE_ENTRIES = 256 * NUM_TERMS;
  localparam int CAPTURE_SAMPLES = 2048;
  localparam longint PERIOD_PS = 8695;
  localparam longint RISE_PS = 4347;             // clk rises this far into each period
  localparam int RESET_EDGES = 10;                // at least 8 edges of each clock

  localparam bit [3:0] WRITE_TABLE = 4'h1;
  localparam bit [3:0] SWAP = 4'h2;
  localparam bit [3:0] ARM_CAPTURE = 4'h3;
  localparam bit [3:0] READ_CAPTURE = 4'h4;
  localparam bit [3:0] READ_STATUS = 4'h5;

  localparam int IDLE = 0;
  localparam int FILLING = 1;
  localparam int DONE = 2;
  localparam int ABORTED = 3;

  // PINS
  logic        clk = 1'b0;
  logic        fb_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        fb_rst_n = 1'b1;
  logic [15:0] tx_in_i = '0;
  logic [15:0] tx_in_q = '0;
  logic        tx_in_valid = 1'b0;
  logic [15:0] fb_i = '0;
  logic [15:0] fb_q = '0;
  logic        fb_valid = 1'b0;
  logic [31:0] cfg_data = '0;
  logic        cfg_valid = 1'b0;
  logic        rsp_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;

  logic [15:0] d_tx_out_i;
  logic [15:0] d_tx_out_q;
  logic        d_tx_out_valid;
  logic        d_cfg_ready;
  logic [31:0] d_rsp_data;
  logic        d_rsp_valid;
  logic [8:0]  d_scan_out;

  logic [15:0] c_tx_out_i;
  logic [15:0] c_tx_out_q;
  logic        c_tx_out_valid;
  logic        c_cfg_ready;
  logic [31:0] c_rsp_data;
  logic        c_rsp_valid;
  logic [8:0]  c_scan_out;

  // DESIGNS
  `LOCKSTEP_DESIGN #(.NUM_TERMS(NUM_TERMS)) u_d (
    .clk         (clk),
    .rst_n       (rst_n),
    .fb_clk      (fb_clk),
    .fb_rst_n    (fb_rst_n),
    .tx_in_i     (tx_in_i),
    .tx_in_q     (tx_in_q),
    .tx_in_valid (tx_in_valid),
    .tx_out_i    (d_tx_out_i),
    .tx_out_q    (d_tx_out_q),
    .tx_out_valid(d_tx_out_valid),
    .fb_i        (fb_i),
    .fb_q        (fb_q),
    .fb_valid    (fb_valid),
    .cfg_data    (cfg_data),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (d_cfg_ready),
    .rsp_data    (d_rsp_data),
    .rsp_valid   (d_rsp_valid),
    .rsp_ready   (rsp_ready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (d_scan_out)
  );

  `LOCKSTEP_REFERENCE #(.NUM_TERMS(NUM_TERMS)) u_c (
    .clk         (clk),
    .rst_n       (rst_n),
    .fb_clk      (fb_clk),
    .fb_rst_n    (fb_rst_n),
    .tx_in_i     (tx_in_i),
    .tx_in_q     (tx_in_q),
    .tx_in_valid (tx_in_valid),
    .tx_out_i    (c_tx_out_i),
    .tx_out_q    (c_tx_out_q),
    .tx_out_valid(c_tx_out_valid),
    .fb_i        (fb_i),
    .fb_q        (fb_q),
    .fb_valid    (fb_valid),
    .cfg_data    (cfg_data),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (c_cfg_ready),
    .rsp_data    (c_rsp_data),
    .rsp_valid   (c_rsp_valid),
    .rsp_ready   (rsp_ready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (c_scan_out)
  );

  // CYCLES
  int cycle = 0;
  int fb_edge = 0;

  // STATUS WORDS
  typedef struct {
    bit        valid;
    bit        bank;
    bit        bypass;
    int        out_state;
    int        fb_state;
    bit        overflow;
    bit        saturation;
    bit        fb_in_reset;
    bit        mode;
    int        out_count;
    int        fb_count;
    bit [31:0] start_count;
  } status_t;

  // CLOCKS
  // The feedback clock drifts by fb_ppm and may run faster or stop. Its edges
  // are kept 60 ps away from every clk edge, because a coincident edge
  // would let the two copies order a crossing differently.
  real    fb_ppm = 0.0;
  real    fb_speed = 1.0;
  real    fb_phase_ps = 0.0;
  bit     fb_stopped = 0;
  bit     clocks_go = 0;
  longint fb_last_edge_ps = -1_000_000;
  longint fb_next_edge_ps = -1_000_000;

  // $realtime is copied first: Verilator 5.046 truncates it to whole
  // nanoseconds when it is scaled inside the return expression.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic bit near_clk_edge(longint time_ps, longint margin_ps);
    longint phase;
    phase = time_ps % PERIOD_PS;
    return phase < margin_ps || phase > PERIOD_PS - margin_ps
        || (phase > RISE_PS - margin_ps && phase < RISE_PS + margin_ps);
  endfunction

  function automatic bit near_time(longint time_ps, longint other_ps, longint margin_ps);
    return time_ps > other_ps - margin_ps && time_ps < other_ps + margin_ps;
  endfunction

  initial begin : core_clock
    forever begin
      #(RISE_PS / 1000.0) clk = 1'b1;
      #((PERIOD_PS - RISE_PS) / 1000.0) clk = 1'b0;
    end
  end

  initial begin : feedback_clock
    real    edge_time;
    longint edge_ps;
    wait (clocks_go);
    edge_time = real'(now_ps()) + fb_phase_ps;
    forever begin
      if (fb_stopped && !fb_clk) begin
        wait (!fb_stopped);
        edge_time = real'(now_ps());
      end
      edge_time = edge_time + 0.5 * real'(PERIOD_PS) * (1.0 - fb_ppm * 1.0e-6) / fb_speed;
      edge_ps = longint'(edge_time);
      if (edge_ps <= now_ps())
        edge_ps = now_ps() + 1;
      while (near_clk_edge(edge_ps, 60))
        edge_ps = edge_ps + 40;
      fb_next_edge_ps = edge_ps;
      #((edge_ps - now_ps()) / 1000.0);
      fb_clk = !fb_clk;
      fb_last_edge_ps = edge_ps;
    end
  end

  class lockstep_bench;

    // RUN STATE
    string       test_name = "random";
    bit          trace = 0;
    int unsigned seed = 1;
    bit          mismatch = 0;
    bit          finished = 0;
    int          bench_errors = 0;
    int          hits[string];
    int          needed[string];

    function void hit(string name, int count = 1);
      if (hits.exists(name))
        hits[name] += count;
      else
        hits[name] = count;
    endfunction

    function int hits_of(string name);
      return hits.exists(name) ? hits[name] : 0;
    endfunction

    function void need(string name, int count);
      needed[name] = count;
    endfunction

    function void bench_error(string message);
      bench_errors++;
      if (bench_errors <= 10)
        $display("BENCH ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    endfunction

    task finish_run();
      int missed;
      if (finished)
        return;
      finished = 1;
      missed = 0;
      $display("SUMMARY test=%s seed=%0d cycles=%0d fb_edges=%0d", test_name, seed, cycle, fb_edge);
      foreach (needed[name]) begin
        $display("COVER %s %0d of %0d%s", name, hits_of(name), needed[name],
                 hits_of(name) < needed[name] ? " MISSED" : "");
        if (hits_of(name) < needed[name])
          missed++;
      end
      foreach (hits[name])
        if (!needed.exists(name))
          $display("COUNT %s %0d", name, hits[name]);
      if (mismatch)
        $fatal(1, "LOCKSTEP FAIL: D differs from C");
      else if (bench_errors > 0)
        $fatal(1, "LOCKSTEP FAIL: %0d bench errors", bench_errors);
      else if (missed > 0)
        $fatal(1, "LOCKSTEP FAIL: %0d cases not reached", missed);
      $display("LOCKSTEP PASS");
      $finish;
    endtask

    // LOCKSTEP COMPARE
    // Outputs change only at a rising edge of clk or at a reset, so they are
    // compared in the middle of every cycle and just after every reset edge.
    function void compare_port(string port, logic [31:0] d_value, logic [31:0] c_value);
      if (d_value !== c_value) begin
        $display("LOCKSTEP MISMATCH at %0.3f ns, cycle %0d, port %s: D %0h, C %0h",
                 $realtime, cycle, port, d_value, c_value);
        mismatch = 1;
      end
    endfunction

    task compare_ports();
      if (mismatch || finished)
        return;
      compare_port("tx_out_i", 32'(d_tx_out_i), 32'(c_tx_out_i));
      compare_port("tx_out_q", 32'(d_tx_out_q), 32'(c_tx_out_q));
      compare_port("tx_out_valid", 32'(d_tx_out_valid), 32'(c_tx_out_valid));
      compare_port("cfg_ready", 32'(d_cfg_ready), 32'(c_cfg_ready));
      compare_port("rsp_data", d_rsp_data, c_rsp_data);
      compare_port("rsp_valid", 32'(d_rsp_valid), 32'(c_rsp_valid));
      compare_port("scan_out", 32'(d_scan_out), 32'(c_scan_out));
      if (mismatch)
        finish_run();
      hit("compared");
    endtask

    // RANDOM STREAMS
    // Each process draws from its own stream, so that both simulators see the
    // same stimulus whatever order they run the processes of one time step in.
    bit [31:0] random_test;
    bit [31:0] random_core;
    bit [31:0] random_fb;
    bit [31:0] random_clock;

    function bit [31:0] draw(inout bit [31:0] state);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int pick(inout bit [31:0] state, input int low, input int high);
      return low + int'(draw(state) % 32'(high - low + 1));
    endfunction

    function bit chance(inout bit [31:0] state, input int percent);
      return pick(state, 0, 99) < percent;
    endfunction

    function bit [31:0] seed_stream(int unsigned value, int stream);
      bit [31:0] state;
      state = 32'(value) * 32'h9e37_79b9 + 32'(stream) * 32'h85eb_ca6b + 32'h1234_5677;
      repeat (8)
        void'(draw(state));
      return state == 0 ? 32'h1 : state;
    endfunction

    // STIMULUS SETTINGS
    localparam int STYLE_SMALL = 0;
    localparam int STYLE_FULL = 1;
    localparam int STYLE_CORNERS = 2;
    localparam int STYLE_MIXED = 3;
    localparam int STYLE_ZERO = 4;

    localparam int FB_ALWAYS = 0;
    localparam int FB_PERCENT = 1;
    localparam int FB_STRETCHES = 2;

    localparam int GAINS_GENTLE = 0;
    localparam int GAINS_RANDOM = 1;
    localparam int GAINS_TOP = 2;
    localparam int GAINS_EXTREME = 3;

    int stream_style = STYLE_MIXED;
    int stream_valid_percent = 90;
    int big_start = -1;                             // cycles of large samples that reach the top entries
    int big_length = 0;
    int cfg_gap_percent = 0;
    int rsp_ready_percent = 100;
    int rsp_stall_percent = 0;
    int rsp_stall_max = 1;
    int rsp_hold_left = 0;
    int fb_mode = FB_ALWAYS;
    int fb_valid_percent = 100;
    int fb_high_max = 40;
    int fb_low_max = 100;
    bit fb_level = 1'b1;
    int fb_stretch_left = 0;
    int fb_low_run = 0;

    // PACKET BOOKKEEPING
    lockstep_word    cfg_queue[$];
    lockstep_command expected[$];
    lockstep_command answering;
    int              words_left = 0;
    bit              presenting = 0;
    bit              taken_log[64];

    logic [15:0] next_tx_i;
    logic [15:0] next_tx_q;
    logic        next_tx_valid;
    logic [31:0] next_cfg_data;
    logic        next_cfg_valid;
    logic        next_rsp_ready;
    logic [8:0]  next_scan_in;
    logic [15:0] next_fb_i;
    logic [15:0] next_fb_q;
    logic        next_fb_valid;

    // RESPONSES
    function status_t decode_status(lockstep_command command);
      status_t status;
      status.valid = command.done && command.status == 0 && command.data.size() == 3;
      if (!status.valid)
        return status;
      status.bank = command.data[0][0];
      status.bypass = command.data[0][1];
      status.out_state = int'(command.data[0][3:2]);
      status.fb_state = int'(command.data[0][5:4]);
      status.overflow = command.data[0][6];
      status.saturation = command.data[0][7];
      status.fb_in_reset = command.data[0][8];
      status.mode = command.data[0][9];
      status.out_count = int'(command.data[1][11:0]);
      status.fb_count = int'(command.data[1][27:16]);
      status.start_count = command.data[2];
      return status;
    endfunction

    // Counters that any response can advance.
    function void close_command(lockstep_command command);
      status_t status;
      int      start;
      int      count;
      command.done = 1;
      case (command.opcode)
        WRITE_TABLE: begin
          if (command.status == 0 && command.header[10:0] == 11'(TABLE_ENTRIES))
            hit("full_reload");
          if (command.status == 2)
            hit("write_out_of_range");
        end
        SWAP: hit("swap");
        ARM_CAPTURE: begin
          if (command.status == 0)
            hit("arm");
          if (command.status == 4)
            hit("arm_in_fb_reset");
        end
        READ_CAPTURE: begin
          start = int'(command.header[26:16]);
          count = int'(command.header[11:0]);
          if (command.status == 0) begin
            hit(command.header[27] ? "read_feedback" : "read_output");
            hit(start % 2 == 1 ? "read_start_odd" : "read_start_even");
            hit((start + count) % 2 == 1 ? "read_end_odd" : "read_end_even");
            if (count == 1)
              hit("read_one_sample");
            if (start == 0)
              hit("read_from_first");
            if (start + count == CAPTURE_SAMPLES)
              hit("read_to_last");
            if (start < CAPTURE_SAMPLES / 2 && start + count > CAPTURE_SAMPLES / 2)
              hit("read_across_memories");
            if (count == CAPTURE_SAMPLES)
              hit("read_whole_buffer");
            hit("samples_read", count);
          end
          if (command.status == 2)
            hit("read_out_of_range");
          if (command.status == 3)
            hit("read_not_ready");
        end
        READ_STATUS: begin
          status = decode_status(command);
          if (status.valid) begin
            hit("status_read");
            if (status.overflow)
              hit("overflow_seen");
            if (status.saturation)
              hit("saturation_seen");
            if (status.fb_state == ABORTED)
              hit("aborted_seen");
          end
        end
        default: if (command.status == 1) hit("unknown_opcode");
      endcase
    endfunction

    function void take_response(logic [31:0] word);
      if (words_left == 0) begin
        if (expected.size() == 0) begin
          bench_error($sformatf("response header %h without a command", word));
          return;
        end
        answering = expected.pop_front();
        if (word[31:28] != answering.opcode)
          bench_error($sformatf("response header %h to command %h", word, answering.header));
        answering.status = int'(word[27:24]);
        answering.count = int'(word[11:0]);
        answering.response_edge = cycle;
        words_left = answering.count;
        if (words_left == 0)
          close_command(answering);
      end else begin
        answering.data.push_back(word);
        words_left--;
        if (words_left == 0)
          close_command(answering);
      end
    endfunction

    // CORE-DOMAIN MONITOR AND DRIVERS
    function void plan_cfg();
      if (!rst_n) begin
        next_cfg_valid = chance(random_core, 30);
        next_cfg_data = draw(random_core);
        presenting = 0;
      end else if (!presenting) begin
        if (cfg_queue.size() > 0 && !chance(random_core, cfg_gap_percent)) begin
          next_cfg_valid = 1'b1;
          next_cfg_data = cfg_queue[0].word;
          presenting = 1;
        end else begin
          if (cfg_queue.size() > 0)
            hit("cfg_gap");
          next_cfg_valid = 1'b0;
          next_cfg_data = draw(random_core);
        end
      end
    endfunction

    function void plan_rsp_ready();
      if (rsp_hold_left > 0) begin
        rsp_hold_left--;
        next_rsp_ready = 1'b0;
      end else if (rsp_stall_percent > 0 && chance(random_core, rsp_stall_percent)) begin
        rsp_hold_left = pick(random_core, 1, rsp_stall_max);
        next_rsp_ready = 1'b0;
      end else begin
        next_rsp_ready = chance(random_core, rsp_ready_percent);
      end
    endfunction

    function int corner_value();
      case (pick(random_core, 0, 5))
        0: return 32767;
        1: return -32768;
        2: return -32767;
        3: return 0;
        4: return -1;
        default: return 1;
      endcase
    endfunction

    function void plan_sample();
      bit valid;
      int value_i;
      int value_q;
      valid = chance(random_core, stream_valid_percent);
      value_i = int'(draw(random_core) & 32'hffff);
      value_q = int'(draw(random_core) & 32'hffff);
      if (cycle >= big_start && cycle < big_start + big_length) begin
        valid = 1'b1;
        value_i = pick(random_core, 26000, 32767);
        value_q = pick(random_core, -8000, 8000);
        if (chance(random_core, 50))
          value_i = -value_i;
      end else if (valid) begin
        case (stream_style)
          STYLE_SMALL: begin
            value_i = pick(random_core, -4000, 4000);
            value_q = pick(random_core, -4000, 4000);
          end
          STYLE_CORNERS: begin
            value_i = corner_value();
            value_q = corner_value();
          end
          STYLE_MIXED: begin
            if (chance(random_core, 75)) begin
              value_i = pick(random_core, -4000, 4000);
              value_q = pick(random_core, -4000, 4000);
            end
          end
          STYLE_ZERO: begin
            value_i = 0;
            value_q = 0;
          end
          default: begin
          end
        endcase
      end
      next_tx_valid = valid;
      next_tx_i = 16'(value_i);
      next_tx_q = 16'(value_q);
    endfunction

    function void core_edge();
      lockstep_word item;
      cycle++;
      taken_log[cycle % 64] = rst_n && tx_in_valid;
      if (rst_n === 1'b1) begin
        if (c_rsp_valid === 1'b1 && rsp_ready)
          take_response(c_rsp_data);
        if (c_rsp_valid === 1'b1 && !rsp_ready) begin
          hit("rsp_held");
          if (words_left > 0 && answering.opcode == READ_CAPTURE)
            hit("read_held");
        end
        if (cfg_valid && c_cfg_ready === 1'b1) begin
          if (!presenting) begin
            bench_error($sformatf("a word that was not offered was taken: %h", cfg_data));
          end else begin
            item = cfg_queue.pop_front();
            if (item.first)
              item.command.header_edge = cycle;
            presenting = 0;
          end
        end else if (cfg_valid && presenting) begin
          hit("cfg_stalled");
        end
      end
      plan_cfg();
      plan_rsp_ready();
      plan_sample();
      next_scan_in = 9'(draw(random_core));
    endfunction

    // Commands in flight are lost at rst_n, and the words not yet taken with them.
    function void core_reset_asserted();
      foreach (expected[k])
        expected[k].lost = 1;
      if (words_left > 0)
        answering.lost = 1;
      foreach (cfg_queue[k])
        cfg_queue[k].command.lost = 1;
      expected.delete();
      cfg_queue.delete();
      words_left = 0;
      presenting = 0;
    endfunction

    // FEEDBACK DRIVER
    function void feedback_edge();
      bit valid;
      fb_edge++;
      case (fb_mode)
        FB_ALWAYS: valid = 1'b1;
        FB_PERCENT: valid = chance(random_fb, fb_valid_percent);
        default: begin
          if (fb_stretch_left == 0) begin
            fb_level = !fb_level;
            fb_stretch_left = fb_level ? pick(random_fb, 1, fb_high_max) : pick(random_fb, 1, fb_low_max);
          end
          fb_stretch_left--;
          valid = fb_level;
        end
      endcase
      if (valid) begin
        if (fb_low_run >= 16)
          hit("fb_gap");
        fb_low_run = 0;
      end else begin
        fb_low_run++;
      end
      next_fb_valid = valid;
      next_fb_i = 16'(draw(random_fb));
      next_fb_q = 16'(draw(random_fb));
    endfunction

    // PACKET TASKS
    // A level wait on the cycle count, because Verilator 5.046 lets a process
    // that waits on a named event after a delay catch the event's earlier
    // trigger again.
    task cycles(int count);
      int target;
      target = cycle + count;
      wait (cycle >= target);
    endtask

    task issue(bit [31:0] words[$], output lockstep_command command);
      lockstep_word item;
      command = new();
      command.header = words[0];
      command.opcode = words[0][31:28];
      if (trace)
        $display("TRACE cycle %0d issue %h, %0d words", cycle, words[0], words.size());
      expected.push_back(command);
      foreach (words[k]) begin
        item = new();
        item.word = words[k];
        item.first = k == 0;
        item.command = command;
        cfg_queue.push_back(item);
      end
    endtask

    task wait_done(lockstep_command command, int limit = 40000);
      int waited;
      waited = 0;
      while (!command.done && !command.lost) begin
        cycles(1);
        waited++;
        if (waited > limit) begin
          bench_error($sformatf("no response to command %h within %0d cycles", command.header, limit));
          finish_run();
        end
      end
    endtask

    task send(bit [31:0] words[$], output lockstep_command command);
      issue(words, command);
      wait_done(command);
    endtask

    task wait_idle(int limit = 40000);
      int waited;
      waited = 0;
      while (expected.size() > 0 || cfg_queue.size() > 0 || words_left > 0) begin
        cycles(1);
        waited++;
        if (waited > limit) begin
          bench_error("the packet interface did not drain");
          finish_run();
        end
      end
    endtask

    function bit [31:0] junk();
      return draw(random_test);
    endfunction

    function bit [31:0] write_header(int table_number, int start, int count);
      bit [31:0] header;
      header = junk() & 32'h0100_f800;
      header[31:28] = WRITE_TABLE;
      header[27:25] = 3'(table_number);
      header[23:16] = 8'(start);
      header[10:0] = 11'(count);
      return header;
    endfunction

    function bit [31:0] swap_header(bit enter_bypass, bit truncate);
      bit [31:0] header;
      header = junk();
      header[31:28] = SWAP;
      header[1] = enter_bypass;
      header[0] = truncate;
      return header;
    endfunction

    function bit [31:0] read_header(int buffer, int start, int count);
      bit [31:0] header;
      header = junk() & 32'h0000_f000;
      header[31:28] = READ_CAPTURE;
      header[27] = 1'(buffer);
      header[26:16] = 11'(start);
      header[11:0] = 12'(count);
      return header;
    endfunction

    function bit [31:0] plain_header(bit [3:0] opcode);
      bit [31:0] header;
      header = junk();
      header[31:28] = opcode;
      return header;
    endfunction

    function bit [31:0] gain_word(int flat, int style);
      int table_number;
      int entry;
      int gain_i;
      int gain_q;
      table_number = flat / 256;
      entry = flat % 256;
      gain_i = (table_number == 0) ? 4096 + pick(random_test, -400, 400) : pick(random_test, -500, 500);
      gain_q = pick(random_test, -500, 500);
      case (style)
        GAINS_RANDOM: begin
          gain_i = pick(random_test, -8192, 8191);
          gain_q = pick(random_test, -8192, 8191);
        end
        GAINS_TOP: begin
          if (entry >= 192) begin
            gain_i = pick(random_test, 6000, 8191);
            gain_q = pick(random_test, -2000, 2000);
          end
        end
        GAINS_EXTREME: begin
          gain_i = chance(random_test, 50) ? 8191 : -8192;
          gain_q = chance(random_test, 50) ? 8191 : -8192;
        end
        default: begin
        end
      endcase
      return {4'(junk()), 14'(gain_q), 14'(gain_i)};
    endfunction

    task issue_write(int table_number, int start, int count, int style, output lockstep_command command);
      bit [31:0] words[$];
      words.push_back(write_header(table_number, start, count));
      for (int k = 0; k < count; k++)
        words.push_back(gain_word((table_number * 256 + start + k) % TABLE_ENTRIES, style));
      issue(words, command);
    endtask

    task reload_tables(int style);
      lockstep_command command;
      issue_write(0, 0, TABLE_ENTRIES, style, command);
      wait_done(command);
    endtask

    task issue_swap(bit enter_bypass, bit truncate, output lockstep_command command);
      bit [31:0] words[$];
      words.push_back(swap_header(enter_bypass, truncate));
      issue(words, command);
    endtask

    task swap(bit enter_bypass, bit truncate);
      lockstep_command command;
      issue_swap(enter_bypass, truncate, command);
      wait_done(command);
    endtask

    task issue_arm(output lockstep_command command);
      bit [31:0] words[$];
      words.push_back(plain_header(ARM_CAPTURE));
      issue(words, command);
    endtask

    task arm(output lockstep_command command);
      issue_arm(command);
      wait_done(command);
    endtask

    task issue_read(int buffer, int start, int count, output lockstep_command command);
      bit [31:0] words[$];
      words.push_back(read_header(buffer, start, count));
      issue(words, command);
    endtask

    task read_capture(int buffer, int start, int count, output lockstep_command command);
      issue_read(buffer, start, count, command);
      wait_done(command);
    endtask

    task read_status(output status_t status);
      lockstep_command command;
      bit [31:0] words[$];
      words.push_back(plain_header(READ_STATUS));
      send(words, command);
      status = decode_status(command);
    endtask

    // Polls the status until both buffers are in the states asked for (-1 for
    // any state), or until the limit.
    task wait_states(int out_want, int fb_want, int limit, output status_t status);
      int first;
      first = cycle;
      forever begin
        read_status(status);
        if (status.valid && (out_want < 0 || status.out_state == out_want)
            && (fb_want < 0 || status.fb_state == fb_want))
          return;
        if (cycle - first > limit) begin
          hit("wait_states_timeout");
          return;
        end
        cycles(pick(random_test, 60, 250));
      end
    endtask

    // Start and count of a read, by kind: 0 odd start, 1 even start ending
    // mid-pair, 2 one sample, 3 the whole buffer, 4 from sample 0 or 1, 5 up
    // to the last sample, 6 across the two memories of a buffer (1,024
    // samples each), otherwise anywhere.
    task read_range(int kind, int longest, output int start, output int count);
      count = pick(random_test, 1, longest);
      case (kind)
        0: start = 2 * pick(random_test, 0, 1000) + 1;
        1: begin
          start = 2 * pick(random_test, 0, 1000);
          count = 2 * pick(random_test, 0, longest / 2) + 1;
        end
        2: begin
          start = pick(random_test, 0, CAPTURE_SAMPLES - 1);
          count = 1;
        end
        3: begin
          start = 0;
          count = CAPTURE_SAMPLES;
        end
        4: start = pick(random_test, 0, 1);
        5: start = CAPTURE_SAMPLES - count;
        6: start = pick(random_test, 1019, 1023);
        default: start = pick(random_test, 0, CAPTURE_SAMPLES - 1);
      endcase
      if (start < 0)
        start = 0;
      if (kind == 6 && count < 8)
        count = 8;
      if (start + count > CAPTURE_SAMPLES)
        count = CAPTURE_SAMPLES - start;
    endtask

    task read_some(int buffer, int kind, int longest, output lockstep_command command);
      int start;
      int count;
      read_range(kind, longest, start, count);
      read_capture(buffer, start, count, command);
    endtask

    // READ_CAPTURE of the last sample, sent back to back until the buffer is
    // done, so that the first read meets the buffer within a few cycles of
    // its last write.
    task read_at_done(int buffer);
      lockstep_command reads[$];
      lockstep_command command;
      int first;
      int refused;
      first = cycle;
      refused = -1000;
      forever begin
        while (reads.size() < 3) begin
          issue_read(buffer, CAPTURE_SAMPLES - 1 - pick(random_test, 0, 1), 1, command);
          reads.push_back(command);
        end
        command = reads.pop_front();
        wait_done(command);
        if (command.status == 0 || cycle - first > 40000)
          break;
        refused = command.response_edge;
      end
      foreach (reads[k])
        wait_done(reads[k]);
      if (command.status == 0 && command.response_edge - refused < 12)
        hit(buffer == 0 ? "read_at_done_output" : "read_at_done_feedback");
    endtask

    // One pair of samples read half by half from both buffers in turn, then
    // the same word of the buffer's other memory.
    task read_pair_switch();
      lockstep_command reads[5];
      int pair;
      pair = 2 * pick(random_test, 0, CAPTURE_SAMPLES / 2 - 1);
      read_capture(0, pair, 1, reads[0]);
      read_capture(1, pair + 1, 1, reads[1]);
      read_capture(0, pair + 1, 1, reads[2]);
      read_capture(1, pair, 1, reads[3]);
      read_capture(1, pair ^ (CAPTURE_SAMPLES / 2), 1, reads[4]);
      if (reads[0].status == 0 && reads[1].status == 0 && reads[2].status == 0 && reads[3].status == 0
          && reads[4].status == 0)
        hit("read_pair_switch");
    endtask

    // Both ends and the middle of a buffer.
    task read_edges(int buffer);
      lockstep_command command;
      read_some(buffer, 4, 40, command);
      read_some(buffer, 5, 40, command);
      read_some(buffer, 6, 40, command);
    endtask

    // RESETS
    // Resets change at least 300 ps away from every edge of both clocks, for
    // the same reason as the feedback clock's edges.
    task quiet_moment();
      longint time_ps;
      @(posedge clk);
      #(pick(random_test, 500, 8000) / 1000.0);
      time_ps = now_ps();
      while (near_clk_edge(time_ps, 300) || near_time(time_ps, fb_last_edge_ps, 300)
             || near_time(time_ps, fb_next_edge_ps, 300)) begin
        #0.25;
        time_ps = now_ps();
      end
    endtask

    task hold_reset();
      int first_cycle;
      int first_fb_edge;
      first_cycle = cycle;
      first_fb_edge = fb_edge;
      while (cycle - first_cycle < RESET_EDGES || fb_edge - first_fb_edge < RESET_EDGES)
        cycles(1);
    endtask

    task wait_core_ready();
      int waited;
      waited = 0;
      while (c_cfg_ready !== 1'b1 && waited < 64) begin
        cycles(1);
        waited++;
      end
      if (c_cfg_ready !== 1'b1)
        bench_error("cfg_ready did not rise after rst_n");
    endtask

    task pulse_reset(bit core, bit feedback);
      quiet_moment();
      if (core)
        rst_n = 1'b0;
      if (feedback)
        fb_rst_n = 1'b0;
      if (core)
        hit("core_reset");
      if (feedback)
        hit("fb_reset");
      hold_reset();
      if (core && feedback && chance(random_test, 50)) begin
        quiet_moment();
        fb_rst_n = 1'b1;
        cycles(pick(random_test, 0, 5));
        quiet_moment();
        rst_n = 1'b1;
      end else begin
        quiet_moment();
        if (core)
          rst_n = 1'b1;
        if (feedback)
          fb_rst_n = 1'b1;
      end
      if (core)
        wait_core_ready();
      // the core sees the feedback release within 8 cycles
      if (feedback)
        cycles(10);
    endtask

    task start_run(int first_gains, int second_gains);
      fb_ppm = real'(pick(random_clock, -100, 100));
      fb_phase_ps = real'(pick(random_clock, 0, int'(PERIOD_PS) - 1));
      clocks_go = 1;
      #1.0;
      rst_n = 1'b0;
      fb_rst_n = 1'b0;
      cycles(RESET_EDGES + 2);
      quiet_moment();
      fb_rst_n = 1'b1;
      quiet_moment();
      rst_n = 1'b1;
      wait_core_ready();
      cycles(10);
      reload_tables(first_gains);
      swap(1'b0, 1'(pick(random_test, 0, 1)));
      reload_tables(second_gains);
    endtask

    function int recent_inputs(int window);
      int count;
      count = 0;
      for (int k = 0; k < window; k++)
        count += int'(taken_log[(cycle - k) % 64]);
      return count;
    endfunction

    // TEST: CAPTURES
    task test_capture();
      lockstep_command first;
      lockstep_command second;
      lockstep_command command;
      status_t status;
      int attempts;
      int start;
      int count;
      need("read_start_odd", 6);
      need("read_start_even", 6);
      need("read_end_odd", 6);
      need("read_end_even", 6);
      need("read_one_sample", 4);
      need("read_from_first", 3);
      need("read_to_last", 3);
      need("read_across_memories", 3);
      need("read_whole_buffer", 1);
      need("read_pair_switch", 2);
      need("read_held", 100);
      need("read_while_other_fills", 2);
      need("read_not_ready", 2);
      need("rearm_while_filling", 2);
      need("rearm_pair_odd", 1);
      need("rearm_pair_even", 1);
      need("rearm_after_done", 1);
      need("read_then_arm", 1);
      need("reread_after_rearm", 2);
      need("read_at_done_output", 1);
      need("read_at_done_feedback", 1);
      need("abort", 2);
      need("abort_pair_odd", 1);
      need("abort_pair_even", 1);
      need("read_after_abort", 1);
      start_run(GAINS_GENTLE, GAINS_RANDOM);
      stream_style = STYLE_MIXED;
      stream_valid_percent = 90;
      fb_mode = FB_STRETCHES;
      fb_high_max = 40;
      fb_low_max = 90;
      rsp_ready_percent = 85;
      rsp_stall_percent = 1;
      rsp_stall_max = 20;

      // OUTPUT READ WHILE THE FEEDBACK FILLS
      arm(command);
      wait_states(DONE, FILLING, 6000, status);
      read_some(0, 0, 300, command);
      read_some(0, 1, 300, command);
      read_edges(0);
      read_status(status);
      if (status.out_state == DONE && status.fb_state == FILLING)
        hit("read_while_other_fills");
      read_some(1, 9, 100, command);
      wait_states(DONE, DONE, 30000, status);
      read_some(1, 0, 400, command);
      read_some(1, 1, 400, command);
      read_some(1, 2, 1, command);
      read_edges(1);
      read_pair_switch();
      read_some(0, 3, 0, command);

      // NEW CAPTURE OVER A FILLING ONE
      attempts = 0;
      while ((hits_of("rearm_pair_odd") == 0 || hits_of("rearm_pair_even") == 0) && attempts < 8) begin
        attempts++;
        wait_idle();
        arm(first);
        cycles(pick(random_test, 5, 1900));
        arm(second);
        if (first.status == 0 && second.status == 0
            && second.response_edge < first.header_edge + CAPTURE_SAMPLES) begin
          hit("rearm_while_filling");
          hit((second.header_edge - first.header_edge) % 2 == 1 ? "rearm_pair_odd" : "rearm_pair_even");
        end
      end
      wait_states(DONE, -1, 6000, status);
      read_edges(0);
      read_some(0, 2, 1, command);
      read_status(status);
      if (status.out_state == DONE && status.fb_state == FILLING)
        hit("read_while_other_fills");
      wait_states(DONE, DONE, 30000, status);
      read_edges(1);
      read_pair_switch();

      // NEW CAPTURE OVER A DONE ONE, AND A READ QUEUED AHEAD OF IT
      // The first read after each new capture asks for the word read last
      // before it: once in the middle of a buffer, and once the last word,
      // polled until the buffer is done.
      for (int buffer = 0; buffer < 2; buffer++) begin
        read_range(0, 64, start, count);
        issue_read(buffer, start, count, first);
        issue_arm(second);
        wait_done(first);
        wait_done(second);
        if (first.status == 0 && second.status == 0) begin
          hit("read_then_arm");
          hit("rearm_after_done");
        end
        wait_states(DONE, DONE, 30000, status);
        read_capture(buffer, start + count - 1, 1, command);
        if (first.status == 0 && command.status == 0)
          hit("reread_after_rearm");
        read_capture(buffer, start, count, command);
        read_capture(buffer, CAPTURE_SAMPLES - 1 - pick(random_test, 0, 1), 1, command);
        arm(second);
        read_at_done(buffer);
        wait_states(DONE, DONE, 30000, status);
      end

      // FEEDBACK RESET DURING THE FEEDBACK CAPTURE
      attempts = 0;
      while ((hits_of("abort_pair_odd") == 0 || hits_of("abort_pair_even") == 0 || attempts < 2)
             && attempts < 10) begin
        attempts++;
        wait_idle();
        arm(command);
        cycles(pick(random_test, 30, 1500));
        pulse_reset(1'b0, 1'b1);
        read_status(status);
        if (status.fb_state == ABORTED) begin
          hit("abort");
          hit(status.fb_count % 2 == 1 ? "abort_pair_odd" : "abort_pair_even");
        end
        read_some(1, 9, 10, command);
      end
      wait_states(DONE, -1, 6000, status);
      read_edges(0);
      if (status.fb_state == ABORTED)
        hit("read_after_abort");
      arm(command);
      wait_states(DONE, DONE, 30000, status);
      read_edges(1);
      read_some(1, 1, 300, command);
    endtask

    // TEST: FEEDBACK GAPS AND OVERFLOW
    task test_feedback();
      lockstep_command command;
      status_t status;
      need("fb_gap", 40);
      need("read_feedback", 10);
      need("read_whole_buffer", 1);
      need("read_across_memories", 2);
      need("overflow", 1);
      need("read_after_overflow", 1);
      need("overflow_cleared", 1);
      need("read_while_fb_stopped", 1);
      need("read_while_other_fills", 1);
      start_run(GAINS_RANDOM, GAINS_GENTLE);
      stream_style = STYLE_FULL;
      stream_valid_percent = 70;
      rsp_ready_percent = 80;

      // LONG GAPS
      fb_mode = FB_STRETCHES;
      fb_high_max = 60;
      fb_low_max = 200;
      arm(command);
      wait_states(DONE, FILLING, 6000, status);
      read_some(0, 9, 200, command);
      read_status(status);
      if (status.out_state == DONE && status.fb_state == FILLING)
        hit("read_while_other_fills");
      wait_states(DONE, DONE, 40000, status);
      read_some(1, 3, 0, command);

      // RANDOM VALID
      fb_mode = FB_PERCENT;
      fb_valid_percent = 55;
      arm(command);
      wait_states(DONE, DONE, 30000, status);
      read_some(1, 0, 500, command);
      read_some(1, 1, 500, command);
      read_edges(1);

      // OVERFLOW
      // The feedback clock runs 1.7 times fast, far beyond the 100 ppm for
      // which the FIFO cannot overflow.
      fb_mode = FB_ALWAYS;
      fb_speed = 1.7;
      arm(command);
      wait_states(-1, DONE, 8000, status);
      if (status.overflow)
        hit("overflow");
      fb_speed = 1.0;
      fb_mode = FB_STRETCHES;
      read_some(1, 0, 300, command);
      if (status.overflow && command.status == 0)
        hit("read_after_overflow");
      read_some(1, 1, 300, command);
      read_edges(1);
      arm(command);
      read_status(status);
      if (!status.overflow && status.valid)
        hit("overflow_cleared");

      // STOPPED FEEDBACK CLOCK
      cycles(pick(random_test, 50, 600));
      fb_stopped = 1;
      wait_states(DONE, -1, 6000, status);
      read_some(0, 0, 400, command);
      read_status(status);
      if (status.out_state == DONE && status.fb_state == FILLING)
        hit("read_while_fb_stopped");
      fb_stopped = 0;
      wait_states(DONE, DONE, 40000, status);
      read_edges(1);
      read_some(1, 9, 300, command);
    endtask

    // TEST: BYPASS AND INDEX MODES
    task test_bypass();
      lockstep_command command;
      lockstep_command burst[3];
      status_t old_state;
      status_t new_state;
      bit enter;
      bit truncate;
      int in_flight;
      need("enter_bypass_mode0", 3);
      need("enter_bypass_mode1", 3);
      need("leave_bypass_mode0", 3);
      need("leave_bypass_mode1", 3);
      need("enter_in_flight", 6);
      need("flag_after_enter", 2);
      need("swap_active", 3);
      need("mode_change", 2);
      need("enter_in_bypass", 1);
      need("write_in_bypass", 1);
      need("swap_burst", 2);
      start_run(GAINS_TOP, GAINS_TOP);
      stream_style = STYLE_SMALL;
      stream_valid_percent = 95;
      fb_mode = FB_PERCENT;
      fb_valid_percent = 50;
      rsp_ready_percent = 90;

      for (int step = 0; step < 60; step++) begin
        read_status(old_state);
        if (old_state.bypass) begin
          enter = chance(random_test, 20);
          if (!enter && chance(random_test, 40)) begin
            issue_write(pick(random_test, 0, NUM_TERMS - 1), 192, 64, GAINS_TOP, command);
            wait_done(command);
            if (command.status == 0)
              hit("write_in_bypass");
          end
        end else begin
          enter = chance(random_test, 55);
        end
        truncate = 1'(pick(random_test, 0, 1));
        // large samples near the switch, so that the outputs around it clamp
        big_start = cycle + pick(random_test, 0, 16);
        big_length = pick(random_test, 1, 6);
        cycles(pick(random_test, 0, 14));
        issue_swap(enter, truncate, command);
        wait_done(command);
        in_flight = recent_inputs(40);
        read_status(new_state);
        if (!old_state.valid || !new_state.valid)
          continue;
        if (!old_state.bypass && new_state.bypass) begin
          hit($sformatf("enter_bypass_mode%0d", new_state.mode));
          if (in_flight >= 30)
            hit("enter_in_flight");
          if (new_state.saturation)
            hit("flag_after_enter");
        end else if (old_state.bypass && !new_state.bypass) begin
          hit($sformatf("leave_bypass_mode%0d", new_state.mode));
          if (new_state.mode != old_state.mode)
            hit("mode_change");
        end else if (old_state.bypass) begin
          hit("enter_in_bypass");
        end else begin
          hit("swap_active");
        end
        cycles(pick(random_test, 2, 40));
      end

      // SWAPS BACK TO BACK
      for (int round = 0; round < 4; round++) begin
        big_start = cycle + pick(random_test, 0, 10);
        big_length = pick(random_test, 1, 8);
        issue_swap(1'b1, 1'(pick(random_test, 0, 1)), burst[0]);
        issue_swap(1'b0, 1'(pick(random_test, 0, 1)), burst[1]);
        enter = 1'(pick(random_test, 0, 1));
        truncate = 1'(pick(random_test, 0, 1));
        issue_swap(enter, truncate, burst[2]);
        wait_done(burst[2]);
        if (burst[2].status == 0)
          hit("swap_burst");
        read_status(new_state);
        cycles(pick(random_test, 10, 60));
      end
    endtask

    // TEST: RESETS
    task test_reset();
      lockstep_command first;
      lockstep_command command;
      status_t status;
      int attempts;
      int since;
      int released;
      need("rst_mid_capture", 4);
      need("rst_pair_odd", 1);
      need("rst_pair_even", 1);
      need("idle_after_reset", 4);
      need("swap_after_reset", 3);
      need("fb_rst_mid_capture", 2);
      need("fb_rst_pair_odd", 1);
      need("fb_rst_pair_even", 1);
      need("rst_mid_read", 1);
      need("rst_mid_write", 1);
      need("both_resets", 1);
      start_run(GAINS_RANDOM, GAINS_GENTLE);
      stream_style = STYLE_MIXED;
      stream_valid_percent = 90;
      fb_mode = FB_STRETCHES;
      fb_high_max = 50;
      fb_low_max = 60;
      rsp_ready_percent = 90;

      // CORE RESET DURING A CAPTURE
      // The bench arms only with the packet unit idle, so the captures start a
      // fixed number of cycles after the header, and the parity of the cycles
      // from header to reset is that of the samples stored.
      attempts = 0;
      while ((hits_of("rst_pair_odd") == 0 || hits_of("rst_pair_even") == 0 || attempts < 4) && attempts < 10) begin
        attempts++;
        wait_idle();
        arm(first);
        cycles(pick(random_test, 10, 1900));
        quiet_moment();
        since = cycle - first.header_edge;
        rst_n = 1'b0;
        hit("core_reset");
        if (first.status == 0 && since < CAPTURE_SAMPLES - 8) begin
          hit("rst_mid_capture");
          hit(since % 2 == 1 ? "rst_pair_odd" : "rst_pair_even");
        end
        hold_reset();
        // a SWAP waits at the pins, so that it leaves bypass a few cycles
        // after release and the first computed outputs tap samples of the reset
        issue_swap(1'b0, 1'(pick(random_test, 0, 1)), command);
        quiet_moment();
        rst_n = 1'b1;
        released = cycle;
        wait_done(command);
        if (command.status == 0 && command.response_edge - released < 30)
          hit("swap_after_reset");
        read_status(status);
        if (status.out_state == IDLE && status.fb_state == IDLE && !status.bypass)
          hit("idle_after_reset");
        cycles(pick(random_test, 0, 50));
      end
      arm(command);
      wait_states(DONE, DONE, 30000, status);
      read_edges(0);
      read_edges(1);

      // FEEDBACK RESET DURING A CAPTURE
      attempts = 0;
      while ((hits_of("fb_rst_pair_odd") == 0 || hits_of("fb_rst_pair_even") == 0) && attempts < 10) begin
        attempts++;
        wait_idle();
        arm(command);
        cycles(pick(random_test, 20, 2500));
        pulse_reset(1'b0, 1'b1);
        read_status(status);
        if (status.fb_state == ABORTED) begin
          hit("fb_rst_mid_capture");
          hit(status.fb_count % 2 == 1 ? "fb_rst_pair_odd" : "fb_rst_pair_even");
        end
      end

      // CORE RESET DURING A READ
      arm(command);
      wait_states(DONE, -1, 6000, status);
      issue_read(0, pick(random_test, 0, 300), 1500, first);
      cycles(pick(random_test, 20, 700));
      if (first.count > 0 && !first.done)
        hit("rst_mid_read");
      pulse_reset(1'b1, 1'b0);
      swap(1'b0, 1'b1);

      // CORE RESET DURING A TABLE WRITE
      issue_write(0, 0, TABLE_ENTRIES, GAINS_RANDOM, first);
      cycles(pick(random_test, 20, 900));
      if (!first.done)
        hit("rst_mid_write");
      pulse_reset(1'b1, 1'b0);
      reload_tables(GAINS_GENTLE);
      swap(1'b0, 1'b0);

      // BOTH RESETS DURING A CAPTURE
      arm(command);
      cycles(pick(random_test, 100, 1500));
      pulse_reset(1'b1, 1'b1);
      hit("both_resets");
      arm(command);
      wait_states(DONE, DONE, 30000, status);
      read_edges(0);
      read_edges(1);
    endtask

    // TEST: TABLE RELOADS AND BACK-PRESSURE
    task test_reload();
      lockstep_command command;
      lockstep_command queued[$];
      status_t status;
      int start;
      int count;
      need("full_reload", 8);
      need("reload_while_active", 5);
      need("cfg_stalled", 300);
      need("rsp_held", 1000);
      need("cfg_gap", 500);
      need("write_out_of_range", 2);
      need("write_across_tables", 2);
      start_run(GAINS_GENTLE, GAINS_RANDOM);
      stream_style = STYLE_FULL;
      stream_valid_percent = 100;
      fb_mode = FB_PERCENT;
      fb_valid_percent = 60;

      for (int round = 0; round < 6; round++) begin
        cfg_gap_percent = pick(random_test, 0, 60);
        rsp_ready_percent = pick(random_test, 40, 100);
        rsp_stall_percent = pick(random_test, 0, 3);
        rsp_stall_max = 200;
        stream_style = pick(random_test, 0, 3);
        read_status(status);
        reload_tables(pick(random_test, 0, 3));
        if (status.valid && !status.bypass)
          hit("reload_while_active");
        swap(1'b0, 1'(pick(random_test, 0, 1)));
        issue_write(1, pick(random_test, 128, 255), 300, GAINS_RANDOM, command);
        wait_done(command);
        if (command.status == 0)
          hit("write_across_tables");
        issue_write(3, pick(random_test, 200, 255), 60, GAINS_RANDOM, command);
        wait_done(command);
        issue_write(pick(random_test, 0, 3), 0, 0, GAINS_RANDOM, command);
        wait_done(command);

        // commands behind a stopped response path
        rsp_hold_left = pick(random_test, 150, 400);
        for (int k = 0; k < 4; k++) begin
          read_status_later(queued);
        end
        issue_swap(1'b0, 1'b0, command);
        queued.push_back(command);
        start = pick(random_test, 0, 255);
        count = pick(random_test, 1, 40);
        issue_write(2, start, count, GAINS_GENTLE, command);
        queued.push_back(command);
        foreach (queued[k])
          wait_done(queued[k]);
        queued.delete();
      end
      cfg_gap_percent = 0;
      rsp_ready_percent = 100;
      rsp_stall_percent = 0;
    endtask

    task read_status_later(ref lockstep_command queued[$]);
      lockstep_command command;
      bit [31:0] words[$];
      words.push_back(plain_header(READ_STATUS));
      issue(words, command);
      queued.push_back(command);
    endtask

    // TEST: HELD WORD OVER AN OUTPUT-ONLY CAPTURE
    // fb_valid stays low through each new capture, so only the output buffer
    // is written before the word read last is asked for again. A held word
    // dropped by the wrong buffer's writes passes every other test, because
    // both buffers fill there.
    task test_held();
      lockstep_command first;
      lockstep_command command;
      status_t status;
      int start;
      int count;
      int again;
      need("reread_output_only", 8);
      need("reread_other_half", 3);
      need("reread_same_half", 3);
      start_run(GAINS_GENTLE, GAINS_RANDOM);
      stream_style = STYLE_MIXED;
      stream_valid_percent = 90;
      rsp_ready_percent = 90;
      fb_mode = FB_PERCENT;

      for (int round = 0; round < 10; round++) begin
        fb_valid_percent = pick(random_test, 50, 100);
        arm(command);
        wait_states(DONE, DONE, 30000, status);
        if (chance(random_test, 50))
          read_some(1, 9, 64, command);
        read_range(pick(random_test, 0, 9), 64, start, count);
        read_capture(0, start, count, first);

        fb_valid_percent = 0;
        cycles(40);
        arm(command);
        wait_states(DONE, -1, 6000, status);
        again = start + count - 1;
        if (round % 2 == 1)
          again = again ^ 1;
        read_capture(0, again, 1, command);
        if (first.status == 0 && command.status == 0 && status.out_state == DONE
            && status.fb_state == FILLING && status.fb_count == 0) begin
          hit("reread_output_only");
          hit(again == start + count - 1 ? "reread_same_half" : "reread_other_half");
        end
      end
      fb_valid_percent = 100;
    endtask

    // TEST: RANDOM TRAFFIC
    task test_random(int length);
      lockstep_command command;
      bit [31:0] words[$];
      int choice;
      int table_number;
      int start;
      int count;
      int style;
      bit enter;
      bit truncate;
      need("swap", 5);
      need("arm", 3);
      need("status_read", 10);
      need("read_output", 1);
      need("read_feedback", 1);
      need("full_reload", 2);
      need("core_reset", 2);
      need("fb_reset", 2);
      start_run(GAINS_RANDOM, GAINS_GENTLE);
      while (cycle < length) begin
        if (expected.size() >= 4) begin
          cycles(pick(random_test, 1, 30));
          continue;
        end
        choice = pick(random_test, 0, 999);
        table_number = pick(random_test, 0, 4);
        start = pick(random_test, 0, 255);
        count = pick(random_test, 0, 200);
        style = pick(random_test, 0, 3);
        enter = chance(random_test, 30);
        truncate = 1'(pick(random_test, 0, 1));
        if (choice < 40) begin
          issue_write(0, 0, TABLE_ENTRIES, style, command);
        end else if (choice < 160) begin
          issue_write(table_number, start, count, style, command);
        end else if (choice < 260) begin
          issue_swap(enter, truncate, command);
        end else if (choice < 275) begin
          issue_arm(command);
        end else if (choice < 480) begin
          read_range(pick(random_test, 0, 8), 400, start, count);
          if (chance(random_test, 10))
            count = pick(random_test, 0, 4095);
          issue_read(pick(random_test, 0, 1), start, count, command);
        end else if (choice < 620) begin
          words.delete();
          words.push_back(plain_header(READ_STATUS));
          issue(words, command);
        end else if (choice < 640) begin
          words.delete();
          words.push_back(plain_header(chance(random_test, 20) ? 4'h0 : 4'(pick(random_test, 6, 15))));
          issue(words, command);
        end else if (choice < 647) begin
          pulse_reset(1'b1, enter);
        end else if (choice < 654) begin
          pulse_reset(1'b0, 1'b1);
        end else if (choice < 754) begin
          stream_style = pick(random_test, 0, 4);
          stream_valid_percent = pick(random_test, 0, 100);
          fb_mode = pick(random_test, 0, 2);
          fb_valid_percent = pick(random_test, 0, 100);
          fb_high_max = pick(random_test, 1, 100);
          fb_low_max = pick(random_test, 1, 300);
          cfg_gap_percent = pick(random_test, 0, 50);
          rsp_ready_percent = pick(random_test, 30, 100);
          rsp_stall_percent = pick(random_test, 0, 2);
          rsp_stall_max = pick(random_test, 1, 300);
          if (chance(random_test, 20)) begin
            big_start = cycle + pick(random_test, 0, 20);
            big_length = pick(random_test, 1, 10);
          end
        end else begin
          cycles(pick(random_test, 1, 300));
        end
      end
      rsp_stall_percent = 0;
      rsp_ready_percent = 100;
    endtask

    // MAIN
    task run();
      int length;
      int watchdog_cycles;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      trace = $test$plusargs("trace");
      length = 40000;
      void'($value$plusargs("cycles=%d", length));
      watchdog_cycles = 400000;
      void'($value$plusargs("watchdog=%d", watchdog_cycles));
      random_test = seed_stream(seed, 1);
      random_core = seed_stream(seed, 2);
      random_fb = seed_stream(seed, 3);
      random_clock = seed_stream(seed, 4);
      fork
        begin
          #(real'(watchdog_cycles) * real'(PERIOD_PS) / 1000.0);
          bench_error($sformatf("the run took over %0d cycles", watchdog_cycles));
          finish_run();
        end
      join_none
      case (test_name)
        "capture": test_capture();
        "feedback": test_feedback();
        "bypass": test_bypass();
        "reset": test_reset();
        "reload": test_reload();
        "held": test_held();
        "random": test_random(length);
        default: bench_error($sformatf("unknown test %s", test_name));
      endcase
      wait_idle();
      cycles(40);
      finish_run();
    endtask

  endclass

  lockstep_bench bench = new();

  // DRIVERS AND MONITORS
  always @(posedge clk) begin
    bench.core_edge();
    tx_in_i <= bench.next_tx_i;
    tx_in_q <= bench.next_tx_q;
    tx_in_valid <= bench.next_tx_valid;
    cfg_data <= bench.next_cfg_data;
    cfg_valid <= bench.next_cfg_valid;
    rsp_ready <= bench.next_rsp_ready;
    scan_in <= bench.next_scan_in;
  end

  always @(negedge rst_n)
    bench.core_reset_asserted();

  always @(posedge fb_clk) begin
    bench.feedback_edge();
    fb_i <= bench.next_fb_i;
    fb_q <= bench.next_fb_q;
    fb_valid <= bench.next_fb_valid;
  end

  always @(negedge clk)
    bench.compare_ports();

  always @(rst_n or fb_rst_n)
    #0.1 bench.compare_ports();

  initial
    bench.run();

endmodule
