// Radix-4 restoring divider for the lane ratio, two quotient bits per stage.
module bse_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [17:0] numerator,
  input  logic [16:0] denominator,
  output logic        out_valid,
  output logic [11:0] quotient,
  output logic        active
);

  localparam int STAGES = 6;

  logic [STAGES:1] stage_valid;
  logic [16:0]     stage_remainder [1:STAGES-1];
  logic [16:0]     stage_divisor [1:STAGES-1];
  logic [11:0]     stage_quotient [1:STAGES];

  for (genvar i = 1; i <= STAGES; i++) begin : g_stage
    logic        stage_clk;
    logic        previous_valid;
    logic [16:0] previous_remainder;
    logic [16:0] previous_divisor;
    logic [11:0] previous_quotient;
    logic [1:0]  feed;
    logic [18:0] shifted;
    logic [20:0] trial_one;
    logic [20:0] trial_two;
    logic [20:0] trial_three;
    logic        fits_one;
    logic        fits_two;
    logic        fits_three;
    logic [1:0]  digit;
    logic [16:0] remainder;
    logic [11:0] quotient_q;

    // The quotient stays below 2^12 because k1p1 is below 4.0, so the
    // dividend (numerator * 2^10) starts with its top 16 bits below the
    // divisor and only the two low numerator bits are shifted in.
    if (i == 1) begin : g_first
      assign previous_valid = in_valid;
      assign previous_remainder = {1'b0, numerator[17:2]};
      assign previous_divisor = denominator;
      assign previous_quotient = 12'd0;
      assign feed = numerator[1:0];
    end else begin : g_next
      assign previous_valid = stage_valid[i-1];
      assign previous_remainder = stage_remainder[i-1];
      assign previous_divisor = stage_divisor[i-1];
      assign previous_quotient = stage_quotient[i-1];
      assign feed = 2'd0;
    end

    // Radix 4 step

    // The three multiples of the divisor are tried side by side, so a stage
    // costs one subtraction instead of two in series.
    assign shifted = {previous_remainder, feed};
    assign trial_one = {2'b00, shifted} - {4'b0000, previous_divisor};
    assign trial_two = {2'b00, shifted} - {3'b000, previous_divisor, 1'b0};
    assign trial_three = {2'b00, shifted} - {3'b000, previous_divisor, 1'b0} - {4'b0000, previous_divisor};
    assign fits_one = ~trial_one[20];
    assign fits_two = ~trial_two[20];
    assign fits_three = ~trial_three[20];
    assign digit = {fits_two, fits_three | (fits_one & ~fits_two)};

    assign remainder = fits_three ? trial_three[16:0] : fits_two ? trial_two[16:0] : fits_one ? trial_one[16:0] : shifted[16:0];

    // Stage registers
    bse_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst | previous_valid),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[i] <= 1'b0;
      end else begin
        stage_valid[i] <= previous_valid;
      end
    end

    always_ff @(posedge stage_clk) begin
      quotient_q <= {previous_quotient[9:0], digit};
    end

    assign stage_quotient[i] = quotient_q;

    // The last stage keeps only the quotient
    if (i < STAGES) begin : g_carry
      logic [16:0] remainder_q;
      logic [16:0] divisor_q;

      always_ff @(posedge stage_clk) begin
        remainder_q <= remainder;
        divisor_q <= previous_divisor;
      end

      assign stage_remainder[i] = remainder_q;
      assign stage_divisor[i] = divisor_q;
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign quotient = stage_quotient[STAGES];
  assign active = |stage_valid;

endmodule
