module nunki_mularray #(
  parameter int NUM_MULT = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     eng_req,
  input  logic [NUM_MULT*32-1:0]   eng_a,
  input  logic [NUM_MULT*32-1:0]   eng_b,
  input  logic                     fac_req,
  input  logic [NUM_MULT*32-1:0]   fac_a,
  input  logic [NUM_MULT*32-1:0]   fac_b,
  output logic [NUM_MULT*32-1:0]   product,
  output logic                     product_eng,
  output logic                     product_fac
);
  import nunki_pkg::*;

  // owner flags, index 0 beside the operand registers
  logic [MUL_LATENCY:0] owner_eng;
  logic [MUL_LATENCY:0] owner_fac;
  logic                 in_flight;
  assign in_flight = |{owner_eng, owner_fac};

  logic gclk;
  nunki_clock_gate u_gate (
    .clk(clk),
    .enable(eng_req | fac_req | in_flight | rst),
    .test_enable(scan_en),
    .gated_clk(gclk)
  );

  // issue, the factor unit first
  logic issue;
  assign issue = eng_req | fac_req;

  always_ff @(posedge gclk) begin
    if (rst) begin
      owner_eng <= '0;
      owner_fac <= '0;
    end else begin
      owner_eng <= {owner_eng[MUL_LATENCY-1:0], eng_req & ~fac_req};
      owner_fac <= {owner_fac[MUL_LATENCY-1:0], fac_req};
    end
  end

  // operand registers
  logic [NUM_MULT*32-1:0] operand_a;
  logic [NUM_MULT*32-1:0] operand_b;

  always_ff @(posedge gclk) begin
    if (issue) begin
      operand_a <= fac_req ? fac_a : eng_a;
      operand_b <= fac_req ? fac_b : eng_b;
    end
  end

  // multipliers
  logic [NUM_MULT*32-1:0] result;

  for (genvar m = 0; m < NUM_MULT; m++) begin : g_mult
    nunki_fp_mul u_mul (
      .clk(gclk),
      .a(operand_a[32*m+31:32*m]),
      .b(operand_b[32*m+31:32*m]),
      .product(result[32*m+31:32*m])
    );
  end

  // results stand only in the flagged cycle, so no unknown value leaves after reset
  assign product_eng = owner_eng[MUL_LATENCY];
  assign product_fac = owner_fac[MUL_LATENCY];
  assign product = (product_eng | product_fac) ? result : '0;

endmodule
