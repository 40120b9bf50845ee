source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(TXP_SCAN_CHAINS)

set domains [txp::clock_domains {pix_clk me_clk}]
set flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] } {
    if { ![dict exists $domains $inst] } {
      utl::error FLW 930 "Scan flop [$inst getName] is on neither clock port."
    }
    lappend flops $inst
  }
}

# GATED FLOPS
# A chain's first and last flops are port registers of scan_in and scan_out,
# which sit within 300 ps of the mean clock arrival. A flop behind a clock
# gate sees the gate's delay as well (0.6 ns in shift on a trial), so no
# chain starts or ends on one.
set gated {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [txp::driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [regexp {^sg13g2_(slgcp|lgcp)_} $master] } {
      dict set gated $inst 1
      break
    }
    if { ![regexp {^sg13g2_(buf|inv)_} $master] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
puts "Flops behind a clock gate: [dict size $gated] of [llength $flops]"

set first_stages [txp::first_stages $flops $domains]
set defined [txp::defined_after_reset $flops]
set usable {}
foreach inst [dict keys $defined] {
  if { ![dict exists $first_stages $inst] && ![string match {*.stage_1*} [$inst getName]] \
         && ![dict exists $gated $inst] } {
    dict set usable $inst 1
  }
}
puts "Flops known from reset on: [dict size $defined] of [llength $flops]"

# ORDER BY LOCATION
# Chains fill horizontal bands from south to north, equal in length. Within a
# band the order runs east and back west in an even number of strips, so that
# each chain starts and ends near the west edge, where its ports are.
proc txp::serpentine { insts } {
  if { [llength $insts] == 0 } {
    return {}
  }
  set located {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend located [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set located [lsort -integer -index 2 $located]
  set low [lindex $located 0 2]
  set high [lindex $located end 2]
  set strips [expr { max(2, 2 * round(([um $high] - [um $low]) / 120.0)) }]
  set height [expr { ($high - $low) / double($strips) + 1 }]
  set ordered {}
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set members {}
    foreach entry $located {
      if { int(([lindex $entry 2] - $low) / $height) == $strip } {
        lappend members $entry
      }
    }
    set direction [expr { $strip % 2 == 0 ? "-increasing" : "-decreasing" }]
    foreach entry [lsort -integer $direction -index 1 $members] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

set pix_flops {}
set me_flops {}
foreach inst $flops {
  if { [dict get $domains $inst] eq "me_clk" } {
    lappend me_flops $inst
  } else {
    lappend pix_flops $inst
  }
}
set total [llength $flops]
set sorted {}
foreach inst $pix_flops {
  lappend sorted [list $inst [[$inst getBBox] yMin]]
}
set sorted [lmap entry [lsort -integer -index 1 $sorted] { lindex $entry 0 }]

# The me_clk flops close the southern chain, where the link sits.
set start 0
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { ($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count }]
  if { $chain == 0 } {
    set length [expr { $length - [llength $me_flops] }]
  }
  set band [lrange $sorted $start [expr { $start + $length - 1 }]]
  set start [expr { $start + $length }]
  lappend chains [txp::serpentine $band]
}

# CHAIN ENDS
# A chain ends on a flop that is known from reset on and is no first stage of
# a synchronizer, so that scan_out is never unknown in functional mode. The
# nearest such flop before the end, in the end's clock domain, moves to the
# end. A chain that holds none takes the nearest one from another chain.
proc txp::end_index { order usable domains } {
  set last [expr { [llength $order] - 1 }]
  set domain [dict get $domains [lindex $order $last]]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    set inst [lindex $order $index]
    if { [dict exists $usable $inst] && [dict get $domains $inst] eq $domain } {
      return $index
    }
  }
  return -1
}

proc txp::distance { a b } {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr { abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin]) }]
}

# NETS
proc txp::new_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc txp::port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [txp::new_net $name]
    $bterm connect $net
  }
  return $net
}

# Scan input net beyond the port buffer. The ports reached no logic before
# stitching, so the flow gave them no buffer: one is added at the pin.
proc txp::scan_input { port } {
  set block [ord::get_db_block]
  set net [port_net $port]
  set loads [loads $net]
  if { [llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    [[lindex $loads 0] getInst] setDoNotTouch 1
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  regexp {\[(\d+)\]} $port -> bit
  set name "scan_input_$bit"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set output [new_net "${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $output
}

# The scan output's tie cell gives way to the chain's last flop, behind the
# port buffer or a new one. The scan ports' buffers are kept from repair,
# which would take them out of paths that the functional mode cuts.
proc txp::drive_scan_output { port net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set sink $bterm
  set tail [$bterm getNet]
  while { $tail ne "NULL" } {
    set driver [driver $tail]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] } {
      set sink [$inst findITerm A]
      set tail [$sink getNet]
      continue
    }
    if { ![string match sg13g2_tie* $master] } {
      utl::error FLW 932 "$port is driven by [$inst getName], not a tie cell."
    }
    break
  }
  if { $sink eq $bterm } {
    regexp {\[(\d+)\]} $port -> bit
    set name "scan_output_$bit"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set output [new_net "${name}_net"]
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm X] connect $output
    set sink [$buffer findITerm A]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  $sink disconnect
  $sink connect $net
  [$sink getInst] setDoNotTouch 1
  if { $tail ne "NULL" } {
    if { [llength [loads $tail]] == 0 && [llength [$tail getBTerms]] == 0 } {
      set tie [driver $tail]
      if { $tie ne "NULL" } {
        odb::dbInst_destroy [$tie getInst]
      }
      odb::dbNet_destroy $tail
    }
  }
}

proc txp::place_beside { inst neighbour } {
  set box [$neighbour getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

set ends {}
set heads {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  if { $chain == 0 && [llength $me_flops] > 0 } {
    set order [concat $order [txp::serpentine $me_flops]]
  }

  # The first flop of the free tree in the start's clock domain moves to the
  # start.
  set domain [dict get $domains [lindex $order 0]]
  for { set index 0 } { $index < [llength $order] } { incr index } {
    set inst [lindex $order $index]
    if { ![dict exists $gated $inst] && [dict get $domains $inst] eq $domain } {
      set order [concat [list $inst] [lreplace $order $index $index]]
      dict set heads $inst $chain
      break
    }
  }
  set index [txp::end_index $order $usable $domains]
  if { $index >= 0 } {
    set end [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $end]]
    dict set ends $end $chain
  }
  lset chains $chain $order
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  if { [dict exists $ends [lindex $order end]] } {
    continue
  }
  set last [lindex $order end]
  set best ""
  foreach inst [dict keys $usable] {
    if { [dict exists $ends $inst] || [dict exists $heads $inst] || [dict get $domains $inst] ne [dict get $domains $last] } {
      continue
    }
    set distance [txp::distance $inst $last]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 931 "Scan chain $chain finds no flop that may end it."
  }
  for { set other 0 } { $other < $chain_count } { incr other } {
    set index [lsearch -exact [lindex $chains $other] $best]
    if { $index >= 0 } {
      lset chains $other [lreplace [lindex $chains $other] $index $index]
    }
  }
  lset chains $chain [concat [lindex $chains $chain] [list $best]]
  dict set ends $best $chain
}

# STITCHING
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  set previous [txp::scan_input "scan_in\[$chain\]"]
  set previous_inst NULL
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect

    # A lockup latch, open while pix_clk is low, hands the chain over to
    # me_clk half a cycle late, so the first me_clk flop holds in shift.
    if { $previous_inst ne "NULL" && [dict get $domains $previous_inst] ne [dict get $domains $inst] } {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
      txp::place_beside $latch $previous_inst
      txp::place_beside $tie $previous_inst
      set high [txp::new_net "scan_lockup_reset_$chain"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [txp::port_net [dict get $domains $previous_inst]]
      [$latch findITerm D] connect $previous
      set previous [txp::new_net "scan_lockup_q_$chain"]
      [$latch findITerm Q] connect $previous
    }
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    set previous_inst $inst
  }
  txp::drive_scan_output "scan_out\[$chain\]" $previous
  puts [format "Scan chain %d: %d flops, ends on %s" $chain [llength $order] [$previous_inst getName]]
}

global_connect
txp::report_row_crossings
