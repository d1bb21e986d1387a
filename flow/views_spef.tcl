source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
source flow/platform.tcl
set views $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)
source $platform/setRC.tcl

# the kit has one set of extraction rules and no RC corners, so SS, TT and FF share one extraction,
# as at sign-off, and differ only in the cell libraries that they are timed with
extract_parasitics -ext_model_file $extraction_rules
foreach corner {SS TT FF} {
  write_spef $views/${top}_$corner.spef
}
