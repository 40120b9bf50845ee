source [file join [file dirname [info script]] .. eco eco_route_common.tcl]

# DESIGN FROM THE DEF
# The layout is read from its DEF, since the routed wiring was spliced there.
define_corners slow fast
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
read_def $::env(METAL_TIMING_DEF)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $eco::flow_dir route_layers.tcl]
set label $::env(METAL_TIMING_LABEL)
set out $::env(METAL_TIMING_OUT)
eco::extract $out.spef
eco::report_timing $label

# NEW FLOPS AGAINST THEIR NEIGHBOURS
# Clock arrival at each flop taken from a spare, against the other flops of
# its leaf, and the hold slack at its inputs and at the scan input of the
# flop that follows it in its chain
proc arrival { pin scene } {
  set text [sta::redirect_string_begin; report_arrival -scene $scene -digits 6 $pin; sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if { [regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late] } {
      return [expr { ($early + $late) / 2.0 }]
    }
  }
  return {}
}

set_mode func
set block [ord::get_db_block]

# Every sink of a leaf that takes a new flop, before and after
foreach leaf_name $::env(METAL_LEAVES) {
  set leaf [$block findNet [string map {[ \\[ ] \\]} $leaf_name]]
  if { $leaf eq "NULL" } {
    utl::error FLW 1212 "Clock leaf $leaf_name is not in the layout."
  }
  foreach iterm [$leaf getITerms] {
    if { [[$iterm getMTerm] getName] ne "CLK" } {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/CLK]
    puts [format "LEAF %s %s slow %.3f fast %.3f" $leaf_name [[$iterm getInst] getName] \
      [arrival $pin slow] [arrival $pin fast]]
  }
}

foreach name $::env(METAL_NEW_FLOPS) {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 1211 "New flop $name is not in the layout."
  }
  set leaf [[$inst findITerm CLK] getNet]
  foreach scene {slow fast} {
    set own [arrival [get_pins $name/CLK] $scene]
    set others {}
    foreach iterm [$leaf getITerms] {
      set other [$iterm getInst]
      if { $other ne $inst && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend others [arrival [get_pins [$other getName]/CLK] $scene]
      }
    }
    set mean [expr { [llength $others] ? [tcl::mathop::+ {*}$others] / [llength $others] : $own }]
    puts [format "FLOP %s %s leaf %s (%d sinks) arrival %.3f ns, leaf mean %.3f ns, difference %+.3f ns" \
      $name $scene [$leaf getName] [expr { [llength $others] + 1 }] $own $mean [expr { $own - $mean }]]
  }
  foreach pin {D SCD} {
    foreach scene {fast slow shift_fast shift_slow} {
      set paths [find_timing_paths -path_delay min -scene $scene -to [get_pins $name/$pin]]
      set slack [expr { [llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none" }]
      puts "FLOP $name $pin hold $scene $slack"
    }
  }
  set successor {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      set successor [[$iterm getInst] getName]
    }
  }
  if { $successor ne "" } {
    foreach scene {shift_fast shift_slow} {
      set paths [find_timing_paths -path_delay min -scene $scene -to [get_pins $successor/SCD]]
      set slack [expr { [llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none" }]
      puts "FLOP $name next $successor SCD hold $scene $slack"
    }
  }
}

# VIEWS
if { [info exists ::env(METAL_WRITE_VIEWS)] } {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_db $::env(METAL_DIR)/final.odb
  write_verilog -remove_cells $physical_only $::env(METAL_DIR)/final.v
}
