// Register-file heap level with its even and odd sibling banks.
module bse_heap_level #(
  parameter int LEVEL = 5
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             stage_clk,     // gated by the writing stage's valid
  input  logic             scan_en,
  input  logic             read_clock_enable,
  input  logic             read_enable,
  input  logic [LEVEL-2:0] read_address,  // parent offset
  input  logic             write_enable,
  input  logic [LEVEL-1:0] write_offset,
  input  logic [45:0]      write_data,
  input  logic             sweep_enable,
  input  logic [6:0]       sweep_address,
  output logic [45:0]      child0_key,
  output logic [45:0]      child1_key
);

  localparam int DEPTH = 2 ** (LEVEL - 1);

  logic [LEVEL-2:0] bank_address;
  logic [45:0]      bank_data;
  logic             even_write;
  logic             odd_write;
  logic [45:0]      even_data;
  logic [45:0]      odd_data;
  logic             forward_even_q;
  logic             forward_odd_q;
  logic [45:0]      forward_data_q;

  // BANK WRITE PORT
  assign bank_address = sweep_enable ? sweep_address[LEVEL-2:0] : write_offset[LEVEL-1:1];
  assign bank_data = write_data & {46{~sweep_enable}};
  assign even_write = sweep_enable | (write_enable & ~write_offset[0]);
  assign odd_write = sweep_enable | (write_enable & write_offset[0]);

  bse_regfile #(.DEPTH(DEPTH), .WIDTH(46)) u_even (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_clock_enable (read_clock_enable),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (even_data),
    .write_enable      (even_write),
    .write_address     (bank_address),
    .write_data        (bank_data)
  );

  bse_regfile #(.DEPTH(DEPTH), .WIDTH(46)) u_odd (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_clock_enable (read_clock_enable),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (odd_data),
    .write_enable      (odd_write),
    .write_address     (bank_address),
    .write_data        (bank_data)
  );

  // Same-edge forward
  // A read of the word written on the same edge returns no defined data, so
  // the written key is kept here and replaces that bank's output.
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_even_q <= 1'b0;
      forward_odd_q <= 1'b0;
    end else begin
      forward_even_q <= read_enable & write_enable & ~write_offset[0] & (write_offset[LEVEL-1:1] == read_address);
      forward_odd_q <= read_enable & write_enable & write_offset[0] & (write_offset[LEVEL-1:1] == read_address);
    end
  end

  always_ff @(posedge stage_clk) begin
    forward_data_q <= write_data;
  end

  assign child0_key = forward_even_q ? forward_data_q : even_data;
  assign child1_key = forward_odd_q ? forward_data_q : odd_data;

endmodule
