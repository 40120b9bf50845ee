source [file join [file dirname [info script]] eco_route_common.tcl]

# DESIGN
set eco_dir $::env(ECO_DIR)
set started [clock seconds]
eco::load_design [file join $eco_dir 2_placed.odb]
set block [ord::get_db_block]
set test_inputs [get_ports {scan_en test_mode}]

proc eco::elapsed { step } {
  global started
  puts [format "TIME %-28s %4d s" $step [expr { [clock seconds] - $started }]]
}

# CHANGES AGAINST RELEASE 1.1
# The netlist is compared with release 1.1's routed netlist: new cells,
# removed cells, and every net whose pins differ.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} } {
      lappend physical_only [$master getName]
    }
  }
}
set placed_netlist [file join $eco_dir 2_placed.v]
write_verilog -remove_cells $physical_only $placed_netlist
set changes_file [file join $eco_dir changes.txt]
puts [exec python3 [file join [file dirname [info script]] eco_changes.py] $::env(ECO_START_NETLIST) \
  $placed_netlist --out $changes_file]
set changes {}
set file [open $changes_file]
foreach line [split [read $file] "\n"] {
  if { $line ne "" } {
    dict lappend changes [lindex $line 0] [lindex $line 1]
  }
}
close $file
foreach kind {new removed resized net} {
  if { ![dict exists $changes $kind] } {
    dict set changes $kind {}
  }
}
if { [llength [dict get $changes resized]] > 0 } {
  utl::error FLW 1030 "Cells of release 1.1 were resized: [lrange [dict get $changes resized] 0 4]"
}

proc eco::plain { name } {
  return [string map {\\ {}} $name]
}

set new_names {}
foreach name [dict get $changes new] {
  dict set new_names $name 1
}
set start_cells {}
foreach inst [$block getInsts] {
  if { ![eco::is_filler $inst] && ![dict exists $new_names [eco::plain [$inst getName]]] } {
    dict set start_cells $inst [list [$inst getLocation] [$inst getOrient] [$inst isDoNotTouch] [$inst getPlacementStatus]]
  }
}
set net_names {}
foreach name [dict get $changes net] {
  dict set net_names $name 1
}
set changed_nets {}
set start_nets {}
foreach net [$block getNets] {
  if { [dict exists $net_names [eco::plain [$net getName]]] } {
    lappend changed_nets $net
  } else {
    dict set start_nets $net [$net isDoNotTouch]
  }
}
if { [llength $changed_nets] != [dict size $net_names] } {
  utl::error FLW 1031 "Only [llength $changed_nets] of [dict size $net_names] changed nets are in the database."
}
puts "Cells of release 1.1: [dict size $start_cells]; changed nets: [llength $changed_nets]"

# GLOBAL ROUTE OF THE CHANGED NETS
# Every changed net loses its wires and is touched inside an incremental
# session, so that the global router takes it up again.
global_route -start_incremental
foreach net $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if { $iterm ne "" } {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
eco::elapsed "global route"
eco::report_timing "at global route"

# Place and cell of every instance, and the instances that are new or
# moved or resized since
proc eco::places { } {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places $inst [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

proc eco::changed_since { places } {
  return [lmap inst [[ord::get_db_block] getInsts] { expr { [dict exists $places $inst] && [dict get $places $inst] eq \
    [list [$inst getLocation] [[$inst getMaster] getName]] ? [continue] : $inst } }]
}

# Nets of the given cells lose their wires and are touched inside an
# incremental session of the global router, which routes them again.
proc eco::route_again { insts } {
  global_route -start_incremental
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  return [dict size $nets]
}

# REPAIR
# Repairs may buffer the changed nets and size, buffer and move the new
# cells. The cells of release 1.1 are locked and kept from sizing, and its
# unchanged nets from buffering, since a repair of the whole design would
# rework nets that sign-off passed in release 1.1. Slew and capacitance are
# repaired with the test inputs free, as the flow does, then setup and hold
# in both modes with the routed stage's margins. Hold that still fails on an
# unchanged net frees that net for a second hold repair. The new and
# changed cells are then legalized into free row space, and their nets
# routed again in a session of their own, since a repair that takes back
# its last steps leaves the global router no note of its first.
proc eco::hold_ends { } {
  set nets {}
  foreach scene $eco::scenes {
    foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        dict set nets [$iterm getNet] 1
      }
    }
  }
  return [dict keys $nets]
}

proc eco::repair { } {
  global block start_cells start_nets test_inputs
  dict for {inst place} $start_cells {
    $inst setDoNotTouch 1
    if { [lindex $place 3] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  dict for {net flag} $start_nets {
    $net setDoNotTouch 1
  }
  set before [places]
  global_route -start_incremental
  set_mode func
  unset_case_analysis $test_inputs
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 $test_inputs
  repair_timing -setup -setup_margin 0.5 -hold_margin 0.05 -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin 0.05
  set freed [lmap net [hold_ends] { expr { [dict exists $start_nets $net] ? $net : [continue] } }]
  if { [llength $freed] > 0 } {
    puts "Unchanged nets freed for hold repair: [llength $freed]"
    foreach net $freed {
      $net setDoNotTouch 0
    }
    repair_timing -hold -hold_margin 0.05
  }
  dict for {inst place} $start_cells {
    $inst setDoNotTouch [lindex $place 2]
    $inst setPlacementStatus [lindex $place 3]
  }
  dict for {net flag} $start_nets {
    $net setDoNotTouch $flag
  }

  set movable {}
  foreach inst [$block getInsts] {
    if { ![dict exists $start_cells $inst] && ![is_filler $inst] } {
      lappend movable $inst
    }
  }
  global_route -end_incremental
  legalize $movable
  puts "Nets routed again after the repair: [route_again [changed_since $before]]"
}

eco::repair
estimate_parasitics -global_routing
eco::report_timing "repaired at global route"
eco::elapsed "repair at global route"
write_db [file join $eco_dir 3_global_routed.odb]

# CLOCK LEAVES
# Insertion delay at the clock pins of the flops under each new leaf and
# under the other leaves of its group, in the functional mode
proc eco::arrival { pin scene } {
  set text [sta::redirect_string_begin; report_arrival -scene $scene -digits 6 $pin; sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if { [regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late] } {
      return $late
    }
  }
  utl::error FLW 1033 "No arrival of a rising clock edge at [get_full_name $pin]."
}

proc eco::mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc eco::sink_arrivals { leaf scene } {
  set arrivals {}
  foreach pin [$leaf getITerms] {
    if { [$pin isOutputSignal] } {
      foreach load [txp::loads [$pin getNet]] {
        if { [[$load getMTerm] getName] eq "CLK" } {
          lappend arrivals [arrival [sta::db_to_sta_pin $load] $scene]
        }
      }
    }
  }
  return $arrivals
}

# New leaves by group: root -> {new leaves, other leaves}
proc eco::leaf_groups { } {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match eco_clock_leaf_* [$inst getName]] } {
      dict lappend groups [lindex [clock_root [[$inst findITerm A] getNet]] 0] $inst
    }
  }
  set found {}
  dict for {root leaves} $groups {
    set others [lmap entry [clock_leaves $root] { expr { [lindex $entry 0] in $leaves ? [continue] : [lindex $entry 0] } }]
    dict set found $root [list $leaves $others]
  }
  return $found
}

proc eco::report_leaves { } {
  puts "Clock latency at register clock pins, ns (late arrival, rising edge)"
  puts [format "%-10s %-6s %6s %6s %7s %7s %7s %7s %7s %7s" root scene leaves new "min" mean max "new min" "new mean" "new max"]
  dict for {root entry} [leaf_groups] {
    lassign $entry leaves others
    foreach scene {slow fast} {
      set old [concat {*}[lmap leaf $others { sink_arrivals $leaf $scene }]]
      set new [concat {*}[lmap leaf $leaves { sink_arrivals $leaf $scene }]]
      puts [format "%-10s %-6s %6d %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" [$root getName] $scene \
        [llength $others] [llength $leaves] [tcl::mathfunc::min {*}$old] [mean $old] [tcl::mathfunc::max {*}$old] \
        [tcl::mathfunc::min {*}$new] [mean $new] [tcl::mathfunc::max {*}$new]]
    }
  }
}

# DETAILED ROUTE
proc eco::route_wires { name } {
  global eco_dir
  detailed_route -output_drc [file join $eco_dir $name.drc.rpt] -verbose 1
}

eco::route_wires 4_routed
eco::extract [file join $eco_dir 4_routed.spef]
eco::report_timing "routed"
eco::elapsed "detailed route"
write_db [file join $eco_dir 4_routed.odb]

# CLOCK LEAF BALANCE
# A new leaf whose flops see their clock more than 30 ps later (earlier)
# than the rest of the group, at the slow corner, takes the next larger
# (smaller) cell of its kind among the group's own leaves. Two rounds at
# most, each routed and extracted again.
set_mode func
for { set round 0 } { $round < 2 } { incr round } {
  set before [eco::places]
  set resized {}
  dict for {root entry} [eco::leaf_groups] {
    lassign $entry leaves others
    set group [eco::mean [concat {*}[lmap leaf $others { eco::sink_arrivals $leaf slow }]]]
    foreach leaf $leaves {
      set kind [regsub {_\d+$} [[$leaf getMaster] getName] ""]
      set sizes [lsort -unique -integer [lmap other $others { expr { [regexp "^${kind}_(\\d+)\$" [[$other getMaster] getName] -> size] ? $size : [continue] } }]]
      set size [regsub {^.*_} [[$leaf getMaster] getName] ""]
      set offset [expr { [eco::mean [eco::sink_arrivals $leaf slow]] - $group }]
      set index [lsearch -exact $sizes $size]
      if { $offset > 0.03 && $index >= 0 && $index < [llength $sizes] - 1 } {
        set size [lindex $sizes [expr { $index + 1 }]]
      } elseif { $offset < -0.03 && $index > 0 } {
        set size [lindex $sizes [expr { $index - 1 }]]
      } else {
        continue
      }
      puts [format "%s is %+.3f ns off its group: %s_%s" [$leaf getName] $offset $kind $size]
      $leaf swapMaster [[ord::get_db] findMaster ${kind}_$size]
      lappend resized $leaf
    }
  }
  if { [llength $resized] == 0 } {
    break
  }
  eco::legalize [lmap inst [$block getInsts] { expr { [dict exists $start_cells $inst] || [eco::is_filler $inst] ? [continue] : $inst } }]
  eco::route_again [eco::changed_since $before]
  eco::route_wires 4_balanced_$round
  eco::extract [file join $eco_dir 4_balanced_$round.spef]
}
eco::report_leaves
eco::elapsed "clock leaf balance"

# REPAIR ON THE ROUTED WIRES
eco::repair
eco::route_wires 5_repaired
eco::extract [file join $eco_dir 5_repaired.spef]
eco::report_timing "repaired on the routed wires"
eco::elapsed "routed repair"

# ANTENNAS
# Each round of repair is routed again, up to three rounds.
for { set round 0 } { $round < 3 && [check_antennas] > 0 } { incr round } {
  repair_antennas
  eco::route_wires 6_antennas_$round
}
check_antennas -report_file [file join $eco_dir antennas.rpt]
eco::elapsed "antennas"

# FILL
# The gaps that the new cells left and those around them take fillers again.
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# TIMING AGAINST RELEASE 1.1
# An endpoint fails where its slack lies below both its release 1.1 slack
# and the repair margin (setup 0.5 ns, hold 0.05 ns), by more than 5 ps.
eco::extract [file join $eco_dir final.spef]
eco::report_timing "final"
set start_slacks {}
set file [open [file join $eco_dir start_slacks.txt]]
foreach line [split [read $file] "\n"] {
  if { $line ne "" } {
    dict set start_slacks [lrange $line 0 2] [lindex $line 3]
  }
}
close $file
set below {}
dict for {key slack} [eco::endpoint_slacks] {
  lassign $key check scene endpoint
  set margin [expr { $check eq "max" ? 0.5 : 0.05 }]
  set start [expr { [dict exists $start_slacks $key] ? [dict get $start_slacks $key] : ($check eq "max" ? 1.0 : 0.3) }]
  if { $slack < min($start, $margin) - 0.005 } {
    lappend below [list $slack $start $check $scene $endpoint]
  }
}
puts "Endpoints below their release 1.1 slack and the margin: [llength $below]"
foreach entry [lrange [lsort -real -index 0 $below] 0 19] {
  lassign $entry slack start check scene endpoint
  puts [format "  %-4s %-10s %+.3f (release 1.1 %+.3f) %s" [expr { $check eq "max" ? "setup" : "hold" }] $scene $slack $start $endpoint]
}

# CLOCK LEAVES AGAINST THEIR GROUPS
set_mode func
eco::report_leaves

# VIEWS
# The database keeps the routing obstructions; the DEF, as the flow's final
# DEF, leaves them out.
write_db [file join $eco_dir final.odb]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def [file join $eco_dir final.def]
write_verilog -remove_cells $physical_only [file join $eco_dir final.v]

# FROZEN PLACEMENT
# Every cell of release 1.1 that the patch kept must stand where it stood,
# as the routed DEF of release 1.1 gives it.
if { [catch { exec python3 [file join [file dirname [info script]] eco_changes.py] $::env(ECO_START_NETLIST) \
                [file join $eco_dir final.v] --out [file join $eco_dir final_changes.txt] \
                --start-def $::env(ECO_START_DEF) --def [file join $eco_dir final.def] } summary] } {
  utl::error FLW 1032 "Cells of release 1.1 left their places: $summary"
}
puts "Against release 1.1: $summary"
eco::elapsed "views"
