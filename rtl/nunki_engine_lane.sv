module nunki_engine_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] product,
  input  logic        ahead_valid,
  input  logic [1:0]  ahead_term,
  input  logic [1:0]  ahead_row,
  input  logic        arrive_valid,
  input  logic [1:0]  arrive_term,
  input  logic [1:0]  arrive_row,
  input  logic        early_valid,
  input  logic [1:0]  early_term,
  input  logic [1:0]  early_row,
  input  logic        result_valid,
  input  logic [1:0]  result_term,
  input  logic [1:0]  result_row,
  output logic [31:0] sum
);

  // combine the two products of one term
  logic [31:0] term;

  nunki_fp_add u_combine (
    .clk(clk),
    .a(product[31:0]),
    .b(product[63:32]),
    .sum(term)
  );

  // t0, then t0 + t1, of each row of the triple
  logic [31:0] partial [3];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      if (arrive_valid && arrive_term == 2'd0 && arrive_row == 2'(row)) begin
        partial[row] <= term;
      end else if (result_valid && result_term == 2'd1 && result_row == 2'(row)) begin
        partial[row] <= sum;
      end
    end
  end

  // first operand of the summing adder, read one cycle ahead
  logic        forward;
  logic [31:0] selected;
  logic [31:0] held;
  logic        bypass;

  assign forward = result_valid && result_term == 2'd1 && result_row == ahead_row;

  always_comb begin
    case (ahead_row)
      2'd1: selected = partial[1];
      2'd2: selected = partial[2];
      default: selected = partial[0];
    endcase
  end

  always_ff @(posedge clk) begin
    held <= forward ? sum : selected;
  end

  // t0 + t1 leaves the adder in the cycle that t2 arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      bypass <= 1'b0;
    end else begin
      bypass <= ahead_valid && ahead_term == 2'd2 && early_valid && early_term == 2'd1 && early_row == ahead_row;
    end
  end

  nunki_fp_add u_sum (
    .clk(clk),
    .a(bypass ? sum : held),
    .b(term),
    .sum(sum)
  );

endmodule
