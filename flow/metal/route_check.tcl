set metal_dir $::env(METAL_DIR)

# DESIGN
# The spliced DEF, every net read back as plain wiring
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def [file join $metal_dir routed.def]

# CHECKS
set antennas [check_antennas -report_file [file join $metal_dir routed.antennas.rpt]]
set opens [check_wiring]
set check_report [file join $metal_dir routed.drc.rpt]
drt::check_drc -output_file $check_report
set file [open $check_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file

set file [open [file join $metal_dir routed_check.txt] w]
puts $file "layout_drc $violations"
puts $file "layout_antennas $antennas"
puts $file "layout_wiring $opens"
close $file
puts "LAYOUT drc $violations  antennas $antennas  wiring faults $opens"
