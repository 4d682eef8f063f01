// Term lane computing idf * tf(k1+1) / (tf + K) for one query term.
module bse_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic        stall,
  input  logic        in_valid,
  input  logic [7:0]  tf,
  input  logic [15:0] k_value,
  input  logic [9:0]  k1p1,
  input  logic [15:0] idf,
  output logic [18:0] term_score
);

  // Register stages from the M1 registers to term_score
  localparam int LANE_LATENCY = 10;

  logic        lane_clk;
  logic        busy;
  logic [7:0]  tf_held;
  logic [15:0] k_held;
  logic        load;

  logic        m2_clk;
  logic        m2_valid;
  logic [7:0]  m2_tf;

  logic        l0_clk;
  logic        l0_valid;
  logic [17:0] l0_numerator;
  logic [16:0] l0_denominator;

  logic        l6_valid;
  logic [11:0] l6_ratio;
  logic        divider_active;

  logic [27:0] partial [0:11];
  logic [27:0] level1_sum [0:3];
  logic [27:0] level1_carry [0:3];
  logic [27:0] level2_sum [0:1];
  logic [27:0] level2_carry [0:1];
  logic [27:0] level3_sum [0:1];
  logic [27:0] level3_carry [0:1];
  logic [27:0] level4_sum;
  logic [27:0] level4_carry;
  logic [27:0] product_sum;
  logic [27:0] product_carry;

  logic        l7_clk;
  logic        l7_valid;
  logic [27:0] l7_product_sum;
  logic [27:0] l7_product_carry;
  logic [27:0] l7_product;

  logic        l8_clk;
  logic        l8_valid;

  // Full adders across a word, giving {carry, sum} modulo 2^28
  function automatic logic [55:0] carry_save(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [27:0] sum;
    logic [27:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[26:0] & b[26:0]) | (a[26:0] & c[26:0]) | (b[26:0] & c[26:0]), 1'b0};
    return {carry, sum};
  endfunction

  // INPUTS

  // An unused lane sees zeros, so the K broadcast and tf do not toggle it
  assign tf_held = lane_enable ? tf : 8'd0;
  assign k_held = lane_enable ? k_value : 16'd0;

  // A term with tf 0 scores 0 and is treated as absent
  assign load = in_valid & (tf_held != 8'd0);

  // UNIT GATE

  // Stall stops the whole lane at once, so every stage keeps its document
  bse_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (rst | (~stall & (load | busy))),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= load | m2_valid | l0_valid | divider_active | l7_valid | l8_valid;
    end
  end

  // VALID CHAIN
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      m2_valid <= 1'b0;
      l0_valid <= 1'b0;
      l7_valid <= 1'b0;
      l8_valid <= 1'b0;
    end else begin
      m2_valid <= load;
      l0_valid <= m2_valid;
      l7_valid <= l6_valid;
      l8_valid <= l7_valid;
    end
  end

  // M2 TF REGISTER
  bse_clock_gate u_m2_gate (
    .clk        (lane_clk),
    .enable     (rst | load),
    .test_enable(scan_en),
    .gated_clk  (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_tf <= tf_held;
  end

  // L0 NUMERATOR AND DENOMINATOR
  bse_clock_gate u_l0_gate (
    .clk        (lane_clk),
    .enable     (rst | m2_valid),
    .test_enable(scan_en),
    .gated_clk  (l0_clk)
  );

  always_ff @(posedge l0_clk) begin
    l0_numerator <= m2_tf * k1p1;
    l0_denominator <= {1'b0, m2_tf, 8'd0} + {1'b0, k_held};
  end

  // L1-L6 DIVIDER
  bse_divider u_divider (
    .clk        (lane_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (l0_valid),
    .numerator  (l0_numerator),
    .denominator(l0_denominator),
    .out_valid  (l6_valid),
    .quotient   (l6_ratio),
    .active     (divider_active)
  );

  // L7 PRODUCT IN CARRY-SAVE FORM

  // The twelve partial products of idf * ratio are reduced by full adders
  // only, and the one carry-propagate add is left to L8.
  for (genvar j = 0; j < 12; j++) begin : g_partial
    assign partial[j] = l6_ratio[j] ? (28'(idf) << j) : 28'd0;
  end

  assign {level1_carry[0], level1_sum[0]} = carry_save(partial[0], partial[1], partial[2]);
  assign {level1_carry[1], level1_sum[1]} = carry_save(partial[3], partial[4], partial[5]);
  assign {level1_carry[2], level1_sum[2]} = carry_save(partial[6], partial[7], partial[8]);
  assign {level1_carry[3], level1_sum[3]} = carry_save(partial[9], partial[10], partial[11]);
  assign {level2_carry[0], level2_sum[0]} = carry_save(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign {level2_carry[1], level2_sum[1]} = carry_save(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign {level3_carry[0], level3_sum[0]} = carry_save(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign {level3_carry[1], level3_sum[1]} = carry_save(level2_carry[1], level1_sum[3], level1_carry[3]);
  assign {level4_carry, level4_sum} = carry_save(level3_sum[0], level3_carry[0], level3_sum[1]);
  assign {product_carry, product_sum} = carry_save(level4_sum, level4_carry, level3_carry[1]);

  bse_clock_gate u_l7_gate (
    .clk        (lane_clk),
    .enable     (rst | l6_valid),
    .test_enable(scan_en),
    .gated_clk  (l7_clk)
  );

  always_ff @(posedge l7_clk) begin
    l7_product_sum <= product_sum;
    l7_product_carry <= product_carry;
  end

  // L8 TERM SCORE

  // The register loads zero after its last document, so an idle or absent
  // slot adds nothing to the sum. Reset reaches it through the forced gate.
  assign l7_product = l7_product_sum + l7_product_carry;

  bse_clock_gate u_l8_gate (
    .clk        (lane_clk),
    .enable     (rst | l7_valid | l8_valid),
    .test_enable(scan_en),
    .gated_clk  (l8_clk)
  );

  always_ff @(posedge l8_clk) begin
    if (l7_valid) begin
      term_score <= l7_product[27:9];
    end else begin
      term_score <= 19'd0;
    end
  end

endmodule
