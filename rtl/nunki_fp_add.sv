module nunki_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);
  import nunki_pkg::*;

  // operand fields
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];

  // special operands
  logic nan_a;
  logic nan_b;
  logic inf_a;
  logic inf_b;
  logic zero_a;
  logic zero_b;
  assign nan_a = exponent_a == 8'hFF && a[22:0] != '0;
  assign nan_b = exponent_b == 8'hFF && b[22:0] != '0;
  assign inf_a = exponent_a == 8'hFF;
  assign inf_b = exponent_b == 8'hFF;
  assign zero_a = exponent_a == 8'h00;
  assign zero_b = exponent_b == 8'h00;

  // order by magnitude
  logic        swap;
  logic [31:0] larger;
  logic [31:0] smaller;
  assign swap = b[30:0] > a[30:0];
  assign larger = swap ? b : a;
  assign smaller = swap ? a : b;

  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] difference;
  logic [4:0] shift;
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;
  assign difference = swap ? difference_ba : difference_ab;
  assign shift = difference > 8'd26 ? 5'd26 : difference[4:0];

  // align the smaller operand; a zero or subnormal adds nothing, so x + 0 is x
  logic [23:0] smaller_significand;
  logic [49:0] smaller_shifted;
  assign smaller_significand = smaller[30:23] == 8'h00 ? 24'b0 : {1'b1, smaller[22:0]};
  assign smaller_shifted = {smaller_significand, 26'b0} >> shift;

  // stage 1: class, larger operand, aligned smaller operand
  logic        nan_1;
  logic        inf_1;
  logic        zero_1;
  logic        zero_sign_1;
  logic        subtract_1;
  logic        sign_1;
  logic [7:0]  exponent_1;
  logic [23:0] larger_significand_1;
  logic [26:0] smaller_aligned_1;

  always_ff @(posedge clk) begin
    nan_1 <= nan_a || nan_b || (inf_a && inf_b && a[31] != b[31]);
    inf_1 <= inf_a || inf_b;
    zero_1 <= zero_a && zero_b;
    zero_sign_1 <= a[31] && b[31];
    subtract_1 <= a[31] != b[31];
    sign_1 <= larger[31];
    exponent_1 <= larger[30:23];
    larger_significand_1 <= {1'b1, larger[22:0]};
    smaller_aligned_1 <= {smaller_shifted[49:24], smaller_shifted[23:0] != '0};
  end

  // add or subtract magnitudes, count leading zeros
  logic [27:0] total;
  assign total = subtract_1 ? {1'b0, larger_significand_1, 3'b0} - {1'b0, smaller_aligned_1} : {1'b0, larger_significand_1, 3'b0} + {1'b0, smaller_aligned_1};

  logic [4:0] leading_zeros;
  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (total[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  // stage 2: unnormalized sum
  logic        nan_2;
  logic        inf_2;
  logic        zero_2;
  logic        zero_sign_2;
  logic        sign_2;
  logic        cancel_2;
  logic [7:0]  exponent_2;
  logic [27:0] total_2;
  logic [4:0]  leading_zeros_2;

  always_ff @(posedge clk) begin
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    zero_2 <= zero_1;
    zero_sign_2 <= zero_sign_1;
    sign_2 <= sign_1;
    cancel_2 <= total == '0;
    exponent_2 <= exponent_1;
    total_2 <= total;
    leading_zeros_2 <= leading_zeros;
  end

  // normalize and round to nearest even
  logic [27:0] normalized;
  logic [23:0] kept;
  logic        round_up;
  logic [24:0] rounded;
  assign normalized = total_2 << leading_zeros_2;
  assign kept = normalized[27:4];
  assign round_up = normalized[3] && (normalized[2:0] != '0 || kept[0]);
  assign rounded = {1'b0, kept} + {24'b0, round_up};

  // exponent of the leading one, before and after a rounding carry
  logic signed [9:0] exponent_normal;
  logic signed [9:0] exponent_carry;
  logic signed [9:0] exponent_result;
  assign exponent_normal = $signed({2'b00, exponent_2}) + 10'sd1 - $signed({5'b0, leading_zeros_2});
  assign exponent_carry = $signed({2'b00, exponent_2}) + 10'sd2 - $signed({5'b0, leading_zeros_2});
  assign exponent_result = rounded[24] ? exponent_carry : exponent_normal;

  // stage 3: specials, range check and pack
  always_ff @(posedge clk) begin
    if (nan_2) begin
      sum <= QNAN;
    end else if (inf_2) begin
      sum <= {sign_2, 8'hFF, 23'b0};
    end else if (zero_2) begin
      sum <= {zero_sign_2, 31'b0};
    end else if (cancel_2) begin
      sum <= '0;
    end else if (exponent_result >= 10'sd255) begin
      sum <= {sign_2, 8'hFF, 23'b0};
    end else if (exponent_result <= 10'sd0) begin
      sum <= {sign_2, 31'b0};
    end else begin
      sum <= {sign_2, exponent_result[7:0], rounded[22:0]};
    end
  end

endmodule
