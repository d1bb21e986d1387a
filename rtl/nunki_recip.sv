module nunki_recip (
  input  logic        clk,
  input  logic [31:0] d,
  output logic [31:0] r
);
  import nunki_pkg::*;

  // seed table, round(2^16 * 512 / (513 + 2i))
  typedef logic [15:0] seed_table_t [256];

  function automatic seed_table_t seed_table();
    seed_table_t table_value;
    for (int i = 0; i < 256; i++) begin
      table_value[i] = 16'((64'd67108864 + 64'(513 + 2 * i)) / (64'd2 * 64'(513 + 2 * i)));
    end
    return table_value;
  endfunction

  localparam seed_table_t SEED = seed_table();

  // operand class
  logic [7:0]  exponent_d;
  logic [22:0] fraction_d;
  assign exponent_d = d[30:23];
  assign fraction_d = d[22:0];

  // stage 1: seed lookup
  logic        sign_1;
  logic        nan_1;
  logic        inf_1;
  logic        zero_1;
  logic [7:0]  exponent_1;
  logic [23:0] significand_1;
  logic [15:0] seed_1;

  always_ff @(posedge clk) begin
    sign_1 <= d[31];
    nan_1 <= exponent_d == 8'hFF && fraction_d != '0;
    inf_1 <= exponent_d == 8'hFF;
    zero_1 <= exponent_d == 8'h00;
    exponent_1 <= exponent_d;
    significand_1 <= {1'b1, fraction_d};
    seed_1 <= SEED[fraction_d[22:15]];
  end

  // stage 2: p1 = m y0, kept as the complement of its upper bits
  logic [39:0] first_product;
  assign first_product = significand_1 * seed_1;

  logic        sign_2;
  logic        nan_2;
  logic        inf_2;
  logic        zero_2;
  logic [7:0]  exponent_2;
  logic [23:0] significand_2;
  logic [15:0] seed_2;
  logic [23:0] first_error_2;
  logic        first_exact_2;

  always_ff @(posedge clk) begin
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    zero_2 <= zero_1;
    exponent_2 <= exponent_1;
    significand_2 <= significand_1;
    seed_2 <= seed_1;
    first_error_2 <= ~first_product[39:16];
    first_exact_2 <= first_product[15:0] == '0;
  end

  // stage 3: y1 = (y0 e1) >> 15, with e1 = ~p1[39:16] + (p1[15:0] == 0)
  logic [39:0] first_estimate;
  assign first_estimate = seed_2 * first_error_2 + (first_exact_2 ? {24'b0, seed_2} : 40'b0);

  logic        sign_3;
  logic        nan_3;
  logic        inf_3;
  logic        zero_3;
  logic [7:0]  exponent_3;
  logic [23:0] significand_3;
  logic [23:0] estimate_3;

  always_ff @(posedge clk) begin
    sign_3 <= sign_2;
    nan_3 <= nan_2;
    inf_3 <= inf_2;
    zero_3 <= zero_2;
    exponent_3 <= exponent_2;
    significand_3 <= significand_2;
    estimate_3 <= first_estimate[38:15];
  end

  // stage 4: two halves of p2 = m y1
  logic        sign_4;
  logic        nan_4;
  logic        inf_4;
  logic        zero_4;
  logic [7:0]  exponent_4;
  logic [23:0] estimate_4;
  logic [35:0] second_low_4;
  logic [35:0] second_high_4;

  always_ff @(posedge clk) begin
    sign_4 <= sign_3;
    nan_4 <= nan_3;
    inf_4 <= inf_3;
    zero_4 <= zero_3;
    exponent_4 <= exponent_3;
    estimate_4 <= estimate_3;
    second_low_4 <= significand_3 * estimate_3[11:0];
    second_high_4 <= significand_3 * estimate_3[23:12];
  end

  // stage 5: p2, kept as the complement of its upper bits
  logic [47:0] second_product;
  assign second_product = {12'b0, second_low_4} + {second_high_4, 12'b0};

  logic        sign_5;
  logic        nan_5;
  logic        inf_5;
  logic        zero_5;
  logic [7:0]  exponent_5;
  logic [23:0] estimate_5;
  logic [27:0] second_error_5;
  logic        second_exact_5;

  always_ff @(posedge clk) begin
    sign_5 <= sign_4;
    nan_5 <= nan_4;
    inf_5 <= inf_4;
    zero_5 <= zero_4;
    exponent_5 <= exponent_4;
    estimate_5 <= estimate_4;
    second_error_5 <= ~second_product[47:20];
    second_exact_5 <= second_product[19:0] == '0;
  end

  // stage 6: two halves of y1 e2, with e2 = ~p2[47:20] + (p2[19:0] == 0)
  logic        sign_6;
  logic        nan_6;
  logic        inf_6;
  logic        zero_6;
  logic [7:0]  exponent_6;
  logic [38:0] final_low_6;
  logic [37:0] final_high_6;

  always_ff @(posedge clk) begin
    sign_6 <= sign_5;
    nan_6 <= nan_5;
    inf_6 <= inf_5;
    zero_6 <= zero_5;
    exponent_6 <= exponent_5;
    final_low_6 <= estimate_5 * second_error_5[13:0] + (second_exact_5 ? {15'b0, estimate_5} : 39'b0);
    final_high_6 <= estimate_5 * second_error_5[27:14];
  end

  // stage 7: y2 = (y1 e2) >> 21
  logic [52:0] final_product;
  assign final_product = {14'b0, final_low_6} + {1'b0, final_high_6, 14'b0};

  logic        sign_7;
  logic        nan_7;
  logic        inf_7;
  logic        zero_7;
  logic [7:0]  exponent_7;
  logic [30:0] estimate_7;

  always_ff @(posedge clk) begin
    sign_7 <= sign_6;
    nan_7 <= nan_6;
    inf_7 <= inf_6;
    zero_7 <= zero_6;
    exponent_7 <= exponent_6;
    estimate_7 <= final_product[51:21];
  end

  // round y2 >> 6 to nearest even
  logic [23:0] kept;
  logic        round_up;
  logic [24:0] rounded;
  assign kept = estimate_7[29:6];
  assign round_up = estimate_7[5] && (estimate_7[4:0] != '0 || kept[0]);
  assign rounded = {1'b0, kept} + {24'b0, round_up};

  // exponent 253 - e, one higher after a carry or when y2 >= 2^30
  logic               bump;
  logic signed [9:0]  exponent_result;
  logic [22:0]        fraction_result;
  assign bump = estimate_7[30] || rounded[24];
  assign exponent_result = 10'sd253 - $signed({2'b00, exponent_7}) + $signed({9'b0, bump});
  assign fraction_result = estimate_7[30] ? 23'b0 : rounded[22:0];

  // stage 8: specials, range check and pack
  always_ff @(posedge clk) begin
    if (nan_7) begin
      r <= QNAN;
    end else if (inf_7) begin
      r <= {sign_7, 31'b0};
    end else if (zero_7) begin
      r <= {sign_7, 8'hFF, 23'b0};
    end else if (exponent_result <= 10'sd0) begin
      r <= {sign_7, 31'b0};
    end else begin
      r <= {sign_7, exponent_result[7:0], fraction_result};
    end
  end

endmodule
