source flow/settings.tcl
set timing_corners $late_corners
source flow/platform.tcl
set threads $::env(HOLD_THREADS)
set_thread_count $threads
set build $::env(BUILD_DIR)
set output $::env(HOLD_OUTPUT)
file mkdir $output

read_db $build/eco/eco.odb
set ::clock_tree_built 1
define_mode_scenes $modes
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $build/final/$top.spef
set block [ord::get_db_block]
set scenes [lmap scene [dict keys $timing_corners] { list func_$scene shift_$scene }]
set scenes [concat {*}$scenes]

# the stage that added each hold buffer, from the first stage database that holds it
set stage_of {}
foreach stage {cts route eco} {
  set stream [open $build/$stage/$stage.def]
  set text [read $stream]
  close $stream
  foreach {match name} [regexp -all -inline -line {^\s*-\s+((?:\S+/)?hold\d+)\s} $text] {
    if {![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
}
# buffers inside the kept modules carry the module's path (u_cdc.u_core_reset_sync/hold<n>)
set buffers [lsort -dictionary [lmap inst [$block getInsts] {
  if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue
  $inst getName
}]]
if {[llength $buffers] == 0} {
  error "no hold buffers in $build/eco/eco.odb"
}
foreach name $buffers {
  if {![dict exists $stage_of $name]} {
    error "hold buffer $name is in no stage database"
  }
}

proc pin_kind {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return port
  }
  set pin [get_pins $name]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[regexp {^(SDF|DFF|ASYNC|DHL|DLL)} [[$inst getMaster] getName]]} {
    return flop:[get_property $pin lib_pin_name]
  }
  return other
}

# path kind from the endpoint and the start of its worst hold path
proc path_kind {endpoint startpoint} {
  set end [pin_kind $endpoint]
  set start [pin_kind $startpoint]
  if {$end eq "port"} {
    return output_port
  }
  if {$end eq "sram"} {
    return sram_input
  }
  if {$start eq "port"} {
    if {[regexp {rst} $startpoint]} {
      return reset
    }
    return input_port
  }
  if {$end eq "flop:SI"} {
    return scan_hop
  }
  if {$end eq "flop:D"} {
    if {$start eq "sram"} {
      return sram_output
    }
    return register
  }
  return other:$end
}

proc worst_path {args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  return [lindex $paths 0]
}

# each buffer's worst hold path, with the routed wires
set endpoints {}
set stream [open $output/buffers.tsv w]
puts $stream "buffer\tmaster\tstage\tendpoint\tstartpoint\tkind\tslack"
foreach name $buffers {
  set path [worst_path -through [get_pins $name/Y] -scenes $scenes]
  if {$path eq ""} {
    error "no hold path through $name"
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  if {![dict exists $endpoints $endpoint]} {
    dict set endpoints $endpoint [path_kind $endpoint $startpoint]
  }
  set master [[[$block findInst $name] getMaster] getName]
  puts $stream [join [list $name $master [dict get $stage_of $name] $endpoint $startpoint \
    [dict get $endpoints $endpoint] [format %.2f [get_property $path slack]]] \t]
}
close $stream
puts "hold buffers: [llength $buffers], their endpoints: [dict size $endpoints]"

# every endpoint within reach of a repair as well, so that the drift is seen where no buffer stands
foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max 30 -scenes $scenes] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![dict exists $endpoints $endpoint]} {
    dict set endpoints $endpoint [path_kind $endpoint [get_full_name [get_property $path startpoint]]]
  }
}
puts "endpoints measured: [dict size $endpoints]"

proc endpoint_slacks {endpoints scenes} {
  set slacks {}
  foreach scene $scenes {
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
        -slack_max 200 -scenes $scene] {
      dict set found [get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]
    }
    dict for {endpoint kind} $endpoints {
      dict set slacks $endpoint $scene [expr {[dict exists $found $endpoint] ? [dict get $found $endpoint] : "over"}]
    }
  }
  return $slacks
}

# hold slack with the routed wires, with the placement's estimate, with the global routes' estimate,
# and with the placement's estimate after the hold buffers are taken out
set extracted [endpoint_slacks $endpoints $scenes]
estimate_parasitics -placement
set placed [endpoint_slacks $endpoints $scenes]
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
set routed [endpoint_slacks $endpoints $scenes]
remove_buffers {*}$buffers
estimate_parasitics -placement
set removed [endpoint_slacks $endpoints $scenes]

set stream [open $output/endpoints.tsv w]
puts $stream [join [concat endpoint kind {*}[lmap scene $scenes { list extracted_$scene placed_$scene global_$scene without_$scene }]] \t]
dict for {endpoint kind} $endpoints {
  set row [list $endpoint $kind]
  foreach scene $scenes {
    foreach table [list $extracted $placed $routed $removed] {
      lappend row [dict get $table $endpoint $scene]
    }
  }
  puts $stream [join $row \t]
}
close $stream
puts "hold buffers measured"
