source [file join [file dirname [info script]] outline.tcl]

# SRAM ROWS
set plan [txp::macro_plan]
dict for {name spec} [dict get $plan macros] {
  lassign $spec x y width height orient facing
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts [format "%-40s %9.3f %9.3f %-2s pins %s" $name $x $y $orient $facing]
}

# CROSSING GAP
set gap_x0 [dict get $plan gap_x0]
set gap_x1 [dict get $plan gap_x1]
set gap [expr { $gap_x1 - $gap_x0 }]
puts [format "Crossing gap %.2f to %.2f um, %.2f um wide, %d tracks on Metal2 and Metal4" \
  $gap_x0 $gap_x1 $gap [expr { 2 * int($gap / 0.48) }]]
