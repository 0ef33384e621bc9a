// Feedback input and the FIFO that carries feedback samples to the core clock.
module dpd_fb_fifo (
  input  logic        fb_clk,
  input  logic        fb_rst_n,
  input  logic        core_running,
  input  logic [15:0] fb_i,
  input  logic [15:0] fb_q,
  input  logic        fb_valid,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fb_running,
  input  logic        test_mode,
  input  logic        arm_toggle,
  output logic        read_valid,
  output logic        read_tag,
  output logic [31:0] read_data,
  output logic        overflow
);

  localparam logic [10:0] LAST_SAMPLE = 11'd2047;

  function automatic logic [3:0] gray(input logic [3:0] binary);
    gray = binary ^ (binary >> 1);
  endfunction

  // FEEDBACK INPUT REGISTER
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_valid;

  always_ff @(posedge fb_clk or negedge fb_rst_n) begin
    if (!fb_rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_i <= fb_i;
      sample_q <= fb_q;
      sample_valid <= fb_valid;
    end
  end

  // ARM HANDSHAKE, FEEDBACK SIDE
  logic       arm_synced;
  logic       arm_seen;
  logic       arm_edge;
  logic       capturing;
  logic       tag;
  logic [10:0] written;
  logic       fb_overflow;

  dpd_sync u_arm_sync (
    .clk  (fb_clk),
    .rst_n(fb_rst_n),
    .d    (arm_toggle),
    .q    (arm_synced)
  );

  assign arm_edge = arm_synced != arm_seen;

  // WRITE SIDE
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       offered;
  logic       write;

  // Three stages, one more than the reset that clears the other side's
  // pointer, so a pointer cleared by that reset is never seen before the
  // reset itself stops this side.
  dpd_sync #(.WIDTH(4), .STAGES(3)) u_read_pointer_sync (
    .clk  (fb_clk),
    .rst_n(fb_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign offered = capturing && sample_valid;
  assign write = offered && !full;

  // A core reset seen here clears this side like fb_rst_n, so that neither
  // reset alone can look like an arm.
  always_ff @(posedge fb_clk or negedge fb_rst_n) begin
    if (!fb_rst_n) begin
      arm_seen <= 1'b0;
      capturing <= 1'b0;
      tag <= 1'b0;
      written <= '0;
      fb_overflow <= 1'b0;
      write_binary <= '0;
      write_gray <= '0;
    end else if (!core_running) begin
      arm_seen <= 1'b0;
      capturing <= 1'b0;
      tag <= 1'b0;
      written <= '0;
      fb_overflow <= 1'b0;
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      arm_seen <= arm_synced;
      if (arm_edge) begin
        capturing <= 1'b1;
        tag <= arm_synced;
        written <= '0;
        fb_overflow <= 1'b0;
      end else begin
        if (write) begin
          written <= written + 11'd1;
        end
        if (write && written == LAST_SAMPLE) begin
          capturing <= 1'b0;
        end
        if (offered && full) begin
          fb_overflow <= 1'b1;
        end
      end
      if (write) begin
        write_binary <= write_binary + 4'd1;
        write_gray <= gray(write_binary + 4'd1);
      end
    end
  end

  // STORAGE
  logic [32:0] storage [8];

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic [32:0] entry;

    dpd_clock_gate u_gate (
      .clk      (fb_clk),
      .enable   (write && write_binary[2:0] == 3'(e)),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge fb_rst_n) begin
      if (!fb_rst_n) begin
        entry <= '0;
      end else begin
        entry <= {tag, sample_i, sample_q};
      end
    end

    assign storage[e] = entry;
  end

  // READ SIDE
  logic [3:0] read_binary;
  logic [3:0] write_gray_synced;
  logic       empty;
  logic       read_clk;

  // three stages, see the read pointer
  dpd_sync #(.WIDTH(4), .STAGES(3)) u_write_pointer_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  dpd_sync u_overflow_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (fb_overflow),
    .q    (overflow)
  );

  assign empty = read_gray == write_gray_synced;

  // The read side pops whenever an entry waits. Entries of an earlier
  // capture carry the old tag and are dropped by the capture unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (!fb_running) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= !empty;
      if (!empty) begin
        read_binary <= read_binary + 4'd1;
        read_gray <= gray(read_binary + 4'd1);
      end
    end
  end

  dpd_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (!empty),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= 1'b0;
      read_data <= '0;
    end else begin
      {read_tag, read_data} <= storage[read_binary[2:0]];
    end
  end

endmodule
