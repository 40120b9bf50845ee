set metal_dir $::env(METAL_DIR)
set bottom_layer $::env(METAL_BOTTOM_LAYER)
set top_layer $::env(METAL_TOP_LAYER)
set started [clock milliseconds]

proc elapsed { step } {
  global started
  puts [format "TIME %-24s %6.1f s" $step [expr { ([clock milliseconds] - $started) / 1000.0 }]]
}

# DESIGN
# A scratch session from DEF, since the held wires below crash a session
# read from a database.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ROUTE_INPUT)
set block [ord::get_db_block]
set instance_count [llength [$block getInsts]]
elapsed "read"

# CHANGED NETS
# A net that only gained pins keeps its fixed wiring, and the router adds
# the branches to its new pins. Every other changed net is routed anew.
set changed {}
set kept {}
set file [open $::env(METAL_PIN_CHANGES)]
foreach line [split [read $file] "\n"] {
  lassign [split $line] name kind
  if { $name eq "" || $kind eq "removed" } {
    continue
  }
  set net [$block findNet $name]
  if { $net eq "NULL" || $net eq "" } {
    utl::error FLW 1300 "Changed net $name is not in $::env(METAL_ROUTE_INPUT)."
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    utl::error FLW 1301 "Changed net $name is a supply or special net."
  }
  dict set changed $net 1
  if { $kind eq "gained" } {
    dict set kept $net 1
  }
}
close $file
if { [dict size $changed] == 0 } {
  utl::error FLW 1302 "$::env(METAL_PIN_CHANGES) names no net to route."
}

# PIN VIAS
# Where a pin was wired by a net that is routed anew, its Via1 stays, on the
# net that owns the pin now, so that Metal1 and Via1 keep their shapes
# there. The vias are fixed, because the router moves plain wires to make
# way.
set pins {}
dict for {net _} $changed {
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if { [$layer getName] eq "Metal1" } {
        lappend pins [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set pin_vias {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
dict for {net _} $changed {
  set wire [$net getWire]
  if { [dict exists $kept $net] || $wire eq "NULL" || $wire eq "" } {
    continue
  }
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { ![$shape isVia] } {
      continue
    }
    set via [$shape getTechVia]
    if { $via eq "NULL" || $via eq "" } {
      set via [$shape getVia]
    }
    if { [[$via getBottomLayer] getName] ne "Metal1" } {
      continue
    }
    lassign [$shape getViaXY] x y
    foreach pin $pins {
      lassign $pin owner x1 y1 x2 y2
      if { $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2 } {
        dict lappend pin_vias $owner [list $via $x $y]
        break
      }
    }
  }
}

# OLD WIRING OF THE NETS ROUTED ANEW
set cleared 0
dict for {net _} $changed {
  set wire [$net getWire]
  if { ![dict exists $kept $net] && $wire ne "NULL" && $wire ne "" } {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
set kept_vias 0
set encoder [odb::dbWireEncoder]
set metal1 [[ord::get_db_tech] findLayer Metal1]
dict for {net vias} $pin_vias {
  set wire [$net getWire]
  if { $wire eq "NULL" || $wire eq "" } {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  foreach stub [lsort -unique $vias] {
    lassign $stub via x y
    $encoder newPath $metal1 FIXED
    $encoder addPoint $x $y
    if { [string match *dbTechVia* $via] } {
      $encoder addTechVia $via
    } else {
      $encoder addVia $via
    }
    incr kept_vias
  }
  $encoder end
}
puts "Changed nets: [dict size $changed], wiring kept on [dict size $kept], taken off $cleared, pin vias kept $kept_vias"

# HELD NETS
# Every other signal net becomes special, its wires and vias copied box for
# box into special wiring, so that neither router can move or reroute it.
# Nets without wire are held too, or the routers would wire them.
set held {}
set held_shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && $wire ne "" } {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via eq "NULL" || $via eq "" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "Held nets: [llength $held] with $held_shapes shapes"
elapsed "held"

# GLOBAL ROUTE
set_routing_layers -signal $bottom_layer-$top_layer
global_route -critical_nets_percentage 0 -guide_file [file join $metal_dir route_held.guide]
elapsed "global route"

# DETAILED ROUTE
# Vias are kept inside the Metal1 pins, so that no Metal1 shape reaches
# beyond a cell's own pin. Antennas are cured by metal bridges alone, and
# the route runs without timing, so that no cell is added.
set drc_report [file join $metal_dir route_held.drc.rpt]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1 \
  -bridge_antennas -no_timing -output_drc $drc_report -verbose 1
elapsed "detailed route"

# CHECKS
if { [llength [$block getInsts]] != $instance_count } {
  utl::error FLW 1303 "Routing changed the cell count from $instance_count to [llength [$block getInsts]]."
}
set check_report [file join $metal_dir route_held.check_drc.rpt]
drt::check_drc -output_file $check_report
set file [open $check_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file [file join $metal_dir route_held.antennas.rpt]]
set opens [check_wiring]
set file [open [file join $metal_dir route_held.txt] w]
puts $file "drc $violations"
puts $file "antennas $antennas"
puts $file "wiring $opens"
puts $file "changed_nets [dict size $changed]"
puts $file "wiring_kept [dict size $kept]"
puts $file "pin_vias_kept $kept_vias"
puts $file "held_nets [llength $held]"
close $file
puts "ROUTED changed nets [dict size $changed]  drc $violations  antennas $antennas  wiring faults $opens"
elapsed "checks"

# WIRING OF THE CHANGED NETS
# The writer cannot put a held net's patches into special wiring, and only
# the changed nets' wiring is taken from this DEF, so the held nets go back
# to plain nets without wire.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def [file join $metal_dir route_held.def]
elapsed "written"
