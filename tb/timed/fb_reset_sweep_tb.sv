// Feedback reset swept across the fb_clk period at the end of a capture, with every sample read back checked.
`timescale 1ns/1ps

module fb_reset_sweep_tb;
  localparam int SAMPLES = 2048;
  localparam int DONE = 2;
  localparam int ABORTED = 3;
  localparam logic [31:0] ARM_CAPTURE = 32'h3000_0000;
  localparam logic [31:0] READ_STATUS = 32'h5000_0000;
  localparam real FB_PHASE = 0.37;               // fb_clk rises this far into each clk period

  // PINS
  logic clk = 0;
  logic fb_clk = 0;
  logic rst_n = 1;
  logic fb_rst_n = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [8:0] scan_in = '0;
  logic [15:0] tx_in_i = '0;
  logic [15:0] tx_in_q = '0;
  logic tx_in_valid = 0;
  logic [15:0] fb_i = '0;
  logic [15:0] fb_q = '0;
  logic fb_valid = 0;
  logic [31:0] cfg_data = '0;
  logic cfg_valid = 0;
  logic rsp_ready = 1;
  wire [8:0] scan_out;
  wire cfg_ready;
  wire rsp_valid;
  wire [31:0] rsp_data;
  wire tx_out_valid;
  wire [15:0] tx_out_i;
  wire [15:0] tx_out_q;

`ifdef DPD5
  dpd5 dut (
`else
  dpd dut (
`endif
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

  // SETTINGS
  real period_ns = 8.695;
  int phases = 16;                               // steps across one fb_clk period
  real base_first = 0.0;                         // first swept period, in periods after the last sample's FIFO write
  int base_count = 5;                            // swept periods, one after the other
  int tail = 256;                                // last samples of a DONE buffer read back
  bit corrupt = 0;                               // bad input: one sample at the pins differs from the one expected

  // CLOCKS
  bit clocks_go = 0;

  initial begin : core_clock
    wait (clocks_go);
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  initial begin : feedback_clock
    wait (clocks_go);
    #(FB_PHASE * period_ns);
    forever begin
      #(period_ns / 2.0) fb_clk = 1;
      #(period_ns / 2.0) fb_clk = 0;
    end
  end

  // RESPONSES
  // Outputs are read at the clk pin's edge, as the shell presents them.
  logic [31:0] responses[$];

  always @(posedge clk)
    if (rst_n && rsp_valid === 1'b1 && rsp_ready)
      responses.push_back(rsp_data);

  // FAILURES
  int failures = 0;

  function automatic void sweep_fail(string message);
    failures++;
    if (failures <= 40)
      $display("SWEEP FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // COMMANDS
  task automatic send(logic [31:0] word);
    @(posedge clk);
    cfg_data <= word;
    cfg_valid <= 1;
    do @(posedge clk); while (cfg_ready !== 1'b1);
    cfg_valid <= 0;
  endtask

  task automatic receive(int count, output logic [31:0] words[$]);
    int waited = 0;
    words.delete();
    while (responses.size() < count && waited < 20 * count + 200) begin
      @(posedge clk);
      waited++;
    end
    if (responses.size() < count) begin
      sweep_fail($sformatf("%0d of %0d response words came", responses.size(), count));
      $finish;
    end
    repeat (count)
      words.push_back(responses.pop_front());
  endtask

  task automatic arm();
    logic [31:0] words[$];
    send(ARM_CAPTURE);
    receive(1, words);
    if (words[0][27:24] != 0)
      sweep_fail($sformatf("ARM_CAPTURE answered %h", words[0]));
  endtask

  task automatic status(output int state, output int count);
    logic [31:0] words[$];
    send(READ_STATUS);
    receive(4, words);
    state = int'(words[1][5:4]);
    count = int'(words[2][27:16]);
  endtask

  // SAMPLES
  // Every sample of every capture is distinct and none is zero, the value a
  // cleared FIFO word would carry.
  function automatic logic [31:0] sample(int step, int index);
    logic [31:0] value;
    value = 32'h9e37_79b9 * 32'(step * 4096 + index + 1);
    return value == 0 ? 32'h1 : value;
  endfunction

  // Times of the fb_clk edges at which each sample is written into the FIFO:
  // it is driven after one edge, taken at the next and written at the one after.
  realtime written_at[SAMPLES];

  task automatic send_samples(int step);
    logic [31:0] value;
    for (int index = 0; index < SAMPLES; index++) begin
      @(posedge fb_clk);
      value = sample(step, index);
      if (corrupt && index == SAMPLES - 5)
        value[16] = !value[16];
      fb_valid <= 1;
      {fb_i, fb_q} <= value;
      written_at[index] = $realtime + 2.0 * period_ns;
    end
    @(posedge fb_clk);
    fb_valid <= 0;
    {fb_i, fb_q} <= '0;
  endtask

  function automatic int written_before(realtime moment);
    int count = 0;
    foreach (written_at[index])
      if (written_at[index] < moment)
        count++;
    return count;
  endfunction

  // A change of a reset pin falls between edges of both clocks.
  task automatic quiet_moment();
    @(posedge fb_clk);
    #(0.25 * period_ns);
    while ($realtime - period_ns * $floor($realtime / period_ns) < 0.1 * period_ns
           || $realtime - period_ns * $floor($realtime / period_ns) > 0.9 * period_ns)
      #(0.05 * period_ns);
  endtask

  // ONE STEP
  // The step's capture runs with tag 1 after one ARM_CAPTURE, with tag 0 after
  // two. fb_rst_n falls at the given time after the FIFO write of the 2,048th
  // sample, and the count that the capture can reach is bounded from the
  // write times: at most the samples written before the fall, and at least
  // those written two clk periods before the last clk edge ahead of it, which
  // the FIFO's three-stage pointer synchronizer delivers by the second edge
  // after the fall.
  int outcomes[string];

  task automatic step(int number, bit tag_zero, real offset);
    realtime fall;
    realtime last_core_edge;
    int state;
    int count;
    int most;
    int least;
    int first;
    logic [31:0] words[$];
    string outcome;

    foreach (written_at[index])
      written_at[index] = 0;
    arm();
    if (tag_zero)
      arm();
    repeat (6) @(posedge fb_clk);
    fork
      send_samples(number);
      begin
        wait (written_at[SAMPLES - 1] > 0 && $realtime >= written_at[SAMPLES - 1] - 3.0 * period_ns);
        fall = written_at[SAMPLES - 1] + offset * period_ns;
        if (fall <= $realtime)
          $fatal(1, "SWEEP FAIL: the fall at %0.3f ns is already past", fall);
        #(fall - $realtime);
        fb_rst_n = 0;
      end
    join
    repeat (12) @(posedge fb_clk);
    quiet_moment();
    fb_rst_n = 1;
    repeat (12) @(posedge clk);

    last_core_edge = period_ns / 2.0 + period_ns * $floor((fall - period_ns / 2.0) / period_ns);
    most = written_before(fall);
    least = written_before(last_core_edge - 2.0 * period_ns);
    status(state, count);
    if (count > most || count < least)
      sweep_fail($sformatf("step %0d: count %0d outside %0d to %0d", number, count, least, most));
    if (state == DONE && count != SAMPLES)
      sweep_fail($sformatf("step %0d: DONE at %0d samples", number, count));
    if (state != DONE && state != ABORTED)
      sweep_fail($sformatf("step %0d: state %0d after the reset", number, state));
    if (state == ABORTED && count > SAMPLES)
      sweep_fail($sformatf("step %0d: ABORTED at %0d samples", number, count));

    if (state == DONE) begin
      first = SAMPLES - tail;
      send({4'h4, 1'b1, 11'(first), 4'h0, 12'(tail)});
      receive(tail + 1, words);
      if (words[0][27:24] != 0)
        sweep_fail($sformatf("step %0d: READ_CAPTURE answered %h", number, words[0]));
      else
        for (int index = 0; index < tail; index++)
          if (words[index + 1] !== sample(number, first + index))
            sweep_fail($sformatf("step %0d: sample %0d read %h, sent %h", number, first + index,
                                 words[index + 1], sample(number, first + index)));
    end

    outcome = $sformatf("%s_%0d", state == DONE ? "DONE" : state == ABORTED ? "ABORTED" : "OTHER", count);
    outcomes[outcome] = outcomes.exists(outcome) ? outcomes[outcome] + 1 : 1;
    $display("SWEEP step %0d tag %0d fall %+0.3f periods: %s at %0d, bounds %0d to %0d%s", number, !tag_zero, offset,
             state == DONE ? "DONE" : state == ABORTED ? "ABORTED" : "OTHER", count, least, most,
             state == DONE ? $sformatf(", last %0d samples read", tail) : "");
    repeat (8) @(posedge clk);
  endtask

  // MAIN
  initial begin
    int number;
    real offset;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("base_first=%f", base_first));
    void'($value$plusargs("base_count=%d", base_count));
    void'($value$plusargs("tail=%d", tail));
    corrupt = $test$plusargs("corrupt");
    if (phases < 16 || tail < 8 || tail > SAMPLES)
      $fatal(1, "SWEEP FAIL: at least 16 phases and 8 to %0d samples read back", SAMPLES);

    // Both resets fall, and reach every register, before the first clock edge.
    #1.0;
    rst_n = 0;
    fb_rst_n = 0;
    #(3.0 * period_ns);
    clocks_go = 1;
    repeat (12) @(posedge clk);
    quiet_moment();
    fb_rst_n = 1;
    quiet_moment();
    rst_n = 1;
    repeat (20) @(posedge clk);

    number = 0;
    for (int base = 0; base < base_count; base++)
      for (int phase = 0; phase < phases; phase++)
        for (int tag = 0; tag < 2; tag++) begin
          offset = base_first + base + real'(phase) / real'(phases);
          step(number, tag == 1, offset);
          number++;
        end

    foreach (outcomes[name])
      $display("SWEEP OUTCOME %s %0d", name, outcomes[name]);
    if (failures == 0)
      $display("SWEEP PASS %0d steps", number);
    else
      $display("SWEEP FAIL %0d failures in %0d steps", failures, number);
    $finish;
  end

endmodule
