module nunki_link_select (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [575:0] bank0_data,
  input  logic         bank0_valid,
  input  logic [575:0] bank1_data,
  input  logic         bank1_valid,

  output logic [575:0] link_data,
  output logic         link_valid
);

  // clock gate
  logic gated_clk;
  logic enable;

  assign enable = rst | bank0_valid | bank1_valid | link_valid;

  nunki_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // bank-select station (edge 3)
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= bank0_valid | bank1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bank0_valid) begin
      link_data <= bank0_data;
    end else if (bank1_valid) begin
      link_data <= bank1_data;
    end
  end

endmodule
