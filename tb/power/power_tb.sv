`timescale 1ns/1ps

// Runs the top-level testbench unchanged and dumps the activity of its design from a given time on.
module power_tb;

  bse_tb bench ();

  real   dump_start_ns;
  string dump_file;

  // The dump from Verilator 5.046 keeps only the first value of the bench's clock, which a suspended
  // process writes. This bit flips on every clock edge, and the window script writes each flip back
  // onto the clock.
  logic clock_toggle = 1'b0;

  always @(bench.clk)
    clock_toggle = ~clock_toggle;

  initial begin
    if ($value$plusargs("dump_start_ns=%f", dump_start_ns) && $value$plusargs("dump_file=%s", dump_file)) begin
      #(dump_start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
