`timescale 1ns/1ps
module bse_heap_tb;

  parameter int HEAP_FLOP_LEVELS = 5;

  localparam logic [45:0] EMPTY = 46'h0;
  localparam logic [45:0] DRAINED = {46{1'b1}};
  localparam logic [45:0] HIGH_BASE = 46'h2000_0000_0000;
  localparam int WATCHDOG_CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic [8:0]  k = 9'd1;
  logic        insert_valid = 1'b0;
  logic [45:0] insert_key = 46'h0;
  logic        insert_ready;
  logic        drain_valid = 1'b0;
  logic        drain_ready;
  logic        drained_valid;
  logic [45:0] drained_key;
  logic        sweep_start = 1'b0;
  logic        sweep_busy;
  logic [45:0] root_key;
  logic [9:0]  live_count;
  logic        idle;

  bse_heap #(.HEAP_FLOP_LEVELS(HEAP_FLOP_LEVELS)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .k             (k),
    .insert_valid  (insert_valid),
    .insert_key    (insert_key),
    .insert_ready  (insert_ready),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drained_valid (drained_valid),
    .drained_key   (drained_key),
    .sweep_start   (sweep_start),
    .sweep_busy    (sweep_busy),
    .root_key      (root_key),
    .live_count    (live_count),
    .idle          (idle)
  );

  always #0.5 clk = ~clk;

  // REFERENCE MODEL
  // Keys of all k positions in ascending order.
  logic [45:0] model_keys [0:510];
  int          model_k;
  int          errors = 0;
  int          checks = 0;
  int          cycles = 0;
  int          drains_taken = 0;
  int          drained_pulses = 0;
  int          last_take_cycle = -10;
  int          take_gap_violations = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  always @(negedge clk) begin
    if (!rst && drained_valid === 1'b1) begin
      drained_pulses = drained_pulses + 1;
    end
  end

  // operations at most every second cycle
  always @(posedge clk) begin
    if (!rst && ((insert_valid && insert_ready === 1'b1) || (drain_valid && drain_ready === 1'b1))) begin
      if (cycles - last_take_cycle < 2) begin
        take_gap_violations = take_gap_violations + 1;
      end
      last_take_cycle = cycles;
    end
  end

  function automatic void model_clear(input int positions);
    model_k = positions;
    for (int i = 0; i < 511; i++) begin
      model_keys[i] = EMPTY;
    end
  endfunction

  function automatic void model_insert(input logic [45:0] key);
    int i;
    if (key > model_keys[0]) begin
      i = 0;
      while (i + 1 < model_k && model_keys[i+1] < key) begin
        model_keys[i] = model_keys[i+1];
        i = i + 1;
      end
      model_keys[i] = key;
    end
  endfunction

  function automatic logic [45:0] model_drain();
    logic [45:0] key;
    key = model_keys[0];
    for (int i = 0; i + 1 < model_k; i++) begin
      model_keys[i] = model_keys[i+1];
    end
    model_keys[model_k-1] = DRAINED;
    return key;
  endfunction

  function automatic int model_live();
    int count;
    count = 0;
    for (int i = 0; i < model_k; i++) begin
      if (model_keys[i] != EMPTY && model_keys[i] != DRAINED) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // CHECKS
  task automatic check_value(input string what, input logic [45:0] got, input logic [45:0] expected);
    checks = checks + 1;
    if (got !== expected) begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("ERROR k=%0d cycle %0d: %s is %h, expected %h", model_k, cycles, what, got, expected);
      end
    end
  endtask

  task automatic check_state();
    check_value("root_key", root_key, model_keys[0]);
    check_value("live_count", 46'(live_count), 46'(model_live()));
  endtask

  task automatic wait_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (idle !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited = waited + 1;
    end
    check_value("idle", 46'(idle), 46'd1);
  endtask

  // DRIVERS
  // Requests change at the falling edge. A request seen with ready high is
  // taken at the next rising edge, and its effect is checked one edge later.
  task automatic insert(input logic [45:0] key, input bit hold);
    int waited;
    insert_valid = 1'b1;
    insert_key = key;
    waited = 0;
    while (insert_ready !== 1'b1 && waited < 50) begin
      @(negedge clk);
      waited = waited + 1;
    end
    check_value("insert_ready timeout", 46'(insert_ready), 46'd1);
    @(negedge clk);
    insert_valid = hold;
    model_insert(key);
    check_state();
  endtask

  task automatic drain(input bit hold);
    int waited;
    logic [45:0] expected;
    drain_valid = 1'b1;
    waited = 0;
    while (drain_ready !== 1'b1 && waited < 50) begin
      @(negedge clk);
      waited = waited + 1;
    end
    check_value("drain_ready timeout", 46'(drain_ready), 46'd1);
    @(negedge clk);
    drain_valid = hold;
    drains_taken = drains_taken + 1;
    expected = model_drain();
    check_value("drained_valid", 46'(drained_valid), 46'd1);
    check_value("drained_key", drained_key, expected);
    check_state();
  endtask

  task automatic reset_heap();
    rst = 1'b1;
    insert_valid = 1'b0;
    drain_valid = 1'b0;
    sweep_start = 1'b0;
    wait_cycles(4);
    rst = 1'b0;
    check_value("idle after reset", 46'(idle), 46'd1);
    check_value("insert_ready after reset", 46'(insert_ready), 46'd0);
    check_value("drained_valid after reset", 46'(drained_valid), 46'd0);
    check_value("sweep_busy after reset", 46'(sweep_busy), 46'd0);
  endtask

  task automatic sweep(input int positions);
    int length;
    k = 9'(positions);
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    check_value("sweep_busy", 46'(sweep_busy), 46'd1);
    check_value("idle in sweep", 46'(idle), 46'd0);
    check_value("insert_ready in sweep", 46'(insert_ready), 46'd0);
    length = 0;
    while (sweep_busy === 1'b1 && length < 300) begin
      @(negedge clk);
      length = length + 1;
    end
    check_value("sweep length", 46'(length), 46'd129);
    model_clear(positions);
    check_state();
    check_value("idle after sweep", 46'(idle), 46'd1);
  endtask

  function automatic logic [45:0] random_key();
    logic [45:0] key;
    int mode;
    mode = $urandom_range(0, 3);
    if (mode == 0) begin
      key = {14'd0, 32'($urandom_range(0, 15))};
    end else if (mode == 1) begin
      key = {22'($urandom_range(0, 63)), 24'($urandom)};
    end else begin
      key = {14'($urandom), 32'($urandom)};
    end
    if (key == EMPTY) begin
      key = 46'd1;
    end
    if (key == DRAINED) begin
      key = DRAINED - 46'd1;
    end
    return key;
  endfunction

  task automatic drain_all();
    logic [45:0] previous;
    previous = EMPTY;
    for (int i = 0; i < model_k; i++) begin
      drain(i + 1 < model_k);
      if (drained_key < previous) begin
        check_value("drain order", drained_key, previous);
      end
      previous = drained_key;
    end
    check_value("root after drain", root_key, DRAINED);
    check_value("live_count after drain", 46'(live_count), 46'd0);
    wait_idle();
  endtask

  // RANDOM FILL AND DRAIN
  task automatic random_run(input int positions);
    sweep(positions);
    for (int i = 0; i < 2 * positions + 40; i++) begin
      insert(random_key(), 1'b1);
    end
    insert_valid = 1'b0;
    for (int i = 0; i < 24; i++) begin
      wait_cycles($urandom_range(0, 14));
      insert(random_key(), 1'b0);
    end
    wait_idle();
    check_state();
    drain_all();
    sweep(positions);
    check_value("live_count after sweep", 46'(live_count), 46'd0);
  endtask

  // Inserts and drains in random order, beyond what the engine issues.
  task automatic mixed_run(input int positions);
    sweep(positions);
    for (int i = 0; i < 4 * positions + 20; i++) begin
      if ($urandom_range(0, 3) == 0) begin
        drain(1'b0);
      end else begin
        insert(random_key(), 1'b0);
      end
    end
    wait_idle();
    drain_all();
  endtask

  // DR-2: the root is the heap minimum in the accept cycle
  task automatic root_case();
    sweep(3);
    insert(46'd10, 1'b1);
    insert(46'd12, 1'b1);
    insert(46'd15, 1'b1);
    insert(46'd100, 1'b0);
    check_value("root after replace", root_key, 46'd12);
    drain_all();
  endtask

  // DR-1: every replace follows the same path to the last leaf
  // Increasing fills leave the EMPTY positions on the rightmost path, which
  // then holds the nine low keys, so each later replace passes every level
  // one edge after the previous one wrote it.
  task automatic path_case(input int replaces);
    sweep(511);
    for (int i = 0; i < 502; i++) begin
      insert(HIGH_BASE + 46'(i), 1'b1);
    end
    for (int i = 0; i < 9; i++) begin
      insert(46'h1000 + 46'(i), 1'b1);
    end
    for (int i = 0; i < replaces; i++) begin
      insert(46'h1009 + 46'(i), i + 1 < replaces);
    end
    wait_idle();
    drain_all();
  endtask

  // Reset with operations in flight, then a sweep and a short run.
  task automatic reset_case();
    sweep(100);
    for (int i = 0; i < 60; i++) begin
      insert(random_key(), 1'b1);
    end
    insert_valid = 1'b1;
    insert_key = random_key();
    wait_cycles(1);
    reset_heap();
    sweep(100);
    for (int i = 0; i < 150; i++) begin
      insert(random_key(), 1'b1);
    end
    insert_valid = 1'b0;
    wait_idle();
    drain_all();
  endtask

  // WATCHDOG
  initial begin
    wait (cycles >= WATCHDOG_CYCLES);
    $display("ERROR watchdog expired after %0d cycles", cycles);
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    model_clear(1);
    @(negedge clk);
    reset_heap();
    random_run(1);
    random_run(2);
    random_run(31);
    random_run(32);
    random_run(100);
    random_run(511);
    mixed_run(31);
    mixed_run(100);
    root_case();
    path_case(1200);
    reset_case();
    check_value("drained pulses", 46'(drained_pulses), 46'(drains_taken));
    check_value("take spacing", 46'(take_gap_violations), 46'd0);
    $display("heap bench: HEAP_FLOP_LEVELS=%0d, %0d cycles, %0d checks, %0d errors", HEAP_FLOP_LEVELS, cycles, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
