source [file join [file dirname [info script]] .. eco eco_route_common.tcl]

# DESIGN
set spare_dir $::env(SPARE_DIR)
set started [clock seconds]
eco::load_design [file join $spare_dir 1_placed.odb]
set block [ord::get_db_block]

proc elapsed { step } {
  global started
  puts [format "TIME %-28s %4d s" $step [expr { [clock seconds] - $started }]]
}

# TIE NETS
# Only the new tie nets are routed, on Metal2 to Metal4, so that a later fix
# can cut a spare's input from its tie without touching Metal1's wiring,
# Via4 or Metal5. Each is touched inside an incremental session of the
# global router, which routes it at the session's end. Every other wire
# stays, though the detailed router may shift a neighbour to make way.
set tie_nets [lmap net [$block getNets] { expr { [string match spare_*_low_* [$net getName]] ? $net : [continue] } }]
if { [llength $tie_nets] == 0 } {
  utl::error FLW 1111 "The placed database holds no tie net of a spare."
}
set_net_routing -layers $::env(SPARE_LAYERS) [get_nets spare_*_low_*]
global_route -start_incremental
foreach net $tie_nets {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
puts "Tie nets routed: [llength $tie_nets]"
elapsed "global route"

detailed_route -output_drc [file join $spare_dir final.drc.rpt] -verbose 1
elapsed "detailed route"

# ANTENNAS
# Nothing repairs them here: a tie net joins one output and a few gates of
# its own cluster, so a violation is a fault of the stage.
set antennas [check_antennas -report_file [file join $spare_dir antennas.rpt]]
puts "Antenna violations: $antennas"
if { $antennas > 0 } {
  utl::error FLW 1112 "The routed layout has $antennas antenna violations."
}

# FILL
# The gaps that the spares left in the rows take fillers again.
set fillers_before [llength [lmap inst [$block getInsts] { expr { [eco::is_filler $inst] ? $inst : [continue] } }]]
filler_placement -prefix REFILL_ $::env(FILL_CELLS)
set fillers_after [llength [lmap inst [$block getInsts] { expr { [eco::is_filler $inst] ? $inst : [continue] } }]]
puts "Fillers added in the gaps: [expr { $fillers_after - $fillers_before }]"
global_connect
check_placement

# TIMING AGAINST RELEASE 1.2
# An endpoint fails where its slack lies below both its release 1.2 slack
# and the ECO's repair margin (setup 0.5 ns, hold 0.05 ns), by more than 5 ps.
eco::extract [file join $spare_dir final.spef]
eco::report_timing "with spares"
set start_slacks {}
set file [open [file join $spare_dir start_slacks.txt]]
foreach line [split [read $file] "\n"] {
  if { $line ne "" } {
    dict set start_slacks [lrange $line 0 2] [lindex $line 3]
  }
}
close $file
set below {}
set worse {}
dict for {key slack} [eco::endpoint_slacks] {
  lassign $key check scene endpoint
  set margin [expr { $check eq "max" ? 0.5 : 0.05 }]
  set start [expr { [dict exists $start_slacks $key] ? [dict get $start_slacks $key] : ($check eq "max" ? 1.0 : 0.3) }]
  if { $slack < $start - 0.005 } {
    lappend worse [list [expr { $slack - $start }] $slack $start $check $scene $endpoint]
  }
  if { $slack < min($start, $margin) - 0.005 } {
    lappend below [list $slack $start $check $scene $endpoint]
  }
}
puts "Endpoints more than 5 ps below their release 1.2 slack: [llength $worse]"
foreach entry [lrange [lsort -real -index 0 $worse] 0 9] {
  lassign $entry loss slack start check scene endpoint
  puts [format "  %-4s %-10s %+.3f (release 1.2 %+.3f) %s" [expr { $check eq "max" ? "setup" : "hold" }] $scene $slack $start $endpoint]
}
puts "Endpoints below their release 1.2 slack and the margin: [llength $below]"
foreach entry [lrange [lsort -real -index 0 $below] 0 19] {
  lassign $entry slack start check scene endpoint
  puts [format "  %-4s %-10s %+.3f (release 1.2 %+.3f) %s" [expr { $check eq "max" ? "setup" : "hold" }] $scene $slack $start $endpoint]
}
if { [llength $below] > 0 } {
  utl::error FLW 1113 "[llength $below] endpoints fell below their release 1.2 slack and the margin."
}
elapsed "timing"

# VIEWS
# The database keeps the routing obstructions; the DEF, as the flow's final
# DEF, leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} } {
      lappend physical_only [$master getName]
    }
  }
}
write_db [file join $spare_dir final.odb]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def [file join $spare_dir final.def]
write_verilog -remove_cells $physical_only [file join $spare_dir final.v]
elapsed "views"
