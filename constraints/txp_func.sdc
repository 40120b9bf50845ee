set constraints [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl
source $constraints/txp_clocks.sdc

# MODE
# Functional operation holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $constraints/txp_boundary.sdc
source $constraints/txp_pix_ports.sdc
source $constraints/txp_me_ports.sdc
source $constraints/txp_crossings.sdc

# SCAN PORTS
# Until the chains are stitched the scan ports reach no register, so nothing
# is set on them.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"]]} {
  set scan_ports_in [get_ports scan_in*]
  set scan_ports_out [get_ports scan_out*]
  set_input_delay {*}$pix_clock 0.0 $scan_ports_in
  set_output_delay {*}$pix_clock 0.0 $scan_ports_out

  # The scan ports carry data only while scan_en is 1, so their paths are cut
  # here and timed in shift. The delays above keep both ports constrained.
  set_false_path -from $scan_ports_in
  set_false_path -to $scan_ports_out
}
