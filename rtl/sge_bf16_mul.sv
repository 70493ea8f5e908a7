// ============================================================================
// sge_bf16_mul.sv : BF16 by BF16 multiplier with FP32 result
// ============================================================================
module sge_bf16_mul (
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

  assign significand       = sum4 + carry4;
  assign significand_carry = significand[15];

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
  logic        special;
  logic [31:0] special_value;

  always_comb begin
    special       = 1'b1;
    special_value = {sign, 31'd0};
    if (nan_a || nan_b) begin
      special_value = QUIET_NAN;
    end else if ((infinite_a && zero_b) || (infinite_b && zero_a)) begin
      special_value = QUIET_NAN;
    end else if (infinite_a || infinite_b) begin
      special_value = {sign, 8'hFF, 23'd0};
    end else if (!(zero_a || zero_b)) begin
      special = 1'b0;
    end
  end

  // Result for each normalisation
  logic [31:0] result_low;
  logic [31:0] result_high;

  always_comb begin
    if (special) begin
      result_low = special_value;
    end else if (overflow_low) begin
      result_low = {sign, 8'hFF, 23'd0};
    end else if (underflow_low) begin
      result_low = {sign, 31'd0};
    end else begin
      result_low = {sign, exponent_low, significand[13:0], 9'd0};
    end
  end

  always_comb begin
    if (special) begin
      result_high = special_value;
    end else if (overflow_high) begin
      result_high = {sign, 8'hFF, 23'd0};
    end else if (underflow_high) begin
      result_high = {sign, 31'd0};
    end else begin
      result_high = {sign, exponent_high, significand[14:0], 8'd0};
    end
  end

  // The product's top bit arrives last, so it only picks the result
  assign product = significand_carry ? result_high : result_low;

endmodule
