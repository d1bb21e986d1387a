source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
set timing_corners [list $corner $corner]
source flow/platform.tcl
set views $::env(VIEWS_DIR)

# one corner a session: with several loaded, the fast model takes the slow clock-to-output
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
define_mode_scenes {func}
read_spef $views/${top}_$corner.spef

# the model counts an input's driving cell into its arcs, the clock port's into every one, so the
# block's functional constraints go in without set_driving_cell and the top adds its own drivers
set stream [open $::env(SDC_FILE)]
set constraints [read $stream]
close $stream
set model_sdc $views/work/func_model_$corner.sdc
set stream [open $model_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp [split $constraints \n] {^\s*set_driving_cell\s}] \n]
close $stream
read_sdc -mode func $model_sdc

set raw_model $views/work/${top}_${corner}_raw.lib
write_timing_model -scene func_$corner -library_name ${top}_$corner -cell_name $top $raw_model

# the writer labels every model with the typical corner's conditions, so a top that picks libraries
# by voltage would take it for another corner: the corner's own, from its first cell library, go in
set stream [open [lindex [dict get $library_files $corner] 0] rb]
set cells [zlib gunzip [read $stream]]
close $stream
set conditions {}
foreach name {nom_process nom_temperature nom_voltage} {
  if {![regexp "\\m$name\\s*:\\s*(\[-0-9.\]+)" $cells -> value]} {
    error "no $name in the $corner cell library"
  }
  dict set conditions $name $value
}
set stream [open $raw_model]
set model [read $stream]
close $stream
set count 0
dict for {name value} $conditions {
  incr count [regsub -line "^(\\s*$name\\s*:\\s*)\[-0-9.\]+;" $model "\\1$value;" model]
}
incr count [regsub -line {^(\s*voltage_map\("VDD",\s*)[-0-9.]+\);} $model "\\1[dict get $conditions nom_voltage]);" model]
incr count [regsub -line {^(\s*comment\s*:\s*)"";} $model "\\1\"func mode at $corner, routed, with its parasitics; delay arcs without the block's derates\";" model]
if {$count != 5} {
  error "the model's header has changed: $count of 5 lines replaced"
}
set stream [open $views/${top}_$corner.lib w]
puts -nonewline $stream $model
close $stream
