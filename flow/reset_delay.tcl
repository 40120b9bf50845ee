# Delay t_R of the asynchronous clears from the reset pins to the link's
# ready and valid ports at the slow corner (specification, section Resets;
# integration notes, section Clocks, resets and test).
#
# A reset pin's fall clears vec_in_ready through the me_clk reset synchronizer
# of each pin, and vec_out_valid through that of me_rst_n, with no clock edge
# on the way. The session times the fall at the pin to the fall at the port
# through the registers' clear arcs, which the timer skips unless told, and
# counts the me_clk edges after a fall at which a word can still be taken: an
# edge t_R plus the port's output budget or more after the fall takes none.
# The report fails if a path is missing, if it passes no register's clear,
# or if more edges than RESET_DELAY_EDGES can take a word.

set budget $::env(RESET_DELAY_BUDGET)
set edges_allowed $::env(RESET_DELAY_EDGES)
set pairs {
  pix_rst_n vec_in_ready
  me_rst_n  vec_in_ready
  me_rst_n  vec_out_valid
}

# DESIGN
set libs $::env(SLOW_LIB_FILES)
foreach lib $libs {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESET_DELAY_DEF)

# PARASITICS
# Sign-off's SPEF of the slow corner where its folder is given, else one
# extraction with the kit's rules
set library_corner [regsub {^sg13g2_stdcell_(.*)\.lib$} [file tail [lindex $libs 0]] {\1}]
if { $::env(RESET_DELAY_SPEF_DIR) ne "" } {
  set spef [file join $::env(RESET_DELAY_SPEF_DIR) $library_corner.spef]
  set parasitics "read from $spef"
} else {
  set spef [file join $::env(RESET_DELAY_DIR) txp_extracted.spef]
  set parasitics "extracted with [file tail $::env(RESET_DELAY_RCX_RULES)]"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RESET_DELAY_RCX_RULES)
  write_spef $spef
}
if { ![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESET_DELAY_DEF)] } {
  utl::error FLW 990 "$spef is missing or older than the layout $::env(RESET_DELAY_DEF)."
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(RESET_DELAY_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF
set sta_preset_clear_arcs_enabled 1
set period [get_property [get_clocks me_clk] period]

# PATHS
# The delay is the arrival at the port less that at the pin, so the pin's
# own arrival and the path's required time play no part.
set report [open [file join $::env(RESET_DELAY_DIR) reset_delay.txt] w]
proc say { text } {
  puts $text
  puts $::report $text
}
say "Reset pin to port delay t_R at $library_corner, mode func"
say "Layout: $::env(RESET_DELAY_DEF)"
say "Parasitics: $parasitics"
say ""
say [format "%-10s %-14s %8s  %s" pin port "t_R, ns" "register cleared at the port"]
set failed 0
set worst 0.0
foreach {pin port} $pairs {
  set ends [find_timing_paths -fall_from [get_ports $pin] -fall_to [get_ports $port] \
    -path_delay max -unconstrained -group_path_count 1]
  if { [llength $ends] != 1 } {
    say [format "%-10s %-14s %8s  no path" $pin $port -]
    set failed 1
    continue
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set first [lindex $points 0]
  set last [lindex $points end]
  if { [get_full_name [get_property $first pin]] ne $pin || [get_full_name [get_property $last pin]] ne $port } {
    say [format "%-10s %-14s %8s  path runs from %s to %s" $pin $port - \
      [get_full_name [get_property $first pin]] [get_full_name [get_property $last pin]]]
    set failed 1
    continue
  }
  # The last register clear on the path is the one that drives the port.
  set cleared ""
  foreach point $points {
    set point_pin [get_property $point pin]
    if { ![get_property $point_pin is_port] && [get_property $point_pin lib_pin_name] eq "RESET_B" } {
      set cleared [get_full_name [$point_pin instance]]
    }
  }
  if { $cleared eq "" } {
    say [format "%-10s %-14s %8s  passes no register's clear" $pin $port -]
    set failed 1
    continue
  }
  set delay [expr { [get_property $last arrival] - [get_property $first arrival] }]
  set worst [expr { max($worst, $delay) }]
  say [format "%-10s %-14s %8.3f  %s" $pin $port $delay $cleared]
  report_checks -fall_from [get_ports $pin] -fall_to [get_ports $port] -path_delay max -unconstrained \
    -format full -fields {slew cap fanout}
}

# EDGES
# The first me_clk edge after a fall may come at once; the k-th can still
# take a word if (k - 1) periods lie under t_R plus the output budget.
if { !$failed } {
  set edges [expr { int(ceil(($worst + $budget) / $period)) }]
  say ""
  say [format "Largest t_R %.3f ns; with the output budget of %.1f ns and the me_clk period of %.1f ns," \
    $worst $budget $period]
  say "$edges me_clk edge(s) after a reset pin falls can still take a word (at most $edges_allowed)."
  if { $edges > $edges_allowed } {
    set failed 1
  }
}
close $report
if { $failed } {
  utl::error FLW 991 "Reset pin delays: a path is missing or too long; see [file join $::env(RESET_DELAY_DIR) reset_delay.txt]."
}
