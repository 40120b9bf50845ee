# TIMING AT THE SLOW CORNER
global_connect
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/3_placed_setup_slow.rpt
report_checks -path_delay min -corner slow -group_path_count 5 \
  > $::env(REPORTS_DIR)/3_placed_hold_slow.rpt

# Worst and total negative slack of each path group, one path an endpoint
proc txp_group_slacks { delay } {
  sta::redirect_string_begin
  report_checks -path_delay $delay -corner slow -format end -group_path_count 1000000 \
    -endpoint_path_count 1
  set report [sta::redirect_string_end]
  set slacks {}
  foreach line [split $report "\n"] {
    if { [regexp {group (.+)$} $line -> group] } {
      set group [string map {" " _} [string trim $group]]
      dict set slacks $group [list "" 0.0]
    } elseif { [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack] } {
      lassign [dict get $slacks $group] worst total
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
      if { $slack < 0 } {
        set total [expr { $total + $slack }]
      }
      dict set slacks $group [list $worst $total]
    }
  }
  return $slacks
}
set setup [txp_group_slacks max]
set hold [txp_group_slacks min]
puts [format "%-16s %9s %9s %9s %9s" group setup_wns setup_tns hold_wns hold_tns]
foreach group [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  set row [list $group]
  foreach slacks [list $setup $hold] {
    if { [dict exists $slacks $group] } {
      lassign [dict get $slacks $group] worst total
      lappend row $worst [format %.2f $total]
    } else {
      lappend row - -
    }
  }
  puts [format "%-16s %9s %9s %9s %9s" {*}$row]
}

# PLACED VIEWS
# The DEF feeds the early sign-off run and the picture, the netlist the
# equivalence check.
write_def $::env(WORK_HOME)/placed.def
write_verilog $::env(WORK_HOME)/placed.v
