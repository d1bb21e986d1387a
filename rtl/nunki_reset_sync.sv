module nunki_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  // both stages stay off the scan chains and have no reset, so assertion
  // and release reach the domain only at clock edges
  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta <= !rst_n_in;
    stable <= meta;
  end

  assign rst_out = test_mode ? !rst_n_in : stable;

endmodule
