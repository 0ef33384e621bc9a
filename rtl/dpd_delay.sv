// Sample delay line that aligns each term's sample with its gain.
module dpd_delay #(
  parameter int NUM_TERMS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [15:0]                sample_i,
  input  logic [15:0]                sample_q,
  input  logic                       sample_valid,
  input  logic                       table_bypass,
  output logic [NUM_TERMS-1:0][15:0] tap_i,
  output logic [NUM_TERMS-1:0][15:0] tap_q,
  output logic [15:0]                late_i,
  output logic [15:0]                late_q,
  output logic                       late_valid,
  output logic                       late_bypass
);

  // Stage s of a chain holds the sample registered at the input s cycles
  // earlier. Taps are read at stage 9, beside the read data registers, and
  // the chain runs on to stage 15 for the bypass path.
  localparam int TAP = 9;
  localparam int LAST = 15;
  localparam int VALID_LAST = 12;
  localparam int BYPASS_FIRST = 8;

  logic [15:0] chain_i [1:LAST];
  logic [15:0] chain_q [1:LAST];
  logic        valid_chain [1:VALID_LAST];
  logic        bypass_chain [BYPASS_FIRST:VALID_LAST];
  logic [15:0] cross_i;
  logic [15:0] cross_q;

  // SAMPLE CHAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= LAST; s++) begin
        chain_i[s] <= '0;
        chain_q[s] <= '0;
      end
    end else begin
      chain_i[1] <= sample_i;
      chain_q[1] <= sample_q;
      for (int s = 2; s <= LAST; s++) begin
        chain_i[s] <= chain_i[s-1];
        chain_q[s] <= chain_q[s-1];
      end
    end
  end

  // CROSS TERM TAP
  // The cross term gets its own copy of the stage 9 sample, so that one
  // register does not drive the first stage of two multipliers that lie apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_i <= '0;
      cross_q <= '0;
    end else begin
      cross_i <= chain_i[TAP-1];
      cross_q <= chain_q[TAP-1];
    end
  end

  // VALID AND BYPASS CHAINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= VALID_LAST; s++) begin
        valid_chain[s] <= 1'b0;
      end
      for (int s = BYPASS_FIRST; s <= VALID_LAST; s++) begin
        bypass_chain[s] <= 1'b1;
      end
    end else begin
      valid_chain[1] <= sample_valid;
      for (int s = 2; s <= VALID_LAST; s++) begin
        valid_chain[s] <= valid_chain[s-1];
      end
      bypass_chain[BYPASS_FIRST] <= table_bypass;
      for (int s = BYPASS_FIRST + 1; s <= VALID_LAST; s++) begin
        bypass_chain[s] <= bypass_chain[s-1];
      end
    end
  end

  // TAPS
  always_comb begin
    for (int k = 0; k < NUM_TERMS - 1; k++) begin
      tap_i[k] = chain_i[TAP+k];
      tap_q[k] = chain_q[TAP+k];
    end
    // the cross term multiplies the current sample
    tap_i[NUM_TERMS-1] = cross_i;
    tap_q[NUM_TERMS-1] = cross_q;
  end

  assign late_i = chain_i[LAST];
  assign late_q = chain_q[LAST];
  assign late_valid = valid_chain[VALID_LAST];
  assign late_bypass = bypass_chain[VALID_LAST];

endmodule
