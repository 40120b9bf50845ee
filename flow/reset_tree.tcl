# RESET TREES
# Each asynchronous reset reaches its registers through one mux of the reset
# synchronizer, which the placer's repair buffers by fanout alone. The buffers
# under each such root are replaced by a tree of our own: sinks are split by
# location into clusters of at most 8, a buffer drives each cluster from its
# centre, and the buffers are clustered again up to the root.
namespace eval txp {}

proc txp::is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc txp::net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Buffers and end loads under a net, through buffers
proc txp::fanout_tree { net } {
  set buffers {}
  set sinks {}
  set front [list $net]
  while { [llength $front] > 0 } {
    set net [lindex $front end]
    set front [lreplace $front end end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        lappend buffers $inst
        lappend front [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# Split located items {object x y} into parts of near equal size by halving
# along the longer side
proc txp::bisect { items parts } {
  if { $parts <= 1 || [llength $items] <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set items [lsort -integer -index $axis $items]
  set lower [expr { $parts / 2 }]
  set cut [expr { round([llength $items] * double($lower) / $parts) }]
  return [concat [bisect [lrange $items 0 [expr { $cut - 1 }]] $lower] \
    [bisect [lrange $items $cut end] [expr { $parts - $lower }]]]
}

proc txp::build_reset_tree { root tag } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [fanout_tree $root] buffers sinks

  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbNet_destroy $output
    }
  }
  set items {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    lappend items [list $iterm $x $y]
  }

  set level 0
  set count 0
  while { 1 } {
    set master [$db findMaster [expr { $level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8" }]]
    set groups [expr { [llength $items] <= 8 ? 1 : int(ceil([llength $items] / 7.0)) }]
    set next {}
    foreach group [bisect $items $groups] {
      set name "${tag}_${level}_$count"
      incr count
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach item $group {
        [lindex $item 0] connect $net
        set x [expr { $x + [lindex $item 1] }]
        set y [expr { $y + [lindex $item 2] }]
      }
      set x [expr { round($x / [llength $group]) }]
      set y [expr { round($y / [llength $group]) }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set items $next
    incr level
    if { [llength $items] == 1 } {
      [lindex $items 0 0] connect $root
      break
    }
  }
  puts [format "Reset tree %s: %d sinks, %d buffers replaced by %d in %d levels" \
    [$root getName] [llength $sinks] [llength $buffers] $count $level]
}

# Roots: the nets into reset pins, traced back through buffers, that no tie
# cell drives
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
  set reset [$inst findITerm RESET_B]
  if { $reset eq "NULL" || [$reset getNet] eq "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  set net [$reset getNet]
  while { 1 } {
    set driver [txp::net_driver $net]
    if { $driver eq "NULL" || ![txp::is_buffer [$driver getInst]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set driver [txp::net_driver $net]
  if { $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  dict incr roots $net
}
set index 0
dict for {root count} $roots {
  if { $count > 8 } {
    txp::build_reset_tree $root reset_tree_$index
    incr index
  }
}
