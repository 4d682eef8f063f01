module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 32;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer index;

  // A write cycle or a cycle without ce_in leaves unknown data on rd_out.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else if (ce_in !== 1'b1 || we_in === 1'bx || ^addr_in === 1'bx) begin
      if (we_in !== 1'b0)
        for (index = 0; index < WORD_DEPTH; index = index + 1)
          mem[index] <= {BITS{1'bx}};
      rd_out <= {BITS{1'bx}};
    end else if (we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {BITS{1'bx}};
    end else begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
