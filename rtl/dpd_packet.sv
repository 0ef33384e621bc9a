// Command decoder, table writes, captures and responses of the packet interface.
module dpd_packet #(
  parameter int NUM_TERMS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [31:0]          cfg_data,
  input  logic                 cfg_valid,
  output logic                 cfg_ready,
  output logic [31:0]          rsp_data,
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [NUM_TERMS-1:0] table_write,
  output logic [8:0]           table_address,
  output logic [27:0]          table_data,
  output logic                 bank,
  output logic                 bypass,
  input  logic                 fb_running,
  output logic                 arm_start,
  output logic                 read_request,
  output logic                 read_buffer,
  output logic [10:0]          read_sample,
  input  logic [31:0]          read_data,
  input  logic                 read_data_valid,
  input  logic [1:0]           out_state,
  input  logic [1:0]           fb_state,
  input  logic [11:0]          out_count,
  input  logic [11:0]          fb_count,
  input  logic [31:0]          start_count,
  input  logic                 overflow
);

  localparam logic [3:0] WRITE_TABLE = 4'h1;
  localparam logic [3:0] SWAP = 4'h2;
  localparam logic [3:0] ARM_CAPTURE = 4'h3;
  localparam logic [3:0] READ_CAPTURE = 4'h4;
  localparam logic [3:0] READ_STATUS = 4'h5;

  localparam logic [3:0] DONE_CODE = 4'd0;
  localparam logic [3:0] UNKNOWN_CODE = 4'd1;
  localparam logic [3:0] RANGE_CODE = 4'd2;
  localparam logic [3:0] NOT_READY_CODE = 4'd3;
  localparam logic [3:0] FB_RESET_CODE = 4'd4;

  localparam logic [1:0] BUFFER_DONE = 2'd2;
  localparam logic [12:0] TABLE_ENTRIES = 13'(256 * NUM_TERMS);
  localparam logic [12:0] CAPTURE_SAMPLES = 13'd2048;
  // the response leaves at least 16 cycles after the start edge
  localparam logic [3:0] WAIT_CYCLES = 4'd14;

  // INPUT REGISTER
  logic [31:0] cfg_word;
  logic        cfg_offered;
  logic        cfg_ready_seen;
  logic        arrived;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_word <= '0;
      cfg_offered <= 1'b0;
      cfg_ready_seen <= 1'b0;
    end else begin
      cfg_word <= cfg_data;
      cfg_offered <= cfg_valid;
      cfg_ready_seen <= cfg_ready;
    end
  end

  assign arrived = cfg_offered && cfg_ready_seen;

  // SKID BUFFER
  // Words are taken from the input register while the buffer is empty. The
  // ready flop cannot see cfg_valid, so it is cleared whenever a word that
  // may still arrive would not fit.
  logic [31:0] skid [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        head_valid;
  logic [31:0] head;
  logic        take;

  assign head_valid = skid_count != 2'd0 || arrived;
  assign head = (skid_count != 2'd0) ? skid[0] : cfg_word;
  assign skid_count_next = skid_count + {1'b0, arrived} - {1'b0, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid[0] <= '0;
      skid[1] <= '0;
      skid_count <= '0;
      cfg_ready <= 1'b0;
    end else begin
      case (skid_count)
        2'd0: begin
          skid[0] <= cfg_word;
        end
        2'd1: begin
          if (take) begin
            skid[0] <= cfg_word;
          end else begin
            skid[1] <= cfg_word;
          end
        end
        default: begin
          if (take) begin
            skid[0] <= skid[1];
            skid[1] <= cfg_word;
          end
        end
      endcase
      skid_count <= skid_count_next;
      cfg_ready <= skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !cfg_ready);
    end
  end

  // HEADER FIELDS
  logic [3:0]  opcode;
  logic [10:0] table_start;
  logic [10:0] write_count;
  logic        write_out_of_range;
  logic        capture_buffer;
  logic [10:0] capture_start;
  logic [11:0] capture_count;
  logic        capture_out_of_range;
  logic        capture_not_ready;

  assign opcode = head[31:28];
  assign table_start = {head[27:25], head[23:16]};
  assign write_count = head[10:0];
  assign write_out_of_range = 13'(table_start) + 13'(write_count) > TABLE_ENTRIES;
  assign capture_buffer = head[27];
  assign capture_start = head[26:16];
  assign capture_count = head[11:0];
  assign capture_out_of_range = capture_count == 12'd0 || 13'(capture_start) + 13'(capture_count) > CAPTURE_SAMPLES;
  assign capture_not_ready = (capture_buffer ? fb_state : out_state) != BUFFER_DONE;

  // COMMAND STATE
  typedef enum logic [2:0] {
    S_IDLE,
    S_WRITE,
    S_FINISH,
    S_WAIT,
    S_READ
  } state_t;

  state_t      state;
  logic [3:0]  command;
  logic [3:0]  status;
  logic [10:0] position;
  logic [11:0] remaining;
  logic [3:0]  wait_count;

  // RESPONSE QUEUE SIGNALS
  // The queue is a ring of four words. Its count and the reads in flight are
  // taken as they stood at the last edge, so rsp_ready reaches only the read
  // pointer and the response register. A word that leaves frees its place
  // for the command state one cycle later.
  logic [31:0] queue [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  queue_count;
  logic        read_sent;
  logic        queue_room;
  logic        queue_idle;
  logic        can_respond;
  logic        push;
  logic [31:0] push_word;
  logic        push_status;
  logic        rsp_load;
  logic        pop;
  logic [31:0] status_words [4];

  assign queue_count = write_pointer - read_pointer;
  assign queue_room = queue_count + {2'd0, read_sent} + {2'd0, read_data_valid} < 3'd4;
  assign queue_idle = !read_sent && !read_data_valid;
  assign can_respond = queue_count != 3'd4 && queue_idle;
  assign rsp_load = rsp_ready || !rsp_valid;
  assign pop = rsp_load && queue_count != 3'd0;

  assign status_words[0] = {4'h5, DONE_CODE, 12'd0, 12'd3};
  assign status_words[1] = {13'd0, 3'(NUM_TERMS), 7'd0, !fb_running, 1'b0, overflow, fb_state, out_state, bypass, bank};
  assign status_words[2] = {4'd0, fb_count, 4'd0, out_count};
  assign status_words[3] = start_count;

  // COMMAND DECODE
  logic header_push;
  logic [31:0] header_word;
  logic write_entry;

  always_comb begin
    take = 1'b0;
    header_push = 1'b0;
    header_word = '0;
    push_status = 1'b0;
    arm_start = 1'b0;
    read_request = 1'b0;
    write_entry = 1'b0;
    case (state)
      S_IDLE: begin
        if (head_valid) begin
          case (opcode)
            WRITE_TABLE: begin
              if (write_count != 11'd0) begin
                take = 1'b1;
              end else if (can_respond) begin
                take = 1'b1;
                header_push = 1'b1;
                header_word = {opcode, RANGE_CODE, 24'd0};
              end
            end
            SWAP: begin
              take = 1'b1;
            end
            ARM_CAPTURE: begin
              if (fb_running) begin
                take = 1'b1;
                arm_start = 1'b1;
              end else if (can_respond) begin
                take = 1'b1;
                header_push = 1'b1;
                header_word = {opcode, FB_RESET_CODE, 24'd0};
              end
            end
            READ_CAPTURE: begin
              if (can_respond) begin
                take = 1'b1;
                header_push = 1'b1;
                if (capture_out_of_range) begin
                  header_word = {opcode, RANGE_CODE, 24'd0};
                end else if (capture_not_ready) begin
                  header_word = {opcode, NOT_READY_CODE, 24'd0};
                end else begin
                  header_word = {opcode, DONE_CODE, 12'd0, capture_count};
                end
              end
            end
            READ_STATUS: begin
              if (queue_count == 3'd0 && queue_idle) begin
                take = 1'b1;
                push_status = 1'b1;
              end
            end
            default: begin
              if (can_respond) begin
                take = 1'b1;
                header_push = 1'b1;
                header_word = {opcode, UNKNOWN_CODE, 24'd0};
              end
            end
          endcase
        end
      end
      S_WRITE: begin
        if (head_valid) begin
          take = 1'b1;
          write_entry = status == DONE_CODE;
        end
      end
      S_FINISH, S_WAIT: begin
        if (wait_count == 4'd0 && can_respond) begin
          header_push = 1'b1;
          header_word = {command, status, 24'd0};
        end
      end
      default: begin
        read_request = queue_room;
      end
    endcase
  end

  assign push = header_push || read_data_valid;
  assign push_word = header_push ? header_word : read_data;

  // COMMAND REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      command <= '0;
      status <= '0;
      position <= '0;
      remaining <= '0;
      wait_count <= '0;
      bank <= 1'b0;
      bypass <= 1'b1;
      read_buffer <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (take) begin
            command <= opcode;
            status <= DONE_CODE;
            wait_count <= WAIT_CYCLES;
            case (opcode)
              WRITE_TABLE: begin
                if (!header_push) begin
                  state <= S_WRITE;
                  status <= write_out_of_range ? RANGE_CODE : DONE_CODE;
                  position <= table_start;
                  remaining <= {1'b0, write_count};
                end
              end
              SWAP: begin
                state <= S_WAIT;
                bank <= !bank;
                bypass <= 1'b0;
              end
              ARM_CAPTURE: begin
                if (!header_push) begin
                  state <= S_WAIT;
                end
              end
              READ_CAPTURE: begin
                if (header_word[27:24] == DONE_CODE) begin
                  state <= S_READ;
                  read_buffer <= capture_buffer;
                  position <= capture_start;
                  remaining <= capture_count;
                end
              end
              default: begin
              end
            endcase
          end
        end
        S_WRITE: begin
          if (take) begin
            position <= position + 11'd1;
            remaining <= remaining - 12'd1;
            if (remaining == 12'd1) begin
              state <= S_FINISH;
              wait_count <= '0;
            end
          end
        end
        S_FINISH, S_WAIT: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else if (header_push) begin
            state <= S_IDLE;
          end
        end
        default: begin
          if (read_request) begin
            position <= position + 11'd1;
            remaining <= remaining - 12'd1;
            if (remaining == 12'd1) begin
              state <= S_IDLE;
            end
          end
        end
      endcase
    end
  end

  assign read_sample = position;

  // TABLE WRITE PIPELINE
  // One entry a cycle goes to port B. The bank bit cannot move while an
  // entry is in flight, because SWAP is decoded only in S_IDLE.
  logic write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= '0;
    end else begin
      for (int k = 0; k < NUM_TERMS; k++) begin
        table_write[k] <= write_entry && position[10:8] == 3'(k);
      end
    end
  end

  dpd_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_entry),
    .test_mode(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_address <= '0;
      table_data <= '0;
    end else begin
      table_address <= {!bank, position[7:0]};
      table_data <= head[27:0];
    end
  end

  // RESPONSE QUEUE AND REGISTER
  // A read of a capture memory returns its word two edges after the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
    end else begin
      read_sent <= read_request;
    end
  end

  logic queue_clk;

  dpd_clock_gate u_queue_gate (
    .clk      (clk),
    .enable   (push || push_status),
    .test_mode(test_mode),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        queue[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (push_status) begin
          queue[e] <= status_words[e];
        end else if (write_pointer[1:0] == 2'(e)) begin
          queue[e] <= push_word;
        end
      end
    end
  end

  // READ_STATUS waits for an empty queue and fills all four places, so it
  // starts both pointers again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push_status) begin
      write_pointer <= 3'd4;
    end else if (push) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (push_status) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  // rsp_ready is the load enable here, the one input used before a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_data <= '0;
      rsp_valid <= 1'b0;
    end else if (rsp_load) begin
      rsp_data <= (queue_count != 3'd0) ? queue[read_pointer[1:0]] : 32'd0;
      rsp_valid <= queue_count != 3'd0;
    end
  end

endmodule
