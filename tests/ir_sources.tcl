# Feed points of the top's supplies for sign-off's ir check ([power] sources
# in signoff/broach_sm.toml): the bumps of the specification's grid, placed
# as tests/ir_flat.tcl places them (IR_BUMP_PITCH centred on the die, VDD and
# VSS alternating in both directions), each given as points on the M9 straps
# of its own net under the bump's pad (IR_BUMP_PAD square), three rows of
# points a strap. Writes the two TOML arrays, five points a line, to
# SOURCES_OUT; fails when a bump has no strap of its net under its pad.
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set pitch_um $::env(IR_BUMP_PITCH)
set pad_um $::env(IR_BUMP_PAD)
set half [expr {$pad_um / 2.0}]

set columns [expr {int(floor([$die dx] / double($dbu) / $pitch_um))}]
set rows [expr {int(floor([$die dy] / double($dbu) / $pitch_um))}]
set x_first [expr {([$die dx] / double($dbu) - ($columns - 1) * $pitch_um) / 2.0}]
set y_first [expr {([$die dy] / double($dbu) - ($rows - 1) * $pitch_um) / 2.0}]

set status 0
set out [open $::env(SOURCES_OUT) w]
foreach net_name {VDD VSS} supply {1 0} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "error: no net $net_name"
    exit 1
  }
  # the net's M9 straps as x ranges with their y extent
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set points {}
  set bumps 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {(($column + $row) % 2 == 0) != $supply} continue
      set x [expr {$x_first + $column * $pitch_um}]
      set y [expr {$y_first + $row * $pitch_um}]
      incr bumps
      set found 0
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        set xc [expr {($x0 + $x1) / 2.0}]
        if {$xc < $x - $half || $xc > $x + $half} continue
        foreach dy [list [expr {-$half / 2.0}] 0.0 [expr {$half / 2.0}]] {
          set yp [expr {$y + $dy}]
          if {$yp < $y0 || $yp > $y1} continue
          lappend points [format {["M9", %.3f, %.3f]} $xc $yp]
          incr found
        }
      }
      if {$found == 0} {
        puts "error: bump of $net_name at $x $y has no M9 strap of its net under its pad"
        set status 1
      }
    }
  }
  puts "$net_name: $bumps bumps, [llength $points] points on [llength $straps] M9 straps"
  puts $out "# $net_name: $bumps bumps, [llength $points] points on [llength $straps] M9 straps"
  puts $out "sources.$net_name = \["
  for {set i 0} {$i < [llength $points]} {incr i 5} {
    puts $out "  [join [lrange $points $i [expr {$i + 4}]] {, }],"
  }
  puts $out "\]"
}
close $out
exit $status
