set start [clock milliseconds]
set csv_name [file join $::env(HANDOFF_DIR) txp.pins.csv]
set script_name [file join $::env(HANDOFF_DIR) txp.pins.tcl]

proc check_written { name } {
  if { ![file exists $name] || [file size $name] == 0 } {
    utl::error FLW 980 "$name was not written."
  }
  puts "Wrote $name ([file size $name] bytes)"
}

# DESIGN
read_db $::env(HANDOFF_DESIGN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns { value } {
  return [format %.3f [expr { $value / double($::units) }]]
}

# Centre of two coordinates, with a fourth decimal where it falls on half a
# database unit
proc centre { low high } {
  set sum [expr { $low + $high }]
  if { $sum % 2 } {
    return [format %.4f [expr { $sum / 2.0 / $::units }]]
  }
  return [microns [expr { $sum / 2 }]]
}

# EDGES OF THE OUTLINE
# A side of the die on its bounding box is named after that side. A side
# inside the box bounds the notch and is named after the side of the notch
# that it forms.
set points [[$block getDieAreaPolygon] getPoints]
set xs [lmap point $points { lindex $point 0 }]
set ys [lmap point $points { lindex $point 1 }]
set x_low [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]

proc inside { x y } {
  set crossings 0
  foreach a $::points b [concat [lrange $::points 1 end] [lrange $::points 0 0]] {
    lassign $a ax ay
    lassign $b bx by
    if { $ax == $bx && $ax > $x && $y > min($ay, $by) && $y < max($ay, $by) } {
      incr crossings
    }
  }
  return [expr { $crossings % 2 }]
}

set edges {}
foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $a ax ay
  lassign $b bx by
  if { $ax == $bx } {
    if { $ax == $x_low } {
      set name west
    } elseif { $ax == $x_high } {
      set name east
    } elseif { [inside [expr { $ax - 1 }] [expr { ($ay + $by) / 2.0 }]] } {
      set name notch_west
    } else {
      set name notch_east
    }
  } else {
    if { $ay == $y_low } {
      set name south
    } elseif { $ay == $y_high } {
      set name north
    } elseif { [inside [expr { ($ax + $bx) / 2.0 }] [expr { $ay - 1 }]] } {
      set name notch_south
    } else {
      set name notch_north
    }
  }
  lappend edges [list $name [expr { min($ax, $bx) }] [expr { min($ay, $by) }] \
    [expr { max($ax, $bx) }] [expr { max($ay, $by) }]]
}

# Gap between a box and a side of the die
proc gap { box edge } {
  lassign $box x1 y1 x2 y2
  lassign $edge -> ex1 ey1 ex2 ey2
  set dx [expr { max(0, max($ex1 - $x2, $x1 - $ex2)) }]
  set dy [expr { max(0, max($ey1 - $y2, $y1 - $ey2)) }]
  return [expr { hypot($dx, $dy) }]
}

# PINS
# A signal pin belongs to the nearest side, which it touches or, on the
# notch, stands one spacing back from. Supply pins lie on the block's face.
set reach [expr { $units }]
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set use [string tolower [$bterm getSigType]]
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { $use in {power ground} } {
        set edge face
      } else {
        set edge ""
        set nearest $reach
        foreach side $edges {
          set distance [gap $rect $side]
          if { $distance <= $nearest } {
            set nearest $distance
            set edge [lindex $side 0]
          }
        }
        if { $edge eq "" } {
          utl::error FLW 981 "Pin $name lies more than 1 um from every side of the die."
        }
      }
      lappend rows [list $name $direction $use $edge $layer {*}$rect]
    }
  }
}

# ORDER ALONG EACH EDGE
# Pins are counted from south to north on upright sides, from west to east
# on the others and on the face. The edges follow the outline from its west
# side on.
set names [lmap side $edges { lindex $side 0 }]
set first [lsearch -exact $names west]
set order [concat [lrange $names $first end] [lrange $names 0 $first-1] face]
set ordered {}
foreach edge $order {
  set members [lsearch -all -inline -index 3 -exact $rows $edge]
  if { $edge in {west east notch_west notch_east} } {
    set members [lsort -integer -index 6 $members]
  } else {
    set members [lsort -integer -index 5 [lsort -integer -index 6 $members]]
  }
  set index 0
  foreach row $members {
    lappend ordered [linsert $row 4 [incr index]]
  }
}
if { [llength $ordered] != [llength $rows] } {
  utl::error FLW 982 "[llength $rows] pin shapes, [llength $ordered] of them on a known edge."
}

# TABLE
set file [open $csv_name w]
puts $file "pin,direction,use,edge,index,layer,x,y,width,height"
foreach row $ordered {
  lassign $row name direction use edge index layer x1 y1 x2 y2
  puts $file [join [list $name $direction $use $edge $index $layer \
    [centre $x1 $x2] [centre $y1 $y2] \
    [microns [expr { $x2 - $x1 }]] [microns [expr { $y2 - $y1 }]]] ,]
}
close $file
check_written $csv_name

# PIN SCRIPT
# Signal pins go through place_pin. A supply net has many pins, which
# place_pin cannot give it, so those are made in the database directly.
set file [open $script_name w]
puts $file "# Pins of txp in the frame of its DEF, in microns, written by flow/pin_order.tcl"
puts $file {proc txp_supply_pin { name use layer location size } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block $name]
      $net setSpecial
      $net setSigType $use
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $use
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  lassign $location x y
  lassign $size width height
  set x1 [expr { round(($x - $width / 2.0) * $units) }]
  set y1 [expr { round(($y - $height / 2.0) * $units) }]
  set x2 [expr { round(($x + $width / 2.0) * $units) }]
  set y2 [expr { round(($y + $height / 2.0) * $units) }]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}
}
foreach row $ordered {
  lassign $row name direction use edge index layer x1 y1 x2 y2
  set location "[centre $x1 $x2] [centre $y1 $y2]"
  set size "[microns [expr { $x2 - $x1 }]] [microns [expr { $y2 - $y1 }]]"
  if { $use in {power ground} } {
    puts $file "txp_supply_pin $name [string toupper $use] $layer {$location} {$size}"
  } else {
    puts $file "place_pin -pin_name {$name} -layer $layer -location {$location} -pin_size {$size}"
  }
}
close $file
check_written $script_name

# SCRIPT REPLAYED
# Every pin is taken off the loaded design and made again by the script, and
# the shapes must come back exactly. The design is not written.
proc pin_shapes { } {
  set shapes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set before [pin_shapes]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
source $script_name
set after [pin_shapes]
if { $after ne $before } {
  set lost [llength [lmap shape $before { if { $shape in $after } continue; set shape }]]
  utl::error FLW 983 "The pin script gives [llength $after] pin shapes, $lost of the [llength $before] in the design differ."
}

set counts [lmap edge $order { set count [llength [lsearch -all -index 3 -exact $ordered $edge]]; list $edge $count }]
puts "Pin order: [llength $ordered] pin shapes, [join [lmap pair $counts { join $pair " " }] {, }]"
puts "Pin script replayed: all [llength $before] pin shapes made again exactly"
puts "Pin order written in [expr { ([clock milliseconds] - $start) / 1000.0 }] s"
