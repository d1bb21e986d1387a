module nunki_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);
  import nunki_pkg::*;

  // operand fields
  logic       sign_a;
  logic       sign_b;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;
  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign fraction_a = a[22:0];
  assign fraction_b = b[22:0];

  // special operands
  logic nan_in;
  logic inf_in;
  logic zero_in;
  assign nan_in = (exponent_a == 8'hFF && fraction_a != '0) || (exponent_b == 8'hFF && fraction_b != '0);
  assign inf_in = exponent_a == 8'hFF || exponent_b == 8'hFF;
  assign zero_in = exponent_a == 8'h00 || exponent_b == 8'h00;

  // stage 1: special class, exponent sum, two partial products
  logic        sign_1;
  logic        nan_1;
  logic        inf_1;
  logic        zero_1;
  logic signed [9:0] exponent_1;
  logic [35:0] partial_low_1;
  logic [35:0] partial_high_1;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  assign significand_a = {1'b1, fraction_a};
  assign significand_b = {1'b1, fraction_b};

  always_ff @(posedge clk) begin
    sign_1 <= sign_a ^ sign_b;
    nan_1 <= nan_in || (inf_in && zero_in);
    inf_1 <= inf_in;
    zero_1 <= zero_in;
    exponent_1 <= $signed({2'b00, exponent_a}) + $signed({2'b00, exponent_b}) - 10'sd127;
    partial_low_1 <= significand_a * significand_b[11:0];
    partial_high_1 <= significand_a * significand_b[23:12];
  end

  // stage 2: full product
  logic        sign_2;
  logic        nan_2;
  logic        inf_2;
  logic        zero_2;
  logic signed [9:0] exponent_2;
  logic [47:0] product_2;

  always_ff @(posedge clk) begin
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    zero_2 <= zero_1;
    exponent_2 <= exponent_1;
    product_2 <= {12'b0, partial_low_1} + {partial_high_1, 12'b0};
  end

  // stage 3: normalize and round to nearest even
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] exponent_normal;
  assign kept = product_2[47] ? product_2[47:24] : product_2[46:23];
  assign guard = product_2[47] ? product_2[23] : product_2[22];
  assign sticky = product_2[47] ? (product_2[22:0] != '0) : (product_2[21:0] != '0);
  assign round_up = guard && (sticky || kept[0]);
  assign rounded = {1'b0, kept} + {24'b0, round_up};
  assign exponent_normal = exponent_2 + {9'b0, product_2[47]};

  logic        sign_3;
  logic        nan_3;
  logic        inf_3;
  logic        zero_3;
  logic signed [9:0] exponent_3;
  logic [22:0] fraction_3;

  always_ff @(posedge clk) begin
    sign_3 <= sign_2;
    nan_3 <= nan_2;
    inf_3 <= inf_2;
    zero_3 <= zero_2;
    exponent_3 <= exponent_normal + {9'b0, rounded[24]};
    fraction_3 <= rounded[22:0];
  end

  // stage 4: range check and pack
  always_ff @(posedge clk) begin
    if (nan_3) begin
      product <= QNAN;
    end else if (inf_3 || exponent_3 >= 10'sd255) begin
      product <= {sign_3, 8'hFF, 23'b0};
    end else if (zero_3 || exponent_3 <= 10'sd0) begin
      product <= {sign_3, 31'b0};
    end else begin
      product <= {sign_3, exponent_3[7:0], fraction_3};
    end
  end

endmodule
