`timescale 1ns/1ps

// Checks from an unknown start that no control output is X or Z after a minimum-length reset.
module four_state_tb;

  localparam int CYCLES = 500;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   post_valid = 8'd0;
  logic [7:0]   post_ready;
  logic [191:0] post_doc = 'x;
  logic [63:0]  post_tf = 'x;
  logic [63:0]  post_len = 'x;
  logic [7:0]   post_last = 'x;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = 'x;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;
  logic         res_last;
  logic [7:0]   scan_out;

  bse dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_doc  (post_doc),
    .post_tf   (post_tf),
    .post_len  (post_len),
    .post_last (post_last),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last)
  );

  always #0.5 clk = ~clk;

  // COMMANDS
  // A two-entry table, a one-term query with k = 1, and its close
  logic [63:0] commands [5] = '{
    64'h1000_0000_0000_0200,
    64'hC000_0000_0133_0133,
    64'h2000_0233_0001_0001,
    64'hC007_FFFF_0000_2000,
    64'h3000_0000_0000_0000
  };

  int reset_cycles;
  int cycle;
  int unknown_cycles;
  int command_index;
  int posted;
  int beats;
  int last_beats;
  int ready_cycle;
  int burst_cycle;
  logic sweep_done;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
    unknown_cycles = 0;
    command_index = 0;
    posted = 0;
    beats = 0;
    last_beats = 0;
    ready_cycle = -1;
    burst_cycle = -1;
    sweep_done = 1'b0;

    // RESET
    repeat (reset_cycles) @(posedge clk);
    #0.25 rst_n = 1'b1;

    // CHECKS AND TRAFFIC
    // Inputs change a quarter period after the rising edge; outputs are judged
    // on the falling edge.
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (^{post_ready, cmd_ready, res_valid, res_last, scan_out} === 1'bx) begin
        if (unknown_cycles < 5)
          $display("four_state cycle %0d: post_ready %b cmd_ready %b res_valid %b res_last %b scan_out %b",
                   cycle, post_ready, cmd_ready, res_valid, res_last, scan_out);
        unknown_cycles++;
      end
      if (cmd_ready === 1'b1 && !sweep_done) begin
        sweep_done = 1'b1;
        ready_cycle = cycle;
      end

      @(posedge clk);
      if (cmd_valid && cmd_ready === 1'b1) command_index++;
      if (post_valid[0] && post_ready[0] === 1'b1) posted++;
      if (res_valid === 1'b1 && res_ready) begin
        beats++;
        if (res_last === 1'b1) begin
          last_beats++;
          burst_cycle = cycle;
        end
      end

      #0.25;
      cmd_valid = sweep_done && command_index < 5;
      cmd_data = cmd_valid ? commands[command_index] : 'x;
      post_valid[0] = command_index >= 4 && posted == 0;
      post_doc[23:0] = post_valid[0] ? 24'd5 : 'x;
      post_tf[7:0] = post_valid[0] ? 8'd3 : 'x;
      post_len[7:0] = post_valid[0] ? 8'd0 : 'x;
      post_last[0] = post_valid[0] ? 1'b1 : 1'bx;
    end

    // VERDICT
    // The query must have run to its burst and the sweep after it, so that
    // quiet outputs of a stuck block do not pass.
    $display("four_state: ready after the sweep in cycle %0d, burst ended in cycle %0d, ready again at the end %b",
             ready_cycle, burst_cycle, cmd_ready);
    if (unknown_cycles == 0 && sweep_done && command_index == 5 && posted == 1 && beats == 8 && last_beats == 1
        && cmd_ready === 1'b1) begin
      $display("four_state_unknown_cycles 0 of %0d after a %0d-cycle reset PASS", CYCLES, reset_cycles);
      $display("BENCH PASS");
    end else begin
      $display("four_state: sweep %0d, commands %0d of 5, postings %0d of 1, beats %0d of 8, last beats %0d of 1",
               sweep_done, command_index, posted, beats, last_beats);
      $display("four_state_unknown_cycles %0d of %0d after a %0d-cycle reset FAIL", unknown_cycles, CYCLES, reset_cycles);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
