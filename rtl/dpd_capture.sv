// Output and feedback capture buffers and the sample count.
module dpd_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        fb_running,
  input  logic        arm_start,
  output logic        arm_toggle,
  input  logic        in_valid,
  input  logic [15:0] out_i,
  input  logic [15:0] out_q,
  input  logic        fifo_valid,
  input  logic        fifo_tag,
  input  logic [31:0] fifo_data,
  input  logic        read_request,
  input  logic        read_buffer,
  input  logic [10:0] read_sample,
  output logic [31:0] read_data,
  output logic        read_data_valid,
  output logic [1:0]  out_state,
  output logic [1:0]  fb_state,
  output logic [11:0] out_count,
  output logic [11:0] fb_count,
  output logic [31:0] start_count
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] DONE = 2'd2;
  localparam logic [1:0] ABORTED = 2'd3;
  localparam logic [11:0] LAST_SAMPLE = 12'd2047;

  // ARM TOGGLE AND SAMPLE COUNT
  logic [31:0] sample_count;
  logic [31:0] sample_count_next;
  logic        arm_late;
  logic        start_clk;

  assign sample_count_next = sample_count + {31'd0, in_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_toggle <= 1'b0;
      arm_late <= 1'b0;
      sample_count <= '0;
    end else begin
      if (!fb_running) begin
        arm_toggle <= 1'b0;
      end else if (arm_start) begin
        arm_toggle <= !arm_toggle;
      end
      arm_late <= arm_start;
      sample_count <= sample_count_next;
    end
  end

  // The sample registered at the start edge is counted one edge later, so
  // the start count is taken then.
  dpd_clock_gate u_start_gate (
    .clk      (clk),
    .enable   (arm_late),
    .test_mode(test_mode),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
    end else begin
      start_count <= sample_count_next;
    end
  end

  // OUTPUT CAPTURE
  logic out_filling;
  logic out_clk;

  assign out_filling = out_state == FILLING;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state <= IDLE;
    end else if (arm_start) begin
      out_state <= FILLING;
    end else if (out_filling && out_count == LAST_SAMPLE) begin
      out_state <= DONE;
    end
  end

  dpd_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (arm_start || out_filling),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
    end else begin
      out_count <= arm_start ? 12'd0 : out_count + 12'd1;
    end
  end

  // FEEDBACK CAPTURE
  logic fb_filling;
  logic fb_write;
  logic fb_clk_gated;

  assign fb_filling = fb_state == FILLING;
  assign fb_write = fb_filling && fifo_valid && fifo_tag == arm_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_state <= IDLE;
    end else if (arm_start) begin
      fb_state <= FILLING;
    end else if (fb_filling && !fb_running) begin
      fb_state <= ABORTED;
    end else if (fb_write && fb_count == LAST_SAMPLE) begin
      fb_state <= DONE;
    end
  end

  dpd_clock_gate u_fb_gate (
    .clk      (clk),
    .enable   (arm_start || fb_write),
    .test_mode(test_mode),
    .gated_clk(fb_clk_gated)
  );

  always_ff @(posedge fb_clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      fb_count <= '0;
    end else begin
      fb_count <= arm_start ? 12'd0 : fb_count + 12'd1;
    end
  end

  // MEMORIES
  // Sample k sits in memory k[10] of its buffer, word k[9:1], half k[0].
  // Reads reach a buffer only while it is done, so they never meet a write.
  logic [3:0]       ram_enable;
  logic [3:0]       ram_write;
  logic [8:0]       ram_address [4];
  logic [63:0]      ram_data [4];
  logic [63:0]      ram_mask [4];
  logic [63:0]      ram_read [4];
  logic [10:0]      out_sample;
  logic [10:0]      fb_sample;
  logic             out_read;
  logic             fb_read;

  assign out_sample = out_filling ? out_count[10:0] : read_sample;
  assign fb_sample = fb_filling ? fb_count[10:0] : read_sample;
  assign out_read = read_request && !read_buffer;
  assign fb_read = read_request && read_buffer;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ram_enable[r] = (out_filling || out_read) && out_sample[10] == r[0];
      ram_write[r] = out_filling;
      ram_address[r] = out_sample[9:1];
      ram_data[r] = {out_i, out_q, out_i, out_q};
      ram_mask[r] = {{32{out_sample[0]}}, {32{!out_sample[0]}}};
      ram_enable[r+2] = (fb_write || fb_read) && fb_sample[10] == r[0];
      ram_write[r+2] = fb_write;
      ram_address[r+2] = fb_sample[9:1];
      ram_data[r+2] = {fifo_data, fifo_data};
      ram_mask[r+2] = {{32{fb_sample[0]}}, {32{!fb_sample[0]}}};
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_ram
    dpd_capture_ram u_ram (
      .clk       (clk),
      .enable    (ram_enable[r]),
      .write     (ram_write[r]),
      .address   (ram_address[r]),
      .write_data(ram_data[r]),
      .write_mask(ram_mask[r]),
      .read_data (ram_read[r])
    );
  end

  // READ DATA REGISTERS
  // Each memory's whole word is registered in front of its pins, with no
  // gate between, because the access time leaves too little of the cycle for
  // a selection. A register loads only in the cycle after its memory is read.
  logic        read_pending;
  logic [1:0]  read_ram;
  logic        read_half;
  logic [63:0] read_word [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_ram <= '0;
      read_half <= 1'b0;
    end else begin
      read_pending <= read_request;
      read_ram <= {read_buffer, read_sample[10]};
      read_half <= read_sample[0];
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_read
    logic        word_clk;
    logic [63:0] data;

    dpd_clock_gate u_word_gate (
      .clk      (clk),
      .enable   (read_pending && read_ram == 2'(r)),
      .test_mode(test_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= ram_read[r];
      end
    end

    assign read_word[r] = data;
  end

  // READ RETURN
  logic [1:0]  word_ram;
  logic        word_half;
  logic [63:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
      word_ram <= '0;
      word_half <= 1'b0;
    end else begin
      read_data_valid <= read_pending;
      word_ram <= read_ram;
      word_half <= read_half;
    end
  end

  assign word = read_word[word_ram];
  assign read_data = word_half ? word[63:32] : word[31:0];

endmodule
