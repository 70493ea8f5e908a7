// ============================================================================
// sge_bf16_mul.sv : two-stage BF16 by BF16 multiplier with FP32 result
// ============================================================================
module sge_bf16_mul (
  input  logic        clk,
  input  logic        load,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  function automatic logic [15:0] majority(
    input logic [15:0] x,
    input logic [15:0] y,
    input logic [15:0] z
  );
    return (x & y) | (x & z) | (y & z);
  endfunction

  logic       sign;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [6:0] fraction_a;
  logic [6:0] fraction_b;

  assign sign       = a[15] ^ b[15];
  assign exponent_a = a[14:7];
  assign exponent_b = b[14:7];
  assign fraction_a = a[6:0];
  assign fraction_b = b[6:0];

  // Input classes, subnormals count as zero
  logic zero_a;
  logic zero_b;
  logic infinite_a;
  logic infinite_b;
  logic nan_a;
  logic nan_b;

  assign zero_a     = exponent_a == 8'h00;
  assign zero_b     = exponent_b == 8'h00;
  assign infinite_a = exponent_a == 8'hFF && fraction_a == 7'd0;
  assign infinite_b = exponent_b == 8'hFF && fraction_b == 7'd0;
  assign nan_a      = exponent_a == 8'hFF && fraction_a != 7'd0;
  assign nan_b      = exponent_b == 8'hFF && fraction_b != 7'd0;

  // Significand product: eight rows, four carry-save levels, one adder
  logic [7:0]  significand_a;
  logic [7:0]  significand_b;
  logic [15:0] row [8];
  logic [15:0] sum1_low;
  logic [15:0] carry1_low;
  logic [15:0] sum1_high;
  logic [15:0] carry1_high;
  logic [15:0] sum2_low;
  logic [15:0] carry2_low;
  logic [15:0] sum2_high;
  logic [15:0] carry2_high;
  logic [15:0] sum3;
  logic [15:0] carry3;
  logic [15:0] sum4;
  logic [15:0] carry4;
  logic [15:0] significand;
  logic        significand_carry;

  assign significand_a = {1'b1, fraction_a};
  assign significand_b = {1'b1, fraction_b};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row[i] = {8'd0, significand_b & {8{significand_a[i]}}} << i;
    end
  end

  assign sum1_low    = row[0] ^ row[1] ^ row[2];
  assign carry1_low  = majority(row[0], row[1], row[2]) << 1;
  assign sum1_high   = row[3] ^ row[4] ^ row[5];
  assign carry1_high = majority(row[3], row[4], row[5]) << 1;

  assign sum2_low    = sum1_low ^ carry1_low ^ sum1_high;
  assign carry2_low  = majority(sum1_low, carry1_low, sum1_high) << 1;
  assign sum2_high   = carry1_high ^ row[6] ^ row[7];
  assign carry2_high = majority(carry1_high, row[6], row[7]) << 1;

  assign sum3   = sum2_low ^ carry2_low ^ sum2_high;
  assign carry3 = majority(sum2_low, carry2_low, sum2_high) << 1;

  assign sum4   = sum3 ^ carry3 ^ carry2_high;
  assign carry4 = majority(sum3, carry3, carry2_high) << 1;

  // Exponent for both normalisations
  logic [8:0] exponent_sum;
  logic [7:0] exponent_low;
  logic [7:0] exponent_high;
  logic       overflow_low;
  logic       overflow_high;
  logic       underflow_low;
  logic       underflow_high;

  assign exponent_sum   = {1'b0, exponent_a} + {1'b0, exponent_b};
  assign exponent_low   = 8'(exponent_sum - 9'd127);
  assign exponent_high  = 8'(exponent_sum - 9'd126);
  assign overflow_low   = exponent_sum >= 9'd382;
  assign overflow_high  = exponent_sum >= 9'd381;
  assign underflow_low  = exponent_sum <= 9'd127;
  assign underflow_high = exponent_sum <= 9'd126;

  // Special cases in order, from the inputs alone
  logic special;
  logic special_nan;
  logic special_infinite;

  always_comb begin
    special          = 1'b1;
    special_nan      = 1'b0;
    special_infinite = 1'b0;
    if (nan_a || nan_b) begin
      special_nan = 1'b1;
    end else if ((infinite_a && zero_b) || (infinite_b && zero_a)) begin
      special_nan = 1'b1;
    end else if (infinite_a || infinite_b) begin
      special_infinite = 1'b1;
    end else if (!(zero_a || zero_b)) begin
      special = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------

  // The register sits after the carry-save tree, so the adder and the
  // normalisation are left to the second cycle.
  logic        stage_sign;
  logic        stage_special;
  logic        stage_nan;
  logic        stage_infinite;
  logic [7:0]  stage_exponent_low;
  logic [7:0]  stage_exponent_high;
  logic        stage_overflow_low;
  logic        stage_overflow_high;
  logic        stage_underflow_low;
  logic        stage_underflow_high;
  logic [15:0] stage_sum;
  logic [15:1] stage_carry;

  always_ff @(posedge clk) begin
    if (load) begin
      stage_sign           <= sign;
      stage_special        <= special;
      stage_nan            <= special_nan;
      stage_infinite       <= special_infinite;
      stage_exponent_low   <= exponent_low;
      stage_exponent_high  <= exponent_high;
      stage_overflow_low   <= overflow_low;
      stage_overflow_high  <= overflow_high;
      stage_underflow_low  <= underflow_low;
      stage_underflow_high <= underflow_high;
      stage_sum            <= sum4;
      stage_carry          <= carry4[15:1];
    end
  end

  // The carry-save tree never sets the low carry bit
  logic unused_carry;
  assign unused_carry = carry4[0];

  // --------------------------------------------------------------------------
  // Second cycle
  // --------------------------------------------------------------------------

  assign significand       = stage_sum + {stage_carry, 1'b0};
  assign significand_carry = significand[15];

  logic [31:0] special_value;

  always_comb begin
    if (stage_nan) begin
      special_value = QUIET_NAN;
    end else if (stage_infinite) begin
      special_value = {stage_sign, 8'hFF, 23'd0};
    end else begin
      special_value = {stage_sign, 31'd0};
    end
  end

  // Result for each normalisation
  logic [31:0] result_low;
  logic [31:0] result_high;

  always_comb begin
    if (stage_special) begin
      result_low = special_value;
    end else if (stage_overflow_low) begin
      result_low = {stage_sign, 8'hFF, 23'd0};
    end else if (stage_underflow_low) begin
      result_low = {stage_sign, 31'd0};
    end else begin
      result_low = {stage_sign, stage_exponent_low, significand[13:0], 9'd0};
    end
  end

  always_comb begin
    if (stage_special) begin
      result_high = special_value;
    end else if (stage_overflow_high) begin
      result_high = {stage_sign, 8'hFF, 23'd0};
    end else if (stage_underflow_high) begin
      result_high = {stage_sign, 31'd0};
    end else begin
      result_high = {stage_sign, stage_exponent_high, significand[14:0], 8'd0};
    end
  end

  // The product's top bit arrives last, so it only picks the result
  assign product = significand_carry ? result_high : result_low;

endmodule
