source [file join [file dirname [info script]] eco_place_common.tcl]
set eco::flow_dir [file join [file dirname [info script]] ..]

# DESIGN
# Both corners, the flow's constraints and wire values, then the routing
# layers and the two modes of the routed stage
proc eco::load_design { database } {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $database
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { [info exists ::env(DONT_USE_CELLS)] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  source [file join $eco::flow_dir route_layers.tcl]
}

# Extraction as sign-off reads it, each scene from its own scaled copy
source [file join $eco::flow_dir extraction.tcl]
proc eco::extract { spef } {
  txp::extract_as_signoff $spef $eco::scenes
}

# TIMING
set eco::scenes {slow fast shift_slow shift_fast}

proc eco::report_timing { title } {
  puts "TIMING $title"
  foreach scene $eco::scenes {
    puts [format "  %-10s setup %+.3f ns  hold %+.3f ns" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  report_checks -path_delay max -scene slow -group_path_count 3 -format end
  report_checks -path_delay min -scene fast -group_path_count 3 -format end
}

# Slack of every endpoint near its margin: setup under 1 ns at the slow
# scenes and hold under 0.3 ns at every scene, as {check scene endpoint}
# -> slack
proc eco::endpoint_slacks { } {
  set slacks {}
  foreach {check scenes limit} [list max {slow shift_slow} 1.0 min $eco::scenes 0.3] {
    foreach scene $scenes {
      foreach path [find_timing_paths -path_delay $check -scene $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        set key [list $check $scene [get_full_name [get_property $path endpoint]]]
        set slack [get_property $path slack]
        if { ![dict exists $slacks $key] || $slack < [dict get $slacks $key] } {
          dict set slacks $key $slack
        }
      }
    }
  }
  return $slacks
}
