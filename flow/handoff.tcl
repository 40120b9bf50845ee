set start [clock milliseconds]
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

proc check_written { name } {
  if { ![file exists $name] || [file size $name] == 0 } {
    utl::error FLW 990 "$name was not written."
  }
  puts "Wrote $name ([file size $name] bytes)"
}

# DESIGN
read_db $::env(HANDOFF_DESIGN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ABSTRACT
# The abstract keeps each layer's own shapes, merged, so that TopMetal2 stays
# free over the block for the top level's grid. -bloat_occupied_layers would
# block every layer over the whole bounding box, TopMetal2 and the notch
# included. The writer still fills the notch with an obstruction on every
# layer, which would keep the interpolator out, so every obstruction is cut
# back to the die's outline here and the outline goes in as an OVERLAP
# polygon.
write_abstract_lef [file join $work txp_box.lef]

set outline [$block getDieAreaPolygon]
set points [$outline getPoints]
set xs [lsort -integer -unique [lmap point $points { lindex $point 0 }]]
set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]

# Grid cells of the bounding box that lie outside the die
set outside {}
for { set i 1 } { $i < [llength $xs] } { incr i } {
  for { set j 1 } { $j < [llength $ys] } { incr j } {
    set x [expr { ([lindex $xs $i-1] + [lindex $xs $i]) / 2.0 }]
    set y [expr { ([lindex $ys $j-1] + [lindex $ys $j]) / 2.0 }]
    set crossings 0
    foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $a ax ay
      lassign $b bx by
      if { $ax == $bx && $ax > $x && $y > min($ay, $by) && $y < max($ay, $by) } {
        incr crossings
      }
    }
    if { $crossings % 2 == 0 } {
      lappend outside [list [lindex $xs $i-1] [lindex $ys $j-1] [lindex $xs $i] [lindex $ys $j]]
    }
  }
}
puts "Die outline: [llength $points] corners, [llength $outside] cut-outs of the bounding box"

# The reduced outline keeps the base's frame, so its die starts above the
# origin, and the writer's box still reaches down to it. The abstract is
# moved so that the die's lower left corner is its origin, and FOREIGN gives
# where the GDS cell's origin then lies.
set die_x0 [lindex $xs 0]
set die_y0 [lindex $ys 0]
if { $die_y0 > 0 } {
  lappend outside [list 0 0 [lindex $xs end] $die_y0]
}
if { $die_x0 > 0 } {
  lappend outside [list 0 0 $die_x0 [lindex $ys end]]
}
proc shifted { line } {
  if { $::die_x0 == 0 && $::die_y0 == 0 } {
    return $line
  }
  if { [regexp {^(\s*)SIZE\s} $line -> indent] } {
    return "${indent}SIZE [microns [expr { [lindex $::xs end] - $::die_x0 }]] BY\
      [microns [expr { [lindex $::ys end] - $::die_y0 }]] ;"
  }
  if { [regexp {^(\s*)FOREIGN\s+(\S+)} $line -> indent name] } {
    return "${indent}FOREIGN $name [microns [expr { -$::die_x0 }]] [microns [expr { -$::die_y0 }]] ;"
  }
  if { [regexp {^(\s*)(RECT|POLYGON)(\s.*);\s*$} $line -> indent kind values] } {
    set moved {}
    foreach {x y} [regexp -all -inline {\S+} $values] {
      lappend moved [microns [expr { round($x * $::units) - $::die_x0 }]] \
        [microns [expr { round($y * $::units) - $::die_y0 }]]
    }
    return "${indent}$kind  [join $moved] ;"
  }
  return $line
}

# A rectangle less a box, as up to four rectangles
proc subtract { rect box } {
  lassign $rect x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  if { $bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1 } {
    return [list $rect]
  }
  set pieces {}
  if { $y1 < $by1 } {
    lappend pieces [list $x1 $y1 $x2 $by1]
  }
  if { $by2 < $y2 } {
    lappend pieces [list $x1 $by2 $x2 $y2]
  }
  set low [expr { max($y1, $by1) }]
  set high [expr { min($y2, $by2) }]
  if { $x1 < $bx1 } {
    lappend pieces [list $x1 $low $bx1 $high]
  }
  if { $bx2 < $x2 } {
    lappend pieces [list $bx2 $low $x2 $high]
  }
  return $pieces
}

proc microns { value } {
  return [format %.3f [expr { $value / double($::units) }]]
}

set source [open [file join $work txp_box.lef]]
set lef [open [file join $out txp.lef] w]
set in_obstruction 0
set layer ""
set layer_open 0
set kept 0
set removed 0
while { [gets $source line] >= 0 } {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
    puts $lef $line
    continue
  }
  if { !$in_obstruction } {
    puts $lef [shifted $line]
    continue
  }
  if { [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
    set layer_open 0
    continue
  }
  if { [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2] } {
    set pieces [list [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $units) } }]]
    foreach box $outside {
      set pieces [concat {*}[lmap piece $pieces { subtract $piece $box }]]
    }
    if { [llength $pieces] == 0 } {
      incr removed
      continue
    }
    if { !$layer_open } {
      puts $lef "    LAYER $layer ;"
      set layer_open 1
    }
    foreach piece $pieces {
      puts $lef [shifted "     RECT  [join [lmap value $piece { microns $value }]] ;"]
      incr kept
    }
    continue
  }
  if { [regexp {^\s*END\s*$} $line] } {
    set corners [concat {*}[lmap point $points { lmap value $point { microns $value } }]]
    puts $lef "    LAYER OVERLAP ;"
    puts $lef [shifted "     POLYGON  $corners ;"]
    puts $lef $line
    set in_obstruction 0
    continue
  }
  utl::error FLW 991 "Unexpected obstruction line in the abstract: $line"
}
close $source
close $lef
puts "Abstract: $kept obstruction rectangles written, $removed outside the die left out"
check_written [file join $out txp.lef]

# PARASITICS
# The kit's rules hold one nominal model. The slow corner takes 12% more
# capacitance and the fast one 12% less, the spread that sign-off puts on
# these rules for max and min RC. Resistance stays nominal at every corner,
# with the cut layers at sign-off's resistances.
source [file join [file dirname [info script]] extraction.tcl]
txp::set_signoff_cuts
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
set nominal [file join $work txp_nominal.spef]
write_spef $nominal

# Ground and coupling capacitances, and each net's total, times the scale
proc scale_spef { source target scale } {
  set in [open $source]
  set out [open $target w]
  set in_capacitance 0
  set nets 0
  set before 0.0
  set after 0.0
  while { [gets $in line] >= 0 } {
    if { [string index $line 0] eq "*" } {
      set in_capacitance [expr { $line eq "*CAP" }]
      if { [string match {\*D_NET *} $line] } {
        set fields [split $line]
        set total [lindex $fields end]
        set scaled [format %.6g [expr { $total * $scale }]]
        set line [join [lreplace $fields end end $scaled]]
        set before [expr { $before + $total }]
        set after [expr { $after + $scaled }]
        incr nets
      }
    } elseif { $in_capacitance && $line ne "" } {
      set fields [split $line]
      set line [join [lreplace $fields end end [format %.6g [expr { [lindex $fields end] * $scale }]]]]
    }
    puts $out $line
  }
  close $in
  close $out
  if { $nets == 0 } {
    utl::error FLW 992 "$source holds no nets."
  }
  puts [format "%s: %d nets, %.3f pF nominal, %.3f pF scaled by %s" [file tail $target] $nets $before $after $scale]
}

set scales {slow 1.12 typ 1.0 fast 0.88}
foreach pair $::env(HANDOFF_CORNERS) {
  lassign [split $pair :] corner view
  set spef [file join $out $view.spef]
  scale_spef $nominal $spef [dict get $scales $corner]
  check_written $spef
}

puts "Layout views written in [expr { ([clock milliseconds] - $start) / 1000.0 }] s"
