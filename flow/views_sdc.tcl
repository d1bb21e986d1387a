source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
set timing_corners [list $corner $corner]
source flow/platform.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set sdc_file $views/${top}_${mode}_$corner.sdc

read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
define_mode_scenes [list $mode]

# One corner a session, on the parasitics that sign-off extracted at that corner: with several
# corners loaded, at_mean_arrival takes the register nearest all their means at once, and on the
# flow's own extraction the mean at TT lies 2.3 ps from sign-off's. The port budgets count from the
# routed tree's mean clock arrival, so the parasitics come first.
read_spef $::env(VIEWS_SDC_SPEF)
read_sdc -mode $mode $::env(SDC_FILE)

# the constraints as timed, each object on its own line; the session holds this mode alone
set raw_file $views/work/${mode}_${corner}_raw.sdc
file mkdir [file dirname $raw_file]
write_sdc -digits 4 $raw_file
set stream [open $raw_file]
set raw [read $stream]
close $stream

# reference pins and their clock arrivals at this corner, for the header
set header [list "$top, mode $mode, corner $corner, in ps and fF." \
  "Written by flow/views_sdc.tcl from $::env(SDC_FILE) on the routed database $::env(VIEWS_DB)." \
  "It sources nothing, and differs from those constraints as follows." \
  "" \
  "Port delays count from one named register clock pin (-reference_pin) where the block's" \
  "constraints call at_mean_arrival, which picks the register nearest the mean clock arrival. The" \
  "file was written with the $corner corner alone, on the parasitics that sign-off extracted there," \
  "so each pin below is one nearest its clock's mean at $corner, as sign-off picks it. Where two" \
  "registers stand equally near, the pin can differ from sign-off's by a fraction of a picosecond." \
  "The file serves $corner only: the tree's insertion delay differs by about 110 ps between SS and" \
  "FF, and each corner has a file and pins of its own. Arrivals at $corner, early:late, and the" \
  "mean over the clock's registers:"]
set references {}
foreach {-> clock pin} [regexp -all -line -inline {\-clock \[get_clocks \{([^\}]+)\}\] .*\-reference_pin \[get_pins \{([^\}]+)\}\]} $raw] {
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    error "$clock has more than one reference pin"
  }
  dict set references $clock $pin
}
dict for {clock pin} $references {
  lappend header "  $clock at $pin"
  with_output_to_variable text {report_arrival -scene ${mode}_$corner -digits 1 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at $pin: $text"
  }
  set mean [mean_clock_arrival $clock ${mode}_$corner]
  lappend header [format "    %s  %s:%s, mean %.1f" $corner $early $late $mean]
}
lappend header "" \
  "set_driving_cell names no library, so that it binds at every corner." \
  "Each constraint lists its objects one by one. The exceptions are those of the block's" \
  "constraints, whose comments give their reasons."

# the writer's list of the corner's libraries goes
set lines {}
foreach line $header {
  lappend lines [string trimright "# $line"]
}
foreach line [split [string trimright $raw] \n] {
  if {[regexp {^# libraries:} $line]} {
    continue
  }
  regsub { -library \S+} $line {} line
  lappend lines $line
}
set stream [open $sdc_file w]
puts $stream [join $lines \n]
close $stream

# the written file must stand alone
if {[regexp -line {^\s*source\s} [join $lines \n]]} {
  error "$sdc_file sources a file"
}
