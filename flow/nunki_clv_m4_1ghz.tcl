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

# hold repair sized to need (runs/, record 034). Paths between registers and scan hops take a margin
# from the drift of hold slack between the stage's parasitics and the extracted ones, 2 ps at the
# fifth percentile from the placement estimate and 5 ps from global routes; the ECO stage repairs
# those under 6 ps on the extracted wires to 9 ps, since sign-off reads the long scan hops up to 7 ps
# worse than the flow. Ports keep 10 ps, and SRAM inputs 20 ps in the flow, since sign-off reads them
# up to 11 ps worse than the flow's extraction and the plan asks 10 ps there.
set hold_margins {cts 2 route 6 eco 9}
set hold_boundary_margin 10
set hold_sram_margin 20
set hold_repair_margin -0.01
set eco_hold_target 6
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# clock tree: the scan chains are stitched again along the clock leaves once the tree stands, so that
# a shift hop seldom crosses leaves and needs no hold buffer for their skew
set scan_restitch 1

# recovery after the clock tree's repair: buffers that repair no longer needs go, gates take smaller
# drives and slower thresholds, and registers go back to RVT, each change kept only while its paths
# hold 20 ps of setup on global routes; the later repairs may raise a cell's leakage at most twofold,
# or they would take the slower thresholds back
set recover_setup_floor 20
set repair_leakage_limit 2

# ECO stage: cells in LVT and SLVT take RVT where every path through them keeps 20 ps of setup on the
# extracted wires, which need no new routes; the flow reads the worst paths 6 to 7 ps worse than sign-off
set routed_recover_floor 20
set routed_recover_guard 5
set routed_recover_batch 500
set routed_recover_smallest 30

# ECO stage: setup repaired on the extracted wires to 16 ps, since sign-off read the grade's worst path
# (link_tvalid to u_loader.closed) 6 to 7 ps better than the flow and the plan keeps 20 ps there
set eco_setup_margin 16
