# EXTRACTION AS SIGN-OFF READS IT
# Sign-off extracts the routed wires with the platform's rules and gives each
# cut layer the technology LEF's resistance in ohms (Via3, whose LEF line is
# commented out, 20 ohm like the other Metal vias). The platform's wire
# values keep 0.002 to 0.02 in the same field for the estimates, which
# extraction reads as ohms: a long net across an SRAM row then reads under
# half its resistance (the delay line's read into the slot registers: 1,367
# against 3,114 ohm), and the flow timed that path 0.45 ns better than
# sign-off. Extraction here takes sign-off's values, and the estimates get
# theirs back after it.
#
# Sign-off times the slow corner with 12% more capacitance and the fast
# corner with 12% less. Each corner reads its own copy of the SPEF, whose
# capacitance unit carries the factor, and the caller names the scenes that
# stand. Timing reaches the extraction only through a SPEF that is read back.
namespace eval txp {}
set txp::cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set txp::corner_scales {slow 1.12 fast 0.88 shift_slow 1.12 shift_fast 0.88}

# Options after the scenes go to the extraction.
proc txp::extract_as_signoff { spef scenes args } {
  txp::extract_signoff_spef $spef {*}$args
  txp::read_as_signoff $spef $scenes
}

# Sign-off's cut resistances; returns the values that they replace
proc txp::set_signoff_cuts { } {
  set tech [ord::get_db_tech]
  set kept {}
  foreach {name ohms} $txp::cut_ohms {
    set layer [$tech findLayer $name]
    if { $layer eq "NULL" } {
      utl::error FLW 1201 "The technology has no cut layer $name."
    }
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  return $kept
}

proc txp::extract_signoff_spef { spef args } {
  set tech [ord::get_db_tech]
  set kept [txp::set_signoff_cuts]
  set failed [catch { extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$args } message]
  dict for {name value} $kept {
    [$tech findLayer $name] setResistance $value
  }
  if { $failed } {
    error $message
  }
  write_spef $spef

  # One copy for each scale, its capacitance unit changed
  foreach scale [lsort -unique [dict values $txp::corner_scales]] {
    set copy [txp::scaled_spef $spef $scale]
    set in [open $spef]
    set out [open $copy w]
    set units 0
    while { [gets $in line] >= 0 } {
      if { [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line] } {
        set line "*C_UNIT $scale PF"
        incr units
      }
      puts $out $line
    }
    close $in
    close $out
    if { $units != 1 } {
      utl::error FLW 1202 "$spef has $units capacitance unit lines of 1 PF, not one."
    }
  }
}

proc txp::scaled_spef { spef scale } {
  return "[file rootname $spef]_[string map {. p} $scale].spef"
}

# Each named scene reads the copy of its corner's scale
proc txp::read_as_signoff { spef scenes } {
  foreach scene $scenes {
    if { ![dict exists $txp::corner_scales $scene] } {
      utl::error FLW 1203 "Scene $scene has no capacitance scale."
    }
    read_spef -corner $scene [txp::scaled_spef $spef [dict get $txp::corner_scales $scene]]
  }
}
