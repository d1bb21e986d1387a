# nunki_clv_m4_1ghz: the derivative's outline, macros, pins and grid, laid out for a 1.000 ns core clock;
# what is not set here is as for nunki_clv_m4
source flow/nunki_clv_m4.tcl

# scan: the units whose paths fail at 1.000 ns on the derivative's layout take LVT, registers
# included, and repair may take SLVT where LVT does not close (runs/, record 029)
set vt_fast_units {
  u_factor.*
  u_mularray.*
  u_engine.g_lane*.u_lane.u_sum.*
  u_engine.g_lane*.u_lane.u_combine.*
  u_engine.g_accumulate*.u_accumulate.*
  u_assembler.u_mul.*
  u_assembler.u_add.*
}

# clock tree: every SRAM buffer is fed ahead of a register leaf, and the feed's driver takes at least
# BUFx16f, since the SRAMs of bank 0 on a BUFx6f feed came 50 ps after the mean register and over the
# insertion limit (runs/, record 029)
set sram_clock_register_leaves 1
set sram_feed_buffer BUFx16f_ASAP7_75t_L
