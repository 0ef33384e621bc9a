// Self-checking top-level testbench of the DPD block.
`timescale 1ns/1ps

// The four-state simulator gives classes at compilation-unit scope this unit
// and precision, not the `timescale, so both are set here to keep the
// bench's delays to the picosecond.
timeunit 1ns;
timeprecision 1ps;

import dpd_model_pkg::*;

// Pin values sampled at the last edge, and the values to drive next.
class dpd_pins;
  logic rst_n;
  logic fb_rst_n;
  logic [15:0] tx_in_i;
  logic [15:0] tx_in_q;
  logic tx_in_valid;
  logic [15:0] tx_out_i;
  logic [15:0] tx_out_q;
  logic tx_out_valid;
  logic [15:0] fb_i;
  logic [15:0] fb_q;
  logic fb_valid;
  logic [31:0] cfg_data;
  logic cfg_valid;
  logic cfg_ready;
  logic [31:0] rsp_data;
  logic rsp_valid;
  logic rsp_ready;
endclass

// COMMAND RECORDS
class command_record;
  int seq;
  bit [31:0] header;
  bit [3:0] opcode;
  int header_edge = -1;
  int last_edge = -1;
  int response_edge = -1;
  int status = -1;
  int count = -1;
  bit [31:0] data[$];
  bit done;
  bit lost;
  bit committed;
  int flat_start;
  bit write_bank;
  setting_t status_setting;            // bank, bypass and index mode a READ_STATUS must show
  int tag;                             // the test's own use
  bit [31:0] gains[$];
endclass

class swap_window;
  command_record record;
  setting_t old_setting;
  setting_t new_setting;
  int ambiguous;
  int switch_edge = -1;                // input edge of the first output with the new setting
  int bypass_end_edge = -1;            // edge T from which the bypass bit reads 0
  bit first_checked;
endclass

class cfg_word;
  bit [31:0] word;
  int index;
  int last_index;
  command_record record;
endclass

// The bench lives in a class so that Verilator keeps each procedure as one
// function instead of inlining it at every call.
class dpd_bench;
  localparam int LOG_SIZE = 1 << 17;
  localparam int LOG_MASK = LOG_SIZE - 1;
  localparam int ERROR_PRINT_LIMIT = 25;
  localparam int RESPONSE_LIMIT_CYCLES = 20000;
  localparam int RELOAD_LIMIT_CYCLES = 256 * NUM_TERMS + RELOAD_MARGIN_CYCLES;
  localparam int MIN_RESET_CYCLES = 8;

  dpd_pins pins;
  event reset_event;

  // PLUSARGS
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period_ns = 8.695;
  real fb_ppm = 0.0;
  real fb_speed = 1.0;                 // feedback clock rate over nominal
  real fb_phase_ns = 0.0;
  bit fb_stopped = 0;
  bit bypass_probe = 0;                // the packet unit's bypass bit is seen
  bit report_bypass_end = 0;

  function new();
    pins = new();
    pins.rst_n = 1;
    pins.fb_rst_n = 1;
  endfunction

  // RESULTS
  int errors = 0;
  bit finished = 0;
  int checked_samples = 0;
  int untrusted_samples = 0;
  int saturated_high = 0;
  int saturated_low = 0;
  int swaps_seen = 0;
  int bypass_exits = 0;                // SWAPs closed that ended bypass
  int bypass_ends_checked = 0;         // of those, first computed output checked at its edge
  int last_entry_outputs[2] = '{0, 0}; // unclamped outputs that read entry 255, by index mode
  int clamped_outputs[2] = '{0, 0};

  function void fail(string message);
    if (finished)
      return;
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR %0.1f ns cycle %0d [%s]: %s", $realtime, cycle, test_name, message);
  endfunction

  task finish_run();
    if (finished)
      return;
    $display("SUMMARY test=%s seed=%0d cycles=%0d samples_checked=%0d untrusted=%0d errors=%0d",
             test_name, seed, cycle, checked_samples, untrusted_samples, errors);
    if (model.revision_b)
      $display("INFO saturation flag judged in %0d READ_STATUS: %0d set, %0d clear, the rest open",
               flag_reads, flag_must_set, flag_must_clear);
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task fatal(string message);
    fail(message);
    finish_run();
  endtask

  // RANDOM STREAMS
  bit [31:0] random_sample;
  bit [31:0] random_cfg;
  bit [31:0] random_rsp;
  bit [31:0] random_fb;
  bit [31:0] random_test;

  function bit [31:0] xorshift(inout bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function int pick(inout bit [31:0] state, input int low, input int high);
    bit [31:0] value;
    value = xorshift(state);
    return low + int'(value % 32'(high - low + 1));
  endfunction

  function bit chance(inout bit [31:0] state, input int percent);
    return pick(state, 0, 99) < percent;
  endfunction

  function real fb_period_ns();
    return clk_period_ns * (1.0 - fb_ppm * 1.0e-6) / fb_speed;
  endfunction

  function real min_reset_ns();
    real slower;
    slower = (fb_period_ns() > clk_period_ns) ? fb_period_ns() : clk_period_ns;
    return MIN_RESET_CYCLES * slower + 0.002;
  endfunction

  // CORE DOMAIN LOGS
  int cycle = 0;
  int core_epoch = 0;
  bit reset_acted = 0;
  bit startup_pending = 0;
  bit first_access_check = 0;
  int first_taken_edge = -1;
  int ready_seen_edge = -1;
  int release_edge = -1;

  int in_i_log[LOG_SIZE];
  int in_q_log[LOG_SIZE];
  bit in_taken_log[LOG_SIZE];
  int in_epoch_log[LOG_SIZE];
  int out_i_log[LOG_SIZE];
  int out_q_log[LOG_SIZE];
  bit out_valid_log[LOG_SIZE];
  bit [31:0] taken_count_log[LOG_SIZE];
  real clk_time_log[LOG_SIZE];
  bit [31:0] running_count = 0;
  int count_epoch = -1;
  int finalized_edge = -1;

  // FEEDBACK DOMAIN LOGS
  int fb_edge = 0;
  int fb_epoch = 0;
  real fb_time_log[LOG_SIZE];
  bit fb_taken_log[LOG_SIZE];
  bit [31:0] fb_word_log[LOG_SIZE];
  bit [31:0] fb_counter = 0;
  int fb_valid_percent = 100;
  int fb_burst_on = 0;                 // nonzero: fb_valid in bursts of this length
  bit fb_driving = 1;

  // I carries the low half of a sample counter, and Q its high half mixed
  // with the low half, so every word of a run is distinct.
  function bit [31:0] fb_sample_word(bit [31:0] counter);
    bit [15:0] low;
    bit [15:0] high;
    low = counter[15:0];
    high = counter[31:16] ^ 16'(low * 16'h9e37);
    return {low, high};
  endfunction

  function bit [31:0] fb_word_counter(bit [31:0] word);
    bit [15:0] low;
    bit [15:0] high;
    low = word[31:16];
    high = word[15:0] ^ 16'(low * 16'h9e37);
    return {high, low};
  endfunction

  // STIMULUS SETTINGS
  localparam int STREAM_OFF = 0;
  localparam int STREAM_CARRIERS = 1;
  localparam int STREAM_RANDOM = 2;
  localparam int STREAM_EXTREMES = 3;
  localparam int STREAM_ZERO = 4;
  localparam int STREAM_SINGLE = 5;
  localparam int STREAM_SWEEP = 6;
  localparam int STREAM_CONSTANT = 7;
  localparam int STREAM_ODD = 8;
  localparam int STREAM_TOP = 9;

  int stream_mode = STREAM_OFF;
  int stream_valid_percent = 100;
  bit stream_in_reset = 0;
  int single_edge = -1;
  int cfg_gap_percent = 0;
  int rsp_ready_percent = 100;
  real carrier_frequency[4];
  real carrier_phase[4];
  real carrier_amplitude[4];
  longint stream_count = 0;
  int constant_i = 0;
  int constant_q = 0;
  int constant_samples = -1;           // valid samples left, negative for no limit
  int odd_angle = 0;                   // degrees, lowest angle of STREAM_ODD
  int top_percent = 0;                 // share of STREAM_TOP samples at the top of the tables

  dpd_model model;

  // PACKET BOOKKEEPING
  cfg_word cfg_queue[$];
  bit cfg_presenting = 0;
  command_record expect_queue[$];
  command_record pending_writes[$];
  command_record current_response;
  int response_remaining = 0;
  int next_seq = 0;
  bit prev_rsp_valid = 0;
  bit prev_rsp_ready = 0;
  bit [31:0] prev_rsp_data = 0;
  int prev_rsp_epoch = 0;
  int cfg_stall_cycles = 0;

  // SWAP WINDOWS
  // A SWAP's window runs from its header to its response header. SWAPs sent
  // back to back open windows that overlap, and the outputs pass through
  // their settings in order.
  swap_window open_swaps[$];
  int swaps_passed = 0;                // open windows whose switch the outputs have passed
  setting_t issued_setting = RESET_SETTING;
  bit strict_windows = 0;

  // SATURATION FLAG
  localparam byte FLAG_NONE = 0;
  localparam byte FLAG_CLAMPED = 1;
  localparam byte FLAG_UNKNOWN = 2;

  byte flag_event_log[LOG_SIZE];       // by the edge that put the sample on tx_out_*
  int copy_first = 0;                  // edges between which the last READ_STATUS copied the flag
  int copy_last = 0;
  int flag_reads = 0;
  int flag_must_set = 0;
  int flag_must_clear = 0;

  // EDGE WAITS
  // Waits follow the edge counters, not events of this class. Verilator
  // 5.046 lets a wait on a class event inside a class task return at once on
  // a trigger that went by with no process waiting.
  task cycles(int count);
    int target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  task fb_edges(int count);
    int target;
    target = fb_edge + count;
    wait (fb_edge >= target);
  endtask

  // SAMPLE GENERATION
  function void next_sample(output bit valid, output int sample_i, output int sample_q);
    real value_i;
    real value_q;
    real angle;
    real radius;
    int choice;
    valid = chance(random_sample, stream_valid_percent);
    sample_i = 0;
    sample_q = 0;
    case (stream_mode)
      STREAM_OFF: valid = 0;
      STREAM_CARRIERS: begin
        value_i = 0.0;
        value_q = 0.0;
        for (int k = 0; k < 4; k++) begin
          angle = carrier_phase[k] + 6.283185307179586 * carrier_frequency[k] * real'(stream_count);
          value_i = value_i + carrier_amplitude[k] * $cos(angle);
          value_q = value_q + carrier_amplitude[k] * $sin(angle);
        end
        sample_i = clamp16(longint'(value_i) + pick(random_sample, -64, 64));
        sample_q = clamp16(longint'(value_q) + pick(random_sample, -64, 64));
      end
      STREAM_RANDOM: begin
        radius = real'(pick(random_sample, 0, 40000));
        angle = real'(pick(random_sample, 0, 65535)) * 6.283185307179586 / 65536.0;
        sample_i = clamp16(longint'(radius * $cos(angle)));
        sample_q = clamp16(longint'(radius * $sin(angle)));
      end
      STREAM_EXTREMES: begin
        choice = pick(random_sample, 0, 9);
        case (choice)
          0: begin sample_i = -32768; sample_q = -32768; end
          1: begin sample_i = 32767; sample_q = 32767; end
          2: begin sample_i = -32768; sample_q = 32767; end
          3: begin sample_i = 32767; sample_q = -32768; end
          4: begin sample_i = 0; sample_q = 0; end
          5: begin sample_i = pick(random_sample, -32768, 32767); sample_q = -32768; end
          6: begin sample_i = 32767; sample_q = pick(random_sample, -32768, 32767); end
          7: begin sample_i = pick(random_sample, -2, 2); sample_q = pick(random_sample, -2, 2); end
          default: begin
            sample_i = pick(random_sample, -32768, 32767);
            sample_q = pick(random_sample, -32768, 32767);
          end
        endcase
      end
      STREAM_ZERO: begin
        sample_i = 0;
        sample_q = 0;
      end
      // Radius 128 * k + 64 gives index k, so 256 valid samples in a row
      // read every entry of every table.
      STREAM_SWEEP: begin
        radius = real'((stream_count % TABLE_ENTRIES) * 128 + 64);
        angle = real'(pick(random_sample, 0, 65535)) * 6.283185307179586 / 65536.0;
        sample_i = clamp16(longint'(radius * $cos(angle)));
        sample_q = clamp16(longint'(radius * $sin(angle)));
      end
      // Odd magnitudes 33 to 199, each at the middle of its step, at angles
      // within 35 degrees of one another.
      STREAM_ODD: begin
        radius = real'((2 * pick(random_sample, 16, 99) + 1) * 64 + 32);
        angle = real'(odd_angle * 100 + pick(random_sample, 0, 3500)) * 6.283185307179586 / 36000.0;
        sample_i = clamp16(longint'(radius * $cos(angle)));
        sample_q = clamp16(longint'(radius * $sin(angle)));
      end
      // STREAM_ODD with some samples at magnitudes 508 to 511 and above,
      // each at the middle of its step, where index 255 is reached. Only 509
      // reads entry 255 in one mode and 254 in the other.
      STREAM_TOP: begin
        if (chance(random_sample, top_percent)) begin
          choice = pick(random_sample, 508, 512);
          radius = (choice < 512) ? real'(choice * 64 + 32) : real'(pick(random_sample, 32800, 37000));
        end else begin
          radius = real'((2 * pick(random_sample, 16, 99) + 1) * 64 + 32);
        end
        angle = real'(odd_angle * 100 + pick(random_sample, 0, 3500)) * 6.283185307179586 / 36000.0;
        sample_i = clamp16(longint'(radius * $cos(angle)));
        sample_q = clamp16(longint'(radius * $sin(angle)));
      end
      STREAM_CONSTANT: begin
        if (constant_samples == 0)
          valid = 0;
        else if (valid && constant_samples > 0)
          constant_samples--;
        sample_i = constant_i;
        sample_q = constant_q;
      end
      STREAM_SINGLE: begin
        valid = (cycle + 1 == single_edge);
        sample_i = 12345;
        sample_q = -23456;
      end
      default: valid = 0;
    endcase
    stream_count++;
  endfunction

  function void set_carriers();
    for (int k = 0; k < 4; k++) begin
      carrier_frequency[k] = real'(pick(random_test, -3000, 3000)) / 10000.0;
      carrier_phase[k] = real'(pick(random_test, 0, 6283)) / 1000.0;
      carrier_amplitude[k] = real'(pick(random_test, 4000, 9500));
    end
  endfunction

  // EXPECTED OUTPUT
  function void tap_samples(int n, output int xi[TAPS], output int xq[TAPS]);
    int m;
    for (int k = 0; k < TAPS; k++) begin
      m = n - k;
      xi[k] = 0;
      xq[k] = 0;
      if (m >= 0 && in_epoch_log[m & LOG_MASK] == in_epoch_log[n & LOG_MASK] && in_taken_log[m & LOG_MASK]) begin
        xi[k] = in_i_log[m & LOG_MASK];
        xq[k] = in_q_log[m & LOG_MASK];
      end
    end
  endfunction

  function void note_saturation(result_t result);
    if (!result.saturated)
      return;
    if (result.sample_i == 32767 || result.sample_q == 32767)
      saturated_high++;
    if (result.sample_i == -32768 || result.sample_q == -32768)
      saturated_low++;
  endfunction

  // outputs that matched a computed setting
  function void note_reading(result_t result, setting_t chosen);
    if (chosen.bypass)
      return;
    if (result.saturated)
      clamped_outputs[chosen.index_mode]++;
    else if (result.last_entry)
      last_entry_outputs[chosen.index_mode]++;
  endfunction

  function void check_output(int c);
    int n;
    bit expect_valid;
    int xi[TAPS];
    int xq[TAPS];
    result_t result;
    bit is_trusted;
    int got_i;
    int got_q;
    n = c - LATENCY_CYCLES;
    got_i = sign16(int'(pins.tx_out_i));
    got_q = sign16(int'(pins.tx_out_q));
    if (pins.tx_out_valid !== 1'b1 && (pins.tx_out_i !== 0 || pins.tx_out_q !== 0))
      fail($sformatf("tx_out_* not zero while tx_out_valid is low (%h, %h)", pins.tx_out_i, pins.tx_out_q));
    if (pins.tx_out_valid === 1'b1 && $isunknown({pins.tx_out_i, pins.tx_out_q}))
      fail($sformatf("tx_out_* unknown while valid (%h, %h)", pins.tx_out_i, pins.tx_out_q));
    if (n < 0)
      return;
    if (!pins.rst_n) begin
      if (pins.tx_out_valid)
        fail("tx_out_valid high while rst_n is low");
      return;
    end

    // Startup after a reset: the first valid output fixes the first input taken.
    if (startup_pending && in_epoch_log[n & LOG_MASK] == core_epoch) begin
      if (pins.tx_out_valid) begin
        startup_pending = 0;
        first_taken_edge = n;
        if (first_access_check && (ready_seen_edge < n || ready_seen_edge > n + 1))
          fail($sformatf("first input taken at edge %0d, cfg_ready first high at edge %0d (rst_n released before edge %0d)",
                         n, ready_seen_edge, release_edge + 1));
      end else begin
        in_taken_log[n & LOG_MASK] = 0;
      end
    end

    expect_valid = in_taken_log[n & LOG_MASK] && in_epoch_log[n & LOG_MASK] == core_epoch;
    if (in_epoch_log[n & LOG_MASK] != count_epoch) begin
      count_epoch = in_epoch_log[n & LOG_MASK];
      running_count = 0;
    end
    if (expect_valid)
      running_count = running_count + 1;
    taken_count_log[n & LOG_MASK] = running_count;
    finalized_edge = n;

    if (pins.tx_out_valid !== expect_valid) begin
      fail($sformatf("tx_out_valid %b for input edge %0d, expected %b", pins.tx_out_valid, n, expect_valid));
      if (pins.tx_out_valid !== 1'b0)
        flag_event_log[(c - 1) & LOG_MASK] = FLAG_UNKNOWN;
      return;
    end
    if (!expect_valid)
      return;

    tap_samples(n, xi, xq);
    if (model.revision_c)
      check_bypass_end(n, xi, xq, got_i, got_q);
    if (open_swaps.size() > 0) begin
      check_window_output(c, n, xi, xq, got_i, got_q);
      return;
    end
    result = model.compute(xi, xq, model.setting(), is_trusted);
    if (!is_trusted) begin
      untrusted_samples++;
      flag_event_log[(c - 1) & LOG_MASK] = FLAG_UNKNOWN;
      return;
    end
    checked_samples++;
    note_saturation(result);
    flag_event_log[(c - 1) & LOG_MASK] = result.saturated ? FLAG_CLAMPED : FLAG_NONE;
    if (equal_result(result, got_i, got_q))
      note_reading(result, model.setting());
    else
      fail($sformatf("output of input edge %0d is (%0d, %0d), model (%0d, %0d), bypass %0d bank %0d%s, x (%0d, %0d)%s",
                     n, got_i, got_q, result.sample_i, result.sample_q, model.bypass, model.bank,
                     model.revision_c ? $sformatf(" index mode %0d", model.index_mode) : "", xi[0], xq[0],
                     reading_of(xi, xq, got_i, got_q)));
  endfunction

  // SWAP WINDOW CHECKS
  function setting_t reached_setting();
    return (swaps_passed == 0) ? model.setting() : open_swaps[swaps_passed - 1].new_setting;
  endfunction

  function bit same_output(setting_t first, setting_t second);
    return (first.bypass && second.bypass) || first == second;
  endfunction

  // A SWAP that leaves the output as it was (bypass to bypass) shows no
  // switch, so its window is passed as soon as the outputs reach it.
  function void pass_silent_swaps();
    while (swaps_passed < open_swaps.size() && same_output(reached_setting(), open_swaps[swaps_passed].new_setting))
      swaps_passed++;
  endfunction

  function bit equal_result(result_t result, int got_i, int got_q);
    return got_i == result.sample_i && got_q == result.sample_q;
  endfunction

  function string term_names(bit [NUM_TERMS-1:0] term_bank, bit [NUM_TERMS-1:0] term_mode);
    string text;
    text = "";
    for (int k = 0; k < NUM_TERMS; k++)
      text = {text, (k > 0) ? ", " : "", $sformatf("term %0d bank %0d %s", k, term_bank[k], model.mode_name(term_mode[k]))};
    return text;
  endfunction

  // Every choice of bank and index mode per term, uniform ones first. A
  // bypass `except` skips none.
  function bit find_reading(int xi[TAPS], int xq[TAPS], int got_i, int got_q, setting_t except,
                            output bit [NUM_TERMS-1:0] term_bank, output bit [NUM_TERMS-1:0] term_mode);
    result_t result;
    bit is_trusted;
    bit uniform;
    for (int pass = 0; pass < 2; pass++)
      for (int choice = 0; choice < (1 << (2 * NUM_TERMS)); choice++) begin
        term_bank = NUM_TERMS'(choice);
        term_mode = NUM_TERMS'(choice >> NUM_TERMS);
        uniform = (term_bank == 0 || term_bank == '1) && (term_mode == 0 || term_mode == '1);
        if (uniform != (pass == 0))
          continue;
        if (!except.bypass && term_bank == {NUM_TERMS{except.bank}}
            && term_mode == {NUM_TERMS{except.index_mode}})
          continue;
        if (!model.revision_c && term_mode != 0)
          continue;
        result = model.compute_terms(xi, xq, term_bank, term_mode, is_trusted);
        if (is_trusted && equal_result(result, got_i, got_q))
          return 1;
      end
    return 0;
  endfunction

  // Only printed errors pay for the search.
  function string reading_of(int xi[TAPS], int xq[TAPS], int got_i, int got_q);
    bit [NUM_TERMS-1:0] term_bank;
    bit [NUM_TERMS-1:0] term_mode;
    if (errors >= ERROR_PRINT_LIMIT || finished)
      return "";
    if (!find_reading(xi, xq, got_i, got_q, RESET_SETTING, term_bank, term_mode))
      return "";
    if ((term_bank == 0 || term_bank == '1) && (term_mode == 0 || term_mode == '1))
      return $sformatf("; it reads bank %0d %s on every term", term_bank[0], model.mode_name(term_mode[0]));
    return $sformatf("; it mixes settings: %s", term_names(term_bank, term_mode));
  endfunction

  // In the mode tests no other choice of bank and index mode per term may
  // give the output that matched, or a mixed read could pass unseen.
  function void check_decisive(int n, int xi[TAPS], int xq[TAPS], setting_t matched, int got_i, int got_q);
    bit [NUM_TERMS-1:0] term_bank;
    bit [NUM_TERMS-1:0] term_mode;
    if (!strict_windows || matched.bypass)
      return;
    if (find_reading(xi, xq, got_i, got_q, matched, term_bank, term_mode))
      fail($sformatf("output of input edge %0d reads the same as %s and as %s; the bench cannot tell them apart",
                     n, model.setting_name(matched), term_names(term_bank, term_mode)));
  endfunction

  // Each output matches the setting the outputs have reached, or the next
  // one; the first output that matches only the next one is that SWAP's
  // switch, and no output after it may match the earlier setting.
  function void check_window_output(int c, int n, int xi[TAPS], int xq[TAPS], int got_i, int got_q);
    swap_window window;
    setting_t current;
    setting_t next;
    result_t current_result;
    result_t next_result;
    bit current_trusted;
    bit next_trusted;
    bit has_next;
    bit match_current;
    bit match_next;
    current = reached_setting();
    has_next = swaps_passed < open_swaps.size();
    current_result = model.compute(xi, xq, current, current_trusted);
    match_current = current_trusted && equal_result(current_result, got_i, got_q);
    next_trusted = 1;
    match_next = 0;
    if (has_next) begin
      next = open_swaps[swaps_passed].new_setting;
      next_result = model.compute(xi, xq, next, next_trusted);
      match_next = next_trusted && equal_result(next_result, got_i, got_q);
    end
    if (!current_trusted || !next_trusted)
      untrusted_samples++;
    else
      checked_samples++;
    flag_event_log[(c - 1) & LOG_MASK] = FLAG_UNKNOWN;

    if (match_next && !match_current) begin
      window = open_swaps[swaps_passed];
      window.switch_edge = n;
      swaps_passed++;
      note_saturation(next_result);
      note_reading(next_result, next);
      flag_event_log[(c - 1) & LOG_MASK] = next_result.saturated ? FLAG_CLAMPED : FLAG_NONE;
      check_decisive(n, xi, xq, next, got_i, got_q);
      check_bypass_bound(window);
      pass_silent_swaps();
    end else if (match_current && match_next) begin
      open_swaps[swaps_passed].ambiguous++;
      if (current_result.saturated == next_result.saturated)
        flag_event_log[(c - 1) & LOG_MASK] = current_result.saturated ? FLAG_CLAMPED : FLAG_NONE;
    end else if (match_current) begin
      note_reading(current_result, current);
      flag_event_log[(c - 1) & LOG_MASK] = current_result.saturated ? FLAG_CLAMPED : FLAG_NONE;
      check_decisive(n, xi, xq, current, got_i, got_q);
    end else if (current_trusted && next_trusted) begin
      if (swaps_passed == 0)
        fail($sformatf("output of input edge %0d in SWAP window is (%0d, %0d), old %s (%0d, %0d), new %s (%0d, %0d)%s",
                       n, got_i, got_q, model.setting_name(current), current_result.sample_i, current_result.sample_q,
                       model.setting_name(next), next_result.sample_i, next_result.sample_q,
                       reading_of(xi, xq, got_i, got_q)));
      else
        fail($sformatf("output of input edge %0d after the switch is (%0d, %0d), new %s (%0d, %0d), old %s%s%s",
                       n, got_i, got_q, model.setting_name(current), current_result.sample_i, current_result.sample_q,
                       model.setting_name(open_swaps[swaps_passed - 1].old_setting),
                       has_next ? $sformatf(", next %s (%0d, %0d)", model.setting_name(next), next_result.sample_i,
                                            next_result.sample_q) : "",
                       reading_of(xi, xq, got_i, got_q)));
    end
  endfunction

  // FIRST COMPUTED OUTPUT
  function bit ends_bypass(swap_window window);
    return window.old_setting.bypass && !window.new_setting.bypass;
  endfunction

  // The ports show the edge T of a SWAP that ends bypass only within its
  // window. The packet unit cannot take the header before the edge after
  // the one that transfers it, which bounds T from below.
  function void check_bypass_bound(swap_window window);
    if (!model.revision_c || !ends_bypass(window)
        || window.switch_edge + FIRST_COMPUTED_LAG > window.record.header_edge)
      return;
    fail($sformatf("first computed output after the SWAP at edge %0d is that of input edge %0d, so bypass ended at edge %0d, before the edge after the header",
                   window.record.header_edge, window.switch_edge, window.switch_edge + FIRST_COMPUTED_LAG));
  endfunction

  // Called at the edge on which the packet unit's bypass bit falls. The
  // edge goes to the oldest open SWAP that ends bypass and has none yet.
  function void note_bypass_end(real when);
    int edge_number;
    if (!model.revision_c || !reset_acted || pins.rst_n !== 1'b1)
      return;
    edge_number = (clk_time_log[cycle & LOG_MASK] == when) ? cycle : cycle + 1;
    foreach (open_swaps[k])
      if (ends_bypass(open_swaps[k]) && open_swaps[k].bypass_end_edge < 0) begin
        open_swaps[k].bypass_end_edge = edge_number;
        if (edge_number <= open_swaps[k].record.header_edge)
          fail($sformatf("bypass bit low from edge %0d, the SWAP header transferred at edge %0d",
                         edge_number, open_swaps[k].record.header_edge));
        return;
      end
    fail($sformatf("bypass bit low from edge %0d with no SWAP open that ends bypass", edge_number));
  endfunction

  // With T known, y[T - FIRST_COMPUTED_LAG - 1] is still bypassed and
  // y[T - FIRST_COMPUTED_LAG] reads the new bank in the new mode.
  function void check_bypass_end(int n, int xi[TAPS], int xq[TAPS], int got_i, int got_q);
    swap_window window;
    result_t result;
    bit is_trusted;
    int first;
    foreach (open_swaps[k]) begin
      window = open_swaps[k];
      if (window.bypass_end_edge < 0)
        continue;
      first = window.bypass_end_edge - FIRST_COMPUTED_LAG;
      if (n == first - 1 && (got_i != xi[0] || got_q != xq[0]))
        fail($sformatf("output of input edge %0d is (%0d, %0d), x (%0d, %0d): not bypassed, with the bypass bit low from edge %0d",
                       n, got_i, got_q, xi[0], xq[0], window.bypass_end_edge));
      if (n != first)
        continue;
      result = model.compute(xi, xq, window.new_setting, is_trusted);
      if (!is_trusted)
        continue;
      window.first_checked = 1;
      bypass_ends_checked++;
      if (!equal_result(result, got_i, got_q))
        fail($sformatf("output of input edge %0d is (%0d, %0d), %s (%0d, %0d): with the bypass bit low from edge %0d it must be the first computed output%s",
                       n, got_i, got_q, model.setting_name(window.new_setting), result.sample_i, result.sample_q,
                       window.bypass_end_edge, reading_of(xi, xq, got_i, got_q)));
    end
  endfunction

  // The copy of a READ_STATUS falls on an edge after its header and before
  // its first data word. Where that edge is not known exactly, an event near
  // it may go to either read, so only the events that every possible pair of
  // copy edges agrees on are judged.
  function void check_flag_copy(command_record record, int c, bit [31:0] word);
    int first;
    int last;
    int oldest;
    bit must_set;
    bit may_set;
    int set_edge;
    first = record.header_edge + 1;
    last = c - 1;
    oldest = last - LOG_SIZE + 2;
    must_set = 0;
    may_set = (copy_first < oldest);
    set_edge = -1;
    for (int e = (copy_first > oldest) ? copy_first : oldest; e <= last; e++) begin
      if (flag_event_log[e & LOG_MASK] != FLAG_NONE)
        may_set = 1;
      if (flag_event_log[e & LOG_MASK] == FLAG_CLAMPED && e >= copy_last && e < first && set_edge < 0) begin
        must_set = 1;
        set_edge = e;
      end
    end
    flag_reads++;
    if (must_set)
      flag_must_set++;
    if (!may_set)
      flag_must_clear++;
    if (model.revision_b && must_set && word[7] !== 1'b1)
      fail($sformatf("saturation flag %b in the READ_STATUS of edge %0d, clamped output at edge %0d since the copy at %0d..%0d",
                     word[7], record.header_edge, set_edge, copy_first, copy_last));
    if (model.revision_b && !may_set && word[7] !== 1'b0)
      fail($sformatf("saturation flag %b in the READ_STATUS of edge %0d, no clamped output since the copy at %0d..%0d",
                     word[7], record.header_edge, copy_first, copy_last));
    copy_first = first;
    copy_last = last;
  endfunction

  // TABLE WRITES
  function void commit_writes(int before_seq);
    command_record record;
    for (int k = 0; k < pending_writes.size(); k++) begin
      record = pending_writes[k];
      if (record.committed || record.seq >= before_seq)
        continue;
      foreach (record.gains[i])
        model.write_entry(record.write_bank, record.flat_start + i, record.gains[i]);
      record.committed = 1;
    end
    for (int k = pending_writes.size() - 1; k >= 0; k--)
      if (pending_writes[k].committed)
        pending_writes.delete(k);
  endfunction

  // CONFIGURATION AND RESPONSE PORTS
  function void cfg_transfer(int c);
    cfg_word item;
    item = cfg_queue.pop_front();
    cfg_presenting = 0;
    if (item.index == 0)
      item.record.header_edge = c;
    if (item.index == item.last_index)
      item.record.last_edge = c;
    if (item.index == 0 && item.record.opcode == OP_SWAP)
      open_swap(item.record);
  endfunction

  function void open_swap(command_record record);
    swap_window window;
    window = new();
    window.record = record;
    window.old_setting = (open_swaps.size() == 0) ? model.setting() : open_swaps[$].new_setting;
    window.new_setting = model.after_swap(window.old_setting, record.header);
    open_swaps.push_back(window);
    commit_writes(record.seq);
    pass_silent_swaps();
  endfunction

  function void close_swap(command_record record);
    swap_window window;
    if (open_swaps.size() == 0 || open_swaps[0].record != record)
      return;
    window = open_swaps.pop_front();
    if (swaps_passed > 0)
      swaps_passed--;
    else if (window.ambiguous == 0)
      fail($sformatf("SWAP at edge %0d answered at edge %0d with no switched output sample in between",
                     record.header_edge, record.response_edge));
    else if (strict_windows)
      fail($sformatf("SWAP at edge %0d answered at edge %0d: no output in between told %s from %s",
                     record.header_edge, record.response_edge, model.setting_name(window.old_setting),
                     model.setting_name(window.new_setting)));
    if (window.switch_edge >= 0)
      swaps_seen++;
    if (ends_bypass(window))
      bypass_exits++;
    if (report_bypass_end && ends_bypass(window))
      report_bypass_end_of(window);
    if (strict_windows)
      $display("INFO SWAP %h at edge %0d, response at edge %0d: %s to %s, %s", record.header, record.header_edge,
               record.response_edge, model.setting_name(window.old_setting), model.setting_name(window.new_setting),
               (window.switch_edge >= 0)
                 ? $sformatf("switch on input edge %0d, on tx_out_* after edge %0d", window.switch_edge,
                             window.switch_edge + LATENCY_CYCLES - 1)
                 : "no change at the output");
    model.apply(window.new_setting);
  endfunction

  function void report_bypass_end_of(swap_window window);
    string seen;
    string verdict;
    seen = "";
    verdict = "checked";
    if (!window.first_checked)
      verdict = "not checked";
    if (window.bypass_end_edge >= 0)
      seen = $sformatf(", bypass bit low from edge %0d, first computed output of input edge %0d %s",
                       window.bypass_end_edge, window.bypass_end_edge - FIRST_COMPUTED_LAG, verdict);
    $display("INFO SWAP %h at edge %0d ends bypass: switch seen on input edge %0d%s", window.record.header,
             window.record.header_edge, window.switch_edge, seen);
  endfunction

  // bits 0, 1 and 9 against the SWAPs sent before
  function void check_status_setting(command_record record);
    bit [31:0] word;
    if (!model.revision_c || record.data.size() != 3)
      return;
    word = record.data[0];
    if (word[0] !== record.status_setting.bank || word[1] !== record.status_setting.bypass
        || word[9] !== record.status_setting.index_mode)
      fail($sformatf("READ_STATUS of edge %0d shows bank %b bypass %b index mode %b, expected %0d %0d %0d",
                     record.header_edge, word[0], word[1], word[9], record.status_setting.bank,
                     record.status_setting.bypass, record.status_setting.index_mode));
  endfunction

  function void rsp_transfer(int c, bit [31:0] word);
    command_record record;
    if (response_remaining > 0) begin
      current_response.data.push_back(word);
      if (current_response.opcode == OP_READ_STATUS && current_response.data.size() == 1)
        check_flag_copy(current_response, c, word);
      response_remaining--;
      if (response_remaining == 0) begin
        current_response.done = 1;
        if (current_response.opcode == OP_READ_STATUS)
          check_status_setting(current_response);
      end
      return;
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("response word %h with no command outstanding", word));
      return;
    end
    record = expect_queue.pop_front();
    if (record.last_edge < 0 || record.last_edge >= c)
      fail($sformatf("response header %h before the last word of its command was transferred", word));
    if (word[31:28] != record.opcode)
      fail($sformatf("response header %h for command %h: wrong opcode", word, record.header));
    if (word[23:12] != 0)
      fail($sformatf("response header %h: bits 23:12 not zero", word));
    record.status = int'(word[27:24]);
    record.count = int'(word[11:0]);
    record.response_edge = c;
    current_response = record;
    response_remaining = record.count;
    if (record.opcode == OP_WRITE_TABLE && record.status == STATUS_DONE)
      commit_writes(record.seq + 1);
    if (record.opcode == OP_SWAP)
      close_swap(record);
    if (response_remaining == 0)
      record.done = 1;
  endfunction

  // CORE-DOMAIN MONITOR AND DRIVERS
  function void core_edge();
    bit valid;
    int sample_i;
    int sample_q;
    int c;
    cycle = cycle + 1;
    c = cycle;
    clk_time_log[c & LOG_MASK] = $realtime;

    // input taken at this edge
    in_taken_log[c & LOG_MASK] = pins.rst_n && pins.tx_in_valid;
    in_i_log[c & LOG_MASK] = (pins.rst_n && pins.tx_in_valid) ? sign16(int'(pins.tx_in_i)) : 0;
    in_q_log[c & LOG_MASK] = (pins.rst_n && pins.tx_in_valid) ? sign16(int'(pins.tx_in_q)) : 0;
    in_epoch_log[c & LOG_MASK] = core_epoch;
    flag_event_log[(c - 1) & LOG_MASK] = FLAG_NONE;

    if (reset_acted) begin
      if ($isunknown({pins.tx_out_valid, pins.cfg_ready, pins.rsp_valid}))
        fail($sformatf("control output unknown: tx_out_valid %b cfg_ready %b rsp_valid %b",
                       pins.tx_out_valid, pins.cfg_ready, pins.rsp_valid));
      check_output(c);
      out_i_log[c & LOG_MASK] = sign16(int'(pins.tx_out_i));
      out_q_log[c & LOG_MASK] = sign16(int'(pins.tx_out_q));
      out_valid_log[c & LOG_MASK] = pins.tx_out_valid;
      if (!pins.rst_n && (pins.cfg_ready || pins.rsp_valid))
        fail($sformatf("cfg_ready %b rsp_valid %b while rst_n is low", pins.cfg_ready, pins.rsp_valid));
      if (pins.rst_n && pins.cfg_ready === 1'b1 && ready_seen_edge < 0)
        ready_seen_edge = c;

      // responses
      if (pins.rsp_valid !== 1'b1 && pins.rsp_data !== 0)
        fail($sformatf("rsp_data %h while rsp_valid is low", pins.rsp_data));
      if (pins.rsp_valid === 1'b1 && $isunknown(pins.rsp_data))
        fail($sformatf("rsp_data %h unknown while valid", pins.rsp_data));
      if (pins.rst_n && prev_rsp_valid && !prev_rsp_ready && prev_rsp_epoch == core_epoch
          && (pins.rsp_valid !== 1'b1 || pins.rsp_data !== prev_rsp_data))
        fail($sformatf("refused response word %h changed to %h (valid %b)", prev_rsp_data, pins.rsp_data, pins.rsp_valid));
      if (pins.rst_n && pins.rsp_valid && pins.rsp_ready)
        rsp_transfer(c, pins.rsp_data);
      prev_rsp_valid = pins.rsp_valid;
      prev_rsp_ready = pins.rsp_ready;
      prev_rsp_data = pins.rsp_data;
      prev_rsp_epoch = core_epoch;

      // commands
      if (pins.cfg_valid && !pins.cfg_ready)
        cfg_stall_cycles++;
      if (pins.rst_n && pins.cfg_valid && pins.cfg_ready)
        cfg_transfer(c);
    end

    // next command word
    if (!cfg_presenting && cfg_queue.size() > 0 && !chance(random_cfg, cfg_gap_percent)) begin
      pins.cfg_valid = 1'b1;
      pins.cfg_data = cfg_queue[0].word;
      cfg_presenting = 1;
    end else if (!cfg_presenting) begin
      pins.cfg_valid = 1'b0;
      pins.cfg_data = xorshift(random_cfg);
    end
    pins.rsp_ready = chance(random_rsp, rsp_ready_percent);

    // next input sample
    next_sample(valid, sample_i, sample_q);
    if (!pins.rst_n && !stream_in_reset)
      valid = 0;
    pins.tx_in_valid = valid;
    pins.tx_in_i = valid ? 16'(sample_i) : 16'(xorshift(random_sample));
    pins.tx_in_q = valid ? 16'(sample_q) : 16'(xorshift(random_sample));
  endfunction

  // FEEDBACK MONITOR AND DRIVER
  function void feedback_edge();
    bit valid;
    fb_edge = fb_edge + 1;
    fb_time_log[fb_edge & LOG_MASK] = $realtime;
    fb_taken_log[fb_edge & LOG_MASK] = pins.fb_rst_n && pins.fb_valid;
    fb_word_log[fb_edge & LOG_MASK] = {pins.fb_i, pins.fb_q};

    if (fb_burst_on > 0)
      valid = fb_driving && ((fb_edge / fb_burst_on) % 2 == 0);
    else
      valid = fb_driving && chance(random_fb, fb_valid_percent);
    pins.fb_valid = valid;
    if (valid) begin
      {pins.fb_i, pins.fb_q} = fb_sample_word(fb_counter);
      fb_counter = fb_counter + 1;
    end else begin
      {pins.fb_i, pins.fb_q} = xorshift(random_fb);
    end
  endfunction

  // RESET EVENTS
  function void core_reset_asserted();
    core_epoch = core_epoch + 1;
    reset_acted = 1;
    startup_pending = 0;
    first_taken_edge = -1;
    foreach (expect_queue[k])
      expect_queue[k].lost = 1;
    if (response_remaining > 0)
      current_response.lost = 1;
    foreach (cfg_queue[k])
      cfg_queue[k].record.lost = 1;
    expect_queue.delete();
    cfg_queue.delete();
    pending_writes.delete();
    response_remaining = 0;
    cfg_presenting = 0;
    open_swaps.delete();
    swaps_passed = 0;
    issued_setting = RESET_SETTING;
    copy_first = cycle + 1;
    copy_last = cycle + 1;
    model.reset();
  endfunction

  // Outputs are sampled shortly after rst_n falls.
  function void check_reset_clear();
    if (!pins.rst_n && (pins.tx_out_valid !== 1'b0 || pins.cfg_ready !== 1'b0 || pins.rsp_valid !== 1'b0))
      fail($sformatf("rst_n did not clear at once: tx_out_valid %b cfg_ready %b rsp_valid %b",
                     pins.tx_out_valid, pins.cfg_ready, pins.rsp_valid));
  endfunction

  function void core_reset_released();
    startup_pending = 1;
    ready_seen_edge = -1;
    release_edge = cycle;
  endfunction

  function void set_resets(logic core, logic feedback);
    pins.rst_n = core;
    pins.fb_rst_n = feedback;
    -> reset_event;
  endfunction

  // PACKET TASKS
  task issue(bit [31:0] words[$], output command_record record);
    cfg_word item;
    record = new();
    record.seq = next_seq;
    next_seq++;
    record.header = words[0];
    record.opcode = words[0][31:28];
    record.write_bank = !issued_setting.bank;
    if (record.opcode == OP_SWAP)
      issued_setting = model.after_swap(issued_setting, record.header);
    record.status_setting = issued_setting;
    expect_queue.push_back(record);
    if (record.opcode == OP_WRITE_TABLE && write_table_status(words[0]) == STATUS_DONE) begin
      record.flat_start = int'(words[0][27:25]) * TABLE_ENTRIES + int'(words[0][23:16]);
      for (int k = 1; k < words.size(); k++)
        record.gains.push_back(words[k]);
      pending_writes.push_back(record);
    end
    foreach (words[k]) begin
      item = new();
      item.word = words[k];
      item.index = k;
      item.last_index = words.size() - 1;
      item.record = record;
      cfg_queue.push_back(item);
    end
  endtask

  task wait_done(command_record record, int limit = RESPONSE_LIMIT_CYCLES);
    int waited;
    waited = 0;
    while (!record.done && !record.lost && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!record.done && !record.lost)
      fatal($sformatf("no complete response to command %h within %0d cycles", record.header, limit));
  endtask

  task expect_status(command_record record, int status, string what);
    wait_done(record);
    if (record.lost) begin
      fail($sformatf("%s: response lost", what));
      return;
    end
    if (record.status != status)
      fail($sformatf("%s: status %0d, expected %0d", what, record.status, status));
  endtask

  task command(bit [31:0] words[$], int status, string what, output command_record record);
    issue(words, record);
    expect_status(record, status, what);
    if (record.status != STATUS_DONE && record.count != 0)
      fail($sformatf("%s: %0d data words after status %0d", what, record.count, record.status));
  endtask

  // Revision C keeps enter_bypass clear here; the mode tests set it.
  task issue_swap(output command_record record);
    bit [31:0] words[$];
    bit [31:0] header;
    header = plain_header(OP_SWAP) | (xorshift(random_test) & 32'h0fff_ffff);
    if (model.revision_c)
      header[1] = 1'b0;
    words.push_back(header);
    issue(words, record);
  endtask

  task swap(string what);
    command_record record;
    issue_swap(record);
    expect_status(record, STATUS_DONE, what);
    if (record.count != 0)
      fail($sformatf("%s: SWAP answered with %0d data words", what, record.count));
  endtask

  task issue_arm(output command_record record);
    bit [31:0] words[$];
    words.push_back(plain_header(OP_ARM_CAPTURE) | (xorshift(random_test) & 32'h0fff_ffff));
    issue(words, record);
  endtask

  task arm(output command_record record);
    issue_arm(record);
    expect_status(record, STATUS_DONE, "ARM_CAPTURE");
  endtask

  task issue_read_status(output command_record record);
    bit [31:0] words[$];
    words.push_back(plain_header(OP_READ_STATUS) | (xorshift(random_test) & 32'h0fff_ffff));
    issue(words, record);
  endtask

  task read_status(output status_t status);
    command_record record;
    issue_read_status(record);
    expect_status(record, STATUS_DONE, "READ_STATUS");
    if (record.count != 3 || record.data.size() != 3) begin
      fail($sformatf("READ_STATUS returned %0d words", record.count));
      status = decode_status(0, 0, 0);
      return;
    end
    status = decode_status(record.data[0], record.data[1], record.data[2]);
    if (status.unused_bits != 0)
      fail($sformatf("READ_STATUS unused bits set: %h %h", record.data[0], record.data[1]));
    if (status.num_terms != NUM_TERMS)
      fail($sformatf("READ_STATUS reports %0d terms", status.num_terms));
    if (!model.revision_b && status.saturation != 0)
      fail("status bit 7 is set in revision A0");
    if (!model.revision_c && status.index_mode != 0)
      fail($sformatf("status bit 9 is set in revision %s", model.revision_b ? "B" : "A0"));
    if (status.feedback_in_reset != 0 && status.feedback_in_reset != 1)
      fail("status bit 8 unknown");
  endtask

  task read_capture(int buffer, int start, int count, int status, output command_record record);
    bit [31:0] words[$];
    bit [31:0] header;
    header = read_capture_header(buffer, start, count) | (xorshift(random_test) & 32'h0000_f000);
    words.push_back(header);
    command(words, status, $sformatf("READ_CAPTURE buffer %0d start %0d count %0d", buffer, start, count), record);
    if (status == STATUS_DONE && (record.count != count || record.data.size() != count))
      fail($sformatf("READ_CAPTURE returned %0d words, expected %0d", record.data.size(), count));
  endtask

  task write_table(int table_number, int start, bit [31:0] gains[$], output command_record record);
    bit [31:0] words[$];
    words.push_back(write_table_header(table_number, start, gains.size())
                    | (xorshift(random_test) & 32'h0100_f800));
    foreach (gains[k])
      words.push_back(gains[k] | (xorshift(random_test) & 32'hf000_0000));
    issue(words, record);
  endtask

  // GAIN TABLES
  // The random parts are drawn before the case. With pick() inside its
  // arms, Verilator 5.046 passed gain I to gain_word() as a constant 0.
  function bit [31:0] realistic_gain(int table_number, int entry, int variant);
    int spread;
    int draw_i;
    int draw_q;
    int gain_i;
    int gain_q;
    spread = (table_number == 0) ? 40 : (table_number == NUM_TERMS - 1) ? 400 : 900;
    draw_i = pick(random_test, -spread, spread);
    draw_q = pick(random_test, -spread, spread);
    case (table_number)
      0: begin
        gain_i = 4096 + (entry * entry) / 24 + draw_i + variant * 64;
        gain_q = (entry * 3) - 300 + draw_q;
      end
      NUM_TERMS - 1: begin
        gain_i = draw_i;
        gain_q = draw_q;
      end
      default: begin
        gain_i = draw_i - entry;
        gain_q = draw_q + entry;
      end
    endcase
    return gain_word(gain_i, gain_q);
  endfunction

  function void realistic_tables(int variant, output bit [31:0] gains[$]);
    gains.delete();
    for (int k = 0; k < NUM_TERMS; k++)
      for (int e = 0; e < TABLE_ENTRIES; e++)
        gains.push_back(realistic_gain(k, e, variant));
  endfunction

  function void extreme_tables(output bit [31:0] gains[$]);
    int choice;
    gains.delete();
    for (int k = 0; k < NUM_TERMS * TABLE_ENTRIES; k++) begin
      choice = pick(random_test, 0, 5);
      case (choice)
        0: gains.push_back(gain_word(8191, 8191));
        1: gains.push_back(gain_word(-8192, -8192));
        2: gains.push_back(gain_word(-8192, 8191));
        3: gains.push_back(gain_word(8191, -8192));
        default: gains.push_back(gain_word(pick(random_test, -8192, 8191), pick(random_test, -8192, 8191)));
      endcase
    end
  endfunction

  task full_reload(bit [31:0] gains[$], string what, output int reload_cycles);
    command_record record;
    write_table(0, 0, gains, record);
    expect_status(record, STATUS_DONE, what);
    reload_cycles = record.response_edge - record.header_edge;
  endtask

  task sweep_tables();
    int mode;
    int valid_percent;
    mode = stream_mode;
    valid_percent = stream_valid_percent;
    stream_mode = STREAM_SWEEP;
    stream_valid_percent = 100;
    cycles(TABLE_ENTRIES + 4);
    stream_mode = mode;
    stream_valid_percent = valid_percent;
  endtask

  // CAPTURE CHECKS
  function int first_fb_edge_after(real when);
    int k;
    k = fb_edge;
    while (k > 0 && fb_edge - k < LOG_SIZE - 1 && fb_time_log[(k - 1) & LOG_MASK] > when)
      k--;
    if (fb_time_log[k & LOG_MASK] <= when)
      k++;
    return k;
  endfunction

  // Capture start edges S inside the ARM_CAPTURE window that agree with the
  // stored output samples and, when given, with status word 2.
  function void output_start_candidates(command_record arm_record, int start, bit [31:0] data[$],
                                                  bit check_count, bit [31:0] start_count,
                                                  output int starts[$]);
    bit agree;
    int index;
    starts.delete();
    for (int s = arm_record.header_edge + 1; s < arm_record.response_edge; s++) begin
      agree = 1;
      for (int k = 0; k < data.size() && agree; k++) begin
        index = (s + 1 + start + k) & LOG_MASK;
        if (data[k] != sample_word(out_i_log[index], out_q_log[index]))
          agree = 0;
      end
      if (check_count && (s > finalized_edge || taken_count_log[s & LOG_MASK] != start_count))
        agree = 0;
      if (agree)
        starts.push_back(s);
    end
  endfunction

  task verify_output_capture(command_record arm_record, int start, bit [31:0] data[$],
                                       bit check_count, bit [31:0] start_count, output int starts[$]);
    int index;
    int first_bad;
    output_start_candidates(arm_record, start, data, check_count, start_count, starts);
    if (starts.size() == 0) begin
      first_bad = -1;
      for (int k = 0; k < data.size() && first_bad < 0; k++) begin
        index = (arm_record.header_edge + 2 + start + k) & LOG_MASK;
        if (data[k] != sample_word(out_i_log[index], out_q_log[index]))
          first_bad = k;
      end
      fail($sformatf("output capture (start %0d, %0d words) matches no start edge in %0d..%0d; word2 %0d; first difference for S=%0d at %0d",
                     start, data.size(), arm_record.header_edge + 1, arm_record.response_edge - 1,
                     start_count, arm_record.header_edge + 1, first_bad));
      return;
    end
    foreach (starts[k])
      if (arm_record.response_edge - starts[k] < 16)
        fail($sformatf("ARM_CAPTURE answered %0d cycles after the capture start", arm_record.response_edge - starts[k]));
  endtask

  // Feedback words expected from a first taken edge on, skipping `start` samples.
  function bit feedback_matches(int first_edge, int start, bit [31:0] data[$]);
    int k;
    int skipped;
    int matched;
    k = first_edge;
    skipped = 0;
    matched = 0;
    while (matched < data.size() && k <= fb_edge) begin
      if (fb_taken_log[k & LOG_MASK]) begin
        if (skipped < start) begin
          skipped++;
        end else begin
          if (fb_word_log[k & LOG_MASK] != data[matched])
            return 0;
          matched++;
        end
      end
      k++;
    end
    return matched == data.size();
  endfunction

  task verify_feedback_capture(int starts[$], int start, bit [31:0] data[$]);
    int third;
    bit found;
    found = 0;
    foreach (starts[s]) begin
      third = first_fb_edge_after(clk_time_log[starts[s] & LOG_MASK]) + 2;
      if (feedback_matches(third, start, data) || feedback_matches(third + 1, start, data))
        found = 1;
    end
    if (!found) begin
      if (starts.size() > 0) begin
        third = first_fb_edge_after(clk_time_log[starts[0] & LOG_MASK]) + 2;
        fail($sformatf("feedback capture (start %0d, %0d words) is not the samples from the 3rd or 4th fb_clk edge after S=%0d: first word %h counter %0d, expected counter near %0d",
                       start, data.size(), starts[0], data.size() > 0 ? data[0] : 0,
                       data.size() > 0 ? fb_word_counter(data[0]) : 0,
                       fb_word_counter(fb_word_log[third & LOG_MASK])));
      end else begin
        fail("feedback capture not checked: no capture start known");
      end
    end
  endtask

  task wait_captures(int limit, bit want_feedback, output status_t status);
    int waited;
    waited = 0;
    forever begin
      read_status(status);
      if (status.output_state == BUFFER_DONE && (!want_feedback || status.feedback_state == BUFFER_DONE))
        return;
      if (waited >= limit) begin
        fail($sformatf("captures not done after %0d cycles: output %0d count %0d, feedback %0d count %0d",
                       waited, status.output_state, status.output_count, status.feedback_state,
                       status.feedback_count));
        return;
      end
      cycles(200);
      waited += 200;
    end
  endtask

  // Arms, waits and checks both buffers; reads the given number of words from
  // the start and from the end of each.
  task capture_and_check(int words, bit expect_overflow, string what);
    command_record arm_record;
    command_record read_record;
    status_t status;
    int starts[$];
    int tail;
    arm(arm_record);
    if (arm_record.status != STATUS_DONE)
      return;
    wait_captures(2048 * 3, 1, status);
    if (status.output_count != CAPTURE_SAMPLES || status.feedback_count != CAPTURE_SAMPLES)
      fail($sformatf("%s: DONE with counts %0d and %0d", what, status.output_count, status.feedback_count));
    if (status.overflow != int'(expect_overflow))
      fail($sformatf("%s: overflow flag %0d", what, status.overflow));
    cycles(LATENCY_CYCLES + 2);
    read_capture(BUFFER_OUTPUT, 0, words, STATUS_DONE, read_record);
    verify_output_capture(arm_record, 0, read_record.data, 1, status.start_count, starts);
    tail = CAPTURE_SAMPLES - words;
    if (tail > 0) begin
      read_capture(BUFFER_OUTPUT, tail, words, STATUS_DONE, read_record);
      verify_output_capture(arm_record, tail, read_record.data, 1, status.start_count, starts);
    end
    read_capture(BUFFER_FEEDBACK, 0, words, STATUS_DONE, read_record);
    if (!expect_overflow)
      verify_feedback_capture(starts, 0, read_record.data);
    if (tail > 0) begin
      read_capture(BUFFER_FEEDBACK, tail, words, STATUS_DONE, read_record);
      if (!expect_overflow)
        verify_feedback_capture(starts, tail, read_record.data);
    end
    read_status(status);
    if (status.output_state != BUFFER_DONE || status.feedback_state != BUFFER_DONE
        || status.output_count != CAPTURE_SAMPLES || status.feedback_count != CAPTURE_SAMPLES
        || status.overflow != int'(expect_overflow))
      fail($sformatf("%s: status changed after the capture finished: states %0d %0d counts %0d %0d overflow %0d",
                     what, status.output_state, status.feedback_state, status.output_count,
                     status.feedback_count, status.overflow));
    $display("INFO %s: capture checked, S=%0d, arm window %0d..%0d", what,
             starts.size() > 0 ? starts[0] : -1, arm_record.header_edge, arm_record.response_edge);
  endtask

  task check_idle_status(string what, int bank, int bypass);
    status_t status;
    read_status(status);
    if (status.bank != bank || status.bypass != bypass)
      fail($sformatf("%s: bank %0d bypass %0d, expected %0d %0d", what, status.bank, status.bypass, bank, bypass));
    if (status.output_state != BUFFER_IDLE || status.feedback_state != BUFFER_IDLE)
      fail($sformatf("%s: buffer states %0d %0d, expected IDLE", what, status.output_state, status.feedback_state));
    if (status.output_count != 0 || status.feedback_count != 0 || status.start_count != 0 || status.overflow != 0)
      fail($sformatf("%s: counts %0d %0d start count %0d overflow %0d after reset", what,
                     status.output_count, status.feedback_count, status.start_count, status.overflow));
    if (model.revision_b && status.saturation != 0)
      fail($sformatf("%s: saturation flag set after reset", what));
  endtask

  // RESETS
  task wait_core_ready(int limit = 64);
    int waited;
    waited = 0;
    while (ready_seen_edge < 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (ready_seen_edge < 0)
      fatal("cfg_ready not high after reset");
  endtask

  // From a random start the reset synchronizer may already hold the core in
  // reset, and a simulator clears an asynchronous-reset flop only on an edge
  // of its reset, so rst_n falling before any clk edge would show nothing.
  // Two edges take the synchronizer to its released state first.
  task initial_reset();
    cycles(2);
    #1.0;
    set_resets(0, 0);
    #(min_reset_ns() + 10.0);
    set_resets(1, 1);
    wait_core_ready();
    cycles(4);
  endtask

  task pulse_reset(bit core, bit feedback, real length_ns);
    set_resets(!core, !feedback);
    #(length_ns);
    set_resets(1, 1);
  endtask

  task arm_after_fb_reset(output command_record record);
    int tries;
    tries = 0;
    do begin
      issue_arm(record);
      wait_done(record);
      tries++;
    end while (record.status == STATUS_FB_IN_RESET && tries < 16);
    if (record.status != STATUS_DONE)
      fail($sformatf("ARM_CAPTURE after fb_rst_n release still answers %0d after %0d tries", record.status, tries));
  endtask

  // TESTS
  task test_workload();
    bit [31:0] gains[$];
    int reload_cycles;
    int reload_worst;
    int latency;
    int window_start;
    int valid_outputs;
    int out_edge;
    real msps;

    initial_reset();

    // latency from one marked sample
    stream_mode = STREAM_SINGLE;
    single_edge = cycle + 3;
    cycles(LATENCY_CYCLES + 12);
    out_edge = -1;
    for (int c = single_edge; c < cycle && out_edge < 0; c++)
      if (out_valid_log[c & LOG_MASK])
        out_edge = c;
    latency = out_edge - single_edge;
    if (out_edge < 0 || out_i_log[out_edge & LOG_MASK] != 12345 || out_q_log[out_edge & LOG_MASK] != -23456)
      fail("marked sample not seen at the output");
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != LATENCY_CYCLES)
      fail($sformatf("latency %0d cycles, expected %0d", latency, LATENCY_CYCLES));

    // sustained stream
    set_carriers();
    stream_mode = STREAM_CARRIERS;
    stream_valid_percent = 100;
    cycles(LATENCY_CYCLES + 1);
    window_start = cycle;

    realistic_tables(0, gains);
    full_reload(gains, "full reload", reload_cycles);
    reload_worst = reload_cycles;
    swap("SWAP while streaming");
    capture_and_check(CAPTURE_SAMPLES, 0, "workload capture");

    realistic_tables(1, gains);
    full_reload(gains, "second reload", reload_cycles);
    if (reload_cycles > reload_worst)
      reload_worst = reload_cycles;
    swap("second SWAP while streaming");
    capture_and_check(256, 0, "second capture");

    valid_outputs = 0;
    for (int c = window_start + 1; c <= cycle; c++)
      if (out_valid_log[c & LOG_MASK])
        valid_outputs++;
    msps = real'(valid_outputs) / (real'(cycle - window_start) * clk_period_ns / 1000.0);
    $display("FIGURE msps %0.3f", msps);
    $display("FIGURE reload_cycles %0d", reload_worst);
    if (reload_worst > RELOAD_LIMIT_CYCLES)
      fail($sformatf("reload took %0d cycles, limit %0d", reload_worst, RELOAD_LIMIT_CYCLES));
    if (swaps_seen != 2)
      fail($sformatf("%0d switches seen, expected 2", swaps_seen));
  endtask

  task test_handshake();
    bit [31:0] gains[$];
    command_record records[$];
    command_record record;
    command_record arm_record;
    status_t status;
    int starts[$];
    int reload_cycles;
    int start;
    int count;
    int stalls_before;

    initial_reset();
    set_carriers();
    stream_mode = STREAM_CARRIERS;
    stream_valid_percent = 90;
    rsp_ready_percent = 45;
    cfg_gap_percent = 30;

    realistic_tables(0, gains);
    full_reload(gains, "reload with gaps", reload_cycles);
    swap("SWAP with gaps");
    sweep_tables();
    arm(arm_record);
    wait_captures(2048 * 3, 1, status);
    cycles(LATENCY_CYCLES + 2);

    // whole buffers, random rsp_ready
    read_capture(BUFFER_OUTPUT, 0, CAPTURE_SAMPLES, STATUS_DONE, record);
    verify_output_capture(arm_record, 0, record.data, 1, status.start_count, starts);
    read_capture(BUFFER_FEEDBACK, 0, CAPTURE_SAMPLES, STATUS_DONE, record);
    verify_feedback_capture(starts, 0, record.data);

    // many commands in flight, rsp_ready held low for a while
    rsp_ready_percent = 0;
    stalls_before = cfg_stall_cycles;
    for (int k = 0; k < 12; k++) begin
      bit [31:0] words[$];
      start = pick(random_test, 0, 2000);
      count = pick(random_test, 1, 48);
      words.push_back(read_capture_header(k % 2, start, count));
      issue(words, record);
      record.tag = start;
      records.push_back(record);
      words.delete();
      words.push_back(plain_header(OP_READ_STATUS));
      issue(words, record);
      records.push_back(record);
    end
    cycles(300);
    if (cfg_stall_cycles == stalls_before)
      fail("cfg_ready never fell while responses were refused");
    rsp_ready_percent = 35;
    foreach (records[k]) begin
      wait_done(records[k]);
      if (records[k].status != STATUS_DONE)
        fail($sformatf("queued command %h: status %0d", records[k].header, records[k].status));
      if (records[k].opcode == OP_READ_CAPTURE) begin
        if (records[k].header[27] == BUFFER_OUTPUT)
          verify_output_capture(arm_record, records[k].tag, records[k].data, 0, 0, starts);
        else
          verify_feedback_capture(starts, records[k].tag, records[k].data);
      end else if (records[k].data.size() != 3) begin
        fail("queued READ_STATUS returned wrong word count");
      end
    end

    // back-to-back single-word commands against a slow receiver
    cfg_gap_percent = 0;
    rsp_ready_percent = 20;
    records.delete();
    for (int k = 0; k < 60; k++) begin
      bit [31:0] words[$];
      case (k % 4)
        0: words.push_back(plain_header(OP_READ_STATUS));
        1: words.push_back(read_capture_header(BUFFER_FEEDBACK, k * 7, 3));
        2: words.push_back({4'(6 + k % 10), 28'(k)});
        default: words.push_back(read_capture_header(BUFFER_OUTPUT, k * 11, 2));
      endcase
      issue(words, record);
      record.tag = k;
      records.push_back(record);
    end
    foreach (records[k]) begin
      wait_done(records[k]);
      case (records[k].tag % 4)
        0: if (records[k].status != STATUS_DONE || records[k].data.size() != 3)
             fail("READ_STATUS in a burst answered wrongly");
        1: begin
          if (records[k].status != STATUS_DONE)
            fail("READ_CAPTURE in a burst refused");
          verify_feedback_capture(starts, records[k].tag * 7, records[k].data);
        end
        2: if (records[k].status != STATUS_UNKNOWN_OPCODE)
             fail("unknown opcode in a burst not answered with status 1");
        default: begin
          if (records[k].status != STATUS_DONE)
            fail("READ_CAPTURE in a burst refused");
          verify_output_capture(arm_record, records[k].tag * 11, records[k].data, 0, 0, starts);
        end
      endcase
    end

    // READ_CAPTURE then ARM_CAPTURE in the next word: the read sees the old capture
    rsp_ready_percent = 30;
    begin
      bit [31:0] words[$];
      command_record read_record;
      command_record next_arm;
      words.push_back(read_capture_header(BUFFER_OUTPUT, 0, CAPTURE_SAMPLES));
      issue(words, read_record);
      issue_arm(next_arm);
      expect_status(read_record, STATUS_DONE, "READ_CAPTURE before ARM_CAPTURE");
      expect_status(next_arm, STATUS_DONE, "ARM_CAPTURE after READ_CAPTURE");
      verify_output_capture(arm_record, 0, read_record.data, 0, 0, starts);
      wait_captures(2048 * 3, 1, status);
      cycles(LATENCY_CYCLES + 2);
      read_capture(BUFFER_OUTPUT, 1024, 64, STATUS_DONE, record);
      verify_output_capture(next_arm, 1024, record.data, 1, status.start_count, starts);
    end
    rsp_ready_percent = 45;
    cfg_gap_percent = 30;

    // second reload and swap with gaps, then a check capture
    realistic_tables(2, gains);
    full_reload(gains, "second reload with gaps", reload_cycles);
    swap("second SWAP with gaps");
    sweep_tables();
    capture_and_check(128, 0, "capture with gaps");
  endtask

  task test_feedback();
    command_record first;
    command_record second;
    command_record record;
    status_t status;
    int starts[$];

    fb_ppm = 100.0;
    initial_reset();
    set_carriers();
    stream_mode = STREAM_CARRIERS;

    // 100 ppm fast, random gaps
    fb_valid_percent = 70;
    capture_and_check(CAPTURE_SAMPLES, 0, "fb_clk +100 ppm, gaps");

    // 100 ppm slow, no gaps
    fb_ppm = -100.0;
    fb_valid_percent = 100;
    capture_and_check(CAPTURE_SAMPLES, 0, "fb_clk -100 ppm, continuous");

    // bursts
    fb_burst_on = 37;
    capture_and_check(512, 0, "fb_valid bursts");
    fb_burst_on = 0;

    // re-arm a running capture
    fb_ppm = 60.0;
    arm(first);
    cycles(400);
    capture_and_check(512, 0, "re-armed capture");

    // two ARM_CAPTURE words back to back
    cfg_gap_percent = 0;
    issue_arm(first);
    issue_arm(second);
    expect_status(first, STATUS_DONE, "first of two ARM_CAPTURE");
    expect_status(second, STATUS_DONE, "second of two ARM_CAPTURE");
    wait_captures(2048 * 3, 1, status);
    cycles(LATENCY_CYCLES + 2);
    read_capture(BUFFER_OUTPUT, 0, 256, STATUS_DONE, record);
    verify_output_capture(second, 0, record.data, 1, status.start_count, starts);
    read_capture(BUFFER_FEEDBACK, 0, 256, STATUS_DONE, record);
    verify_feedback_capture(starts, 0, record.data);
    read_capture(BUFFER_FEEDBACK, 1792, 256, STATUS_DONE, record);
    verify_feedback_capture(starts, 1792, record.data);

    // overfull FIFO: fb_clk far above the allowed offset
    fb_ppm = 0.0;
    fb_speed = 1.3;
    fb_valid_percent = 100;
    arm(first);
    wait_captures(2048 * 3, 1, status);
    if (status.overflow != 1)
      fail("overflow flag clear after a capture with fb_clk 30% fast");
    read_capture(BUFFER_FEEDBACK, 0, CAPTURE_SAMPLES, STATUS_DONE, record);
    for (int k = 1; k < record.data.size(); k++)
      if (fb_word_counter(record.data[k]) <= fb_word_counter(record.data[k - 1])) begin
        fail($sformatf("overfull capture word %0d is out of order", k));
        break;
      end
    if (fb_word_counter(record.data[CAPTURE_SAMPLES - 1]) - fb_word_counter(record.data[0]) < CAPTURE_SAMPLES)
      fail("overfull capture lost no sample, yet the flag is set");

    // the next capture clears the flag
    fb_speed = 1.0;
    fb_ppm = -40.0;
    cycles(20);
    arm(first);
    read_status(status);
    if (status.overflow != 0)
      fail("overflow flag still set after the next ARM_CAPTURE");
    capture_and_check(256, 0, "capture after overflow");
  endtask

  task test_datapath();
    bit [31:0] gains[$];
    bit [31:0] other[$];
    bit [31:0] words[$];
    command_record record;
    command_record swap_record;
    status_t status;
    int reload_cycles;

    initial_reset();

    // bypass with unwritten tables
    check_idle_status("after reset", 0, 1);
    stream_mode = STREAM_EXTREMES;
    cycles(300);
    read_status(status);
    if (model.revision_b && status.saturation != 0)
      fail("saturation flag set in bypass with unwritten tables");

    // saturating tables, swap out of bypass
    extreme_tables(gains);
    full_reload(gains, "saturating tables", reload_cycles);
    stream_mode = STREAM_RANDOM;
    swap("SWAP out of bypass");
    sweep_tables();
    read_status(status);
    if (status.bank != 1 || status.bypass != 0)
      fail($sformatf("after first SWAP: bank %0d bypass %0d", status.bank, status.bypass));
    stream_mode = STREAM_EXTREMES;
    cycles(600);
    stream_mode = STREAM_RANDOM;
    cycles(600);
    read_status(status);
    if (saturated_high == 0 || saturated_low == 0)
      fail($sformatf("summer clamped %0d times high and %0d low; both are needed", saturated_high, saturated_low));

    // WRITE_TABLE with SWAP in the next word
    realistic_tables(3, other);
    cfg_gap_percent = 0;
    write_table(0, 0, other, record);
    issue_swap(swap_record);
    expect_status(record, STATUS_DONE, "reload before SWAP");
    expect_status(swap_record, STATUS_DONE, "SWAP right after reload");
    sweep_tables();
    read_status(status);
    if (status.bank != 0 || status.bypass != 0)
      fail($sformatf("after second SWAP: bank %0d bypass %0d", status.bank, status.bypass));
    stream_mode = STREAM_EXTREMES;
    cycles(300);

    // back to the kept bank, no writes in between
    stream_mode = STREAM_RANDOM;
    swap("SWAP to the kept bank");
    sweep_tables();
    cycles(300);

    // writes that step across a table boundary
    words.delete();
    for (int k = 0; k < 12; k++)
      words.push_back(gain_word(pick(random_test, -8192, 8191), pick(random_test, -8192, 8191)));
    write_table(0, 250, words, record);
    expect_status(record, STATUS_DONE, "write across tables 0 and 1");
    words.delete();
    words.push_back(gain_word(-8192, 8191));
    write_table(NUM_TERMS - 1, 255, words, record);
    expect_status(record, STATUS_DONE, "write of the last entry");

    // out-of-range write: its words are taken and none is written
    words.delete();
    for (int k = 0; k < 257; k++)
      words.push_back(gain_word(8191, 8191));
    write_table(NUM_TERMS - 1, 1, words, record);
    expect_status(record, STATUS_OUT_OF_RANGE, "write past the last table");
    stream_mode = STREAM_EXTREMES;
    swap("SWAP after partial writes");
    sweep_tables();
    cycles(400);
    stream_mode = STREAM_ZERO;
    cycles(60);
    stream_mode = STREAM_RANDOM;
    stream_valid_percent = 60;
    cycles(400);
    read_status(status);
    if (status.bypass != 0)
      fail("bypass set again after the third SWAP");

    check_saturation_flag();
  endtask

  task expect_flag(int want, string what);
    status_t status;
    read_status(status);
    if (model.revision_b && status.saturation != want)
      fail($sformatf("%s: saturation flag %0d, expected %0d", what, status.saturation, want));
  endtask

  // A single valid sample of amplitude 12000 against gains of 8191 clamps
  // its own output (about 48000 from term 0 and the cross term) and no later
  // one, since the delayed terms alone give about 24000.
  function void clamp_once(int kind);
    case (kind % 4)
      0: begin constant_i = 12000; constant_q = 0; end
      1: begin constant_i = -12000; constant_q = 0; end
      2: begin constant_i = 0; constant_q = 12000; end
      default: begin constant_i = 0; constant_q = -12000; end
    endcase
    constant_samples = 1;
    stream_valid_percent = 100;
    stream_mode = STREAM_CONSTANT;
  endfunction

  task check_saturation_flag();
    bit [31:0] gains[$];
    command_record first_read;
    command_record second_read;
    status_t status;
    int reload_cycles;
    int clamped_before;
    int first_flag;
    int first_reads = 0;

    // gain 8191 + 0j in every entry of both banks
    stream_mode = STREAM_ZERO;
    stream_valid_percent = 100;
    gains.delete();
    for (int k = 0; k < NUM_TERMS * TABLE_ENTRIES; k++)
      gains.push_back(gain_word(8191, 0));
    full_reload(gains, "clamping tables", reload_cycles);
    swap("SWAP to the clamping tables");
    full_reload(gains, "clamping tables in the other bank", reload_cycles);
    cycles(LATENCY_CYCLES + 4);

    // cleared by a read
    read_status(status);
    expect_flag(0, "zero samples since the last READ_STATUS");

    // invalid cycles carry random words on tx_in_*
    stream_mode = STREAM_OFF;
    cycles(300);
    expect_flag(0, "300 cycles of tx_in_valid low");
    constant_i = 1000;
    constant_q = -1000;
    constant_samples = -1;
    stream_valid_percent = 50;
    stream_mode = STREAM_CONSTANT;
    cycles(300);
    stream_mode = STREAM_OFF;
    cycles(LATENCY_CYCLES + 4);
    expect_flag(0, "unclamped valid samples between invalid ones");

    // one clamped output each, I and Q, high and low
    for (int kind = 0; kind < 4; kind++) begin
      clamped_before = saturated_high + saturated_low;
      clamp_once(kind);
      cycles(LATENCY_CYCLES + 6);
      if (saturated_high + saturated_low != clamped_before + 1)
        fail($sformatf("sample (%0d, %0d) clamped %0d outputs in the model, expected 1",
                       constant_i, constant_q, saturated_high + saturated_low - clamped_before));
      expect_flag(1, $sformatf("one clamped output from (%0d, %0d)", constant_i, constant_q));
      expect_flag(0, "second READ_STATUS after one clamped output");
    end

    // The clamped output lands at random around the copy of the first read,
    // and exactly one of the two reads must report it.
    for (int round = 0; round < 24; round++) begin
      clamp_once(round);
      cycles(pick(random_test, 6, 24));
      read_status(status);
      first_flag = status.saturation;
      first_reads += first_flag;
      cycles(LATENCY_CYCLES + 4);
      read_status(status);
      if (model.revision_b && first_flag + status.saturation != 1)
        fail($sformatf("one clamped output read as %0d and %0d by two READ_STATUS", first_flag, status.saturation));
    end
    if (model.revision_b)
      $display("INFO %0d of 24 clamped outputs went to the first READ_STATUS", first_reads);

    // continuous clamping, two READ_STATUS back to back
    constant_i = 20000;
    constant_q = 20000;
    constant_samples = -1;
    stream_mode = STREAM_CONSTANT;
    cycles(LATENCY_CYCLES + 4);
    issue_read_status(first_read);
    issue_read_status(second_read);
    expect_status(first_read, STATUS_DONE, "first of two READ_STATUS");
    expect_status(second_read, STATUS_DONE, "second of two READ_STATUS");
    if (first_read.data.size() != 3 || second_read.data.size() != 3)
      fail($sformatf("two READ_STATUS returned %0d and %0d words", first_read.data.size(), second_read.data.size()));
    else if (model.revision_b && (first_read.data[0][7] !== 1'b1 || second_read.data[0][7] !== 1'b1))
      fail($sformatf("saturation flag %b then %b while every output clamps",
                     first_read.data[0][7], second_read.data[0][7]));

    // rst_n clears the flag, and bypass with clamping tables never sets it
    pulse_reset(1, 0, min_reset_ns());
    wait_core_ready();
    cycles(4);
    check_idle_status("rst_n after clamped outputs", 0, 1);
    cycles(200);
    stream_mode = STREAM_OFF;
    cycles(LATENCY_CYCLES + 4);
    expect_flag(0, "bypass with clamping tables in the active bank");
  endtask

  task test_fb_loss();
    command_record arm_record;
    command_record record;
    status_t status;
    int starts[$];

    initial_reset();
    set_carriers();
    stream_mode = STREAM_CARRIERS;

    // fb_clk stops during a capture
    arm(arm_record);
    cycles(500);
    fb_stopped = 1;
    wait_captures(2048 * 2, 0, status);
    if (status.feedback_state != BUFFER_FILLING)
      fail($sformatf("feedback state %0d with fb_clk stopped, expected FILLING", status.feedback_state));
    cycles(LATENCY_CYCLES + 2);
    read_capture(BUFFER_FEEDBACK, 0, 16, STATUS_NOT_READY, record);
    read_capture(BUFFER_OUTPUT, 0, CAPTURE_SAMPLES, STATUS_DONE, record);
    verify_output_capture(arm_record, 0, record.data, 1, status.start_count, starts);

    // re-arm while stopped; old FIFO entries must not enter the new capture
    arm(arm_record);
    cycles(300);
    fb_stopped = 0;
    wait_captures(2048 * 3, 1, status);
    cycles(LATENCY_CYCLES + 2);
    read_capture(BUFFER_OUTPUT, 0, 64, STATUS_DONE, record);
    verify_output_capture(arm_record, 0, record.data, 1, status.start_count, starts);
    read_capture(BUFFER_FEEDBACK, 0, CAPTURE_SAMPLES, STATUS_DONE, record);
    verify_feedback_capture(starts, 0, record.data);

    // fb_rst_n held during a capture, after an odd number of arms
    feedback_reset_during_capture("first arm parity", 1);

    // and after an even number
    feedback_reset_during_capture("second arm parity", 2);

    // rst_n while fb_clk is stopped, the clock returning before release
    fb_stopped = 1;
    cycles(20);
    set_resets(0, pins.fb_rst_n);
    #(min_reset_ns());
    fb_stopped = 0;
    #(min_reset_ns());
    set_resets(1, pins.fb_rst_n);
    wait_core_ready();
    cycles(4);
    check_idle_status("rst_n with fb_clk stopped", 0, 1);
    capture_and_check(256, 0, "after rst_n with fb_clk stopped");
  endtask

  // Arms `arms` times (the last starts the capture), resets the feedback
  // domain during the capture and checks ABORTED, status 4 and recovery.
  task feedback_reset_during_capture(string what, int arms);
    command_record arm_record;
    command_record record;
    status_t status;
    status_t held;
    int starts[$];

    set_resets(0, pins.fb_rst_n);
    #(min_reset_ns());
    set_resets(1, pins.fb_rst_n);
    wait_core_ready();
    cycles(4);
    for (int k = 0; k < arms; k++) begin
      arm(arm_record);
      cycles(30);
    end
    cycles(300);
    set_resets(pins.rst_n, 0);
    cycles(12);
    read_status(status);
    if (status.feedback_state != BUFFER_ABORTED)
      fail($sformatf("%s: feedback state %0d during fb_rst_n, expected ABORTED", what, status.feedback_state));
    if (status.feedback_in_reset != 1)
      fail($sformatf("%s: status bit 8 is 0 during fb_rst_n", what));
    issue_arm(record);
    expect_status(record, STATUS_FB_IN_RESET, $sformatf("%s: ARM_CAPTURE in fb reset", what));
    wait_captures(2048 * 2, 0, held);
    cycles(LATENCY_CYCLES + 2);
    read_capture(BUFFER_FEEDBACK, 0, 8, STATUS_NOT_READY, record);
    read_capture(BUFFER_OUTPUT, 0, 512, STATUS_DONE, record);
    verify_output_capture(arm_record, 0, record.data, 1, held.start_count, starts);
    set_resets(pins.rst_n, 1);
    cycles(400);
    read_status(status);
    if (status.feedback_state != BUFFER_ABORTED || status.feedback_in_reset != 0)
      fail($sformatf("%s: after release feedback state %0d in reset %0d, expected ABORTED and 0",
                     what, status.feedback_state, status.feedback_in_reset));
    if (status.output_state != BUFFER_DONE || status.start_count != held.start_count)
      fail($sformatf("%s: output buffer changed by a refused ARM_CAPTURE", what));
    capture_and_check(256, 0, $sformatf("%s: capture after fb_rst_n", what));
  endtask

  task test_errors();
    command_record record;
    command_record arm_record;
    bit [31:0] words[$];
    bit [31:0] header;
    bit [31:0] gains[$];
    int reload_cycles;
    int range_starts[8] = '{0, 2000, 2047, 1, 0, 2047, 2047, 0};
    int range_counts[8] = '{0, 49, 2, CAPTURE_SAMPLES, 4095, 1, 1, CAPTURE_SAMPLES};
    status_t status;

    initial_reset();
    set_carriers();
    stream_mode = STREAM_CARRIERS;
    rsp_ready_percent = 60;

    // a trusted shadow bank, so that the refused writes can be seen not to land
    realistic_tables(0, gains);
    full_reload(gains, "reload before the error commands", reload_cycles);

    // unknown opcodes take their header only
    for (int op = 0; op < 16; op++) begin
      if (known_opcode(4'(op)))
        continue;
      words.delete();
      words.push_back({4'(op), 28'(xorshift(random_test))});
      command(words, STATUS_UNKNOWN_OPCODE, $sformatf("opcode %0d", op), record);
    end

    // WRITE_TABLE ranges
    words.delete();
    words.push_back(write_table_header(0, 0, 0));
    command(words, STATUS_OUT_OF_RANGE, "WRITE_TABLE count 0", record);
    for (int t = NUM_TERMS; t < 8; t++) begin
      words.delete();
      words.push_back(write_table_header(t, 0, 1));
      words.push_back(gain_word(100, 100));
      command(words, STATUS_OUT_OF_RANGE, $sformatf("WRITE_TABLE table %0d", t), record);
    end
    words.delete();
    words.push_back(write_table_header(NUM_TERMS - 1, 200, 57));
    for (int k = 0; k < 57; k++)
      words.push_back(gain_word(k, -k));
    command(words, STATUS_OUT_OF_RANGE, "WRITE_TABLE one entry past the end", record);
    words.delete();
    words.push_back(write_table_header(0, 0, 256 * NUM_TERMS + 1));
    for (int k = 0; k < 256 * NUM_TERMS + 1; k++)
      words.push_back(gain_word(k, k));
    command(words, STATUS_OUT_OF_RANGE, "WRITE_TABLE count over a full reload", record);
    words.delete();
    words.push_back(write_table_header(NUM_TERMS - 1, 200, 56));
    for (int k = 0; k < 56; k++)
      words.push_back(gain_word(k, -k));
    command(words, STATUS_DONE, "WRITE_TABLE up to the last entry", record);

    // buffers never armed
    read_capture(BUFFER_OUTPUT, 0, 16, STATUS_NOT_READY, record);
    read_capture(BUFFER_FEEDBACK, 100, 16, STATUS_NOT_READY, record);

    // filling buffers
    arm(arm_record);
    read_capture(BUFFER_OUTPUT, 0, 16, STATUS_NOT_READY, record);
    read_capture(BUFFER_FEEDBACK, 0, 16, STATUS_NOT_READY, record);
    read_status(status);
    if (status.output_state != BUFFER_FILLING || status.feedback_state != BUFFER_FILLING)
      fail($sformatf("states %0d %0d right after ARM_CAPTURE, expected FILLING", status.output_state,
                     status.feedback_state));
    if (status.output_count >= CAPTURE_SAMPLES || status.feedback_count >= CAPTURE_SAMPLES)
      fail("counts full right after ARM_CAPTURE");
    wait_captures(2048 * 3, 1, status);

    // READ_CAPTURE ranges on a finished buffer
    foreach (range_starts[k]) begin
      header = read_capture_header(k % 2, range_starts[k], range_counts[k]);
      read_capture(k % 2, range_starts[k], range_counts[k], read_capture_status(header, BUFFER_DONE), record);
    end

    // header bits that are not named are ignored
    header = read_capture_header(BUFFER_OUTPUT, 5, 3) | 32'h0000_f000;
    words.delete();
    words.push_back(header);
    command(words, STATUS_DONE, "READ_CAPTURE with spare bits", record);
    words.delete();
    words.push_back(write_table_header(1, 3, 2) | 32'h0100_f800);
    words.push_back(gain_word(5, 6) | 32'hf000_0000);
    words.push_back(gain_word(-5, -6) | 32'ha000_0000);
    command(words, STATUS_DONE, "WRITE_TABLE with spare bits", record);

    // feedback domain in reset
    set_resets(pins.rst_n, 0);
    cycles(12);
    issue_arm(record);
    expect_status(record, STATUS_FB_IN_RESET, "ARM_CAPTURE with fb_rst_n low");
    read_status(status);
    if (status.feedback_in_reset != 1)
      fail("status bit 8 is 0 with fb_rst_n low");
    if (status.output_state != BUFFER_DONE)
      fail("a refused ARM_CAPTURE restarted the output capture");
    set_resets(pins.rst_n, 1);
    cycles(40);
    read_status(status);
    if (status.feedback_in_reset != 0)
      fail("status bit 8 still set after fb_rst_n release");
    capture_and_check(64, 0, "capture after the error commands");
    swap("SWAP after the error commands");
    sweep_tables();
  endtask

  task test_resets();
    command_record record;
    command_record arm_record;
    bit [31:0] gains[$];
    bit [31:0] words[$];
    status_t status;
    int starts[$];
    int reload_cycles;

    initial_reset();
    set_carriers();
    stream_mode = STREAM_CARRIERS;
    realistic_tables(0, gains);
    full_reload(gains, "reload", reload_cycles);
    swap("SWAP");

    // rst_n alone in mid-traffic, with access from the first cycle after it
    arm(arm_record);
    write_table(0, 0, gains, record);
    cycles(200);
    #(pick(random_test, 0, 8000) / 1000.0);
    stream_in_reset = 1;
    set_resets(0, pins.fb_rst_n);
    #(min_reset_ns());
    words.delete();
    words.push_back(plain_header(OP_READ_STATUS));
    issue(words, record);
    first_access_check = 1;
    set_resets(1, pins.fb_rst_n);
    wait_done(record);
    first_access_check = 0;
    if (record.data.size() == 3) begin
      status = decode_status(record.data[0], record.data[1], record.data[2]);
      if (status.bank != 0 || status.bypass != 1 || status.output_state != BUFFER_IDLE
          || status.feedback_state != BUFFER_IDLE || status.start_count != 0)
        fail($sformatf("status in the first cycle after rst_n: %h %h %h", record.data[0], record.data[1],
                       record.data[2]));
    end else begin
      fail("READ_STATUS offered through rst_n was not answered with three words");
    end
    cycles(LATENCY_CYCLES + 4);
    if (startup_pending)
      fail("no output after rst_n release");
    stream_in_reset = 0;
    capture_and_check(128, 0, "after rst_n in mid-traffic");

    // fb_rst_n alone in mid-traffic, a reload running and the output capture going on
    arm(arm_record);
    realistic_tables(1, gains);
    write_table(0, 0, gains, record);
    cycles(100);
    #(pick(random_test, 0, 8000) / 1000.0);
    pulse_reset(0, 1, min_reset_ns());
    expect_status(record, STATUS_DONE, "reload across fb_rst_n");
    read_status(status);
    if (status.feedback_state != BUFFER_ABORTED)
      fail($sformatf("feedback state %0d after fb_rst_n during a capture", status.feedback_state));
    wait_captures(2048 * 3, 0, status);
    cycles(LATENCY_CYCLES + 2);
    read_capture(BUFFER_OUTPUT, 0, 512, STATUS_DONE, record);
    verify_output_capture(arm_record, 0, record.data, 1, status.start_count, starts);
    swap("SWAP after fb_rst_n");

    // the first ARM_CAPTURE after fb_rst_n release
    set_resets(pins.rst_n, 0);
    #(min_reset_ns());
    set_resets(pins.rst_n, 1);
    arm_after_fb_reset(arm_record);
    wait_captures(2048 * 3, 1, status);
    cycles(LATENCY_CYCLES + 2);
    read_capture(BUFFER_OUTPUT, 0, 64, STATUS_DONE, record);
    verify_output_capture(arm_record, 0, record.data, 1, status.start_count, starts);
    read_capture(BUFFER_FEEDBACK, 0, 64, STATUS_DONE, record);
    verify_feedback_capture(starts, 0, record.data);

    // minimum length, both together, fb_clk the slower clock
    fb_ppm = -100.0;
    cycles(3);
    #(pick(random_test, 0, 8000) / 1000.0);
    pulse_reset(1, 1, min_reset_ns());
    wait_core_ready();
    cycles(4);
    check_idle_status("both resets at minimum length", 0, 1);
    capture_and_check(64, 0, "after both resets");

    // minimum length, rst_n alone
    fb_ppm = 100.0;
    arm(arm_record);
    cycles(150);
    pulse_reset(1, 0, min_reset_ns());
    wait_core_ready();
    cycles(4);
    check_idle_status("rst_n at minimum length", 0, 1);
    capture_and_check(64, 0, "after rst_n alone");

    // minimum length, fb_rst_n alone
    arm(arm_record);
    cycles(150);
    pulse_reset(0, 1, min_reset_ns());
    cycles(40);
    read_status(status);
    if (status.feedback_state != BUFFER_ABORTED)
      fail($sformatf("feedback state %0d after a minimum fb_rst_n during a capture", status.feedback_state));
    capture_and_check(64, 0, "after fb_rst_n alone");
  endtask

  // fb_rst_n and rst_n asserted at stepped phases over the FIFO crossing.
  task test_reset_sweep();
    command_record arm_record;
    status_t status;
    real fb_edge_time;
    real offset;
    int steps;
    int valid_before;
    int start_edge;

    initial_reset();
    set_carriers();
    stream_mode = STREAM_CARRIERS;
    steps = 10;
    void'($value$plusargs("steps=%d", steps));

    // fb_rst_n just before clk edges, stepping across a transfer
    for (int step = 0; step < steps; step++) begin
      fb_ppm = (step % 2 == 0) ? 80.0 : -80.0;
      arm(arm_record);
      cycles(120 + pick(random_test, 0, 200));
      fb_edges(1);
      fb_edge_time = $realtime;
      offset = real'(step) * (4.0 * clk_period_ns) / real'(steps);
      #(offset);
      cycles(1);
      #(clk_period_ns - 0.010 - real'(step % 5) * 0.060);
      valid_before = 0;
      start_edge = first_fb_edge_after(clk_time_log[arm_record.header_edge & LOG_MASK]);
      for (int k = start_edge; k <= fb_edge; k++)
        if (fb_taken_log[k & LOG_MASK])
          valid_before++;
      set_resets(pins.rst_n, 0);
      #(min_reset_ns());
      set_resets(pins.rst_n, 1);
      cycles(30);
      read_status(status);
      if (status.feedback_state == BUFFER_DONE || status.feedback_count >= CAPTURE_SAMPLES)
        fail($sformatf("step %0d: feedback DONE or full after fb_rst_n %0d cycles into the capture", step,
                       cycle - arm_record.header_edge));
      if (status.feedback_state != BUFFER_ABORTED)
        fail($sformatf("step %0d: feedback state %0d after fb_rst_n, expected ABORTED", step, status.feedback_state));
      if (status.feedback_count > valid_before)
        fail($sformatf("step %0d: feedback count %0d above the %0d samples received", step,
                       status.feedback_count, valid_before));
      capture_and_check(32, 0, $sformatf("fb_rst_n step %0d", step));
    end

    // rst_n across the same crossing
    for (int step = 0; step < steps / 2; step++) begin
      arm(arm_record);
      cycles(150);
      fb_edges(1);
      #(real'(step) * (4.0 * clk_period_ns) / real'(steps / 2) + 0.013);
      pulse_reset(1, 0, min_reset_ns());
      wait_core_ready();
      cycles(4);
      check_idle_status($sformatf("rst_n step %0d", step), 0, 1);
      capture_and_check(32, 0, $sformatf("rst_n step %0d", step));
    end
  endtask

  // The DUT starts from whatever state the simulator gives it; both resets at
  // their minimum length must bring it to the reset state.
  task test_reset_start();
    bit [31:0] gains[$];
    int reload_cycles;
    fb_ppm = -100.0;
    set_carriers();
    stream_mode = STREAM_CARRIERS;
    cfg_gap_percent = 20;
    rsp_ready_percent = 70;
    cycles(6);
    #(1.7);
    pulse_reset(1, 1, min_reset_ns());
    wait_core_ready();
    cycles(4);
    check_idle_status("from a random start", 0, 1);
    realistic_tables(0, gains);
    full_reload(gains, "reload from a random start", reload_cycles);
    swap("SWAP from a random start");
    capture_and_check(128, 0, "capture from a random start");
  endtask

  // INDEX MODE TESTS
  // Each gain rises along its table by a real step, and the two banks differ
  // by an imaginary offset of one sign. With odd magnitudes the two index
  // modes read neighbouring entries, so a term read in the other mode or
  // from the other bank moves the output by 3 LSB or more, and with all
  // samples within 35 degrees no two such moves cancel.
  int mode_step[NUM_TERMS];
  int mode_offset[NUM_TERMS];
  int bank_variant[2];

  function bit [31:0] mode_gain(int table_number, int entry, int variant);
    int gain_i;
    int gain_q;
    gain_i = mode_step[table_number] * (entry - 64) + ((table_number == 0) ? 2048 : 0);
    gain_q = variant * mode_offset[table_number] - 200 * table_number;
    return gain_word(gain_i, gain_q);
  endfunction

  // Gains that fall along each table to 0.5 (table 0) or 0.3 at entry 255,
  // so that one top sample among odd ones leaves its outputs unclamped and
  // two in a row clamp them.
  bit top_tables = 0;
  int top_step[NUM_TERMS];

  function bit [31:0] top_gain(int table_number, int entry, int variant);
    int gain_i;
    int gain_q;
    gain_i = ((table_number == 0) ? 2048 : 1229) + top_step[table_number] * (entry - 255);
    gain_q = variant * mode_offset[table_number] - 100 * table_number;
    return gain_word(gain_i, gain_q);
  endfunction

  // shadow bank, a variant neither bank holds
  task issue_mode_reload(output command_record record);
    bit [31:0] gains[$];
    bit to_bank;
    int variant;
    to_bank = !issued_setting.bank;
    variant = 0;
    while (variant == bank_variant[0] || variant == bank_variant[1])
      variant++;
    bank_variant[to_bank] = variant;
    for (int k = 0; k < NUM_TERMS; k++)
      for (int e = 0; e < TABLE_ENTRIES; e++)
        gains.push_back(top_tables ? top_gain(k, e, variant) : mode_gain(k, e, variant));
    write_table(0, 0, gains, record);
  endtask

  task mode_reload(string what);
    command_record record;
    issue_mode_reload(record);
    expect_status(record, STATUS_DONE, what);
  endtask

  task issue_mode_swap(bit enter_bypass, bit truncate, output command_record record);
    bit [31:0] words[$];
    bit [31:0] header;
    header = plain_header(OP_SWAP) | (xorshift(random_test) & 32'h0fff_ffff);
    header[1:0] = {enter_bypass, truncate};
    words.push_back(header);
    issue(words, record);
  endtask

  // READ_STATUS, SWAP, READ_STATUS
  task mode_swap(bit enter_bypass, bit truncate, string what);
    command_record record;
    status_t status;
    read_status(status);
    issue_mode_swap(enter_bypass, truncate, record);
    expect_status(record, STATUS_DONE, what);
    read_status(status);
    cycles(pick(random_test, 20, 60));
  endtask

  // back to back, fields {enter_bypass, truncate}
  task swap_burst(bit [1:0] fields[$], bit status_between, string what);
    command_record records[$];
    command_record record;
    int gap_percent;
    gap_percent = cfg_gap_percent;
    cfg_gap_percent = 0;
    issue_read_status(record);
    records.push_back(record);
    foreach (fields[k]) begin
      if (status_between && k > 0) begin
        issue_read_status(record);
        records.push_back(record);
      end
      issue_mode_swap(fields[k][1], fields[k][0], record);
      records.push_back(record);
    end
    issue_read_status(record);
    records.push_back(record);
    foreach (records[k])
      expect_status(records[k], STATUS_DONE, $sformatf("%s, command %0d", what, k));
    cfg_gap_percent = gap_percent;
    cycles(pick(random_test, 20, 60));
  endtask

  task expect_switches(int count);
    if (swaps_seen != count)
      fail($sformatf("%0d switches seen at the output, expected %0d", swaps_seen, count));
  endtask

  task mode_start();
    if (!model.revision_c)
      fatal($sformatf("test %s needs DPD_REVISION_C", test_name));
    initial_reset();
    strict_windows = 1;
    cfg_gap_percent = pick(random_test, 0, 25);
    rsp_ready_percent = pick(random_test, 60, 100);
    odd_angle = pick(random_test, 0, 359);
    for (int k = 0; k < NUM_TERMS; k++) begin
      mode_step[k] = pick(random_test, 12, 20);
      mode_offset[k] = pick(random_test, 150, 250);
    end
    bank_variant = '{-1, -1};
    stream_mode = STREAM_ODD;
    stream_valid_percent = 100;
    cycles(LATENCY_CYCLES + 4);
  endtask

  task test_mode_leave();
    mode_start();

    // rounded after reset, truncated from the first SWAP
    mode_reload("first set");
    mode_swap(0, 1, "SWAP out of bypass, truncate set");

    // through bypass to a rounded set
    mode_swap(1, 0, "SWAP into bypass");
    mode_reload("second set");
    mode_swap(0, 0, "SWAP out of bypass, truncate clear");

    // and to a truncated set again, the old bank written
    mode_swap(1, 0, "second SWAP into bypass");
    mode_reload("third set");
    mode_swap(0, 1, "second SWAP out of bypass, truncate set");
    expect_switches(5);
  endtask

  task test_mode_keep();
    mode_start();

    // between rounded sets truncate is ignored
    mode_reload("first set");
    mode_swap(0, 0, "SWAP out of bypass, truncate clear");
    mode_reload("second set");
    mode_swap(0, 1, "SWAP between rounded sets, truncate set");
    mode_swap(0, 1, "SWAP back to the first set, truncate set");

    // and between truncated sets
    mode_swap(1, 0, "SWAP into bypass");
    mode_reload("third set");
    mode_swap(0, 1, "SWAP out of bypass, truncate set");
    mode_reload("fourth set");
    mode_swap(0, 0, "SWAP between truncated sets, truncate clear");
    mode_swap(0, 0, "SWAP back to the third set, truncate clear");
    expect_switches(7);
  endtask

  task test_mode_enter();
    mode_start();
    mode_reload("first set");
    mode_swap(0, 1, "SWAP out of bypass, truncate set");
    mode_reload("second set");

    // into bypass from a truncated set, truncate clear
    mode_swap(1, 0, "SWAP into bypass from a truncated set");

    // in bypass already: both bits, then enter_bypass alone
    mode_swap(1, 1, "SWAP with both bits in bypass");
    mode_swap(1, 0, "SWAP into bypass in bypass");
    mode_swap(0, 0, "SWAP out of bypass, truncate clear");

    // both bits from a rounded set and from a truncated set
    mode_swap(1, 1, "SWAP with both bits from a rounded set");
    mode_swap(0, 1, "SWAP out of bypass to the first set, truncate set");
    mode_swap(1, 1, "SWAP with both bits from a truncated set");
    mode_swap(0, 1, "SWAP out of bypass to the second set, truncate set");
    expect_switches(7);
  endtask

  task test_mode_burst();
    mode_start();
    mode_reload("first set");
    mode_swap(0, 0, "SWAP out of bypass, truncate clear");
    mode_reload("second set");

    // pairs of SWAPs, the second header right after the first
    swap_burst('{2'b01, 2'b10}, 0, "between rounded sets, then into bypass");
    swap_burst('{2'b01, 2'b00}, 0, "out of bypass truncated, then between truncated sets");
    swap_burst('{2'b11, 2'b00}, 0, "into bypass with both bits, then out rounded");
    swap_burst('{2'b00, 2'b00, 2'b00}, 1, "three SWAPs between rounded sets");
    swap_burst('{2'b10, 2'b01}, 0, "into bypass and straight out truncated");

    // the mode change of the firmware procedure, sent as one burst
    mode_change_burst(0);

    // and with the waits of the procedure
    mode_swap(1, 0, "SWAP into bypass to change the mode");
    mode_reload("set for the new mode");
    mode_swap(0, 1, "SWAP out of bypass in the new mode");
    expect_switches(16);
  endtask

  // The mode change of the firmware procedure sent as one burst, leaving
  // bypass with the given truncate bit.
  task mode_change_burst(bit truncate);
    command_record records[$];
    command_record record;
    status_t status;
    int gap_percent;

    gap_percent = cfg_gap_percent;
    cfg_gap_percent = 0;
    read_status(status);
    issue_mode_swap(1, 0, record);
    records.push_back(record);
    issue_mode_reload(record);
    records.push_back(record);
    issue_mode_swap(0, truncate, record);
    records.push_back(record);
    issue_read_status(record);
    records.push_back(record);
    foreach (records[k])
      expect_status(records[k], STATUS_DONE, $sformatf("mode change in one burst, command %0d", k));
    cfg_gap_percent = gap_percent;
    cycles(pick(random_test, 20, 60));
  endtask

  // BYPASS END TESTS
  // Bypass ends into each index mode from either mode while odd samples
  // stream. With the packet unit idle, the header is taken on the edge after
  // its transfer, so the bound from the header edge pins the first computed
  // output even in runs that do not see the bypass bit.
  task test_bypass_end();
    mode_start();
    report_bypass_end = 1;

    // from reset to truncated, then truncated again
    mode_reload("first set");
    mode_swap(0, 1, "SWAP out of bypass, rounded to truncated");
    mode_swap(1, 0, "SWAP into bypass");
    mode_reload("second set");
    mode_swap(0, 1, "SWAP out of bypass, truncated to truncated");

    // to rounded through bypass entered with both bits, then rounded again
    mode_swap(1, 1, "SWAP into bypass with both bits");
    mode_reload("third set");
    mode_swap(0, 0, "SWAP out of bypass, truncated to rounded");
    mode_swap(0, 1, "SWAP between rounded sets, truncate set");
    mode_swap(1, 0, "second SWAP into bypass");
    mode_reload("fourth set");
    mode_swap(0, 0, "SWAP out of bypass, rounded to rounded");

    // The mode change of the firmware procedure in one burst. The last SWAP
    // waits for the reload, so its header is taken well after its transfer.
    mode_change_burst(1);

    expect_switches(10);
    if (bypass_exits != 5)
      fail($sformatf("%0d SWAPs ended bypass, expected 5", bypass_exits));
    if (bypass_probe && bypass_ends_checked != bypass_exits)
      fail($sformatf("first computed output checked on its edge for %0d of %0d SWAPs that ended bypass",
                     bypass_ends_checked, bypass_exits));
  endtask

  // Clamped outputs and entry 255 in both index modes, and the saturation
  // flag through each change of mode. An output that clamps can read alike
  // in several settings, so the windows are not held to decisive outputs.
  task test_mode_clamp();
    mode_start();
    strict_windows = 0;
    report_bypass_end = 1;
    for (int k = 0; k < NUM_TERMS; k++)
      top_step[k] = pick(random_test, 4, 6);
    top_tables = 1;
    top_percent = 25;
    stream_mode = STREAM_TOP;

    mode_reload("rounded set");
    mode_swap(0, 0, "SWAP out of bypass, truncate clear");
    clamp_then_bypass("rounded set");
    mode_reload("truncated set");
    mode_swap(0, 1, "SWAP out of bypass, truncate set");
    clamp_then_bypass("truncated set");
    mode_reload("second rounded set");
    mode_swap(0, 0, "SWAP out of bypass to rounded again");
    clamp_then_bypass("second rounded set");

    $display("INFO entry 255 read by %0d rounded and %0d truncated unclamped outputs, %0d and %0d clamped outputs",
             last_entry_outputs[0], last_entry_outputs[1], clamped_outputs[0], clamped_outputs[1]);
    for (int mode = 0; mode < 2; mode++)
      if (last_entry_outputs[mode] == 0 || clamped_outputs[mode] == 0)
        fail($sformatf("%s mode: %0d unclamped outputs read entry 255 and %0d clamped", model.mode_name(1'(mode)),
                       last_entry_outputs[mode], clamped_outputs[mode]));
  endtask

  // The SWAP into bypass follows the clamped outputs with no READ_STATUS in
  // between, so the flag they set must reach the READ_STATUS after it. Top
  // samples in bypass must then leave it clear.
  task clamp_then_bypass(string what);
    command_record record;
    status_t status;
    int set_before;
    int clear_before;
    cycles(600);
    set_before = flag_must_set;
    issue_mode_swap(1, 0, record);
    expect_status(record, STATUS_DONE, $sformatf("SWAP into bypass from the %s", what));
    read_status(status);
    if (flag_must_set == set_before)
      fail($sformatf("no clamped output of the %s before the READ_STATUS after bypass", what));
    clear_before = flag_must_clear;
    cycles(300);
    read_status(status);
    if (flag_must_clear == clear_before)
      fail($sformatf("flag not judged clear after 300 cycles of bypass that followed the %s", what));
  endtask

  // RESPONSES HELD THROUGH RST_N
  // rst_n asserts at a random phase of clk while rsp_valid holds a refused
  // word, a header in the first rounds and a data word in the later ones.
  // rsp_valid must fall with rst_n, and no word of the lost command may
  // appear after the release.
  task test_reset_held();
    bit [31:0] gains[$];
    bit [31:0] words[$];
    command_record record;
    command_record arm_record;
    status_t status;
    int reload_cycles;
    int waited;
    int kind;

    initial_reset();
    set_carriers();
    stream_mode = STREAM_CARRIERS;

    for (int round = 0; round < 8; round++) begin
      rsp_ready_percent = 100;
      kind = (round < 4) ? round : 3 * (round % 2);
      if (round == 0 || round == 4) begin
        realistic_tables(round, gains);
        full_reload(gains, "reload", reload_cycles);
        swap("SWAP");
      end
      if (kind == 3) begin
        arm(arm_record);
        wait_captures(2048 * 3, 0, status);
      end

      // the command whose response is held
      words.delete();
      case (kind)
        0: words.push_back(plain_header(OP_READ_STATUS));
        1: words.push_back(plain_header(OP_SWAP));
        2: words.push_back({4'(6 + round), 28'(xorshift(random_test))});
        default: words.push_back(read_capture_header(BUFFER_OUTPUT, pick(random_test, 0, 1900), 64));
      endcase
      if (round < 4) begin
        rsp_ready_percent = 0;
        issue(words, record);
      end else begin
        issue(words, record);
        waited = 0;
        while (record.response_edge < 0 && waited < 200) begin
          cycles(1);
          waited++;
        end
        rsp_ready_percent = 0;
      end
      cycles(2);
      waited = 0;
      while (pins.rsp_valid !== 1'b1 && waited < 200) begin
        cycles(1);
        waited++;
      end
      if (pins.rsp_valid !== 1'b1)
        fail($sformatf("round %0d: no response word held for command %h", round, record.header));
      else if (round >= 4 && record.response_edge < 0)
        fail($sformatf("round %0d: response header of %h still held", round, record.header));

      // rst_n, with fb_rst_n in the last rounds
      cycles(pick(random_test, 1, 12));
      #(pick(random_test, 0, 8000) / 1000.0);
      $display("INFO round %0d: rst_n falls %0.3f ns after the edge of cycle %0d with rsp_data %h held",
               round, $realtime - clk_time_log[cycle & LOG_MASK], cycle, pins.rsp_data);
      pulse_reset(1, round >= 6, min_reset_ns());
      wait_core_ready();
      cycles(4);
      rsp_ready_percent = 100;
      check_idle_status($sformatf("round %0d: rst_n with a response held", round), 0, 1);
      cycles(LATENCY_CYCLES);
    end
  endtask

  // FEEDBACK RESET AT THE LAST WORD
  // Every level is held to revision D1's rule, so that a level before D1
  // fails with its fault fb-reset-last-word.
  localparam int FB_RESET_PHASES = 3;

  int fb_reset_cases = 0;
  int fb_reset_departures = 0;

  function string buffer_state_name(int state);
    case (state)
      BUFFER_IDLE: return "IDLE";
      BUFFER_FILLING: return "FILLING";
      BUFFER_DONE: return "DONE";
      default: return "ABORTED";
    endcase
  endfunction

  // last clk edge at or before a time
  function int clk_edge_at(real when);
    int c;
    c = cycle;
    while (c > 0 && cycle - c < LOG_SIZE - 1 && clk_time_log[c & LOG_MASK] > when)
      c--;
    return c;
  endfunction

  function real fb_edge_phase(int k);
    return fb_time_log[k & LOG_MASK] - clk_time_log[clk_edge_at(fb_time_log[k & LOG_MASK]) & LOG_MASK];
  endfunction

  // The clock generator holds fb_clk low in steps of 1 ns while fb_stopped
  // is set, so a stop of k steps moves the rising edges k ns later.
  task move_fb_phase(real target_ns);
    real shift;
    int steps;
    fb_edges(1);
    shift = target_ns - fb_edge_phase(fb_edge);
    while (shift < 0.0)
      shift = shift + clk_period_ns;
    steps = int'(shift);
    if (steps > 0) begin
      fb_stopped = 1;
      #(fb_period_ns() / 2.0 + real'(steps) - 0.5);
      fb_stopped = 0;
    end
    fb_edges(2);
    $display("INFO fb_clk rises %0.3f ns after clk", fb_edge_phase(fb_edge));
    if (fb_edge_phase(fb_edge) < 0.2 || fb_edge_phase(fb_edge) > clk_period_ns - 0.2)
      fail($sformatf("fb_clk rises %0.3f ns after clk, too close to an edge", fb_edge_phase(fb_edge)));
  endtask

  // One buffer, whose tag is odd after one ARM_CAPTURE and even after two.
  // fb_valid stays low until the capture runs, so the buffer's first sample
  // is known. fb_rst_n falls `edges` clk edges after the FIFO write of sample
  // `last`, at `fraction` of the way from that clk period's fb_clk edge to
  // the next clk edge.
  task fb_reset_case(int arms, int last, int edges, real fraction);
    command_record arm_record;
    command_record record;
    status_t status;
    int starts[$];
    int first_taken;
    int taken;
    real write_ns;
    real next_clk_ns;
    real fall_ns;
    int fall_edge;
    int write_edges[$];
    int edges_before[$];
    int want_state;
    int want_count;
    int c;
    int bad;
    int first_bad;
    logic [31:0] received;
    string where;
    string fault;
    bit departs;

    fb_reset_cases++;
    fb_driving = 0;
    arm_after_fb_reset(arm_record);
    for (int a = 1; a < arms; a++) begin
      cycles(30);
      arm(arm_record);
    end
    cycles(8);

    // samples up to the chosen one
    fb_driving = 1;
    first_taken = -1;
    taken = 0;
    while (taken < last) begin
      fb_edges(1);
      if (fb_taken_log[fb_edge & LOG_MASK]) begin
        if (first_taken < 0)
          first_taken = fb_edge;
        taken++;
      end
    end

    // fb_rst_n after its FIFO write
    fb_edges(1);
    write_ns = $realtime;
    where = $sformatf("case %0d (fb_rst_n %0d clk edges after the FIFO write of sample %0d, fb_clk %0.3f ns after clk, tag %0d)",
                      fb_reset_cases, edges, last, fb_edge_phase(fb_edge), arms % 2);
    cycles(edges);
    next_clk_ns = clk_time_log[clk_edge_at($realtime) & LOG_MASK] + clk_period_ns;
    fall_ns = write_ns + real'(edges) * fb_period_ns();
    fall_ns = fall_ns + fraction * (next_clk_ns - fall_ns);
    #(fall_ns - $realtime);
    set_resets(pins.rst_n, 0);
    fb_driving = 0;
    #(min_reset_ns());
    set_resets(pins.rst_n, 1);
    cycles(30);
    read_status(status);

    // the rule, from the clk edges between each word's write and the fall
    for (int k = first_taken; k < fb_edge && write_edges.size() < CAPTURE_SAMPLES; k++)
      if (fb_taken_log[k & LOG_MASK] && fb_time_log[(k + 1) & LOG_MASK] < fall_ns)
        write_edges.push_back(k + 1);
    fall_edge = clk_edge_at(fall_ns);
    c = fall_edge;
    for (int m = write_edges.size() - 1; m >= 0; m--) begin
      while (c > 0 && clk_time_log[c & LOG_MASK] > fb_time_log[write_edges[m] & LOG_MASK])
        c--;
      edges_before.push_front(fall_edge - c);
    end
    if (edges_before.size() < last || edges_before[last - 1] != edges) begin
      fail($sformatf("%s: fb_rst_n fell %0d clk edges after the write, not %0d", where,
                     edges_before.size() < last ? -1 : edges_before[last - 1], edges));
      return;
    end
    model.feedback_reset_outcome(edges_before, want_state, want_count);
    fault = model.revision_d1 ? "" : "; this is the fault fb-reset-last-word, which revision D1 fixes";

    departs = 0;
    if (status.feedback_state != want_state || status.feedback_count != want_count) begin
      departs = 1;
      fail($sformatf("%s: feedback buffer %s with %0d samples, the rule gives %s with %0d%s", where,
                     buffer_state_name(status.feedback_state), status.feedback_count,
                     buffer_state_name(want_state), want_count, fault));
    end

    // every sample of a finished buffer
    if (status.feedback_state == BUFFER_DONE) begin
      read_capture(BUFFER_FEEDBACK, 0, CAPTURE_SAMPLES, STATUS_DONE, record);
      bad = 0;
      first_bad = -1;
      foreach (record.data[m]) begin
        received = (m < write_edges.size()) ? fb_word_log[(write_edges[m] - 1) & LOG_MASK] : 32'hxxxx_xxxx;
        if (record.data[m] !== received) begin
          bad++;
          if (first_bad < 0)
            first_bad = m;
        end
      end
      if (bad > 0) begin
        departs = 1;
        fail($sformatf("%s: %0d of %0d samples read back differ from those received, first sample %0d read %h, received %h%s",
                       where, bad, record.data.size(), first_bad, record.data[first_bad],
                       (first_bad < write_edges.size()) ? fb_word_log[(write_edges[first_bad] - 1) & LOG_MASK] : 32'h0,
                       fault));
      end
    end
    if (departs)
      fb_reset_departures++;

    // every sample of a finished output buffer
    if (status.output_state == BUFFER_DONE) begin
      read_capture(BUFFER_OUTPUT, 0, CAPTURE_SAMPLES, STATUS_DONE, record);
      verify_output_capture(arm_record, 0, record.data, 1, status.start_count, starts);
    end
    $display("INFO %s: %s with %0d samples, rule %s with %0d, output buffer %s", where,
             buffer_state_name(status.feedback_state), status.feedback_count, buffer_state_name(want_state),
             want_count, buffer_state_name(status.output_state));
  endtask

  // A second ARM_CAPTURE re-arms a filling capture of tag 1, and the new
  // capture counts tag 0. fb_rst_n falls `offset` clk periods after the edge
  // H that transfers the header, late enough that the core still takes it and
  // before the feedback side can take the new tag. The words left in the
  // FIFO then belong to the old capture and must never count.
  task fb_reset_rearm_case(real offset);
    command_record first_arm;
    command_record second_arm;
    status_t status;
    int samples;
    int taken;
    int header_edge;
    int third;
    int starts[$];
    bit [31:0] no_data[$];
    int new_words[$];
    int want_state;
    int want_count;
    real fall_ns;
    string side;
    string where;
    string fault;

    fb_reset_cases++;
    arm_after_fb_reset(first_arm);

    // first capture filling
    fb_driving = 1;
    samples = pick(random_test, 200, 600);
    taken = 0;
    while (taken < samples) begin
      fb_edges(1);
      if (fb_taken_log[fb_edge & LOG_MASK])
        taken++;
    end
    read_status(status);
    if (status.feedback_state != BUFFER_FILLING || status.feedback_count == 0)
      fail($sformatf("case %0d: feedback buffer %s with %0d samples before the second ARM_CAPTURE, expected FILLING",
                     fb_reset_cases, buffer_state_name(status.feedback_state), status.feedback_count));

    // With cfg_ready high and no gaps, a header issued after edge E is
    // presented at E + 1 and transferred at E + 2, so a fall before H can be
    // placed ahead of it.
    cycles(1);
    header_edge = cycle + 2;
    issue_arm(second_arm);
    fall_ns = clk_time_log[cycle & LOG_MASK] + (2.0 + offset) * clk_period_ns;
    #(fall_ns - $realtime);
    set_resets(pins.rst_n, 0);
    fb_driving = 0;
    #(min_reset_ns());
    set_resets(pins.rst_n, 1);
    if (offset < 0.0)
      side = $sformatf("%0.2f clk cycles before", -offset);
    else
      side = $sformatf("%0.2f clk cycles after", offset);
    where = $sformatf("case %0d (fb_rst_n %s the header edge of a second ARM_CAPTURE, fb_clk %0.3f ns after clk, tag 1 then 0)",
                      fb_reset_cases, side, fb_edge_phase(fb_edge));
    expect_status(second_arm, STATUS_DONE, $sformatf("%s: second ARM_CAPTURE", where));
    cycles(30);
    read_status(status);

    // placement checks
    if (second_arm.header_edge != header_edge) begin
      fail($sformatf("%s: header transferred at edge %0d, not %0d, so fb_rst_n was not placed", where,
                     second_arm.header_edge, header_edge));
      return;
    end
    output_start_candidates(second_arm, 0, no_data, 1, status.start_count, starts);
    if (starts.size() != 1 || starts[0] != header_edge + 1) begin
      fail($sformatf("%s: start count %0d gives %0d capture starts, first %0d, expected only edge %0d", where,
                     status.start_count, starts.size(), starts.size() > 0 ? starts[0] : -1, header_edge + 1));
      return;
    end
    third = first_fb_edge_after(clk_time_log[starts[0] & LOG_MASK]) + 2;
    if (fall_ns >= fb_time_log[third & LOG_MASK]) begin
      fail($sformatf("%s: fb_rst_n fell %0.3f ns after the third fb_clk edge after S, where the new tag may be taken",
                     where, fall_ns - fb_time_log[third & LOG_MASK]));
      return;
    end

    // No word of the new capture reached the FIFO before the fall.
    model.feedback_reset_outcome(new_words, want_state, want_count);
    fault = model.revision_d1 ? "" : "; this is the fault fb-reset-last-word, which revision D1 fixes";
    if (status.feedback_state != want_state || status.feedback_count != want_count) begin
      fb_reset_departures++;
      fail($sformatf("%s: feedback buffer %s with %0d samples, the rule gives %s with %0d%s", where,
                     buffer_state_name(status.feedback_state), status.feedback_count,
                     buffer_state_name(want_state), want_count, fault));
    end
    $display("INFO %s: %s with %0d samples, rule %s with %0d, output buffer %s", where,
             buffer_state_name(status.feedback_state), status.feedback_count, buffer_state_name(want_state),
             want_count, buffer_state_name(status.output_state));
  endtask

  task test_fb_reset_edge();
    real phases[FB_RESET_PHASES] = '{0.15, 0.5, 0.8};
    real fractions[3] = '{0.25, 0.5, 0.75};
    real offsets[FB_RESET_PHASES] = '{-0.45, 0.6, 1.3};
    int middle_sample;
    int middle_edges;
    int middle_fraction;

    initial_reset();
    set_carriers();
    stream_mode = STREAM_CARRIERS;
    fb_ppm = 0.0;
    for (int p = 0; p < FB_RESET_PHASES; p++) begin
      move_fb_phase(phases[p] * clk_period_ns);
      for (int edges = 0; edges <= 4; edges++)
        for (int arms = 1; arms <= 2; arms++)
          fb_reset_case(arms, CAPTURE_SAMPLES, edges, fractions[(edges + arms + p) % 3]);
      // drawn one by one, because the simulators order a call's arguments differently
      for (int arms = 1; arms <= 2; arms++) begin
        middle_sample = pick(random_test, 300, 700);
        middle_edges = pick(random_test, 0, 4);
        middle_fraction = pick(random_test, 0, 2);
        fb_reset_case(arms, middle_sample, middle_edges, fractions[middle_fraction]);
      end
    end

    // re-armed captures
    for (int p = 0; p < FB_RESET_PHASES; p++) begin
      move_fb_phase(phases[p] * clk_period_ns);
      fb_reset_rearm_case(0.2);
      fb_reset_rearm_case(offsets[p]);
    end
    $display("INFO %0d of %0d feedback buffers depart from revision D1's rule for fb_rst_n", fb_reset_departures,
             fb_reset_cases);
  endtask

  // MAIN
  // Called before the clocks start, because they read its settings.
  function void configure();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("fb_ppm=%f", fb_ppm));
    random_sample = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    random_cfg = 32'h7f4a7c15 ^ (seed * 32'hc2b2ae35);
    random_rsp = 32'h165667b1 ^ (seed * 32'h27d4eb2f);
    random_fb = 32'hd3a2646c ^ (seed * 32'h61c88647);
    random_test = 32'hfd7046c5 ^ (seed * 32'h9e3779b1);
    for (int k = 0; k < 8; k++)
      void'(xorshift(random_test));
    fb_phase_ns = real'(pick(random_test, 0, 8000)) / 1000.0;
    if (fb_ppm == 0.0)
      fb_ppm = real'(pick(random_test, -50, 50));
    model = new(1'b0);
`ifdef DPD_REVISION_B
    model.revision_b = 1;
`endif
`ifdef DPD_REVISION_C
    model.revision_b = 1;
    model.revision_c = 1;
`endif
`ifdef DPD5
    model.revision_b = 1;
    model.revision_c = 1;
`endif
`ifdef DPD_REVISION_D1
    model.revision_d1 = 1;
`endif
`ifdef BENCH_INTERNAL_CHECKS
    bypass_probe = 1;
`endif
  endfunction

  task run();
    real watchdog_us;

    // The feedback reset run reads back every finished buffer of 42 cases.
    watchdog_us = (test_name == "fb_reset_edge") ? 3000.0 : 1500.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fatal("watchdog expired");
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "handshake": test_handshake();
      "feedback": test_feedback();
      "datapath": test_datapath();
      "fb_loss": test_fb_loss();
      "errors": test_errors();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "reset_start": test_reset_start();
      "mode_leave": test_mode_leave();
      "mode_keep": test_mode_keep();
      "mode_enter": test_mode_enter();
      "mode_burst": test_mode_burst();
      "bypass_end": test_bypass_end();
      "mode_clamp": test_mode_clamp();
      "reset_held": test_reset_held();
      "fb_reset_edge": test_fb_reset_edge();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(LATENCY_CYCLES + 4);
    if (open_swaps.size() > 0)
      fail("a SWAP was still open at the end");
    if (expect_queue.size() != 0 || response_remaining != 0)
      fail($sformatf("%0d responses missing at the end", expect_queue.size()));
    finish_run();
  endtask

endclass

module dpd_tb;
  logic clk = 0;
  logic fb_clk = 0;
  logic rst_n = 1;
  logic fb_rst_n = 1;
  logic [15:0] tx_in_i = 0;
  logic [15:0] tx_in_q = 0;
  logic tx_in_valid = 0;
  wire [15:0] tx_out_i;
  wire [15:0] tx_out_q;
  wire tx_out_valid;
  logic [15:0] fb_i = 0;
  logic [15:0] fb_q = 0;
  logic fb_valid = 0;
  logic [31:0] cfg_data = 0;
  logic cfg_valid = 0;
  wire cfg_ready;
  wire [31:0] rsp_data;
  wire rsp_valid;
  logic rsp_ready = 1;
  wire [8:0] scan_out;

  dpd_bench bench;

  // The sign-off's bench may not override a parameter of the top, so the
  // term count is given only where the bench drives another design's module
  // (DPD_MODULE=dpd runs revision C's RTL at five terms).
`ifdef DPD_MODULE
  `DPD_MODULE #(.NUM_TERMS(NUM_TERMS)) dut (
`elsif DPD5
  dpd5 dut (
`else
  dpd dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .fb_clk(fb_clk),
    .fb_rst_n(fb_rst_n),
    .tx_in_i(tx_in_i),
    .tx_in_q(tx_in_q),
    .tx_in_valid(tx_in_valid),
    .tx_out_i(tx_out_i),
    .tx_out_q(tx_out_q),
    .tx_out_valid(tx_out_valid),
    .fb_i(fb_i),
    .fb_q(fb_q),
    .fb_valid(fb_valid),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .rsp_data(rsp_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Pins are driven here and not from the class, because Verilator does not
  // re-evaluate combinational logic (a gated clock, say) on a value written
  // through a class or virtual interface.
  function automatic void sample_pins();
    bench.pins.rst_n = rst_n;
    bench.pins.fb_rst_n = fb_rst_n;
    bench.pins.tx_in_i = tx_in_i;
    bench.pins.tx_in_q = tx_in_q;
    bench.pins.tx_in_valid = tx_in_valid;
    bench.pins.tx_out_i = tx_out_i;
    bench.pins.tx_out_q = tx_out_q;
    bench.pins.tx_out_valid = tx_out_valid;
    bench.pins.fb_i = fb_i;
    bench.pins.fb_q = fb_q;
    bench.pins.fb_valid = fb_valid;
    bench.pins.cfg_data = cfg_data;
    bench.pins.cfg_valid = cfg_valid;
    bench.pins.cfg_ready = cfg_ready;
    bench.pins.rsp_data = rsp_data;
    bench.pins.rsp_valid = rsp_valid;
    bench.pins.rsp_ready = rsp_ready;
  endfunction

  // CLOCKS
  initial begin : core_clock
    real next_edge;
    wait (bench != null);
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + bench.clk_period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  // The edges are placed on absolute times so that a ppm offset below the
  // time precision still accumulates.
  initial begin : feedback_clock
    real next_edge;
    wait (bench != null);
    #(bench.fb_phase_ns);
    next_edge = $realtime;
    forever begin
      if (bench.fb_stopped && !fb_clk) begin
        while (bench.fb_stopped)
          #1.0;
        next_edge = $realtime;
      end
      next_edge = next_edge + bench.fb_period_ns() / 2.0;
      #(next_edge - $realtime);
      fb_clk = ~fb_clk;
    end
  end

  // EDGES AND RESETS
  always @(posedge clk) begin
    sample_pins();
    bench.core_edge();
    tx_in_i <= bench.pins.tx_in_i;
    tx_in_q <= bench.pins.tx_in_q;
    tx_in_valid <= bench.pins.tx_in_valid;
    cfg_data <= bench.pins.cfg_data;
    cfg_valid <= bench.pins.cfg_valid;
    rsp_ready <= bench.pins.rsp_ready;
  end

  always @(posedge fb_clk) begin
    sample_pins();
    bench.feedback_edge();
    fb_i <= bench.pins.fb_i;
    fb_q <= bench.pins.fb_q;
    fb_valid <= bench.pins.fb_valid;
  end

  initial begin : reset_driver
    wait (bench != null);
    forever begin
      @(bench.reset_event);
      rst_n = bench.pins.rst_n;
      fb_rst_n = bench.pins.fb_rst_n;
    end
  end

  always @(negedge rst_n) begin
    sample_pins();
    bench.core_reset_asserted();
    #0.1;
    sample_pins();
    bench.check_reset_clear();
  end

  always @(posedge rst_n)
    bench.core_reset_released();

  always @(negedge fb_rst_n)
    bench.fb_epoch = bench.fb_epoch + 1;

  initial begin : main
    bench = new();
    bench.configure();
    bench.run();
  end
endmodule

// FEEDBACK FIFO ENTRY TIMING
// An entry whose gated clock opens on the falling edge of fb_clk loads the
// same word half a cycle early, which no port shows. This check looks inside
// the FIFO, so only the team's own simulations compile it: the bench of the
// sign-off must stay at the ports.
`ifdef BENCH_INTERNAL_CHECKS
module fb_entry_check (
  input logic            fb_clk,
  input logic            fb_rst_n,
  input logic [8*33-1:0] entries
);
  realtime rise_time = -1.0;
  logic [8*33-1:0] last_entries;

  always @(posedge fb_clk)
    rise_time = $realtime;

  // Start values settle at time zero, which is no change of an entry.
  always @(entries) begin
    if (fb_rst_n !== 1'b0 && $realtime > 0.0 && $realtime != rise_time)
      for (int e = 0; e < 8; e++)
        if (entries[e*33 +: 33] !== last_entries[e*33 +: 33])
          dpd_tb.bench.fail($sformatf("feedback FIFO entry %0d changed to %h away from a rising edge of fb_clk",
                                      e, entries[e*33 +: 33]));
    last_entries = entries;
  end
endmodule

bind dpd_fb_fifo fb_entry_check u_entry_check (
  .fb_clk  (fb_clk),
  .fb_rst_n(fb_rst_n),
  .entries ({storage[7], storage[6], storage[5], storage[4], storage[3], storage[2], storage[1], storage[0]})
);
`endif

// BYPASS END
// The edge at which the packet unit's bypass bit falls, which the ports
// give only to within a SWAP's window, so that the first computed output
// after it is checked on its own edge. It looks inside, as the FIFO check.
`ifdef BENCH_INTERNAL_CHECKS
module bypass_end_probe (
  input logic bypass
);
  always @(negedge bypass)
    if (dpd_tb.bench != null)
      dpd_tb.bench.note_bypass_end($realtime);
endmodule

bind dpd_packet bypass_end_probe u_bypass_end_probe (
  .bypass(bypass)
);
`endif
