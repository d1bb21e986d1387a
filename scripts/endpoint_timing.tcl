# runs in openroad at SS: TIMING_DEF, TIMING_SPEF, SDC_FILE and REPORT_DIR; writes the setup slack of every
# failing endpoint and the worst path to each of the PATH_COUNT worst endpoints
source flow/settings.tcl
source flow/platform.tcl

read_def $::env(TIMING_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# the flat names hold a literal '/', so the parasitics are read with another divider
set_hierarchy_separator |
read_spef $::env(TIMING_SPEF)
set_hierarchy_separator /

set out $::env(REPORT_DIR)
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 3000}]

# totals
report_worst_slack -max > $out/summary.rpt
report_tns -max >> $out/summary.rpt
report_worst_slack -min >> $out/summary.rpt

# every endpoint within 50 ps of failing, one line each
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 50 -format end > $out/endpoints.rpt

# the worst paths, with every pin and net
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -slack_max 0 \
  -fields {input_pins} -format full_clock_expanded > $out/paths.rpt
