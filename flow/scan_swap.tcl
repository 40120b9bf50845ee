# SCAN FLOPS
# Every plain flop becomes its scan twin by name. The masters differ in pins,
# so each instance is rebuilt under its own name rather than swapped. The scan
# input takes the flop's own Q until the chains are stitched after the first
# global placement, which keeps every flop's function with the enable low and
# adds no tie cells.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 910 "The netlist has no scan_en net."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_dfrbpq_(\d+)$} $master_name -> drive] } {
    continue
  }
  set scan_master [$db findMaster sg13g2_sdfrbpq_$drive]
  if { $scan_master eq "NULL" } {
    utl::error FLW 911 "No scan twin for $master_name."
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if { [dict exists $nets Q] } {
    [$inst findITerm SCD] connect [dict get $nets Q]
  } else {
    [$inst findITerm SCD] connect [dict get $nets D]
  }
  incr swapped
}
puts "Scan flops swapped in: $swapped"

