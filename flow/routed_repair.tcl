# SLEW AND CAPACITANCE ON THE ROUTED WIRES
# A net whose pins lie on both sides of an SRAM row goes round the row
# through the crossing gap, and can be millimetres longer than its estimate.
# Slew and capacitance are repaired once more on the extracted wires, with
# the test inputs free as in the global-route repair, then setup and hold,
# and only the nets that the repairs touch are routed again.
# Extraction as sign-off reads it, each scene from its own scaled copy
source [file join [file dirname [info script]] extraction.tcl]
proc txp_extract { name scenes args } {
  txp::extract_as_signoff [file join $::env(RESULTS_DIR) $name.spef] $scenes {*}$args
}

# The detailed route can leave a few shorts where wires crowd round an SRAM
# row's end; their nets are routed again in the first round below, so the
# first extraction keeps its result despite them.
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
txp_extract 5_2_route_extracted {slow fast} -allow_connection_faults
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]

# Place and master of every cell, to find what a repair changed
proc txp_places { } {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Every net of a new, moved or resized cell, and every net that the last
# route left with a violation, loses its wires and is routed again.
proc txp_route_again { places drc_in drc_out } {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $places $name] && [dict get $places $name] eq \
           [list [$inst getLocation] [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  set faulty 0
  if { $drc_in ne "" && [file exists $drc_in] } {
    set stream [open $drc_in]
    foreach line [split [read $stream] "\n"] {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if { $net ne "NULL" && ![$net isSpecial] && ![dict exists $nets $name] } {
          dict set nets $name $net
          incr faulty
        }
      }
    }
    close $stream
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "Nets routed again: [dict size $nets], $faulty of them for a violation"
  global_route -end_incremental

  set eco_args [list -output_drc $drc_out -verbose 1]
  if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne "" } {
    lappend eco_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$eco_args
}

set places [txp_places]

# SRAM OUTPUTS
# A buffer that a repair puts on an SRAM output can be legalized on the far
# side of its macro, and the wire then goes round the macro row (89 fF
# against the macro's 64 fF in the reduced outline). Any load on the far side
# moves back to the pin's side, 15 um off the macro, and is legalized there.
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set below [expr { abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) }]
    foreach sink [[$iterm getNet] getITerms] {
      set load [$sink getInst]
      if { ![$sink isInputSignal] || [[$load getMaster] isBlock] } {
        continue
      }
      set load_box [$load getBBox]
      if { ($below && [$load_box yMin] >= [$box yMax]) || (!$below && [$load_box yMax] <= [$box yMin]) } {
        set y [expr { $below ? [$box yMin] - 15 * $micron - [$load_box getDY] : [$box yMax] + 15 * $micron }]
        $load setLocation $pin_x $y
        puts "[$load getName] moves to the pin side of [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# SRAM CLOCK PINS
source [file join [file dirname [info script]] sram_clock_pins.tcl]

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 $test_inputs

# SETUP AND HOLD ON THE ROUTED WIRES
# The tree's repair pads hold on placement estimates, and a clock-gate enable
# that crosses an SRAM row is then both padded and detoured, so the reduced
# outline missed setup by 0.6 ns at sign-off on two gate enables. Both modes
# are repaired once more on the extracted wires, keeping hold. The
# extraction is sign-off's, so the setup margin is small.
source [file join [file dirname [info script]] modes.tcl]
txp::read_as_signoff [file join $::env(RESULTS_DIR) 5_2_route_extracted.spef] {shift_slow shift_fast}
repair_timing -setup -setup_margin $::env(TXP_ROUTED_SETUP_MARGIN) -hold_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement

txp_route_again $places $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc_repair.rpt

# Extraction refuses wires with shorts, so a first reroute that left some
# is timed on global-route estimates for the second round.
if { [catch { txp_extract 5_2_route_repaired {slow fast shift_slow shift_fast} } message] } {
  puts "Timed on estimates: $message"
  estimate_parasitics -global_routing
}

# SECOND ROUND
# Hold cells, and the legalization that makes room for them, move cells of
# late paths, and the reroute can leave such a path short again: the delay
# line's read into the slot registers lost 0.65 ns there. A second round
# repairs setup on the extracted wires, pads hold once more, and routes again what
# changed, with every net that the first reroute left with a violation (42 at
# the reduced outline's west pins).
set places [txp_places]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TXP_ROUTED_SETUP_MARGIN) -hold_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
txp_route_again $places $::env(REPORTS_DIR)/5_route_drc_repair.rpt $::env(REPORTS_DIR)/5_route_drc_second.rpt
txp_extract 5_2_route_repaired {slow fast shift_slow shift_fast}
set_mode func
unset_case_analysis $test_inputs
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 $test_inputs

# TIMING ON THE ROUTED WIRES
foreach scene {slow fast shift_slow shift_fast} {
  puts "Scene $scene"
  report_checks -path_delay max -scene $scene -group_path_count 2 -format end
  report_checks -path_delay min -scene $scene -group_path_count 2 -format end
}
