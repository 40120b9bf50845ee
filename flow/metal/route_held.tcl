set metal_dir $::env(METAL_DIR)
set bottom_layer $::env(METAL_BOTTOM_LAYER)
set top_layer $::env(METAL_TOP_LAYER)
set started [clock milliseconds]

proc elapsed { step } {
  global started
  puts [format "TIME %-24s %6.1f s" $step [expr { ([clock milliseconds] - $started) / 1000.0 }]]
}

# DESIGN
# A scratch session from DEF, since the held wires below are known to crash
# a session read from a database.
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
# Their wiring comes cut back to the pins that they keep, so the router
# mostly adds the branches to their new pins.
set changed {}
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
}
close $file
if { [dict size $changed] == 0 } {
  utl::error FLW 1302 "$::env(METAL_PIN_CHANGES) names no net to route."
}

# HELD NETS
# Every other signal net becomes special, its wires and vias copied box for
# box into special wiring, so that neither router can move or reroute it.
# Nets without wire are held too, or the routers would wire them.
set held {}
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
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
# The detailed router routes anew every net with wire above its top layer,
# so its top layer stays the design's, and the changed nets are held to
# their layers by a range of their own. New vias stay inside the Metal1
# pins where they can. Antennas are cured by metal bridges alone, and the
# route runs without timing, so that no cell is added.
set drc_report [file join $metal_dir route_held.drc.rpt]
set_net_routing -layers $bottom_layer-$top_layer [dict keys $changed]
if { [catch {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $::env(METAL_SIGNAL_TOP_LAYER) \
    -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1 \
    -bridge_antennas -no_timing -output_drc $drc_report -verbose 1
} message] } {
  # The router names only the first pin that it cannot reach. Every pin of a
  # changed net without a Via1 of its own is listed with the held nets whose
  # Metal1 or Metal2 comes within 0.3 um of it, which may be released to the
  # router.
  if { [string match *DRT-0073* $message] } {
    dict for {net _} $changed {
      set pin_vias {}
      if { [$net getWire] ne "NULL" && [$net getWire] ne "" } {
        $shapes begin [$net getWire]
        while { [$shapes next $shape] } {
          if { [$shape isVia] } {
            set via [$shape getTechVia]
            if { $via eq "NULL" || $via eq "" } {
              set via [$shape getVia]
            }
            if { [[$via getBottomLayer] getName] eq "Metal1" } {
              lappend pin_vias [$shape getViaXY]
            }
          }
        }
      }
      foreach iterm [$net getITerms] {
        set boxes [lmap geometry [$iterm getGeometries] { lindex $geometry 1 }]
        set wired 0
        foreach point $pin_vias {
          lassign $point x y
          foreach box $boxes {
            if { [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax] } {
              set wired 1
            }
          }
        }
        if { $wired } {
          continue
        }
        set covering {}
        foreach box $boxes {
          foreach near $held {
            foreach swire [$near getSWires] {
              foreach sbox [$swire getWires] {
                if { [$sbox isVia] } {
                  set via [$sbox getTechVia]
                  if { $via eq "NULL" || $via eq "" } {
                    set via [$sbox getBlockVia]
                  }
                  set layer [[$via getBottomLayer] getName]
                } else {
                  set layer [[$sbox getTechLayer] getName]
                }
                if { $layer in {Metal1 Metal2} && [$sbox xMax] >= [$box xMin] - 300 && [$sbox xMin] <= [$box xMax] + 300
                     && [$sbox yMax] >= [$box yMin] - 300 && [$sbox yMin] <= [$box yMax] + 300 } {
                  dict set covering [$near getName] 1
                }
              }
            }
          }
        }
        puts "NEW PIN [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of [$net getName],\
 held wires near it: [join [lsort [dict keys $covering]] {, }]"
      }
    }
    utl::error FLW 1304 "A pin of a changed net cannot be reached past held wires. Release the nets\
 listed with it (METAL_RELEASED_NETS) or choose another cell."
  }
  error $message
}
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
