source [file join [file dirname [info script]] .. eco eco_route_common.tcl]

# START LAYOUT
# The outline's routed layout, timed as the spare stage will be, gives each
# endpoint's slack that the spares must keep.
set spare_dir $::env(SPARE_DIR)
eco::load_design $::env(SPARE_START_DB)
eco::extract [file join $spare_dir start.spef]
eco::report_timing "start"

set file [open [file join $spare_dir start_slacks.txt] w]
dict for {key slack} [eco::endpoint_slacks] {
  puts $file [list {*}$key [format %.4f $slack]]
}
close $file
