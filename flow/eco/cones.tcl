read_db $::env(ECO_DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]

proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 1101 "Plan names net $name, which the database lacks."
  }
  return $net
}

proc find_pin { instance_name pin } {
  set instance [[ord::get_db_block] findInst $instance_name]
  if { $instance eq "NULL" } {
    utl::error FLW 1102 "Plan names instance $instance_name, which the database lacks."
  }
  set iterm [$instance findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 1103 "Instance $instance_name has no pin $pin."
  }
  return $iterm
}

# PLAN
# New nets and cells come first, then the rewiring, then the dead gates and
# their nets. New cells stay unplaced.
set added {}
set removed {}
set counts [dict create net 0 instance 0 disconnect 0 connect 0 port 0 remove 0 drop 0]
set plan [open $::env(ECO_PLAN)]
while { [gets $plan line] >= 0 } {
  lassign [split $line " "] action first second third
  dict incr counts $action
  switch $action {
    net {
      odb::dbNet_create $block [escaped $first]
    }
    instance {
      set master [$db findMaster $second]
      if { $master eq "NULL" } {
        utl::error FLW 1104 "No master $second for $first."
      }
      set instance [odb::dbInst_create $block $master [escaped $first]]
      lappend added [$instance getName]
    }
    disconnect {
      [find_pin $first $second] disconnect
    }
    connect {
      [find_pin $first $second] connect [find_net $third]
    }
    port {
      set port [$block findBTerm $first]
      if { $port eq "NULL" } {
        utl::error FLW 1105 "Plan names port $first, which the database lacks."
      }
      $port disconnect
      $port connect [find_net $second]
    }
    remove {
      set instance [$block findInst $first]
      if { $instance eq "NULL" } {
        utl::error FLW 1102 "Plan names instance $first, which the database lacks."
      }
      lappend removed [$instance getName]
      odb::dbInst_destroy $instance
    }
    drop {
      set net [find_net $first]
      if { [llength [$net getITerms]] || [llength [$net getBTerms]] } {
        utl::error FLW 1106 "Net $first still has pins and cannot be removed."
      }
      odb::dbNet_destroy $net
    }
    default {
      utl::error FLW 1107 "Plan line not understood: $line"
    }
  }
}
close $plan
dict for {action count} $counts {
  puts [format "Plan %-10s %6d" $action $count]
}

# SUPPLIES
global_connect

# CHECKS
# Every signal pin of a new cell must be connected.
foreach name $added {
  set instance [$block findInst $name]
  foreach iterm [$instance getITerms] {
    if { [$iterm getNet] eq "NULL" } {
      utl::error FLW 1108 "New cell $name has pin [[$iterm getMTerm] getName] unconnected."
    }
  }
}

# HAND-OVER
write_db $::env(ECO_DIR)/1_patched.odb
set channel [open $::env(ECO_DIR)/new_instances.txt w]
foreach name $added {
  puts $channel $name
}
close $channel
set channel [open $::env(ECO_DIR)/removed_instances.txt w]
foreach entry $removed {
  puts $channel $entry
}
close $channel
puts "Cells added: [llength $added], removed: [llength $removed]"
