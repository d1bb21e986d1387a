module nunki_engine_eighth (
  input  logic [31:0] value,
  output logic [31:0] scaled
);
  import nunki_pkg::*;

  // fmul by 1/8 is an exact exponent decrement, with its flush to zero below the normal range
  always_comb begin
    if (value[30:23] == 8'hFF) begin
      scaled = value[22:0] != '0 ? QNAN : value;
    end else if (value[30:23] <= 8'd3) begin
      scaled = {value[31], 31'b0};
    end else begin
      scaled = {value[31], value[30:23] - 8'd3, value[22:0]};
    end
  end

endmodule
