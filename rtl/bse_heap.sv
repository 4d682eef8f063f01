// Pipelined top-k min-heap with flop levels above register-file levels.
module bse_heap #(
  parameter int HEAP_FLOP_LEVELS = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [8:0]  k,
  input  logic        insert_valid,
  input  logic [45:0] insert_key,
  output logic        insert_ready,
  input  logic        drain_valid,
  output logic        drain_ready,
  output logic        drained_valid,
  output logic [45:0] drained_key,
  input  logic        sweep_start,
  output logic        sweep_busy,
  output logic [45:0] root_key,
  output logic [9:0]  live_count,
  output logic        idle
);

  localparam int LEAF = 8;
  localparam int FLOP_ENTRIES = 2 ** HEAP_FLOP_LEVELS - 1;
  localparam logic [45:0] EMPTY = 46'h0;
  localparam logic [45:0] DRAINED = {46{1'b1}};

  // CONTROL STATE
  logic        busy_q;           // unit gate enable, ungated
  logic        sweep_request_q;  // ungated copy of sweep_start
  logic        sweep_active_q;
  logic [6:0]  sweep_address_q;
  logic        start_q;
  logic        drained_valid_q;
  logic [45:0] drained_key_q;
  logic [9:0]  live_count_q;
  logic [LEAF:1] valid_q;

  // STAGE DATAPATH
  logic [LEAF:0][45:0]         candidate;
  logic [LEAF:0][7:0]          node_offset;
  logic [LEAF-1:0][45:0]       child0_key;
  logic [LEAF-1:0][45:0]       child1_key;
  logic [LEAF-1:0]             move;
  logic [LEAF-1:0]             pick;
  logic [LEAF:0][45:0]         node_key;
  logic [FLOP_ENTRIES:1][45:0] entry_key;
  logic [LEAF:0]               stage_clk;

  logic        unit_clk;
  logic        root_clk;
  logic [45:0] root_q;
  logic        insert_take;
  logic        drain_take;
  logic        accept;
  logic        replace;
  logic        root_empty;
  logic        root_drained;
  logic        ready;

  // UNIT CLOCK GATE
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      sweep_request_q <= 1'b0;
    end else begin
      busy_q <= insert_valid | drain_valid | sweep_start | sweep_request_q | sweep_active_q | (|valid_q);
      sweep_request_q <= sweep_start;
    end
  end

  bse_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (busy_q | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // HANDSHAKE
  // Requests are taken only while the unit clock runs, so the first request
  // after an idle spell waits one cycle for busy_q.
  assign ready = busy_q & ~start_q & ~sweep_request_q & ~sweep_active_q & ~rst;
  assign insert_ready = ready;
  assign drain_ready = ready;
  assign insert_take = insert_valid & ready;
  assign drain_take = drain_valid & ready;

  // ROOT ACCEPT
  assign root_key = entry_key[1];
  assign root_empty = root_key == EMPTY;
  assign root_drained = root_key == DRAINED;
  assign accept = insert_key > root_key;
  assign replace = (insert_take & accept) | drain_take;
  assign candidate[0] = drain_valid ? DRAINED : insert_key;
  assign node_offset[0] = 8'd0;
  assign child0_key[0] = entry_key[2];
  assign child1_key[0] = entry_key[3];

  bse_clock_gate u_root_gate (
    .clk         (unit_clk),
    .enable      (insert_valid | drain_valid | sweep_request_q | rst),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  assign stage_clk[0] = root_clk;

  always_ff @(posedge stage_clk[0]) begin
    if (sweep_request_q) begin
      root_q <= EMPTY;
    end else if (replace) begin
      root_q <= node_key[0];
    end
    if (drain_take) begin
      drained_key_q <= root_key;
    end
  end

  assign entry_key[1] = root_q;

  // OPERATION CONTROL
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      start_q <= 1'b0;
      drained_valid_q <= 1'b0;
    end else begin
      start_q <= insert_take | drain_take;
      drained_valid_q <= drain_take;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst | sweep_request_q) begin
      valid_q <= '0;
    end else begin
      valid_q[1] <= replace & move[0];
      for (int s = 2; s <= LEAF; s++) begin
        valid_q[s] <= valid_q[s-1] & move[s-1];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst | sweep_request_q) begin
      live_count_q <= 10'd0;
    end else if (insert_take & accept & root_empty) begin
      live_count_q <= live_count_q + 10'd1;
    end else if (drain_take & ~root_empty & ~root_drained) begin
      live_count_q <= live_count_q - 10'd1;
    end
  end

  // SWEEP
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      sweep_active_q <= 1'b0;
      sweep_address_q <= 7'd0;
    end else if (sweep_request_q) begin
      sweep_active_q <= 1'b1;
      sweep_address_q <= 7'd0;
    end else if (sweep_active_q) begin
      sweep_active_q <= sweep_address_q != 7'd127;
      sweep_address_q <= sweep_address_q + 7'd1;
    end
  end

  // SIFT STAGES
  // Stage s holds the candidate at a node of level s and compares it with
  // both children in parallel with the children against each other.
  generate
    for (genvar s = 0; s <= LEAF; s++) begin : g_stage
      if (s > 0) begin : g_node
        logic gate_enable;
        logic gated_clk;

        assign gate_enable = valid_q[s] | rst | ((s < HEAP_FLOP_LEVELS) & sweep_request_q);

        bse_clock_gate u_stage_gate (
          .clk         (unit_clk),
          .enable      (gate_enable),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        assign stage_clk[s] = gated_clk;
      end

      if (s < LEAF) begin : g_compare
        logic [9:0] child_index;
        logic       present0;
        logic       present1;
        logic       below0;
        logic       below1;
        logic       sibling_below;
        logic [45:0] operand;           // the key that the children are compared with
        logic       less0;
        logic       less1;
        logic       take0;
        logic       take1;
        logic       keep;
        logic [45:0] candidate_q;
        logic [s:0]  offset_q;

        assign child_index = 10'(2 ** (s + 1)) + {1'b0, node_offset[s], 1'b0};
        assign present0 = {1'b0, k} >= child_index;
        assign present1 = {1'b0, k} > child_index;

        // Key compares
        // The compares are prefix trees built by hand, because abc maps the
        // generic compare to a chain of about 15 gates on the sift path.
        if (s == 0) begin : g_root_operand
          assign operand = insert_key;
        end else begin : g_node_operand
          assign operand = candidate[s];
        end

        bse_key_compare u_less0 (
          .left  (child0_key[s]),
          .right (operand),
          .less  (below0)
        );

        bse_key_compare u_less1 (
          .left  (child1_key[s]),
          .right (operand),
          .less  (below1)
        );

        bse_key_compare u_pick (
          .left  (child1_key[s]),
          .right (child0_key[s]),
          .less  (sibling_below)
        );

        // A drain writes the all-ones key at the root, which loses to every
        // child that is not drained itself. The drain flag arrives late from
        // the result unit, so at the root it selects between the two compares
        // instead of the compare operand.
        if (s == 0) begin : g_root_compare
          assign less0 = present0 & (drain_valid ? child0_key[s] != DRAINED : below0);
          assign less1 = present1 & (drain_valid ? child1_key[s] != DRAINED : below1);
        end else begin : g_node_compare
          assign less0 = present0 & below0;
          assign less1 = present1 & below1;
        end
        assign pick[s] = present1 & sibling_below;
        assign move[s] = less0 | less1;

        // One-hot select
        // The key is selected from the three compares directly rather than
        // through move and pick in series, to take one mux level off the path.
        // A child that is not below the candidate is never the lower child
        // when the other child is below it, so the three terms are one-hot.
        assign take0 = less0 & ~pick[s];
        assign take1 = less1 & pick[s];
        assign keep = ~less0 & ~less1;
        assign node_key[s] = ({46{take0}} & child0_key[s]) | ({46{take1}} & child1_key[s]) | ({46{keep}} & candidate[s]);

        always_ff @(posedge stage_clk[s]) begin
          candidate_q <= candidate[s];
          offset_q <= (s + 1)'({node_offset[s], pick[s]});
        end

        assign candidate[s+1] = candidate_q;
        assign node_offset[s+1] = 8'(offset_q);
      end else begin : g_leaf
        assign node_key[s] = candidate[s];
      end
    end
  endgenerate

  // FLOP LEVELS
  generate
    for (genvar s = 1; s < HEAP_FLOP_LEVELS; s++) begin : g_flop_level
      logic [45:0] level_key;

      // Clear through the write port to keep one mux per bit.
      assign level_key = node_key[s] & {46{~sweep_request_q}};

      for (genvar o = 0; o < 2 ** s; o++) begin : g_entry
        logic        write_entry;
        logic [45:0] key_q;

        assign write_entry = sweep_request_q | (valid_q[s] & (node_offset[s] == 8'(o)));

        always_ff @(posedge stage_clk[s]) begin
          if (write_entry) begin
            key_q <= level_key;
          end
        end

        assign entry_key[2 ** s + o] = key_q;
      end

      if (s + 1 < HEAP_FLOP_LEVELS) begin : g_children
        assign child0_key[s] = entry_key[2 ** (s + 1) + 2 * node_offset[s][s-1:0]];
        assign child1_key[s] = entry_key[2 ** (s + 1) + 2 * node_offset[s][s-1:0] + 1];
      end
    end
  endgenerate

  // REGISTER-FILE LEVELS
  // Level r is read by stage r-2, which picks the parent, and written by stage r.
  // The read enable comes from that stage's compare, too late for a clock gate
  // whose clock leads the registers' (the read paths of levels 6 to 8 start at
  // a bank), so the read clock runs whenever the stage holds a candidate.
  generate
    for (genvar r = HEAP_FLOP_LEVELS; r <= LEAF; r++) begin : g_rf_level
      bse_heap_level #(.LEVEL(r)) u_level (
        .clk               (unit_clk),
        .rst               (rst),
        .stage_clk         (stage_clk[r]),
        .scan_en           (scan_en),
        .read_clock_enable (valid_q[r-2]),
        .read_enable       (valid_q[r-2] & move[r-2]),
        .read_address      ({node_offset[r-2][r-3:0], pick[r-2]}),
        .write_enable      (valid_q[r]),
        .write_offset      (node_offset[r][r-1:0]),
        .write_data        (node_key[r]),
        .sweep_enable      (sweep_active_q),
        .sweep_address     (sweep_address_q),
        .child0_key        (child0_key[r-1]),
        .child1_key        (child1_key[r-1])
      );
    end
  endgenerate

  // OUTPUTS
  assign drained_valid = drained_valid_q;
  assign drained_key = drained_key_q;
  assign live_count = live_count_q;
  assign sweep_busy = sweep_request_q | sweep_active_q;
  assign idle = ~(|valid_q) & ~sweep_request_q & ~sweep_active_q & ~drained_valid_q;

endmodule
