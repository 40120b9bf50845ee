source [file join [file dirname [info script]] eco_route_common.tcl]

# RELEASE 1.1
# The routed database of release 1.1, timed as the ECO will be, gives each
# endpoint's slack that the ECO must keep.
set eco_dir $::env(ECO_DIR)
eco::load_design $::env(ECO_START_DB)
eco::extract [file join $eco_dir start.spef]
eco::report_timing "release 1.1"

set file [open [file join $eco_dir start_slacks.txt] w]
dict for {key slack} [eco::endpoint_slacks] {
  puts $file [list {*}$key [format %.4f $slack]]
}
close $file
