read_db $::env(METAL_START_DB)
set block [ord::get_db_block]

proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if { $net eq "NULL" } {
    utl::error FLW 1201 "Plan names net $name, which the database lacks."
  }
  return $net
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 1202 "Plan names instance $name, which the database lacks."
  }
  return $inst
}

proc find_pin { name pin } {
  set iterm [[find_inst $name] findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 1203 "Instance $name has no pin $pin."
  }
  return $iterm
}

# PLAN
# A spare in use leaves its tie nets first; then the new nets, the cut
# pins and the new connections follow in the plan's order. No cell is
# created, removed or moved.
set used {}
set counts [dict create net 0 use 0 disconnect 0 connect 0 port 0]
set plan [open $::env(METAL_PLAN)]
while { [gets $plan line] >= 0 } {
  lassign [split $line " "] action first second third
  dict incr counts $action
  switch $action {
    net {
      odb::dbNet_create $block [escaped $first]
    }
    use {
      set inst [find_inst $first]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
          if { ![string match spare_* [$net getName]] } {
            utl::error FLW 1204 "Spare $first is not free: pin [[$iterm getMTerm] getName] is on [$net getName]."
          }
          $iterm disconnect
        }
      }
      lappend used $first
    }
    disconnect {
      [find_pin $first $second] disconnect
    }
    connect {
      set iterm [find_pin $first $second]
      if { [$iterm getNet] ne "NULL" } {
        utl::error FLW 1205 "Pin $first/$second is already on [[$iterm getNet] getName]."
      }
      $iterm connect [find_net $third]
    }
    port {
      set port [$block findBTerm $first]
      if { $port eq "NULL" } {
        utl::error FLW 1206 "Plan names port $first, which the database lacks."
      }
      $port disconnect
      $port connect [find_net $second]
    }
    default {
      utl::error FLW 1207 "Plan line not understood: $line"
    }
  }
}
close $plan
dict for {action count} $counts {
  puts [format "Plan %-10s %6d" $action $count]
}

# CHECKS
# Every signal pin of a spare in use is connected.
foreach name $used {
  foreach iterm [[find_inst $name] getITerms] {
    if { [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      utl::error FLW 1208 "Spare $name has pin [[$iterm getMTerm] getName] unconnected."
    }
  }
}

# HAND-OVER
write_db $::env(METAL_DIR)/1_patched.odb
write_def $::env(METAL_DIR)/1_patched.def
puts "Spares used: [llength $used]"
