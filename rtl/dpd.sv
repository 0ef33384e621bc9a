// Digital predistortion datapath of one transmit path.
module dpd #(
  parameter int NUM_TERMS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fb_clk,
  input  logic        fb_rst_n,
  input  logic [15:0] tx_in_i,
  input  logic [15:0] tx_in_q,
  input  logic        tx_in_valid,
  output logic [15:0] tx_out_i,
  output logic [15:0] tx_out_q,
  output logic        tx_out_valid,
  input  logic [15:0] fb_i,
  input  logic [15:0] fb_q,
  input  logic        fb_valid,
  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  output logic [31:0] rsp_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic fb_side_rst_n;
  logic fb_running;
  logic core_running;

  dpd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_rst_n(core_rst_n)
  );

  dpd_reset_sync u_fb_reset (
    .clk       (fb_clk),
    .rst_n     (fb_rst_n),
    .test_mode (test_mode),
    .sync_rst_n(fb_side_rst_n)
  );

  // each domain sees the other's reset, for assertion and release
  dpd_sync u_fb_reset_seen (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (fb_side_rst_n),
    .q    (fb_running)
  );

  dpd_sync u_core_reset_seen (
    .clk  (fb_clk),
    .rst_n(fb_side_rst_n),
    .d    (core_rst_n),
    .q    (core_running)
  );

  // ENVELOPE AND DELAY LINE
  logic [15:0]                sample_i;
  logic [15:0]                sample_q;
  logic                       sample_valid;
  logic [NUM_TERMS-1:0][8:0]  table_address;
  logic                       table_bypass;
  logic                       bank;
  logic                       bypass;
  logic [NUM_TERMS-1:0][15:0] tap_i;
  logic [NUM_TERMS-1:0][15:0] tap_q;
  logic [15:0]                late_i;
  logic [15:0]                late_q;
  logic                       late_valid;
  logic                       late_bypass;

  dpd_envelope #(.NUM_TERMS(NUM_TERMS)) u_envelope (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_i         (tx_in_i),
    .in_q         (tx_in_q),
    .in_valid     (tx_in_valid),
    .bank         (bank),
    .bypass       (bypass),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .table_address(table_address),
    .table_bypass (table_bypass)
  );

  dpd_delay #(.NUM_TERMS(NUM_TERMS)) u_delay (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .sample_valid(sample_valid),
    .table_bypass(table_bypass),
    .tap_i       (tap_i),
    .tap_q       (tap_q),
    .late_i      (late_i),
    .late_q      (late_q),
    .late_valid  (late_valid),
    .late_bypass (late_bypass)
  );

  // TABLES AND MULTIPLIERS
  logic [NUM_TERMS-1:0]       table_write;
  logic [8:0]                 write_address;
  logic [27:0]                write_data;
  logic [NUM_TERMS-1:0][30:0] product_i;
  logic [NUM_TERMS-1:0][30:0] product_q;

  for (genvar k = 0; k < NUM_TERMS; k++) begin : g_term
    logic [27:0] gain;

    dpd_table_ram u_table (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .read_address (table_address[k]),
      .gain         (gain),
      .write_enable (table_write[k]),
      .write_address(write_address),
      .write_data   (write_data)
    );

    dpd_cmul u_cmul (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .sample_i (tap_i[k]),
      .sample_q (tap_q[k]),
      .gain     (gain),
      .product_i(product_i[k]),
      .product_q(product_q[k])
    );
  end

  // SUMMER AND OUTPUT REGISTER
  dpd_summer #(.NUM_TERMS(NUM_TERMS)) u_summer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .product_i     (product_i),
    .product_q     (product_q),
    .product_valid (late_valid),
    .product_bypass(late_bypass),
    .late_i        (late_i),
    .late_q        (late_q),
    .out_i         (tx_out_i),
    .out_q         (tx_out_q),
    .out_valid     (tx_out_valid)
  );

  // FEEDBACK FIFO AND CAPTURE
  logic        arm_start;
  logic        arm_toggle;
  logic        fifo_valid;
  logic        fifo_tag;
  logic [31:0] fifo_data;
  logic        overflow;
  logic        read_request;
  logic        read_buffer;
  logic [10:0] read_sample;
  logic [31:0] read_data;
  logic        read_data_valid;
  logic [1:0]  out_state;
  logic [1:0]  fb_state;
  logic [11:0] out_count;
  logic [11:0] fb_count;
  logic [31:0] start_count;

  dpd_fb_fifo u_fb_fifo (
    .fb_clk      (fb_clk),
    .fb_rst_n    (fb_side_rst_n),
    .core_running(core_running),
    .fb_i        (fb_i),
    .fb_q        (fb_q),
    .fb_valid    (fb_valid),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .fb_running  (fb_running),
    .test_mode   (test_mode),
    .arm_toggle  (arm_toggle),
    .read_valid  (fifo_valid),
    .read_tag    (fifo_tag),
    .read_data   (fifo_data),
    .overflow    (overflow)
  );

  dpd_capture u_capture (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .fb_running     (fb_running),
    .arm_start      (arm_start),
    .arm_toggle     (arm_toggle),
    .in_valid       (sample_valid),
    .out_i          (tx_out_i),
    .out_q          (tx_out_q),
    .fifo_valid     (fifo_valid),
    .fifo_tag       (fifo_tag),
    .fifo_data      (fifo_data),
    .read_request   (read_request),
    .read_buffer    (read_buffer),
    .read_sample    (read_sample),
    .read_data      (read_data),
    .read_data_valid(read_data_valid),
    .out_state      (out_state),
    .fb_state       (fb_state),
    .out_count      (out_count),
    .fb_count       (fb_count),
    .start_count    (start_count)
  );

  // PACKET UNIT
  dpd_packet #(.NUM_TERMS(NUM_TERMS)) u_packet (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .cfg_data       (cfg_data),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .rsp_data       (rsp_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .table_write    (table_write),
    .table_address  (write_address),
    .table_data     (write_data),
    .bank           (bank),
    .bypass         (bypass),
    .fb_running     (fb_running),
    .arm_start      (arm_start),
    .read_request   (read_request),
    .read_buffer    (read_buffer),
    .read_sample    (read_sample),
    .read_data      (read_data),
    .read_data_valid(read_data_valid),
    .out_state      (out_state),
    .fb_state       (fb_state),
    .out_count      (out_count),
    .fb_count       (fb_count),
    .start_count    (start_count),
    .overflow       (overflow)
  );

  // SCAN
  // chains are stitched in layout, so the ports are only placeholders here
  assign scan_out = 9'h0;

endmodule
