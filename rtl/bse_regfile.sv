// One-read one-write register file built from the smallest fitting kit macro.
module bse_regfile #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 46
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     read_clock_enable,  // a superset of read_enable, known earlier
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data
);

  logic read_clock;
  logic write_clock;

  // BANK CLOCK GATES
  // The kit charges every clock edge at the macro's pins, so each port is
  // clocked only on cycles that may use it.
  bse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  bse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  generate
    if (DEPTH <= 32 && WIDTH <= 46) begin : g_32x46
      logic [4:0]  macro_read_address;
      logic [4:0]  macro_write_address;
      logic [45:0] macro_write_data;
      logic [45:0] macro_read_data;

      assign macro_read_address = 5'(read_address);
      assign macro_write_address = 5'(write_address);
      assign macro_write_data = 46'(write_data);
      assign read_data = macro_read_data[WIDTH-1:0];

      fakeregfile_32x46 u_macro (
        .rdata_out (macro_read_data),
        .raddr_in  (macro_read_address),
        .ren_in    (read_enable),
        .wdata_in  (macro_write_data),
        .waddr_in  (macro_write_address),
        .wen_in    (write_enable),
        .wmask_in  ({46{1'b1}}),
        .rclk      (read_clock),
        .wclk      (write_clock)
      );
    end else if (DEPTH <= 64 && WIDTH <= 64) begin : g_64x64
      logic [5:0]  macro_read_address;
      logic [5:0]  macro_write_address;
      logic [63:0] macro_write_data;
      logic [63:0] macro_read_data;

      assign macro_read_address = 6'(read_address);
      assign macro_write_address = 6'(write_address);
      assign macro_write_data = 64'(write_data);
      assign read_data = macro_read_data[WIDTH-1:0];

      fakeregfile_64x64 u_macro (
        .rdata_out (macro_read_data),
        .raddr_in  (macro_read_address),
        .ren_in    (read_enable),
        .wdata_in  (macro_write_data),
        .waddr_in  (macro_write_address),
        .wen_in    (write_enable),
        .wmask_in  ({64{1'b1}}),
        .rclk      (read_clock),
        .wclk      (write_clock)
      );
    end else begin : g_128x64
      logic [6:0]  macro_read_address;
      logic [6:0]  macro_write_address;
      logic [63:0] macro_write_data;
      logic [63:0] macro_read_data;

      assign macro_read_address = 7'(read_address);
      assign macro_write_address = 7'(write_address);
      assign macro_write_data = 64'(write_data);
      assign read_data = macro_read_data[WIDTH-1:0];

      fakeregfile_128x64 u_macro (
        .rdata_out (macro_read_data),
        .raddr_in  (macro_read_address),
        .ren_in    (read_enable),
        .wdata_in  (macro_write_data),
        .waddr_in  (macro_write_address),
        .wen_in    (write_enable),
        .wmask_in  ({64{1'b1}}),
        .rclk      (read_clock),
        .wclk      (write_clock)
      );
    end
  endgenerate

endmodule
