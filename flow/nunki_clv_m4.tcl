# nunki_clv_m4: four multipliers; what is not set here is as for nunki_clv

# floorplan
set die_size {281.124 178.200}

# placement
set recip_width 30.0
set array_width 48.0
