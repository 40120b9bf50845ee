source [file join [file dirname [info script]] outline.tcl]

set outline [txp::outline]
set plan [txp::macro_plan]
dict with outline {}
set bottom [dict get $plan bottom]
set tall [dict get $plan tall]
set gap_x0 [dict get $plan gap_x0]
set gap_x1 [dict get $plan gap_x1]

# Ports of a group in order: the listed names, bus bits ascending
proc txp::ports { patterns } {
  set block [ord::get_db_block]
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [$bterm getSigType] eq "SIGNAL" } {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $bit $name]
      }
    }
    if { [llength $matched] == 0 } {
      utl::error FLW 920 "No port matches $pattern."
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

# Pins on tracks, 4 tracks apart, from the first position on along the edge.
# Each pin lies inside the die and touches its edge, but for those of the
# notch: the tools obstruct the notch on every layer right up to its edge, and
# the router's checker takes a pin that touches it for a short, so these stand
# one Metal2 spacing back.
proc txp::place_edge_pins { ports edge first } {
  set outline [outline]
  set length 0.72
  if { $edge in {west east} } {
    set layer Metal3
    set pitch 0.42
  } else {
    set layer Metal2
    set pitch 0.48
  }
  set step [expr { 4 * $pitch }]
  set position [snap $first $pitch]
  foreach port $ports {
    switch $edge {
      west { set location [list [expr { [dict get $outline die_x0] + $length / 2 }] $position] }
      east { set location [list [expr { [dict get $outline die_x1] - $length / 2 }] $position] }
      south { set location [list $position [expr { [dict get $outline die_y0] + $length / 2 }]] }
      notch {
        set spacing [txp::um [[[ord::get_db_tech] findLayer Metal2] getSpacing]]
        set location [list $position [expr { [dict get $outline notch_y] - $spacing - $length / 2 }]]
      }
    }
    if { $edge in {west east} } {
      set size [list $length 0.20]
    } else {
      set size [list 0.20 $length]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set position [expr { $position + $step }]
  }
  return [expr { $position - $step }]
}

proc txp::group_span { ports edge } {
  set pitch [expr { $edge in {west east} ? 0.42 : 0.48 }]
  return [expr { 4 * $pitch * ([llength $ports] - 1) }]
}

# WEST EDGE
# Each source stream enters in the middle of the channel that holds its
# first registers and bank writes; clock, reset and test ports enter between
# row 3 and row 4.
set channels [dict create \
  {src_prev_data* src_prev_valid src_prev_sof src_prev_sol} \
    [list [expr { [dict get $bottom 1] + [dict get $tall 1] }] [dict get $bottom 2]] \
  {src_next_data* src_next_valid src_next_sof src_next_sol} \
    [list [expr { [dict get $bottom 2] + [dict get $tall 2] }] [dict get $bottom 3]] \
  {pix_clk pix_rst_n scan_en test_mode scan_in* scan_out*} \
    [list [expr { [dict get $bottom 3] + [dict get $tall 3] }] [dict get $bottom 4]]]
dict for {patterns span} $channels {
  set ports [txp::ports $patterns]
  set middle [expr { ([lindex $span 0] + [lindex $span 1]) / 2.0 }]
  txp::place_edge_pins $ports west [expr { $middle - [txp::group_span $ports west] / 2.0 }]
}

# NOTCH AND EAST EDGE
# The interpolated stream enters the notch's south-facing edge at its inner
# corner, and the protected stream leaves the east edge just below the notch.
set corner_clearance 10.0
set ports [txp::ports {interp_data* interp_valid interp_sof interp_sol}]
txp::place_edge_pins $ports notch [expr { $notch_x + $corner_clearance }]
set ports [txp::ports {out_data* out_valid out_sof out_sol}]
txp::place_edge_pins $ports east \
  [expr { $notch_y - $corner_clearance - [txp::group_span $ports east] }]

# SOUTH EDGE
# The link is centred under the crossing gap, where its logic sits.
set ports [txp::ports {vec_in_data* vec_in_valid vec_in_ready me_clk me_rst_n
  vec_out_data* vec_out_valid vec_out_ready}]
set middle [expr { ($gap_x0 + $gap_x1) / 2.0 }]
txp::place_edge_pins $ports south [expr { $middle - [txp::group_span $ports south] / 2.0 }]

# EVERY PORT PLACED
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 921 "Port [$bterm getName] has no pin."
  }
}
