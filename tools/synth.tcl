# Run from the project root as: gatesyn tools/synth.tcl RTL_FILES...
# Settings come from the environment (tools/tools.mk sets them).
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set design txp
set out_dir [setting SYNTH_DIR build/synth]
set sdc_file [setting SYNTH_SDC constraints/txp_flow.sdc]
file mkdir $out_dir
set_thread_count [setting SYNTH_THREADS 8]

# LIBRARIES
# The cells' slow view comes first, since the first file sets the time unit.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# CELL CHOICE
# The same cells are barred as in the layout flow. The clock gate stays usable
# because the RTL instantiates it.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1

# REGISTERS
# Every register of the RTL keeps its name and its polarity, constant and
# duplicate ones too, so that the RTL check of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set parameters {}
foreach assignment [setting SYNTH_PARAMETERS ""] {
  lappend parameters -parameter $assignment
}
# Bits of unpacked arrays are counted over the whole array with element 0 on
# top (late_terms[31], not late_terms[0][7]), as sign-off's RTL reader names
# them, so that the RTL check pairs every register by name.
read_rtl -top $design -arrays bits {*}$parameters {*}$argv
link_design $design

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# CLOCK GATES
# A gate whose enable is constant would be dropped unless it is held.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synthesis: [llength $clock_gates] clock gates held"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# BUILD
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/$design.v

# CELL COUNT
set cells_file $out_dir/cells.txt
write_cell_counts -netlist $out_dir/$design.v -top $design $cells_file
set total 0
set total_area 0.0
set buffers 0
set flops 0
set flop_area 0.0
set macros 0
set macro_area 0.0
set channel [open $cells_file r]
while {[gets $channel line] >= 0} {
  if {[scan $line "%d %f %s" count area cell] != 3} continue
  if {$cell eq "cells"} {
    set total $count
    set total_area $area
  } elseif {[string match RM_IHPSG13_* $cell]} {
    incr macros $count
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^sg13g2_(buf|tie)} $cell]} {
    incr buffers $count
  } elseif {[regexp {^sg13g2_(s?df|dl)} $cell]} {
    incr flops $count
    set flop_area [expr {$flop_area + $area}]
  }
}
close $channel
set report [open $out_dir/count.txt w]
puts $report [format "%-32s %s" "parameters" [expr {[llength $parameters] ? [setting SYNTH_PARAMETERS ""] : "defaults"}]]
puts $report [format "%-32s %d" "cells" $total]
puts $report [format "%-32s %d" "cells without buffers and ties" [expr {$total - $buffers}]]
puts $report [format "%-32s %d" "standard cells" [expr {$total - $macros}]]
puts $report [format "%-32s %d" "flip-flops and latches" $flops]
puts $report [format "%-32s %d" "buffers and ties" $buffers]
puts $report [format "%-32s %d" "macros" $macros]
puts $report [format "%-32s %.1f" "standard cell area (um2)" [expr {$total_area - $macro_area}]]
puts $report [format "%-32s %.1f" "flip-flop area (um2)" $flop_area]
puts $report [format "%-32s %.1f" "macro area (um2)" $macro_area]
puts $report [format "%-32s %.1f" "total area (um2)" $total_area]
close $report
