set roots {scan_en test_mode}

# DESIGN
# The routed DEF at the slow corner, with the functional constraints and
# the case constants on the test ports lifted, so that slew and
# capacitance propagate down both trees as they do in shift.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TEST_NETS_DEF)
set ::clock_tree_built 1
read_sdc $::env(TEST_NETS_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $roots]

# PARASITICS
# Sign-off's slow SPEF of the same layout where one is given, else the
# kit's rules on the routed wires
if { [info exists ::env(TEST_NETS_SPEF)] && $::env(TEST_NETS_SPEF) ne "" } {
  set spef $::env(TEST_NETS_SPEF)
  if { [file mtime $spef] < [file mtime $::env(TEST_NETS_DEF)] } {
    utl::error FLW 990 "$spef is older than the layout $::env(TEST_NETS_DEF)."
  }
  set parasitics "read from $spef"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(TEST_NETS_RCX_RULES)
  set spef [file join $::env(TEST_NETS_DIR) txp_slow.spef]
  write_spef $spef
  set parasitics "extracted with [file tail $::env(TEST_NETS_RCX_RULES)]"
}
read_spef $spef
set_cmd_units -time ns -capacitance fF

# TREES
# The port net, then every net driven by a buffer or inverter that a net
# of the tree feeds, breadth first
proc tree_nets { port } {
  set found {}
  set queue [list [list [get_nets -of_objects [get_ports $port]] 0]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net level
    set name [get_full_name $net]
    if { [dict exists $found $name] } {
      continue
    }
    dict set found $name [list $net $level]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_lib_cells -of_objects [$pin instance]]
      if { ![get_property $cell is_buffer] && ![get_property $cell is_inverter] } {
        continue
      }
      foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $out]
        if { $next ne "" } {
          lappend queue [list $next [expr { $level + 1 }]]
        }
      }
    }
  }
  return $found
}

# The worst pin of a net against one limit: {pin value limit slack}
proc net_check { net kind } {
  set text [sta::redirect_string_begin
    report_check_types -net $net -$kind -verbose -digits 4
    sta::redirect_string_end]
  set label [string map {_ " "} $kind]
  set pattern [format {Pin (\S+)[^\n]*\n\s*%s\s+([-0-9.]+)\n\s*\S+\s+([-0-9.]+)\n-+\nSlack\s+([-0-9.]+)} $label]
  if { [regexp $pattern $text -> pin limit value slack] } {
    return [list $pin $value $limit $slack]
  }
  return {}
}

proc driver_name { net } {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return "[get_full_name [$pin instance]] ([get_name [get_lib_cells -of_objects [$pin instance]]])"
  }
  return port
}

# REPORT
file mkdir $::env(TEST_NETS_DIR)
set report [open [file join $::env(TEST_NETS_DIR) test_nets.txt] w]
set table [open [file join $::env(TEST_NETS_DIR) test_nets.csv] w]
proc say { text } {
  puts $text
  puts $::report $text
}
puts $table "tree,level,net,driver,fanout,fanout_limit,cap_ff,cap_limit_ff,cap_slack_ff,slew_ns,slew_limit_ns,slew_slack_ns,slew_pin"

say "Layout: $::env(TEST_NETS_DEF)"
say "Corner: slow ([file tail [lindex $::env(SLOW_LIB_FILES) 0]]), $::env(TEST_NETS_SDC) with scan_en and test_mode free"
say "Parasitics: $parasitics"
set failures {}
set summary {}
foreach root $roots {
  set nets [tree_nets $root]
  say ""
  say "Tree of $root: [dict size $nets] nets, worst slew slack first"
  say [format "%-5s %-12s %7s %13s %15s %8s  %-44s %s" level net fanout "cap (fF)" "slew (ns)" "slack" "driver" "worst slew pin"]
  set worst [dict create slew {} cap {} fanout {}]
  set rows {}
  dict for {name entry} $nets {
    lassign $entry net level
    set slew [net_check $net max_slew]
    set cap [net_check $net max_capacitance]
    set fanout [net_check $net max_fanout]
    if { [llength $slew] == 0 || [llength $cap] == 0 || [llength $fanout] == 0 } {
      lappend failures "$name has no slew, capacitance or fanout check"
      continue
    }
    lassign $slew slew_pin slew_value slew_limit slew_slack
    lassign $cap cap_pin cap_value cap_limit cap_slack
    lassign $fanout fanout_pin fanout_value fanout_limit fanout_slack
    set driver [driver_name $net]
    lappend rows [list $slew_slack [format "%-5d %-12s %3d/%-3d %6.1f/%-6.1f %6.3f/%-6.3f %+8.3f  %-44s %s" \
      $level $name [expr { int($fanout_value) }] [expr { int($fanout_limit) }] $cap_value $cap_limit \
      $slew_value $slew_limit $slew_slack $driver $slew_pin]]
    puts $table [join [list $root $level $name "\"$driver\"" [expr { int($fanout_value) }] [expr { int($fanout_limit) }] \
      $cap_value $cap_limit $cap_slack $slew_value $slew_limit $slew_slack $slew_pin] ,]
    foreach {kind entry slack} [list slew [list $slew_slack $slew_value $slew_limit $slew_pin] $slew_slack \
                                  cap [list $cap_slack $cap_value $cap_limit $name] $cap_slack \
                                  fanout [list $fanout_slack $fanout_value $fanout_limit $name] $fanout_slack] {
      if { [llength [dict get $worst $kind]] == 0 || $slack < [lindex [dict get $worst $kind] 0] } {
        dict set worst $kind $entry
      }
      if { $slack < 0 } {
        lappend failures "$root: $kind over its limit on $name"
      }
    }
  }
  foreach row [lsort -real -index 0 $rows] {
    say [lindex $row 1]
  }
  dict set summary $root [list [dict size $nets] $worst]
}

# SUMMARY
say ""
say [format "%-10s %5s  %-30s  %-30s  %s" tree nets "worst slew, ns (limit, slack)" "worst cap, fF (limit, slack)" "largest fanout (limit)"]
dict for {root entry} $summary {
  lassign $entry count worst
  lassign [dict get $worst slew] slew_slack slew slew_limit slew_pin
  lassign [dict get $worst cap] cap_slack cap cap_limit cap_net
  lassign [dict get $worst fanout] fanout_slack fanout fanout_limit fanout_net
  say [format "%-10s %5d  %-30s  %-30s  %s" $root $count \
    [format "%.3f (%.3f, %+.3f)" $slew $slew_limit $slew_slack] \
    [format "%.1f (%.1f, %+.1f)" $cap $cap_limit $cap_slack] \
    [format "%d (%d) on %s" [expr { int($fanout) }] [expr { int($fanout_limit) }] $fanout_net]]
}

# VERDICT
say ""
foreach failure $failures {
  say "FAIL $failure"
}
close $report
close $table
if { [llength $failures] > 0 } {
  utl::error FLW 991 "[llength $failures] test nets miss a limit or have no check."
}
puts "Every net of the scan_en and test_mode trees is within its slew, capacitance and fanout limits."
