# SLEW AND CAPACITANCE ON THE ROUTED WIRES
# A net whose pins lie on both sides of an SRAM row goes round the row
# through the crossing gap, and can be millimetres longer than its estimate.
# Slew and capacitance are repaired once more on the extracted wires, with
# the test inputs free as in the global-route repair, then setup and hold,
# and only the nets that the repairs touch are routed again.
# Extraction reaches timing only through a SPEF that is read back.
proc txp_extract { name } {
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
txp_extract 5_2_route_extracted
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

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
# A clock copy that stands far from its SRAM drives a long wire to the pin,
# which in the reduced outline detoured round an SRAM row to 0.88 ns of slew.
# Such a copy gets a second strong buffer at the pin.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin_name {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set driver_box [$driver getBBox]
    if { abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y) <= 600 * $micron } {
      continue
    }
    set name "[$driver getName]_pin"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set pin_net [odb::dbNet_create $block "${name}_net"]
    $pin_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    $iterm connect $pin_net
    set box [$inst getBBox]
    set below [expr { abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) }]
    set y [expr { $below ? [$box yMin] - 15 * $micron : [$box yMax] + 15 * $micron }]
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    puts "$name buffers [$inst getName]/$pin_name at its pin"
  }
}

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 $test_inputs

# SETUP AND HOLD ON THE ROUTED WIRES
# The tree's repair pads hold on placement estimates, and a clock-gate enable
# that crosses an SRAM row is then both padded and detoured, so the reduced
# outline missed setup by 0.6 ns at sign-off on two gate enables. Both modes
# are repaired once more on the extracted wires, keeping hold. The setup
# margin covers sign-off's slow corner, whose wires carry 12% more
# capacitance than this nominal extraction: the delay line's read into the
# slot registers, at +0.29 ns here, missed by 0.07 ns there.
source [file join [file dirname [info script]] modes.tcl]
repair_timing -setup -setup_margin 0.5 -hold_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement

# Every net of a new, moved or resized cell loses its wires.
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
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again after the repair: [dict size $nets]"
global_route -end_incremental

set eco_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt -verbose 1]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne "" } {
  lappend eco_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$eco_args

txp_extract 5_2_route_repaired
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
