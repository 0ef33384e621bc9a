// Bit-exact reference model of the DPD sample path and packet unit.
package dpd_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
`ifdef DPD5
  localparam int NUM_TERMS = 5;
`else
  localparam int NUM_TERMS = 4;
`endif
  localparam int TAPS = NUM_TERMS - 1;           // x[n] back to x[n-NUM_TERMS+2]
  localparam int TABLE_ENTRIES = 256;
  localparam int CAPTURE_SAMPLES = 2048;
  localparam int LATENCY_CYCLES = 17;
  localparam int RELOAD_MARGIN_CYCLES = 76;

  // A SWAP that ends bypass at edge T makes y[T-5] the first computed output
  // of revision C, and y[T-4] that of dpd5.
  localparam int FIRST_COMPUTED_LAG = (NUM_TERMS == 5) ? 4 : 5;

  // OPCODES
  localparam bit [3:0] OP_WRITE_TABLE = 4'h1;
  localparam bit [3:0] OP_SWAP = 4'h2;
  localparam bit [3:0] OP_ARM_CAPTURE = 4'h3;
  localparam bit [3:0] OP_READ_CAPTURE = 4'h4;
  localparam bit [3:0] OP_READ_STATUS = 4'h5;

  // RESPONSE STATUS
  localparam int STATUS_DONE = 0;
  localparam int STATUS_UNKNOWN_OPCODE = 1;
  localparam int STATUS_OUT_OF_RANGE = 2;
  localparam int STATUS_NOT_READY = 3;
  localparam int STATUS_FB_IN_RESET = 4;

  // BUFFER STATES
  localparam int BUFFER_IDLE = 0;
  localparam int BUFFER_FILLING = 1;
  localparam int BUFFER_DONE = 2;
  localparam int BUFFER_ABORTED = 3;

  localparam int BUFFER_OUTPUT = 0;
  localparam int BUFFER_FEEDBACK = 1;

  // ARITHMETIC
  function automatic longint unsigned isqrt(longint unsigned value);
    longint unsigned root = 0;
    longint unsigned bit_value = 64'd1 << 62;
    while (bit_value > value)
      bit_value = bit_value >> 2;
    while (bit_value != 0) begin
      if (value >= root + bit_value) begin
        value = value - (root + bit_value);
        root = (root >> 1) + bit_value;
      end else begin
        root = root >> 1;
      end
      bit_value = bit_value >> 2;
    end
    return root;
  endfunction

  function automatic int magnitude(int sample_i, int sample_q);
    longint unsigned power;
    longint unsigned scaled;
    power = longint'(sample_i) * longint'(sample_i) + longint'(sample_q) * longint'(sample_q);
    scaled = isqrt(power) / 64;
    return (scaled > 511) ? 511 : int'(scaled);
  endfunction

  function automatic int table_index(int mag, bit rounded);
    int index;
    index = mag >> 1;
    if (rounded)
      index = index + (mag & 1);
    return (index > 255) ? 255 : index;
  endfunction

  function automatic int clamp16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int sign14(int value);
    return (value & 14'h2000) ? (value & 14'h3fff) - 16384 : (value & 14'h3fff);
  endfunction

  function automatic int sign16(int value);
    return (value & 16'h8000) ? (value & 16'hffff) - 65536 : (value & 16'hffff);
  endfunction

  // PACKET WORDS
  function automatic bit [31:0] write_table_header(int table_number, int start, int count);
    bit [31:0] word;
    word = {OP_WRITE_TABLE, 28'd0};
    word[27:25] = 3'(table_number);
    word[23:16] = 8'(start);
    word[10:0] = 11'(count);
    return word;
  endfunction

  function automatic bit [31:0] read_capture_header(int buffer, int start, int count);
    bit [31:0] word;
    word = {OP_READ_CAPTURE, 28'd0};
    word[27] = 1'(buffer);
    word[26:16] = 11'(start);
    word[11:0] = 12'(count);
    return word;
  endfunction

  function automatic bit [31:0] plain_header(bit [3:0] opcode);
    return {opcode, 28'd0};
  endfunction

  function automatic bit [31:0] gain_word(int gain_i, int gain_q);
    return {4'd0, 14'(gain_q), 14'(gain_i)};
  endfunction

  function automatic bit [31:0] sample_word(int sample_i, int sample_q);
    return {16'(sample_i), 16'(sample_q)};
  endfunction

  function automatic int write_table_status(bit [31:0] header);
    int table_number;
    int start;
    int count;
    table_number = int'(header[27:25]);
    start = int'(header[23:16]);
    count = int'(header[10:0]);
    if (count == 0)
      return STATUS_OUT_OF_RANGE;
    if (table_number * TABLE_ENTRIES + start + count > TABLE_ENTRIES * NUM_TERMS)
      return STATUS_OUT_OF_RANGE;
    return STATUS_DONE;
  endfunction

  // Status and data-word count of a READ_CAPTURE for a given buffer state.
  function automatic int read_capture_status(bit [31:0] header, int buffer_state);
    int start;
    int count;
    start = int'(header[26:16]);
    count = int'(header[11:0]);
    if (count == 0 || start + count > CAPTURE_SAMPLES)
      return STATUS_OUT_OF_RANGE;
    if (buffer_state != BUFFER_DONE)
      return STATUS_NOT_READY;
    return STATUS_DONE;
  endfunction

  function automatic bit known_opcode(bit [3:0] opcode);
    return opcode >= OP_WRITE_TABLE && opcode <= OP_READ_STATUS;
  endfunction

  // STATUS WORDS
  typedef struct {
    int bank;
    int bypass;
    int output_state;
    int feedback_state;
    int overflow;
    int saturation;
    int feedback_in_reset;
    int index_mode;
    int num_terms;
    int output_count;
    int feedback_count;
    int unused_bits;
    bit [31:0] start_count;
  } status_t;

  function automatic status_t decode_status(bit [31:0] word0, bit [31:0] word1, bit [31:0] word2);
    status_t status;
    status.bank = int'(word0[0]);
    status.bypass = int'(word0[1]);
    status.output_state = int'(word0[3:2]);
    status.feedback_state = int'(word0[5:4]);
    status.overflow = int'(word0[6]);
    status.saturation = int'(word0[7]);
    status.feedback_in_reset = int'(word0[8]);
    status.index_mode = int'(word0[9]);
    status.num_terms = int'(word0[18:16]);
    status.output_count = int'(word1[11:0]);
    status.feedback_count = int'(word1[27:16]);
    status.unused_bits = int'(word0[31:19]) | int'(word0[15:10]) | int'(word1[31:28]) | int'(word1[15:12]);
    status.start_count = word2;
    return status;
  endfunction

  // SAMPLE PATH
  typedef struct {
    int sample_i;
    int sample_q;
    bit saturated;
    bit last_entry;                    // some term read entry 255
  } result_t;

  // An output sample is bypassed or reads one bank in one index mode on
  // every term. Index mode 1 is A0's truncated index.
  typedef struct packed {
    bit bypass;
    bit bank;
    bit index_mode;
  } setting_t;

  localparam setting_t RESET_SETTING = '{bypass: 1'b1, bank: 1'b0, index_mode: 1'b0};

  // FEEDBACK RESET
  // A word written into the feedback FIFO is popped at the fourth clk edge
  // after its write and counted at the fifth. After fb_rst_n falls, the core
  // domain still sees fb_running high at the first two clk edges, and a word
  // that a buffer counts at the third edge, where it aborts, still counts.
  localparam int FIFO_POP_EDGES = 4;
  localparam int FIFO_COUNT_EDGES = 5;
  localparam int FB_RUNNING_EDGES = 2;

  class dpd_model;
    bit revision_b;
    bit revision_c;
    bit revision_d1;                   // the FIFO keeps its words through fb_rst_n
    int gain_i[2][NUM_TERMS][TABLE_ENTRIES];
    int gain_q[2][NUM_TERMS][TABLE_ENTRIES];
    bit trusted[2][NUM_TERMS][TABLE_ENTRIES];
    bit bank;
    bit bypass;
    bit index_mode;

    function new(bit revision_b = 0, bit revision_c = 0);
      this.revision_b = revision_b || revision_c;
      this.revision_c = revision_c;
      for (int b = 0; b < 2; b++)
        for (int k = 0; k < NUM_TERMS; k++)
          for (int e = 0; e < TABLE_ENTRIES; e++)
            trusted[b][k][e] = 0;
      reset();
    endfunction

    // Table contents survive rst_n but are not trusted afterwards.
    function void reset();
      apply(RESET_SETTING);
      for (int b = 0; b < 2; b++)
        for (int k = 0; k < NUM_TERMS; k++)
          for (int e = 0; e < TABLE_ENTRIES; e++)
            trusted[b][k][e] = 0;
    endfunction

    function int index_of(int sample_i, int sample_q, bit mode);
      return table_index(magnitude(sample_i, sample_q), revision_b && !mode);
    endfunction

    function string mode_name(bit mode);
      return (revision_b && !mode) ? "rounded" : "truncated";
    endfunction

    function string setting_name(setting_t chosen);
      if (chosen.bypass)
        return "bypass";
      return $sformatf("bank %0d %s", chosen.bank, mode_name(chosen.index_mode));
    endfunction

    // Entry number counts across tables, table * 256 + entry.
    function void write_entry(bit to_bank, int flat_entry, bit [31:0] word);
      int table_number;
      int entry;
      table_number = flat_entry / TABLE_ENTRIES;
      entry = flat_entry % TABLE_ENTRIES;
      gain_i[to_bank][table_number][entry] = sign14(int'(word[13:0]));
      gain_q[to_bank][table_number][entry] = sign14(int'(word[27:14]));
      trusted[to_bank][table_number][entry] = 1;
    endfunction

    // SWAP
    function setting_t setting();
      return '{bypass: bypass, bank: bank, index_mode: index_mode};
    endfunction

    function void apply(setting_t to);
      bypass = to.bypass;
      bank = to.bank;
      index_mode = to.index_mode;
    endfunction

    // Revision C reads enter_bypass (bit 1) and truncate (bit 0) of the
    // header. The mode loads only where bypass ends.
    function setting_t after_swap(setting_t from, bit [31:0] header);
      setting_t to;
      to = from;
      if (revision_c && header[1]) begin
        to.bypass = 1;
        return to;
      end
      if (revision_c && from.bypass)
        to.index_mode = header[0];
      to.bank = !from.bank;
      to.bypass = 0;
      return to;
    endfunction

    // y[n] from x[n] to x[n-TAPS+1] with the setting given.
    function result_t compute(int xi[TAPS], int xq[TAPS], setting_t chosen, output bit is_trusted);
      result_t result;
      if (chosen.bypass) begin
        is_trusted = 1;
        result.sample_i = xi[0];
        result.sample_q = xq[0];
        result.saturated = 0;
        result.last_entry = 0;
        return result;
      end
      return compute_terms(xi, xq, {NUM_TERMS{chosen.bank}}, {NUM_TERMS{chosen.index_mode}}, is_trusted);
    endfunction

    // each term with its own bank and mode
    function result_t compute_terms(int xi[TAPS], int xq[TAPS], bit [NUM_TERMS-1:0] term_bank,
                                    bit [NUM_TERMS-1:0] term_mode, output bit is_trusted);
      result_t result;
      longint sum_i;
      longint sum_q;
      int sample_k;
      int index_k;
      int gi;
      int gq;
      is_trusted = 1;
      result.saturated = 0;
      result.last_entry = 0;
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < NUM_TERMS; k++) begin
        if (k == NUM_TERMS - 1) begin
          sample_k = 0;
          index_k = index_of(xi[1], xq[1], term_mode[k]);
        end else begin
          sample_k = k;
          index_k = index_of(xi[k], xq[k], term_mode[k]);
        end
        gi = gain_i[term_bank[k]][k][index_k];
        gq = gain_q[term_bank[k]][k][index_k];
        if (!trusted[term_bank[k]][k][index_k])
          is_trusted = 0;
        if (index_k == TABLE_ENTRIES - 1)
          result.last_entry = 1;
        sum_i += longint'(xi[sample_k]) * gi - longint'(xq[sample_k]) * gq;
        sum_q += longint'(xi[sample_k]) * gq + longint'(xq[sample_k]) * gi;
      end
      sum_i = (sum_i + 2048) >>> 12;
      sum_q = (sum_q + 2048) >>> 12;
      result.sample_i = clamp16(sum_i);
      result.sample_q = clamp16(sum_q);
      result.saturated = (result.sample_i != sum_i) || (result.sample_q != sum_q);
      return result;
    endfunction

    // State and count of a filling feedback buffer after fb_rst_n falls, by
    // revision D1's rule. edges_before gives, for every word of the buffer
    // written into the FIFO before the fall and in order, the clk edges
    // between its write and the fall. Earlier revisions clear the FIFO's
    // words at the fall and may depart from this.
    function void feedback_reset_outcome(int edges_before[$], output int state, output int count);
      state = BUFFER_ABORTED;
      count = 0;
      foreach (edges_before[m]) begin
        if (count == CAPTURE_SAMPLES || FIFO_POP_EDGES - edges_before[m] > FB_RUNNING_EDGES)
          break;
        count++;
        if (count == CAPTURE_SAMPLES && FIFO_COUNT_EDGES - edges_before[m] <= FB_RUNNING_EDGES)
          state = BUFFER_DONE;
      end
    endfunction
  endclass

endpackage
