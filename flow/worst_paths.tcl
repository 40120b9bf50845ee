set mode $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
set path_count 5

# DESIGN
# One mode at one corner in each session, as sign-off times them
set libs $::env([string toupper $corner]_LIB_FILES)
foreach lib $libs {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(WORST_DEF)

# PARASITICS
# Sign-off's SPEF of this corner where its folder is given, else one
# extraction with the kit's rules, shared by every session of the report
set library_corner [regsub {^sg13g2_stdcell_(.*)\.lib$} [file tail [lindex $libs 0]] {\1}]
if { $::env(WORST_SPEF_DIR) ne "" } {
  set spef [file join $::env(WORST_SPEF_DIR) $library_corner.spef]
  set parasitics "read from $spef"
} else {
  set spef [file join $::env(WORST_DIR) txp_extracted.spef]
  set parasitics "extracted with [file tail $::env(WORST_RCX_RULES)], the same at every corner"
  if { ![file exists $spef] || [file mtime $spef] < [file mtime $::env(WORST_DEF)] } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(WORST_RCX_RULES)
    write_spef $spef
  }
}
if { ![file exists $spef] || [file mtime $spef] < [file mtime $::env(WORST_DEF)] } {
  utl::error FLW 992 "$spef is missing or older than the layout $::env(WORST_DEF)."
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(WORST_[string toupper $mode]_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF

# REGISTER CLOCK PINS
# Macros and clock gates are left out of the latencies, but an SRAM clock
# pin still serves as the launch pin of a path from its outputs.
set launch_pins {}
set register_pins {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [$pin instance]
    dict lappend launch_pins [get_full_name $instance] $pin
    set cell [get_cells -of_objects $pin]
    if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match sg13g2_*lgcp* [get_property $cell ref_name]] } {
      continue
    }
    dict lappend register_pins [get_name $clock] $pin
  }
}

# PATHS
# Delays of a path: cell delays at instance outputs (clock to output of the
# launching register included), wire delays at instance inputs and output
# ports, and the capture against the launch clock latency.
proc path_row { end side } {
  set start [get_property $end startpoint]
  set points [get_property $end points]
  set launch ""
  set previous ""
  if { ![get_property $start is_port] } {
    set instance [get_full_name [$start instance]]
    set clock_pins [dict get $::launch_pins $instance]
    set clock_pin [lindex $clock_pins 0]
    foreach pin $clock_pins {
      if { [string index [get_name $pin] 0] eq [string index [get_name $start] 0] } {
        set clock_pin $pin
      }
    }
    set launch [get_property $clock_pin arrival_${side}_rise]
    set previous $launch
  }
  set depth 0
  set cell 0.0
  set wire 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous ne "" } {
      set delay [expr { $arrival - $previous }]
      if { ![get_property $pin is_port] && [get_property $pin direction] eq "output" } {
        set cell [expr { $cell + $delay }]
        if { $pin ne $start } {
          incr depth
        }
      } else {
        set wire [expr { $wire + $delay }]
      }
    }
    set previous $arrival
  }
  set capture [expr { [$end target_clk_delay] * 1e9 }]
  set ending [get_property $end endpoint]
  if { $launch eq "" || [get_property $ending is_port] } {
    set timing [format "%7s %7s %7s" - - -]
  } else {
    set timing [format "%7.3f %7.3f %+7.3f" $launch $capture [expr { $capture - $launch }]]
  }
  return [format "%+7.3f %5d %7.3f %7.3f %s %6.3f  %s -> %s" [get_property $end slack] $depth $cell $wire $timing \
    [expr { abs([$end check_crpr]) * 1e9 }] [get_full_name $start] [get_full_name $ending]]
}

proc worst_paths { side groups } {
  set ends {}
  foreach group $groups {
    lappend ends {*}[find_timing_paths -path_delay $side -group_path_count $::path_count -path_group $group -sort_by_slack]
  }
  set rows [lmap end $ends { list [get_property $end slack] [path_row $end $side] }]
  return [lmap row [lrange [lsort -real -index 0 $rows] 0 [expr { $::path_count - 1 }]] { lindex $row 1 }]
}

# REPORT
set report [open [file join $::env(WORST_DIR) ${mode}_$corner.txt] w]
proc say { text } {
  puts $text
  puts $::report $text
}
set heading [format "%7s %5s %7s %7s %7s %7s %7s %6s  %s" slack depth cell wire launch capture skew crpr "startpoint -> endpoint"]
say ""
say "MODE $mode, CORNER $corner ($library_corner)"
say "Parasitics: $parasitics"
if { $mode eq "func" && $corner eq "slow" } {
  say "Cell delays count the launching register's clock to output, skew is the capture less the launch"
  say "clock latency, and crpr is the clock pessimism given back."
}
if { $mode eq "func" && $corner eq "slow" } {
  foreach clock {pix_clk me_clk} {
    say ""
    say "Worst setup paths of $clock, ns"
    say $heading
    foreach row [worst_paths max $clock] {
      say $row
    }
  }
}
if { $corner eq "fast" } {
  say ""
  say "Worst hold paths, ns"
  say $heading
  foreach row [worst_paths min {pix_clk me_clk}] {
    say $row
  }
}

# CLOCK LATENCY
# Early and late arrival of the rising edge at every register clock pin,
# and the spread of each over the registers
say ""
say "Clock latency at register clock pins, ns"
say [format "%-8s %9s %9s %9s %11s %11s" clock registers earliest latest "early skew" "late skew"]
dict for {clock pins} $register_pins {
  set early [lmap pin $pins { get_property $pin arrival_min_rise }]
  set late [lmap pin $pins { get_property $pin arrival_max_rise }]
  set early_min [tcl::mathfunc::min {*}$early]
  set late_max [tcl::mathfunc::max {*}$late]
  say [format "%-8s %9d %9.3f %9.3f %11.3f %11.3f" $clock [llength $pins] $early_min $late_max \
    [expr { [tcl::mathfunc::max {*}$early] - $early_min }] [expr { $late_max - [tcl::mathfunc::min {*}$late] }]]
}
close $report
