// Command decoder and query sequencer of the scoring engine.
module bse_cmd (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  output logic         query_open,
  output logic         query_start,
  output logic [8:0]   k,
  output logic [7:0]   term_mask,
  output logic [9:0]   k1p1,
  output logic [127:0] idf,
  output logic [151:0] upper_bounds,
  output logic         table_write,
  output logic [7:0]   table_write_index,
  output logic [15:0]  table_write_value,
  input  logic         merge_done,
  input  logic         pipe_empty,
  input  logic         heap_idle,
  output logic         drain_start,
  input  logic         drain_done,
  output logic         sweep_start,
  input  logic         sweep_busy,
  output logic         error_flag,
  input  logic         error_clear
);

  localparam logic [3:0] TYPE_TABLE   = 4'h1;
  localparam logic [3:0] TYPE_OPEN    = 4'h2;
  localparam logic [3:0] TYPE_CLOSE   = 4'h3;
  localparam logic [3:0] TYPE_PAYLOAD = 4'hC;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_QUERY,
    STATE_CLOSE_WAIT,  // CLOSE taken, waiting for the pipeline to empty
    STATE_DRAIN,
    STATE_DRAIN_END,   // last burst sent, waiting for the heap's last writes
    STATE_SWEEP_ARM,   // sweep_start issued
    STATE_SWEEP
  } state_t;

  typedef enum logic [1:0] {
    PACKET_NONE,
    PACKET_TABLE,
    PACKET_OPEN,
    PACKET_DROP        // erroneous packet, payload is discarded
  } packet_t;

  state_t        state;
  state_t        state_next;
  packet_t       packet;
  packet_t       packet_next;

  logic          word_valid;        // input word register holds a word
  logic [3:0]    word_type;
  logic [50:0]   word_field;        // bits 50:0 of the word
  logic          word_gate_clk;
  logic          push;
  logic          consume;

  logic          packet_gate_clk;
  logic          half;              // high entry of a TABLE payload word is next
  logic [7:0]    table_pointer;
  logic [8:0]    table_remaining;
  logic [7:0]    open_remaining;    // active terms still waiting for their payload word

  logic          header_gate_clk;
  logic          table_gate_clk;
  logic [7:0]    slot_gate_clk;

  logic          is_payload;
  logic          is_header;
  logic          truncated;
  logic [9:0]    table_end;
  logic          table_legal;
  logic          open_legal;
  logic          close_legal;
  logic          header_error;
  logic          stray_payload;
  logic          error_now;
  logic          table_accept;
  logic          open_accept;
  logic          table_entry;
  logic          table_last;
  logic          open_payload;
  logic [7:0]    open_slot;
  logic [7:0]    open_left;
  logic          open_complete;
  logic          pipeline_quiet;
  logic          accepting_next;
  logic          incoming_close;
  logic          incoming_payload;
  logic          ready_next;

  // INPUT WORD REGISTER

  // The word register takes every accepted word. The ready rule below keeps
  // it empty or emptying whenever cmd_ready is high.
  assign push = cmd_valid & cmd_ready;

  bse_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (push | rst),
    .test_enable(scan_en),
    .gated_clk  (word_gate_clk)
  );

  always_ff @(posedge word_gate_clk) begin
    word_type <= cmd_data[63:60];
    word_field <= cmd_data[50:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= push | (word_valid & ~consume);
    end
  end

  // WORD DECODE

  assign is_payload = word_valid & (word_type == TYPE_PAYLOAD);
  assign is_header = word_valid & (word_type != TYPE_PAYLOAD);
  assign truncated = is_header & ((packet == PACKET_TABLE) | (packet == PACKET_OPEN));

  assign table_end = {2'b00, word_field[7:0]} + {1'b0, word_field[16:8]};
  assign table_legal = (state == STATE_IDLE) & (word_field[16:8] != 9'd0) & (table_end <= 10'd256);
  assign open_legal = (state == STATE_IDLE) & (word_field[8:0] != 9'd0) & (word_field[23:16] != 8'd0);
  assign close_legal = state == STATE_QUERY;

  always_comb begin
    case (word_type)
      TYPE_TABLE: header_error = ~table_legal;
      TYPE_OPEN: header_error = ~open_legal;
      TYPE_CLOSE: header_error = ~close_legal;
      default: header_error = 1'b1;
    endcase
  end

  assign table_accept = is_header & (word_type == TYPE_TABLE) & table_legal;
  assign open_accept = is_header & (word_type == TYPE_OPEN) & open_legal;
  assign stray_payload = is_payload & (packet == PACKET_NONE);
  assign error_now = (is_header & header_error) | truncated | stray_payload;

  // Table payload words carry two entries and take two cycles, one RAM write each
  assign table_entry = is_payload & (packet == PACKET_TABLE);
  assign table_last = table_remaining == 9'd1;
  assign consume = word_valid & ~(table_entry & ~half & ~table_last);

  // Open payload words fill the active terms in ascending stream order
  assign open_payload = is_payload & (packet == PACKET_OPEN);
  assign open_slot = open_remaining & (~open_remaining + 8'd1);
  assign open_left = open_remaining & ~open_slot;
  assign open_complete = open_payload & (open_left == 8'd0);

  always_comb begin
    packet_next = packet;
    if (is_header) begin
      if (table_accept) begin
        packet_next = PACKET_TABLE;
      end else if (open_accept) begin
        packet_next = PACKET_OPEN;
      end else if (header_error) begin
        packet_next = PACKET_DROP;
      end else begin
        packet_next = PACKET_NONE;
      end
    end else if ((table_entry & table_last) | open_complete) begin
      packet_next = PACKET_NONE;
    end
  end

  // PACKET STATE

  bse_clock_gate u_packet_gate (
    .clk        (clk),
    .enable     (word_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (packet_gate_clk)
  );

  always_ff @(posedge packet_gate_clk) begin
    if (rst) begin
      packet <= PACKET_NONE;
      half <= 1'b0;
    end else begin
      packet <= packet_next;
      half <= table_entry & ~half & ~table_last;
    end
  end

  always_ff @(posedge packet_gate_clk) begin
    if (rst) begin
      table_pointer <= 8'd0;
      table_remaining <= 9'd0;
    end else if (table_accept) begin
      table_pointer <= word_field[7:0];
      table_remaining <= word_field[16:8];
    end else if (table_entry) begin
      table_pointer <= table_pointer + 8'd1;
      table_remaining <= table_remaining - 9'd1;
    end
  end

  always_ff @(posedge packet_gate_clk) begin
    if (rst) begin
      open_remaining <= 8'd0;
    end else if (open_accept) begin
      open_remaining <= word_field[23:16];
    end else if (open_payload) begin
      open_remaining <= open_left;
    end
  end

  // TABLE WRITES

  bse_clock_gate u_table_gate (
    .clk        (clk),
    .enable     (table_entry | rst),
    .test_enable(scan_en),
    .gated_clk  (table_gate_clk)
  );

  always_ff @(posedge table_gate_clk) begin
    table_write_index <= table_pointer;
    table_write_value <= half ? word_field[31:16] : word_field[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
    end else begin
      table_write <= table_entry;
    end
  end

  // QUERY REGISTERS

  // Header fields are taken when the OPEN header is accepted. A truncated OPEN
  // leaves the state in idle, where none of them is used.
  bse_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (open_accept | rst),
    .test_enable(scan_en),
    .gated_clk  (header_gate_clk)
  );

  always_ff @(posedge header_gate_clk) begin
    if (rst) begin
      term_mask <= 8'd0;
    end else begin
      term_mask <= word_field[23:16];
    end
  end

  always_ff @(posedge header_gate_clk) begin
    k <= word_field[8:0];
    k1p1 <= word_field[41:32];
  end

  // Every term slot is cleared by the header, so an inactive term keeps zero
  for (genvar s = 0; s < 8; s++) begin : g_slot
    bse_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (open_accept | (open_payload & open_slot[s]) | rst),
      .test_enable(scan_en),
      .gated_clk  (slot_gate_clk[s])
    );

    logic [15:0] term_idf;
    logic [18:0] term_bound;

    always_ff @(posedge slot_gate_clk[s]) begin
      if (open_accept) begin
        term_idf <= 16'd0;
        term_bound <= 19'd0;
      end else begin
        term_idf <= word_field[15:0];
        term_bound <= word_field[50:32];
      end
    end

    assign idf[16*s +: 16] = term_idf;
    assign upper_bounds[19*s +: 19] = term_bound;
  end

  // QUERY SEQUENCE

  assign pipeline_quiet = merge_done & pipe_empty & heap_idle;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (open_complete) begin
          state_next = STATE_QUERY;
        end
      end
      STATE_QUERY: begin
        if (is_header & (word_type == TYPE_CLOSE)) begin
          state_next = STATE_CLOSE_WAIT;
        end
      end
      STATE_CLOSE_WAIT: begin
        if (pipeline_quiet) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drain_done) begin
          state_next = STATE_DRAIN_END;
        end
      end
      STATE_DRAIN_END: begin
        if (heap_idle) begin
          state_next = STATE_SWEEP_ARM;
        end
      end
      STATE_SWEEP_ARM: begin
        state_next = STATE_SWEEP;
      end
      default: begin
        if (~sweep_busy) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  // The heap is swept first after reset, so the reset state issues sweep_start
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_SWEEP_ARM;
      sweep_start <= 1'b1;
      drain_start <= 1'b0;
      query_start <= 1'b0;
      query_open <= 1'b0;
    end else begin
      state <= state_next;
      sweep_start <= (state == STATE_DRAIN_END) & heap_idle;
      drain_start <= (state == STATE_CLOSE_WAIT) & pipeline_quiet;
      query_start <= open_complete;
      query_open <= (state_next == STATE_QUERY) | (state_next == STATE_CLOSE_WAIT);
    end
  end

  // ERROR FLAG

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flag <= 1'b0;
    end else if (error_now) begin
      error_flag <= 1'b1;
    end else if (error_clear) begin
      error_flag <= 1'b0;
    end
  end

  // COMMAND READY

  // Ready falls for one cycle after a CLOSE, so no word follows it into the
  // register, and after each TABLE payload word, which needs two RAM writes.
  assign accepting_next = (state_next == STATE_IDLE) | (state_next == STATE_QUERY);
  assign incoming_close = cmd_data[63:60] == TYPE_CLOSE;
  assign incoming_payload = cmd_data[63:60] == TYPE_PAYLOAD;
  assign ready_next = accepting_next & ~(push & (incoming_close | (incoming_payload & (packet_next == PACKET_TABLE))));

  // The port flop takes rst_n itself, so ready is low from the first edge that samples it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ready_next;
    end
  end

endmodule
