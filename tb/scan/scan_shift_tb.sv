`timescale 1ns/1ps

// Shifts a random pattern through every scan chain of the netlist and checks it at scan_out.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

  logic       clk = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  bse dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .post_valid(8'd0),
    .post_ready(),
    .post_doc  (192'd0),
    .post_tf   (64'd0),
    .post_len  (64'd0),
    .post_last (8'd0),
    .cmd_valid (1'b0),
    .cmd_ready (),
    .cmd_data  (64'd0),
    .res_valid (),
    .res_ready (1'b0),
    .res_data  (),
    .res_last  ()
  );

  // CHAINS FROM THE STRUCTURAL TRACE
  // One line a chain: index, flops, parity of the inversions on the way
  int lengths [CHAINS];
  int parities [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int cycles;
  int file;
  int index;
  int count;
  int total_flops;
  int total_mismatches;
  string chain_file;
  logic [31:0] state [CHAINS];

  always #2.5 clk = ~clk;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("BENCH FAIL no +chains file");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", chain_file);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d %d %d", index, lengths[chain], parities[chain]);
      if (count != 3 || index != chain || lengths[chain] < 1) begin
        $display("BENCH FAIL chain file line %0d unreadable", chain);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
      state[chain] = 32'h9e3779b9 * (chain + 1);
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    $fclose(file);
    // Every bit checked has passed the whole chain, so 64 of them after the fill
    // settle the length and the polarity.
    cycles = longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("BENCH FAIL chains longer than the bench holds");
      $finish;
    end

    // SHIFT
    // scan_in changes and scan_out is sampled on the falling edge. After rising
    // edge p the last flop of a chain of n holds the bit sent before edge p-n+1.
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][edge_count] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count - lengths[chain] + 1 >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][edge_count - lengths[chain] + 1] ^ parities[chain][0])) begin
            if (mismatches[chain] < 3)
              $display("scan_shift chain %0d edge %0d scan_out %b expected %b", chain, edge_count,
                       scan_out[chain], sent[chain][edge_count - lengths[chain] + 1] ^ parities[chain][0]);
            mismatches[chain]++;
          end
        end
      end
    end

    // VERDICT
    total_flops = 0;
    total_mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift chain %0d flops %0d parity %0d checked %0d mismatches %0d", chain, lengths[chain],
               parities[chain], checked[chain], mismatches[chain]);
      total_flops += lengths[chain];
      total_mismatches += mismatches[chain];
    end
    if (total_mismatches == 0) begin
      $display("scan_shift_mismatches 0 chains %0d flops %0d cycles %0d PASS", CHAINS, total_flops, cycles);
      $display("BENCH PASS");
    end else begin
      $display("scan_shift_mismatches %0d chains %0d flops %0d cycles %0d FAIL", total_mismatches, CHAINS,
               total_flops, cycles);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
