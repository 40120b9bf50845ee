# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_PATCHED_DEF)
set block [ord::get_db_block]

# PIN SHAPES OF THE LISTED NETS
# Every shape of every pin that each changed or released net has after the
# logic edits, cell pins and ports alike
set out [open $::env(METAL_PIN_SHAPES) w]
set names {}
foreach list $::env(METAL_NET_LISTS) {
  set file [open $list]
  lappend names {*}[split [read $file] "\n"]
  close $file
}
foreach name $names {
  set name [string trim $name]
  set net [$block findNet $name]
  if { $net eq "NULL" || $net eq "" } {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $name eq "" || $net eq "NULL" || $net eq "" } {
    continue
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      puts $out [join [list [$net getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [join [list [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}
close $out
