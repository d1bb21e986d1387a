`timescale 1ns/1ps

// The core_reset run with a monitor inside the design: where in the factorization of the abandoned site each late
// core reset falls. The bench takes the resets' moments from the ports alone; this monitor reads the factor unit at
// each fall of core_rst_n that the bench marks as a late reset (late_round) and prints its position, so that a check
// can hold it to the window in which a factor unit left out of the core reset leaves a pivot monitor wrong after the
// restart.
module nunki_late_tb;

  nunki_clv_tb bench ();

  // core cycle of the factor unit's last pivot load, counted once the first reset has acted, because the unit starts
  // from random values
  logic reset_seen = 1'b0;
  longint unsigned load_cycle = 0;
  int unsigned load_row = 0;

  always @(posedge bench.dut.core_clk) begin
    if (bench.dut.u_factor.rst)
      reset_seen <= 1'b1;
    else if (reset_seen && bench.dut.u_factor.mon_pivot_load) begin
      load_cycle <= bench.core_cycle;
      load_row <= bench.dut.u_factor.mon_pivot_row;
    end
  end

  always @(negedge bench.core_rst_n)
    if (bench.late_round >= 0)
      $display("LATE_RESET %0d busy %0d column %0d row %0d work %0d pivot_row %0d pivot_load_age %0d", bench.late_round,
               bench.dut.u_factor.busy, bench.dut.u_factor.column, bench.dut.u_factor.row, bench.dut.u_factor.work,
               load_row, bench.core_cycle - load_cycle);

endmodule
