source [file join [file dirname [info script]] eco_place_common.tcl]

# DESIGN
# The patched database holds every cell of release 1.1 where it was routed,
# and the new cells unplaced.
set eco_dir $::env(ECO_DIR)
read_db [file join $eco_dir 1_patched.odb]
set block [ord::get_db_block]
set db [ord::get_db]
set max_fanout 8                            ;# the kit's Liberty limit, clock nets included
set started [clock seconds]

proc eco::input_count { net } {
  return [llength [txp::loads $net]]
}

# CELLS OF RELEASE 1.1
set start_cells {}
set new_cells {}
set fillers 0
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    if { [eco::is_filler $inst] } {
      incr fillers
    } else {
      dict set start_cells $inst [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  } else {
    lappend new_cells $inst
  }
}
if { [llength $new_cells] == 0 } {
  utl::error FLW 1001 "The patched database holds no unplaced cell."
}
puts "Cells of release 1.1: [dict size $start_cells] and $fillers fillers; new cells: [llength $new_cells]"

# SCAN TWINS
# A new plain flop becomes its scan twin under its own name, as the flow's
# scan swap does. Its scan input takes its own output until it is stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst $new_cells {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_dfrbpq_(\d+)$} $master_name -> drive] } {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_$drive] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if { ![dict exists $nets Q] } {
    [$inst findITerm Q] connect [odb::dbNet_create $block "${name}_q"]
  }
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  incr swapped
}
set new_cells [lmap inst [$block getInsts] { expr { [$inst isPlaced] ? [continue] : $inst } }]
set new_flops [lmap inst $new_cells { expr { [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] ? $inst : [continue] } }]
puts "New flops: [llength $new_flops], $swapped of them swapped to their scan twin"

# FANOUT TREES
# The patch joins new inputs to a signal's source net, where the layout of
# release 1.1 may drive a buffer tree. A new input on a wide tree (more than
# 64 end loads under its source in release 1.1: the resets, scan_en, wide
# decodes) moves to the nearest net of the same tree and polarity whose
# loads are all end loads and that keeps a spare place, so that no repair
# rebuilds the tree above. Such nets do not draw the new cells' places.
proc eco::tree_root { net } {
  set parity 0
  while { [llength [$net getBTerms]] == 0 } {
    set driver [txp::driver $net]
    if { $driver eq "NULL" } {
      utl::error FLW 1010 "Net [$net getName] has no driver."
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [regexp {^sg13g2_inv_} $master] } {
      set parity [expr { 1 - $parity }]
    } elseif { ![regexp {^sg13g2_buf_} $master] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $parity]
}

# Nets of a tree, as {net parity loads centre}, centre "" where some load is
# a buffer or inverter, and the count of end loads
proc eco::tree_nets { root } {
  set found {}
  set total 0
  set front [list [list $root 0]]
  while { [llength $front] > 0 } {
    lassign [lindex $front end] net parity
    set front [lreplace $front end end]
    set ends {}
    set inner 0
    foreach iterm [txp::loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv)_} $master] } {
        set output [lindex [lmap pin [$inst getITerms] { expr { [$pin isOutputSignal] ? $pin : [continue] } }] 0]
        lappend front [list [$output getNet] [expr { [string match sg13g2_inv_* $master] ? 1 - $parity : $parity }]]
        incr inner
      } else {
        lassign [$iterm getAvgXY] ok x y
        lappend ends [list $x $y]
      }
    }
    incr total [llength $ends]
    set centre ""
    if { $inner == 0 && [llength $ends] > 0 } {
      set sum_x 0
      set sum_y 0
      foreach point $ends {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set centre [list [expr { $sum_x / [llength $ends] }] [expr { $sum_y / [llength $ends] }]]
    }
    lappend found [list $net $parity [llength [txp::loads $net]] $centre]
  }
  return [list $found $total]
}

set added {}
foreach inst $new_cells {
  dict set added $inst 1
}
set trees {}
set candidates {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SCD} || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    lassign [eco::tree_root $net] root parity
    set driver [txp::driver $root]
    if { $driver ne "NULL" && [dict exists $added [$driver getInst]] } {
      continue
    }
    if { ![dict exists $trees $root] } {
      dict set trees $root [eco::tree_nets $root]
    }
    dict lappend candidates $root [list $iterm $root $parity]
  }
}
set tree_pins {}
dict for {root entries} $candidates {
  if { [lindex [dict get $trees $root] 1] - [llength $entries] > 64 } {
    lappend tree_pins {*}$entries
    puts "Fanout tree of [$root getName]: [expr { [lindex [dict get $trees $root] 1] - [llength $entries] }] end loads, [llength $entries] new inputs"
  }
}

# TARGETS
# Each new cell goes where its nets are shortest: at the median of the
# bounds of the other pins on each of its nets. Clock, scan, reset and
# fanout tree nets are left out, since their trees are joined later, and so
# are wide nets. New cells whose neighbours are new too settle over rounds,
# and once every new cell is legal the places are taken again from the
# legal places, which draws a cone's gates after its flops.
proc eco::median { values } {
  set values [lsort -integer $values]
  set middle [expr { [llength $values] / 2 }]
  if { [llength $values] % 2 } {
    return [lindex $values $middle]
  }
  return [expr { ([lindex $values [expr { $middle - 1 }]] + [lindex $values $middle]) / 2 }]
}

proc eco::place_at_targets { cells rounds } {
  global tree_pins
  set skipped_pins {CLK SCD SCE RESET_B}
  set skipped {}
  foreach entry $tree_pins {
    dict set skipped [lindex $entry 0] 1
  }
  set targets {}
  for { set round 0 } { $round < $rounds } { incr round } {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [[$iterm getMTerm] getName] in $skipped_pins || [$net getSigType] ne "SIGNAL" \
               || [dict exists $skipped $iterm] } {
          continue
        }
        set pins [$net getITerms]
        if { [llength $pins] > 24 } {
          continue
        }
        set points {}
        foreach other $pins {
          set neighbour [$other getInst]
          if { $neighbour eq $inst } {
            continue
          }
          if { [dict exists $targets $neighbour] } {
            lappend points [dict get $targets $neighbour]
          } elseif { [$neighbour isPlaced] } {
            lassign [$other getAvgXY] found x y
            if { !$found } {
              lassign [centre $neighbour] x y
            }
            lappend points [list $x $y]
          }
        }
        foreach bterm [$net getBTerms] {
          foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
          }
        }
        if { [llength $points] > 0 } {
          set net_xs [lmap point $points { lindex $point 0 }]
          set net_ys [lmap point $points { lindex $point 1 }]
          lappend xs [tcl::mathfunc::min {*}$net_xs] [tcl::mathfunc::max {*}$net_xs]
          lappend ys [tcl::mathfunc::min {*}$net_ys] [tcl::mathfunc::max {*}$net_ys]
        }
      }
      if { [llength $xs] > 0 } {
        dict set targets $inst [list [median $xs] [median $ys]]
      }
    }
  }
  foreach inst $cells {
    if { ![dict exists $targets $inst] } {
      utl::error FLW 1002 "New cell [$inst getName] shares no signal net with a placed cell."
    }
    lassign [dict get $targets $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
  }
}

eco::place_at_targets $new_cells 20
eco::legalize $new_cells
eco::place_at_targets $new_cells 3
eco::legalize $new_cells

# SCAN CHAINS
# The chains are traced from their inputs through buffers, delay cells and
# the lockup latch. Each new flop goes between two flops of its own clock
# domain, where it lengthens the chain least, never at a chain's ends, and
# every chain is filled up towards one length.
proc eco::next_stages { net } {
  set stages {}
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend stages $bterm
    }
  }
  foreach iterm [txp::loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { ([string match sg13g2_sdfrbpq_* $master] && $pin eq "SCD") || ([string match sg13g2_dllrq_* $master] && $pin eq "D") } {
      lappend stages $inst
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master] && $pin eq "A" } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend stages {*}[next_stages [$output getNet]]
        }
      }
    }
  }
  return $stages
}

set chain_count 8
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while { 1 } {
    set stages [eco::next_stages $net]
    if { [llength $stages] != 1 } {
      utl::error FLW 1004 "Scan chain $chain reaches [llength $stages] stages after [llength $flops] flops."
    }
    set stage [lindex $stages 0]
    if { [string match scan_out* [$stage getName]] } {
      break
    }
    if { [string match sg13g2_sdfrbpq_* [[$stage getMaster] getName]] } {
      lappend flops $stage
    }
    set net [[$stage findITerm Q] getNet]
  }
  lappend chains $flops
}
set domains [txp::clock_domains {pix_clk me_clk}]
foreach inst $new_flops {
  if { ![dict exists $domains $inst] } {
    utl::error FLW 1005 "New flop [$inst getName] is on neither clock port."
  }
}

set total [llength $new_flops]
foreach flops $chains {
  incr total [llength $flops]
}
# Targets differ by one flop at most; the longer chains take the extra ones.
set quotas {}
set order {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend quotas 0
  lappend order [list $chain [llength [lindex $chains $chain]]]
}
set rank 0
foreach entry [lsort -integer -decreasing -index 1 $order] {
  lassign $entry chain length
  set target_length [expr { $total / $chain_count + ($rank < $total % $chain_count ? 1 : 0) }]
  lset quotas $chain [expr { max(0, $target_length - $length) }]
  incr rank
}

set places {}
foreach inst [concat {*}$chains $new_flops] {
  dict set places $inst [eco::centre $inst]
}

proc eco::insertion { flops inst } {
  global domains places
  set domain [dict get $domains $inst]
  set place [dict get $places $inst]
  set best {}
  for { set index 0 } { $index < [llength $flops] - 1 } { incr index } {
    set before [lindex $flops $index]
    set after [lindex $flops [expr { $index + 1 }]]
    if { [dict get $domains $before] ne $domain || [dict get $domains $after] ne $domain } {
      continue
    }
    set before_place [dict get $places $before]
    set after_place [dict get $places $after]
    set cost [expr { [eco::distance $before_place $place] + [eco::distance $place $after_place] \
      - [eco::distance $before_place $after_place] }]
    if { $best eq "" || $cost < [lindex $best 1] } {
      set best [list $index $cost]
    }
  }
  return $best
}

set offers {}
foreach inst $new_flops {
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set best [eco::insertion [lindex $chains $chain] $inst]
    if { $best ne "" } {
      lappend offers [list [lindex $best 1] $inst $chain]
    }
  }
}
set assigned {}
foreach offer [lsort -real -index 0 $offers] {
  lassign $offer cost inst chain
  if { [dict exists $assigned $inst] || [lindex $quotas $chain] <= 0 } {
    continue
  }
  dict set assigned $inst $chain
  lset quotas $chain [expr { [lindex $quotas $chain] - 1 }]
}
if { [dict size $assigned] != [llength $new_flops] } {
  utl::error FLW 1006 "Only [dict size $assigned] of [llength $new_flops] new flops find a place in a chain."
}

# Each flop is stitched in at once, so a later one may sit beside it.
dict for {inst chain} $assigned {
  set flops [lindex $chains $chain]
  lassign [eco::insertion $flops $inst] index cost
  set after [lindex $flops [expr { $index + 1 }]]
  set scan_data [$after findITerm SCD]
  set link [$scan_data getNet]
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $link
  $scan_data disconnect
  $scan_data connect [[$inst findITerm Q] getNet]
  lset chains $chain [linsert $flops [expr { $index + 1 }] $inst]
}
set lengths [lmap flops $chains { llength $flops }]
set mean [expr { [tcl::mathop::+ {*}$lengths] / double($chain_count) }]
set low [expr { 100.0 * ([tcl::mathfunc::min {*}$lengths] - $mean) / $mean }]
set high [expr { 100.0 * ([tcl::mathfunc::max {*}$lengths] - $mean) / $mean }]
puts [format "Scan chain lengths %s, mean %.1f, spread %+.1f%% to %+.1f%%" $lengths $mean $low $high]
if { max(-$low, $high) > 5.0 } {
  utl::error FLW 1014 "A scan chain lies more than 5% from the mean length."
}

# CLOCK LEAVES
# A new flop's clock net traces back through buffers and inverters to its
# group's root: the output of its clock gate, or the clock port for the free
# tree. The new flops of a group are split by location into clusters of at
# most 8, and each cluster gets a copy of one of the group's leaves of the
# same polarity: the same cell, on the same parent net, so that it sees the
# same insertion delay. Leaves that drive about as many flops as the cluster
# are taken first. Where no parent net has room, a leaf's parents are copied
# as well, up to the first level with room.
proc eco::bisect { items parts } {
  if { $parts <= 1 || [llength $items] <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set items [lsort -integer -index $axis $items]
  set lower [expr { $parts / 2 }]
  set cut [expr { round([llength $items] * double($lower) / $parts) }]
  return [concat [bisect [lrange $items 0 [expr { $cut - 1 }]] $lower] \
    [bisect [lrange $items $cut end] [expr { $parts - $lower }]]]
}

# New leaf for a cluster of input pins {iterm x y}, copied from one of the
# given leaves (of the right polarity); returns the new cells
proc eco::copy_leaf { leaves cluster prefix } {
  global block max_fanout leaf_counts
  set sum_x 0
  set sum_y 0
  foreach entry $cluster {
    incr sum_x [lindex $entry 1]
    incr sum_y [lindex $entry 2]
  }
  set centre [list [expr { $sum_x / [llength $cluster] }] [expr { $sum_y / [llength $cluster] }]]

  # Leaves that drive about as many loads as the cluster come first, so
  # that the copy's cell suits its load, and among them those whose parent
  # stands nearest the cluster, since the copy stands at the cluster.
  set ranked {}
  foreach leaf $leaves {
    set output [lindex [lmap pin [$leaf getITerms] { expr { [$pin isOutputSignal] ? $pin : [continue] } }] 0]
    set unlike [expr { [input_count [$output getNet]] < [llength $cluster] - 2 }]
    set parent [txp::driver [[$leaf findITerm A] getNet]]
    set reach [distance [expr { $parent eq "NULL" ? [centre $leaf] : [centre [$parent getInst]] }] $centre]
    lappend ranked [list $leaf $reach $unlike]
  }
  set ranked [lsort -integer -index 2 [lsort -integer -index 1 $ranked]]

  # The nearest leaf with room on its parent net is copied, else the
  # nearest one whose ancestor has room, up to three levels, with every
  # buffer between them
  set chosen ""
  for { set levels 1 } { $levels <= 4 && $chosen eq "" } { incr levels } {
    foreach entry $ranked {
      set line [list [lindex $entry 0]]
      while { [llength $line] < $levels } {
        set driver [txp::driver [[[lindex $line 0] findITerm A] getNet]]
        if { $driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]] } {
          break
        }
        set line [linsert $line 0 [$driver getInst]]
      }
      if { [llength $line] == $levels && [input_count [[[lindex $line 0] findITerm A] getNet]] < $max_fanout } {
        set chosen $line
        break
      }
    }
  }
  if { $chosen eq "" } {
    return {}
  }

  dict incr leaf_counts $prefix
  set count [dict get $leaf_counts $prefix]
  set input [[[lindex $chosen 0] findITerm A] getNet]
  set cells {}
  set branch 0
  foreach model $chosen {
    set name [expr { $model eq [lindex $chosen end] ? "${prefix}_leaf_$count" : "${prefix}_branch_${count}_[incr branch]" }]
    set copy [odb::dbInst_create $block [$model getMaster] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$copy findITerm A] connect $input
    foreach pin [$model getITerms] {
      if { [$pin isOutputSignal] } {
        $output setSigType [[$pin getNet] getSigType]
        [$copy findITerm [[$pin getMTerm] getName]] connect $output
      }
    }
    set master [$copy getMaster]
    $copy setLocation [expr { [lindex $centre 0] - [$master getWidth] / 2 }] [expr { [lindex $centre 1] - [$master getHeight] / 2 }]
    $copy setPlacementStatus PLACED
    lappend cells $copy
    set input $output
  }
  foreach entry $cluster {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $input
  }
  puts [format "%-24s %-14s beside %-36s %d loads" [$copy getName] [[$copy getMaster] getName] \
    [[lindex $chosen end] getName] [llength $cluster]]
  return $cells
}

set groups {}
foreach inst $new_flops {
  set clock [$inst findITerm CLK]
  lassign [eco::clock_root [$clock getNet]] root parity
  lassign [eco::centre $inst] x y
  dict lappend groups [list $root $parity] [list $clock $x $y]
}

set leaf_counts {}
set clock_cells {}
dict for {key members} $groups {
  lassign $key root parity
  set leaves [lmap entry [eco::clock_leaves $root] { expr { [lindex $entry 1] == $parity ? [lindex $entry 0] : [continue] } }]
  foreach cluster [eco::bisect $members [expr { int(ceil([llength $members] / double($max_fanout))) }]] {
    set cells [eco::copy_leaf $leaves $cluster eco_clock]
    if { [llength $cells] == 0 } {
      utl::error FLW 1009 "No leaf of clock root [$root getName] has room for another leaf."
    }
    lappend clock_cells {*}$cells
  }
}
eco::legalize $clock_cells

# FANOUT TREES
# Inputs that find no such net within 100 um are split into clusters of at
# most 7, and each cluster gets a copy of one of the tree's leaves, as the
# clock leaves do. An input that finds neither stays where the patch put it.
set reach [expr { 100 * [[ord::get_db_tech] getDbUnitsPerMicron] }]
set moved 0
set kept 0
set crowded {}
foreach entry $tree_pins {
  lassign $entry iterm root parity
  set net [$iterm getNet]
  set place [eco::centre [$iterm getInst]]
  set nets [lindex [dict get $trees $root] 0]
  set best ""
  set index 0
  foreach candidate $nets {
    lassign $candidate candidate_net candidate_parity loads centre
    set own [expr { $candidate_net eq $net ? 1 : 0 }]
    if { $centre ne "" && $candidate_parity == $parity && $loads - $own < $max_fanout - 1 } {
      set distance [eco::distance $place $centre]
      if { $distance <= $reach && ($best eq "" || $distance < $best_distance) } {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if { $best eq "" } {
    dict lappend crowded [list $root $parity] [list $iterm {*}[eco::centre [$iterm getInst]]]
    continue
  }
  set candidate [lindex $nets $best]
  set target [lindex $candidate 0]
  if { $target ne $net } {
    $iterm disconnect
    $iterm connect $target
    lset candidate 2 [expr { [lindex $candidate 2] + 1 }]
    lset nets $best $candidate
    dict set trees $root [list $nets [lindex [dict get $trees $root] 1]]
    incr moved
  }
}
set tree_cells {}
dict for {key members} $crowded {
  lassign $key root parity
  set leaves {}
  foreach candidate [lindex [dict get $trees $root] 0] {
    lassign $candidate net net_parity loads centre
    set driver [txp::driver $net]
    if { $centre ne "" && $net_parity == $parity && $driver ne "NULL" \
           && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]] } {
      lappend leaves [$driver getInst]
    }
  }
  foreach cluster [eco::bisect $members [expr { int(ceil([llength $members] / double($max_fanout - 1))) }]] {
    set cells [eco::copy_leaf $leaves $cluster eco_tree]
    if { [llength $cells] == 0 } {
      incr kept [llength $cluster]
    }
    lappend tree_cells {*}$cells
  }
}
if { [llength $tree_cells] > 0 } {
  eco::legalize $tree_cells
}
set crowded_count 0
foreach members [dict values $crowded] {
  incr crowded_count [llength $members]
}
puts "New inputs joined to the nearest net of their fanout tree: $moved; on new leaves: [expr { $crowded_count - $kept }];\
 left on their source net: $kept"

# FROZEN PLACEMENT
# Every cell of release 1.1 keeps its place, orientation and status.
set changed 0
dict for {inst place} $start_cells {
  if { [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place } {
    puts "Moved: [$inst getName] from $place"
    incr changed
  }
}
if { $changed > 0 } {
  utl::error FLW 1013 "$changed cells of release 1.1 moved."
}
puts "Cells of release 1.1 in place: [dict size $start_cells]"
puts "Placement took [expr { [clock seconds] - $started }] s"

write_db [file join $eco_dir 2_placed.odb]
