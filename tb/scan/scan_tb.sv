// Scan shift testbench of the routed DPD netlist.
`timescale 1ns/1ps

module scan_tb;
  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 8192;
  localparam int CHECKED_CYCLES = 256;
  localparam int SEARCH_MARGIN = 64;   // measured lengths are sought up to this far beyond the listed one
  localparam real HALF_PERIOD_NS = 20.0;
  localparam real FB_PHASE_NS = 13.0;

  // PINS
  logic clk = 0;
  logic fb_clk = 0;
  logic rst_n = 1;
  logic fb_rst_n = 1;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [15:0] tx_in_i = '0;
  logic [15:0] tx_in_q = '0;
  logic tx_in_valid = 0;
  logic [15:0] fb_i = '0;
  logic [15:0] fb_q = '0;
  logic fb_valid = 0;
  logic [31:0] cfg_data = '0;
  logic cfg_valid = 0;
  logic rsp_ready = 0;
  logic [CHAINS-1:0] clk_scan_in = '0;
  logic [CHAINS-1:0] fb_scan_in = '0;
  logic [CHAINS-1:0] on_fb_clk = '0;
  wire [CHAINS-1:0] scan_in = (clk_scan_in & ~on_fb_clk) | (fb_scan_in & on_fb_clk);
  wire [CHAINS-1:0] scan_out;
  wire cfg_ready;
  wire rsp_valid;
  wire [31:0] rsp_data;
  wire tx_out_valid;
  wire [15:0] tx_out_i;
  wire [15:0] tx_out_q;

`ifndef SCAN_DUT
`define SCAN_DUT dpd
`endif
  `SCAN_DUT dut (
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

  // CHAIN LIST
  int length [CHAINS];
  string clock_name [CHAINS];
  bit listed [CHAINS];
  int cycles;
  bit list_ok = 1;

  task automatic read_chains(string path);
    int file;
    string line;
    int index;
    string clock;
    string port_in;
    string port_out;
    int count;
    int longest = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("chain list %s can't be read", path);
      list_ok = 0;
      return;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "chain %d %s %s %s %d", index, clock, port_in, port_out, count) != 5) continue;
      if (index < 0 || index >= CHAINS || listed[index]) begin
        $display("chain list: chain %0d is out of range or listed twice", index);
        list_ok = 0;
        continue;
      end
      if (clock != "clk" && clock != "fb_clk") begin
        $display("chain list: chain %0d is on the unknown clock %s", index, clock);
        list_ok = 0;
      end
      if (port_in != $sformatf("scan_in[%0d]", index) || port_out != $sformatf("scan_out[%0d]", index)) begin
        $display("chain list: chain %0d runs from %s to %s", index, port_in, port_out);
        list_ok = 0;
      end
      listed[index] = 1;
      length[index] = count;
      clock_name[index] = clock;
      on_fb_clk[index] = clock == "fb_clk";
      if (count > longest) longest = count;
    end
    $fclose(file);

    foreach (listed[k]) begin
      if (!listed[k]) begin
        $display("chain list: chain %0d is missing", k);
        list_ok = 0;
      end else if (length[k] < 1) begin
        $display("chain list: chain %0d has length %0d", k, length[k]);
        list_ok = 0;
      end
    end
    cycles = longest + SEARCH_MARGIN + CHECKED_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("chain list: the longest chain, %0d flops, is above the bench's limit", longest);
      list_ok = 0;
    end
  endtask

  // PATTERN
  // Every chain takes its own PRBS31 sequence, so a chain that reads from
  // another chain shows as a mismatch.
  logic [30:0] prbs [CHAINS];
  bit driven [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  function automatic bit next_bit(int k);
    bit value = prbs[k][30] ^ prbs[k][27];
    prbs[k] = {prbs[k][29:0], value};
    return value;
  endfunction

  // CLOCKS
  // Each clock stops once for a while, at a different time from the other,
  // so a flop on the wrong clock breaks its chain's sequence.
  localparam int CLK_PAUSE_AT = 150;
  localparam int CLK_PAUSE_CYCLES = 37;
  localparam int FB_PAUSE_AT = 330;
  localparam int FB_PAUSE_CYCLES = 53;

  bit running = 0;
  int clk_cycle = 0;
  int fb_cycle = 0;

  initial begin
    wait (running);
    repeat (CLK_PAUSE_AT) begin
      #(HALF_PERIOD_NS) clk = 1;
      #(HALF_PERIOD_NS) clk = 0;
    end
    #(2 * HALF_PERIOD_NS * CLK_PAUSE_CYCLES);
    forever begin
      #(HALF_PERIOD_NS) clk = 1;
      #(HALF_PERIOD_NS) clk = 0;
    end
  end

  initial begin
    wait (running);
    #(FB_PHASE_NS);
    repeat (FB_PAUSE_AT) begin
      #(HALF_PERIOD_NS) fb_clk = 1;
      #(HALF_PERIOD_NS) fb_clk = 0;
    end
    #(2 * HALF_PERIOD_NS * FB_PAUSE_CYCLES);
    forever begin
      #(HALF_PERIOD_NS) fb_clk = 1;
      #(HALF_PERIOD_NS) fb_clk = 0;
    end
  end

  // SHIFT
  // Each rising edge starts one step, which drives the chain's next input bit
  // and samples its output at set offsets from that edge, so scan_out[k] at
  // step n carries the bit driven at step n - length[k]. Both offsets default
  // to the falling edge, the output being read first. A timed run moves them
  // to where the shift constraints put the tester.
  real clk_drive_ns = HALF_PERIOD_NS;
  real clk_sample_ns = HALF_PERIOD_NS;
  real fb_drive_ns = HALF_PERIOD_NS;
  real fb_sample_ns = HALF_PERIOD_NS;
  int clk_started = 0;
  int fb_started = 0;

  task automatic sample_chains(bit feedback, int step);
    for (int k = 0; k < CHAINS; k++) begin
      if (!listed[k] || on_fb_clk[k] != feedback) continue;
      seen[k][step] = scan_out[k];
    end
  endtask

  task automatic drive_chains(bit feedback, int step);
    for (int k = 0; k < CHAINS; k++) begin
      if (!listed[k] || on_fb_clk[k] != feedback) continue;
      driven[k][step] = next_bit(k);
      if (feedback) fb_scan_in[k] = driven[k][step];
      else clk_scan_in[k] = driven[k][step];
    end
  endtask

  task automatic shift_step(bit feedback, int step, real drive_ns, real sample_ns);
    if (sample_ns <= drive_ns) begin
      #(sample_ns) sample_chains(feedback, step);
      #(drive_ns - sample_ns) drive_chains(feedback, step);
    end else begin
      #(drive_ns) drive_chains(feedback, step);
      #(sample_ns - drive_ns) sample_chains(feedback, step);
    end
    if (feedback) fb_cycle++;
    else clk_cycle++;
  endtask

  always @(posedge clk) begin
    if (running && clk_started < cycles) begin
      fork
        automatic int step = clk_started;
        shift_step(0, step, clk_drive_ns, clk_sample_ns);
      join_none
      clk_started++;
    end
  end

  always @(posedge fb_clk) begin
    if (running && fb_started < cycles) begin
      fork
        automatic int step = fb_started;
        shift_step(1, step, fb_drive_ns, fb_sample_ns);
      join_none
      fb_started++;
    end
  end

  // CHECK
  function automatic int mismatches(int k, int delay);
    int count = 0;
    for (int n = delay; n < cycles; n++) begin
      if ($isunknown(seen[k][n]) || seen[k][n] !== driven[k][n - delay]) count++;
    end
    return count;
  endfunction

  function automatic int unknowns(int k, int from);
    int count = 0;
    for (int n = from; n < cycles; n++) begin
      if ($isunknown(seen[k][n])) count++;
    end
    return count;
  endfunction

  function automatic int measured_length(int k);
    for (int delay = 1; delay <= length[k] + SEARCH_MARGIN; delay++) begin
      if (mismatches(k, delay) == 0) return delay;
    end
    return -1;
  endfunction

  function automatic int first_mismatch(int k);
    for (int n = length[k]; n < cycles; n++) begin
      if ($isunknown(seen[k][n]) || seen[k][n] !== driven[k][n - length[k]]) return n;
    end
    return -1;
  endfunction

  string chain_file;
  int failed = 0;
  int wrong;
  int unknown;
  int measured;
  int first;
  bit pass;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL");
      $fatal(1, "no chain list given (+chains=FILE)");
    end
    read_chains(chain_file);
    if (!list_ok) begin
      $display("SCAN FAIL");
      $fatal(1, "the chain list %s is not usable", chain_file);
    end
    foreach (prbs[k]) prbs[k] = 31'h2545_F491 ^ (31'(k + 1) * 31'h0001_3579);
    void'($value$plusargs("clk_drive_ns=%f", clk_drive_ns));
    void'($value$plusargs("clk_sample_ns=%f", clk_sample_ns));
    void'($value$plusargs("fb_drive_ns=%f", fb_drive_ns));
    void'($value$plusargs("fb_sample_ns=%f", fb_sample_ns));
    if (clk_drive_ns < 0 || clk_sample_ns < 0 || fb_drive_ns < 0 || fb_sample_ns < 0 ||
        clk_drive_ns >= 2 * HALF_PERIOD_NS || clk_sample_ns >= 2 * HALF_PERIOD_NS ||
        fb_drive_ns >= 2 * HALF_PERIOD_NS || fb_sample_ns >= 2 * HALF_PERIOD_NS) begin
      $display("SCAN FAIL");
      $fatal(1, "port offsets must lie within one shift period");
    end

    $display("shifting %0d cycles on each clock through %0d chains (%s)", cycles, CHAINS, chain_file);
    $display("ports: clk inputs at +%.3f ns, outputs at +%.3f ns; fb_clk inputs at +%.3f ns, outputs at +%.3f ns",
             clk_drive_ns, clk_sample_ns, fb_drive_ns, fb_sample_ns);
    running = 1;
    wait (clk_cycle >= cycles && fb_cycle >= cycles);

    $display("chain   clock  length  measured  checked  mismatches  unknown  result");
    for (int k = 0; k < CHAINS; k++) begin
      wrong = mismatches(k, length[k]);
      unknown = unknowns(k, length[k]);
      measured = measured_length(k);
      pass = wrong == 0 && unknown == 0 && measured == length[k];
      $display("%5d  %6s  %6d  %8s  %7d  %10d  %7d  %s", k, clock_name[k], length[k],
               measured < 0 ? "none" : $sformatf("%0d", measured), cycles - length[k], wrong, unknown,
               pass ? "pass" : "FAIL");
      if (!pass) begin
        failed++;
        first = first_mismatch(k);
        if (first >= 0)
          $display("       first mismatch at step %0d: driven %b, seen %b", first,
                   driven[k][first - length[k]], seen[k][first]);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1, "%0d of %0d chains failed", failed, CHAINS);
  end

  // WATCHDOG
  initial begin
    #(2 * HALF_PERIOD_NS * (MAX_CYCLES + 1000));
    $display("SCAN FAIL");
    $fatal(1, "the shift did not finish");
  end
endmodule
