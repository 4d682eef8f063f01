// Document-at-a-time merge of the eight postings streams with the skip test.
module bse_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   post_valid,
  output logic [7:0]   post_ready,
  input  logic [191:0] post_doc,
  input  logic [63:0]  post_tf,
  input  logic [63:0]  post_len,
  input  logic [7:0]   post_last,
  input  logic         query_open,
  input  logic         query_start,
  input  logic [7:0]   term_mask,
  input  logic [151:0] upper_bounds,
  input  logic [45:0]  root_skip_key,
  input  logic         stall,
  output logic         m1_valid,
  output logic [23:0]  m1_doc,
  output logic [7:0]   m1_present,
  output logic [63:0]  m1_tf,
  output logic [7:0]   table_address,
  output logic         merge_done,
  output logic         merge_idle
);

  localparam logic [23:0] END_DOC = 24'hFFFFFF;

  logic        merge_clk;

  // Stream FIFOs
  logic [7:0]  push;
  logic [7:0]  head_valid;
  logic [7:0]  second_valid;
  logic [7:0]  head_valid_next;
  logic [7:0]  second_valid_next;
  logic [23:0] head_doc [0:7];
  logic [7:0]  head_tf [0:7];
  logic [7:0]  head_len [0:7];
  logic [7:0]  head_last;
  logic [7:0]  ended;
  logic [7:0]  ended_next;
  logic [7:0]  done;
  logic [7:0]  done_next;
  logic [7:0]  ready_next;

  // Minimum and pop
  logic [7:0]  eligible;
  logic        waiting;
  logic [7:0]  less [0:7];
  logic [7:0]  not_above [0:7];
  logic [7:0]  is_minimum;
  logic [7:0]  pop;
  logic [7:0]  end_marker;
  logic [7:0]  present;
  logic [23:0] pick_doc;
  logic [7:0]  pick_len;
  logic [63:0] pick_tf;

  // Bound sum in carry-save form
  logic [19:0] pair_bound_sum [0:3];   // both bounds of a stream pair
  logic [19:0] pair_bound [0:3];
  logic [21:0] level1_sum;
  logic [21:0] level1_carry;
  logic [21:0] pick_bound_sum;
  logic [21:0] pick_bound_carry;

  // P registers
  logic        p_clk;
  logic        p_valid;
  logic [23:0] p_doc;
  logic [7:0]  p_present;
  logic [63:0] p_tf;
  logic [7:0]  p_len;
  logic [21:0] p_bound_sum;
  logic [21:0] p_bound_carry;

  // M1 registers
  logic        m1_clk;
  logic [21:0] bound_sum;
  logic        skip;

  // Full adders across a word, giving {carry, sum} modulo 2^22
  function automatic logic [43:0] carry_save(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [21:0] sum;
    logic [21:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[20:0] & b[20:0]) | (a[20:0] & c[20:0]) | (b[20:0] & c[20:0]), 1'b0};
    return {carry, sum};
  endfunction

  // UNIT GATE
  bse_clock_gate u_merge_gate (
    .clk        (clk),
    .enable     (rst | query_open | query_start),
    .test_enable(scan_en),
    .gated_clk  (merge_clk)
  );

  // STREAM FIFOS
  assign push = post_valid & post_ready;

  for (genvar s = 0; s < 8; s++) begin : g_stream
    logic        head_clk;
    logic        second_clk;
    logic [23:0] head_doc_q;
    logic [7:0]  head_tf_q;
    logic [7:0]  head_len_q;
    logic        head_last_q;
    logic [23:0] second_doc_q;
    logic [7:0]  second_tf_q;
    logic [7:0]  second_len_q;
    logic        second_last_q;

    // Occupancy after this cycle's push and pop
    assign head_valid_next[s] = ~query_start & (second_valid[s] | push[s] | (head_valid[s] & ~pop[s]));
    assign second_valid_next[s] = ~query_start & ((second_valid[s] & (~pop[s] | push[s])) | (head_valid[s] & push[s] & ~pop[s]));
    assign ended_next[s] = ~query_start & (ended[s] | (push[s] & post_last[s]));
    assign done_next[s] = ~query_start & (done[s] | (pop[s] & head_last[s]));

    // Ready comes from a flop, so one entry free after this cycle is enough
    assign ready_next[s] = query_open & term_mask[s] & ~ended_next[s] & ~second_valid_next[s];

    bse_clock_gate u_head_gate (
      .clk        (merge_clk),
      .enable     (rst | push[s] | head_valid[s]),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
    );

    bse_clock_gate u_second_gate (
      .clk        (merge_clk),
      .enable     (rst | push[s]),
      .test_enable(scan_en),
      .gated_clk  (second_clk)
    );

    // The head takes the second entry on a pop, else the input when empty
    always_ff @(posedge head_clk) begin
      if (pop[s] & second_valid[s]) begin
        head_doc_q <= second_doc_q;
        head_tf_q <= second_tf_q;
        head_len_q <= second_len_q;
        head_last_q <= second_last_q;
      end else if (pop[s] | ~head_valid[s]) begin
        head_doc_q <= post_doc[24*s +: 24];
        head_tf_q <= post_tf[8*s +: 8];
        head_len_q <= post_len[8*s +: 8];
        head_last_q <= post_last[s];
      end
    end

    // Every push writes the second entry, which only counts when the head is taken
    always_ff @(posedge second_clk) begin
      second_doc_q <= post_doc[24*s +: 24];
      second_tf_q <= post_tf[8*s +: 8];
      second_len_q <= post_len[8*s +: 8];
      second_last_q <= post_last[s];
    end

    assign head_doc[s] = head_doc_q;
    assign head_tf[s] = head_tf_q;
    assign head_len[s] = head_len_q;
    assign head_last[s] = head_last_q;
  end

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      head_valid <= 8'd0;
      second_valid <= 8'd0;
      ended <= 8'd0;
      done <= 8'd0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      ended <= ended_next;
      done <= done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_ready <= 8'd0;
    end else begin
      post_ready <= ready_next;
    end
  end

  // M0 MINIMUM

  // One compare per pair of streams. A stream is the minimum when no other
  // live stream holds a lower doc ID, so equal doc IDs pop together.
  for (genvar s = 0; s < 8; s++) begin : g_row
    for (genvar t = 0; t < 8; t++) begin : g_column
      if (s < t) begin : g_compare
        assign less[s][t] = head_doc[s] < head_doc[t];
        assign not_above[s][t] = less[s][t] | (head_doc[s] == head_doc[t]);
      end else if (s > t) begin : g_mirror
        assign not_above[s][t] = ~less[t][s];
      end else begin : g_self
        assign not_above[s][t] = 1'b1;
      end
    end
  end

  assign eligible = term_mask & ~done;

  // The minimum is unknown while a live stream is empty
  assign waiting = |(eligible & ~head_valid);

  for (genvar s = 0; s < 8; s++) begin : g_minimum
    assign is_minimum[s] = &(not_above[s] | ~eligible);
  end

  assign pop = eligible & is_minimum & {8{~waiting & ~stall}};

  // M0 PICK

  // The end marker sorts above every doc ID, so it pops only with other markers
  always_comb begin
    pick_doc = 24'd0;
    pick_len = 8'd0;
    for (int s = 0; s < 8; s++) begin
      end_marker[s] = head_last[s] & (head_doc[s] == END_DOC);
      present[s] = pop[s] & ~end_marker[s];
      pick_tf[8*s +: 8] = present[s] ? head_tf[s] : 8'd0;
      pick_doc = pick_doc | (pop[s] ? head_doc[s] : 24'd0);
    end
    for (int s = 7; s >= 0; s--) begin
      if (present[s]) begin
        pick_len = head_len[s];
      end
    end
  end

  // M0 BOUND SUM

  // The bounds of the popped streams are reduced to carry-save form behind
  // the pop, so the skip test in M1 needs only one carry-propagate add. The
  // bounds change only with OPEN, so each stream pair's sum is ready before
  // the pop, which then selects one of four values a pair. That leaves two
  // carry-save levels behind the merge loop, where a mask and four levels
  // held the P registers to +0.5 ps in r13.
  for (genvar k = 0; k < 4; k++) begin : g_bound_pair
    logic [18:0] even_bound;
    logic [18:0] odd_bound;

    assign even_bound = upper_bounds[19*(2*k) +: 19];
    assign odd_bound = upper_bounds[19*(2*k+1) +: 19];
    assign pair_bound_sum[k] = 20'(even_bound) + 20'(odd_bound);

    always_comb begin
      case (present[2*k +: 2])
        2'b01: pair_bound[k] = 20'(even_bound);
        2'b10: pair_bound[k] = 20'(odd_bound);
        2'b11: pair_bound[k] = pair_bound_sum[k];
        default: pair_bound[k] = 20'd0;
      endcase
    end
  end

  assign {level1_carry, level1_sum} = carry_save(22'(pair_bound[0]), 22'(pair_bound[1]), 22'(pair_bound[2]));
  assign {pick_bound_carry, pick_bound_sum} = carry_save(level1_sum, level1_carry, 22'(pair_bound[3]));

  // P REGISTERS
  bse_clock_gate u_p_gate (
    .clk        (merge_clk),
    .enable     (rst | (~stall & (|(eligible & head_valid)))),
    .test_enable(scan_en),
    .gated_clk  (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_doc <= pick_doc;
    p_present <= present;
    p_tf <= pick_tf;
    p_len <= pick_len;
    p_bound_sum <= pick_bound_sum;
    p_bound_carry <= pick_bound_carry;
  end

  // M1 SKIP TEST
  assign bound_sum = p_bound_sum + p_bound_carry;
  assign skip = {bound_sum, ~p_doc} <= root_skip_key;

  // M1 REGISTERS

  // P and M1 hold while the lanes are frozen
  always_ff @(posedge merge_clk) begin
    if (rst) begin
      p_valid <= 1'b0;
      m1_valid <= 1'b0;
    end else if (~stall) begin
      p_valid <= |present;
      m1_valid <= p_valid & ~skip;
    end
  end

  bse_clock_gate u_m1_gate (
    .clk        (merge_clk),
    .enable     (rst | (~stall & p_valid)),
    .test_enable(scan_en),
    .gated_clk  (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_doc <= p_doc;
    m1_present <= p_present;
    m1_tf <= p_tf;
    table_address <= p_len;
  end

  // STATUS
  assign merge_done = (&(~term_mask | done)) & ~query_start & ~p_valid & ~m1_valid;
  assign merge_idle = ~(|head_valid) & ~p_valid & ~m1_valid;

endmodule
