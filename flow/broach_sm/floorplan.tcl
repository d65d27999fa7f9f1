# North row R0, with its math-pipe edge on the die edge; south row MX, so
# that both rows face the spine with their south edges.
dict for {number inst} $slices {
  set x [microns [lindex $columns [expr {$number % 4}]]]
  if {$number < 4} {
    place_macro -macro_name [$inst getName] -location [list $x [microns $north_y]] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [microns $south_y]] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}


# The top's cells start on the spine's rows. Left unplaced, they all start
# at the die's centre, and global placement pushes a few thousand of them
# deep into the partitions around it, where it cannot bring them out.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set spine_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $south_y + $slice_height + $halo && $y + $row_height <= $north_y - $halo} {
    lappend spine_rows $row
  }
}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isPlaced]} {
    lappend cells [list [$inst getName] $inst]
  }
}
set per_row [expr {([llength $cells] + [llength $spine_rows] - 1) / [llength $spine_rows]}]
set step [expr {($die_width - 2 * $end) / $per_row / $site_width * $site_width}]
set index 0
foreach cell [lsort -index 0 $cells] {
  set row [lindex $spine_rows [expr {$index % [llength $spine_rows]}]]
  set inst [lindex $cell 1]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$end + $index / [llength $spine_rows] * $step}] [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
  incr index
}
