// Length table holding K for every length code, read once per document.
module bse_ltable (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        table_write,
  input  logic [7:0]  table_write_index,
  input  logic [15:0] table_write_value,
  input  logic [7:0]  read_address,
  input  logic        read_enable,
  input  logic        stall,
  output logic [15:0] k_value
);

  logic        ram_clk;
  logic        read_now;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] read_data;

  // The RAM clock stops while the lanes are frozen, so the output latch keeps
  // the K of the document waiting in M2. A read during a stall would return
  // the K of the document held in M1 instead.
  assign read_now = read_enable & ~stall;

  bse_clock_gate u_gate (
    .clk        (clk),
    .enable     (rst | table_write | read_now),
    .test_enable(scan_en),
    .gated_clk  (ram_clk)
  );

  // ACCESS
  assign address = table_write ? table_write_index : read_address;
  assign write_data = {16'd0, table_write_value};

  bse_table_ram u_ram (
    .clk         (ram_clk),
    .chip_enable (~rst & (table_write | read_now)),
    .write_enable(table_write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

  assign k_value = read_data[15:0];

endmodule
