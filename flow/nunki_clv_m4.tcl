# nunki_clv_m4: four multipliers; what is not set here is as for nunki_clv

# floorplan
set die_size {281.124 178.200}

# placement
set recip_width 30.0
set array_width 48.0

# clock tree: every SRAM buffer is fed ahead of a register leaf, and the feed's driver takes at least
# BUFx16f, since the SRAMs of bank 0 on feeds ahead of leaves of any kind came over the insertion
# limit (runs/, records 029 and 039)
set sram_clock_register_leaves 1
set sram_feed_buffer BUFx16f_ASAP7_75t_L
