set port_limit 0.300                        ;# ns from the mean arrival
set clocks {pix_clk me_clk}
set corners {slow fast}

# DESIGN
# The routed DEF with the kit's views and both corners' libraries, and
# parasitics extracted from its wires
define_corners {*}$corners
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
source [file join [file dirname [info script]] extraction.tcl]
txp::set_signoff_cuts
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CLOCK_RCX_RULES)
set spef [file join $::env(CLOCK_REPORT_DIR) txp.spef]
write_spef $spef
read_spef $spef

# ARRIVALS
# Early and late arrival of the rising clock edge at a pin, and its clock
proc arrival { pin corner } {
  set text [sta::redirect_string_begin; report_arrival -scene $corner -digits 6 $pin; sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if { [regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late] } {
      return [list $clock $early $late]
    }
  }
  return {}
}

proc middle { times } {
  return [expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 }]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc instance_names { pins } {
  return [lsort -unique [lmap pin $pins { get_full_name [$pin instance] }]]
}

# REGISTERS ON PORT PATHS
# The registers that take an input port's data, and those that drive an
# output port. Clocks and resets are left out, and in func the test ports too,
# since scan_en and test_mode are held there.
proc port_registers { mode } {
  set skipped {pix_clk me_clk pix_rst_n me_rst_n}
  if { $mode eq "func" } {
    lappend skipped scan_en test_mode scan_in* scan_out*
  }
  set registers {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set keep 1
    foreach pattern $skipped {
      if { [string match $pattern $name] } {
        set keep 0
      }
    }
    if { !$keep } {
      continue
    }
    if { [get_property $port direction] eq "input" } {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if { [get_property $pin is_port] } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { ![string match sg13g2_sdf* [get_property $cell ref_name]] } {
        continue
      }
      dict set registers [get_full_name $cell] $name
    }
  }
  return $registers
}

# REPORT
set report [open [file join $::env(CLOCK_REPORT_DIR) clock_report.txt] w]
proc say { text } {
  puts $text
  puts $::report $text
}
set failures {}

set ::clock_tree_built 1
foreach mode {func shift} {
  if { $mode eq "func" } {
    read_sdc $::env(TXP_FUNC_SDC)
  } else {
    read_sdc -mode shift $::env(TXP_SHIFT_SDC)
  }
  set_propagated_clock [all_clocks]
  set ports [port_registers $mode]

  # Clock pins of the edge-triggered registers, macros and clock gates aside
  set register_pins {}
  foreach clock $clocks {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if { [get_property $cell is_macro] || [string match sg13g2_*lgcp* [get_property $cell ref_name]] } {
        continue
      }
      lappend register_pins $pin
    }
  }
  set macro_pins [get_pins -quiet -hierarchical {*/A_CLK */B_CLK}]

  foreach corner $corners {
    say ""
    say "Mode $mode, corner $corner"
    set arrivals {}
    set instance_arrival {}
    foreach pin $register_pins {
      set found [arrival $pin $corner]
      if { [llength $found] == 0 } {
        continue
      }
      lassign $found clock early late
      dict lappend arrivals $clock [list $early $late]
      dict set instance_arrival [get_full_name [$pin instance]] [list $clock [middle [list $early $late]]]
    }

    # Insertion delay and skew of every register, per clock
    say [format "%-8s %9s %9s %9s %9s %9s" clock registers earliest latest mean skew]
    set means {}
    dict for {clock times} $arrivals {
      set middles [lmap time $times { middle $time }]
      set earliest [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]]
      set latest [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]]
      dict set means $clock [mean $middles]
      say [format "%-8s %9d %9.3f %9.3f %9.3f %9.3f" $clock [llength $times] $earliest $latest \
        [mean $middles] [expr { [tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles] }]]
    }

    # Port registers against the mean of their clock
    set offsets {}
    dict for {name port} $ports {
      if { ![dict exists $instance_arrival $name] } {
        continue
      }
      lassign [dict get $instance_arrival $name] clock time
      set offset [expr { $time - [dict get $means $clock] }]
      dict lappend offsets $clock [list $offset $name $port]
      if { abs($offset) > $port_limit } {
        lappend failures [format "%s %s: port register %s (%s) is %+.3f ns from the mean of %s" \
          $mode $corner $name $port $offset $clock]
      }
    }
    say [format "%-8s %9s %9s %9s  %s" clock "port regs" earliest latest "farthest from the mean"]
    dict for {clock entries} $offsets {
      set sorted [lsort -real -index 0 $entries]
      set first [lindex $sorted 0]
      set last [lindex $sorted end]
      set far [expr { abs([lindex $first 0]) > abs([lindex $last 0]) ? $first : $last }]
      say [format "%-8s %9d %+9.3f %+9.3f  %s (%s)" $clock [llength $entries] \
        [lindex $first 0] [lindex $last 0] [lindex $far 1] [lindex $far 2]]
    }

    # SRAM clock pins against the clock mean and their own capture registers
    say [format "%-56s %9s %9s %9s" "SRAM clock pin" insertion "vs mean" "vs regs"]
    foreach pin $macro_pins {
      set found [arrival $pin $corner]
      if { [llength $found] == 0 } {
        say [format "%-56s %9s" [get_full_name $pin] "no clock"]
        continue
      }
      lassign $found clock early late
      set time [middle [list $early $late]]
      set port [string index [get_name $pin] 0]
      set instance [$pin instance]
      set captures {}
      foreach out [get_pins -of_objects $instance -filter "direction == output"] {
        if { ![string match ${port}_DOUT* [get_name $out]] } {
          continue
        }
        foreach end [get_fanout -from $out -endpoints_only -flat] {
          set name [get_full_name [$end instance]]
          if { [dict exists $instance_arrival $name] } {
            lappend captures [lindex [dict get $instance_arrival $name] 1]
          }
        }
      }
      set against -
      if { [llength $captures] > 0 } {
        set against [format %+.3f [expr { $time - [mean $captures] }]]
      }
      say [format "%-56s %9.3f %+9.3f %9s" [get_full_name $pin] $late \
        [expr { $time - [dict get $means $clock] }] $against]
    }
  }
}

# VERDICT
say ""
foreach failure $failures {
  say "FAIL $failure"
}
close $report
if { [llength $failures] > 0 } {
  utl::error FLW 980 "[llength $failures] port register arrivals lie over [expr { $port_limit * 1000 }] ps from the mean."
}
puts "Every port register lies within [expr { $port_limit * 1000 }] ps of the mean arrival at every corner and mode."
