// Adder tree, root pre-filter and candidate queue in front of the heap.
module bse_sum (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         m1_valid,
  input  logic [23:0]  m1_doc,
  input  logic [151:0] term_scores,
  input  logic [45:0]  root_key,
  output logic         stall,
  output logic         insert_valid,
  output logic [45:0]  insert_key,
  input  logic         insert_ready,
  output logic         pipe_empty
);

  // Register stages from the M1 registers to the lanes' term_score
  localparam int LANE_LATENCY = 10;
  localparam int QUEUE_DEPTH = 12;
  localparam int STALL_LEVEL = 11;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic                    sum_clk;
  logic                    busy;

  logic [LANE_LATENCY:1]   stage_valid;
  logic [23:0]             stage_doc [1:LANE_LATENCY];

  logic                    s0_clk;
  logic                    s0_valid;
  logic [23:0]             s0_doc;
  logic [20:0]             s0_sum_low;
  logic [20:0]             s0_sum_high;

  logic                    s1_clk;
  logic                    s1_valid;
  logic [23:0]             s1_doc;
  logic [21:0]             s1_score;

  logic [45:0]             candidate;
  logic                    push;
  logic                    pop;

  logic                    queue_clk;
  logic [COUNT_WIDTH-1:0]  queue_count;
  logic [COUNT_WIDTH-1:0]  write_position;
  logic [45:0]             queue_key [0:QUEUE_DEPTH-1];

  // UNIT GATE

  // Stall freezes the doc pipeline and the adder tree together with the lanes
  bse_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (rst | (~stall & (m1_valid | busy))),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= m1_valid | (|stage_valid) | s0_valid | s1_valid;
    end
  end

  // DOC PIPELINE
  for (genvar i = 1; i <= LANE_LATENCY; i++) begin : g_stage
    logic        stage_clk;
    logic        previous_valid;
    logic [23:0] previous_doc;
    logic [23:0] doc_q;

    if (i == 1) begin : g_first
      assign previous_valid = m1_valid;
      assign previous_doc = m1_doc;
    end else begin : g_next
      assign previous_valid = stage_valid[i-1];
      assign previous_doc = stage_doc[i-1];
    end

    bse_clock_gate u_gate (
      .clk        (sum_clk),
      .enable     (rst | previous_valid),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (rst) begin
        stage_valid[i] <= 1'b0;
      end else begin
        stage_valid[i] <= previous_valid;
      end
    end

    always_ff @(posedge stage_clk) begin
      doc_q <= previous_doc;
    end

    assign stage_doc[i] = doc_q;
  end

  // S0 HALF SUMS
  bse_clock_gate u_s0_gate (
    .clk        (sum_clk),
    .enable     (rst | stage_valid[LANE_LATENCY]),
    .test_enable(scan_en),
    .gated_clk  (s0_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      s0_valid <= stage_valid[LANE_LATENCY];
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge s0_clk) begin
    s0_doc <= stage_doc[LANE_LATENCY];
    s0_sum_low <= 21'(term_scores[18:0]) + 21'(term_scores[37:19]) + 21'(term_scores[56:38]) + 21'(term_scores[75:57]);
    s0_sum_high <= 21'(term_scores[94:76]) + 21'(term_scores[113:95]) + 21'(term_scores[132:114]) + 21'(term_scores[151:133]);
  end

  // S1 SCORE
  bse_clock_gate u_s1_gate (
    .clk        (sum_clk),
    .enable     (rst | s0_valid),
    .test_enable(scan_en),
    .gated_clk  (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_doc <= s0_doc;
    s1_score <= 22'(s0_sum_low) + 22'(s0_sum_high);
  end

  // A0 PRE-FILTER

  // The queue is outside the stall, so a frozen S1 must not push again
  assign candidate = {s1_score, ~s1_doc};
  assign push = s1_valid & ~stall & (candidate > root_key);
  assign pop = insert_valid & insert_ready;

  // CANDIDATE QUEUE

  // Entry 0 is the head and feeds the heap from a flop. A burst of 16
  // survivors peaks at 9 entries, because the heap takes one every second
  // cycle and the first one a cycle late as it wakes. Such a burst must not
  // reach the stall level, so the level is that peak plus one, plus one entry
  // of margin (11). The registered flag lets one more candidate in after
  // that, so the queue has 12 entries.
  assign insert_valid = (queue_count != '0);
  assign insert_key = queue_key[0];
  assign write_position = pop ? queue_count - COUNT_WIDTH'(1) : queue_count;

  bse_clock_gate u_queue_gate (
    .clk        (clk),
    .enable     (rst | s1_valid | insert_valid),
    .test_enable(scan_en),
    .gated_clk  (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      queue_count <= '0;
      stall <= 1'b0;
    end else begin
      queue_count <= queue_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      stall <= (queue_count >= COUNT_WIDTH'(STALL_LEVEL));
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        write_here;
    logic        shift_here;
    logic [45:0] key_q;

    assign write_here = push & (write_position == COUNT_WIDTH'(i));

    if (i < QUEUE_DEPTH - 1) begin : g_shift
      assign shift_here = pop & (queue_count > COUNT_WIDTH'(i + 1));
    end else begin : g_tail
      assign shift_here = 1'b0;
    end

    bse_clock_gate u_gate (
      .clk        (queue_clk),
      .enable     (rst | write_here | shift_here),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    if (i < QUEUE_DEPTH - 1) begin : g_load
      always_ff @(posedge entry_clk) begin
        if (write_here) begin
          key_q <= candidate;
        end else begin
          key_q <= queue_key[i+1];
        end
      end
    end else begin : g_load_tail
      always_ff @(posedge entry_clk) begin
        key_q <= candidate;
      end
    end

    assign queue_key[i] = key_q;
  end

  // EMPTY
  assign pipe_empty = ~(m1_valid | (|stage_valid) | s0_valid | s1_valid | insert_valid);

endmodule
