`timescale 1ns/1ps

module nunki_meet_tb;

  nunki_clv_tb bench ();

  // cycles in which the factor unit's block read request meets an assembler block write, counted once the first
  // reset has acted, because the buffer's inputs start from random values
  logic reset_seen = 1'b0;
  int unsigned meetings = 0;

  always @(posedge bench.dut.core_clk) begin
    if (bench.dut.u_block_buf.rst)
      reset_seen <= 1'b1;
    else if (reset_seen && bench.dut.u_block_buf.rreq && bench.dut.u_block_buf.we)
      meetings <= meetings + 1;
  end

  final
    $display("MEETINGS block_buffer %0d", meetings);

endmodule
