set start [clock milliseconds]
set pairs $::env(HANDOFF_CORNERS)
set corners [lmap pair $pairs { lindex [split $pair :] 0 }]
set model [info exists ::env(HANDOFF_LIBERTY)]

proc check_written { name } {
  if { ![file exists $name] || [file size $name] == 0 } {
    utl::error FLW 993 "$name was not written."
  }
  puts "Wrote $name ([file size $name] bytes)"
}

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN AND PARASITICS
read_db $::env(HANDOFF_DESIGN)
foreach pair $pairs {
  lassign [split $pair :] corner view
  read_spef -corner $corner [file join $::env(HANDOFF_DIR) $view.spef]
}

# CONSTRAINTS
# A model is written without port drivers, so that no arc carries the delay
# of a driving cell, as one on a clock port would add to every arc. The top
# level drives the ports itself. set_driving_cell is stood down while the
# mode is read.
set ::clock_tree_built 1
if { $model } {
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell { args } {}
  read_sdc $::env(HANDOFF_SDC)
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
} else {
  read_sdc $::env(HANDOFF_SDC)
}
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 1

if { $model } {
  # TIMING MODEL
  # The library takes the model's file name, which gives mode and corner.
  set corner [lindex [split [lindex $pairs 0] :] 0]
  set liberty $::env(HANDOFF_LIBERTY)
  set library [file rootname [file tail $liberty]]
  write_timing_model -corner $corner -library_name $library $liberty
  check_written $liberty

  # The model read back: one pin for each port, and the arcs asked for
  read_liberty $liberty
  set cell [get_lib_cells -quiet $library/txp]
  if { [llength $cell] != 1 } {
    utl::error FLW 994 "$liberty has no cell txp."
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      lappend ports [$bterm getName]
    }
  }
  set ports [lsort $ports]
  set pins [lsort [lmap pin [get_lib_pins $library/txp/*] { get_name $pin }]]
  if { $pins ne $ports } {
    utl::error FLW 995 "$liberty has [llength $pins] pins against [llength $ports] ports."
  }
  set arcs {}
  foreach arc [$cell timing_arc_sets] {
    lappend arcs "[get_name [$arc from]]:[get_name [$arc to]]"
  }
  foreach wanted $::env(HANDOFF_ARCS) {
    if { $wanted ni $arcs } {
      utl::error FLW 996 "$liberty has no arc from [string map {: " to "} $wanted]."
    }
  }
  puts "$library: cell txp with [llength $pins] pins and [llength $arcs] arcs"
} else {
  # MODE CONSTRAINTS
  # The file names the first corner's library in each set_driving_cell. That
  # name is dropped, so that the constraints serve every corner.
  set sdc $::env(HANDOFF_CONSTRAINTS)
  write_sdc -digits 4 $sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all -- {-library \S+ } $text {} text
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
  check_written $sdc

  # Every clock defined, nothing sourced, and every named object found
  set created [regexp -all -line {^create_clock } $text]
  if { $created != [llength [all_clocks]] } {
    utl::error FLW 997 "$sdc defines $created clocks of [llength [all_clocks]]."
  }
  if { [regexp -line {^\s*source\s} $text] } {
    utl::error FLW 998 "$sdc sources another file."
  }
  set names 0
  foreach {-> kind name} [regexp -all -inline {get_(ports|pins) \{([^\}]+)\}} $text] {
    if { [llength [get_$kind -quiet $name]] != 1 } {
      utl::error FLW 999 "$sdc names $kind $name, which the design lacks."
    }
    incr names
  }
  puts "[file tail $sdc]: $created clocks, $names port and pin names found"
}

puts "Timing session on [join $corners {, }] done in [expr { ([clock milliseconds] - $start) / 1000.0 }] s"
