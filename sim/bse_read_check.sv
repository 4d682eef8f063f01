// Register-file read check, bound into the heap for RTL runs.
module bse_read_check (
  input logic       clk,
  input logic       deep_replace,     // a root replacement with k of at least 16
  input logic [8:5] consume,          // stage r-1 holds a candidate and compares level r
  input logic [8:5] even_read_clock,
  input logic [8:5] even_read_enable,
  input logic [8:5] even_forward,
  input logic [8:5] odd_read_clock,
  input logic [8:5] odd_read_enable,
  input logic [8:5] odd_forward
);

  localparam int ShownFailures = 10;

  string   test_name = "workload";
  longint  cycle = 0;
  realtime edge_time = -1.0;
  int      checks [8:5];
  int      failures = 0;
  int      deep_replacements = 0;

  // LAST READ OF EACH BANK
  realtime even_read_time [8:5];
  realtime odd_read_time [8:5];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int r = 5; r <= 8; r++) begin
      checks[r] = 0;
      even_read_time[r] = -1.0;
      odd_read_time[r] = -1.0;
    end
  end

  task automatic fail(string bank, int level, realtime read_time);
    failures++;
    if (failures <= ShownFailures) begin
      if (read_time < 0.0)
        $display("BENCH FAIL read data: level %0d %s bank consumed at cycle %0d (time %0.3f ns) without a read on the edge before at %0.3f ns, never read (test %s)",
                 level, bank, cycle, $realtime, edge_time, test_name);
      else
        $display("BENCH FAIL read data: level %0d %s bank consumed at cycle %0d (time %0.3f ns) without a read on the edge before at %0.3f ns, last read at %0.3f ns (test %s)",
                 level, bank, cycle, $realtime, edge_time, read_time, test_name);
    end
  endtask

  // The bank clocks are gated copies of clk, so a read edge and the clk edge
  // it belongs to fall in the same time step and are matched by time.
  always @(posedge clk) begin
    cycle++;
    edge_time = $realtime;
  end

  generate
    for (genvar r = 5; r <= 8; r++) begin : g_level
      always @(posedge even_read_clock[r])
        if (even_read_enable[r] === 1'b1)
          even_read_time[r] = $realtime;

      always @(posedge odd_read_clock[r])
        if (odd_read_enable[r] === 1'b1)
          odd_read_time[r] = $realtime;
    end
  endgenerate

  // CONSUMPTION
  // Sampled at the falling edge, after the last rising edge has settled. A
  // bank's output is consumed while its stage is valid, unless the same-edge
  // forward replaces it.
  always @(negedge clk) begin
    if (deep_replace === 1'b1)
      deep_replacements++;

    for (int r = 5; r <= 8; r++) begin
      if (consume[r] === 1'b1 && even_forward[r] !== 1'b1) begin
        checks[r]++;
        if (even_read_time[r] != edge_time)
          fail("even", r, even_read_time[r]);
      end
      if (consume[r] === 1'b1 && odd_forward[r] !== 1'b1) begin
        checks[r]++;
        if (odd_read_time[r] != edge_time)
          fail("odd", r, odd_read_time[r]);
      end
    end
  end

  final begin
    int total = 0;

    for (int r = 5; r <= 8; r++) begin
      $display("FIGURE read_data_checks_level%0d %0d", r, checks[r]);
      total += checks[r];
    end
    $display("FIGURE read_data_failures %0d", failures);
    $display("FIGURE read_data_deep_replacements %0d", deep_replacements);
    if (failures > ShownFailures)
      $display("BENCH FAIL read data: %0d consumptions without a read on the edge before, the first %0d shown (test %s)",
               failures, ShownFailures, test_name);
    if (deep_replacements > 0 && total == 0)
      $display("BENCH FAIL read data: no consumed read data was checked after %0d root replacements with k of 16 or more (test %s)",
               deep_replacements, test_name);
  end

endmodule

// Level r's banks are read by stage r-2 and compared by stage r-1. The
// checker watches the macro pins, so a gate or enable changed anywhere above
// them is seen. A run must check reads once a query has k of 16 or more,
// because its first candidate after the sweep sifts through level 4 and so
// is compared with level 5 (the errors run keeps k at 12 or less).
bind bse_heap bse_read_check u_read_check (
  .clk              (clk),
  .deep_replace     (replace & (k >= 9'd16)),
  .consume          (valid_q[7:4]),
  .even_read_clock  ({g_rf_level[8].u_level.u_even.g_128x64.u_macro.rclk,
                      g_rf_level[7].u_level.u_even.g_64x64.u_macro.rclk,
                      g_rf_level[6].u_level.u_even.g_32x46.u_macro.rclk,
                      g_rf_level[5].u_level.u_even.g_32x46.u_macro.rclk}),
  .even_read_enable ({g_rf_level[8].u_level.u_even.g_128x64.u_macro.ren_in,
                      g_rf_level[7].u_level.u_even.g_64x64.u_macro.ren_in,
                      g_rf_level[6].u_level.u_even.g_32x46.u_macro.ren_in,
                      g_rf_level[5].u_level.u_even.g_32x46.u_macro.ren_in}),
  .even_forward     ({g_rf_level[8].u_level.forward_even_q,
                      g_rf_level[7].u_level.forward_even_q,
                      g_rf_level[6].u_level.forward_even_q,
                      g_rf_level[5].u_level.forward_even_q}),
  .odd_read_clock   ({g_rf_level[8].u_level.u_odd.g_128x64.u_macro.rclk,
                      g_rf_level[7].u_level.u_odd.g_64x64.u_macro.rclk,
                      g_rf_level[6].u_level.u_odd.g_32x46.u_macro.rclk,
                      g_rf_level[5].u_level.u_odd.g_32x46.u_macro.rclk}),
  .odd_read_enable  ({g_rf_level[8].u_level.u_odd.g_128x64.u_macro.ren_in,
                      g_rf_level[7].u_level.u_odd.g_64x64.u_macro.ren_in,
                      g_rf_level[6].u_level.u_odd.g_32x46.u_macro.ren_in,
                      g_rf_level[5].u_level.u_odd.g_32x46.u_macro.ren_in}),
  .odd_forward      ({g_rf_level[8].u_level.forward_odd_q,
                      g_rf_level[7].u_level.forward_odd_q,
                      g_rf_level[6].u_level.forward_odd_q,
                      g_rf_level[5].u_level.forward_odd_q})
);
