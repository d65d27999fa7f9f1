set tech [ord::get_db_tech]
set block [ord::get_db_block]

proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

proc snap_down {value step} {
  return [expr {$value / $step * $step}]
}

proc snap_up {value step} {
  return [expr {($value + $step - 1) / $step * $step}]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# partitions by slice number, from the math-pipe port that each one drives
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set port [lindex [[[$inst findITerm mp_op_valid] getNet] getBTerms] 0]
  if {$port eq "" || ![regexp {^mp(\d)_op_valid$} [$port getName] -> number]} {
    error "[$inst getName]/mp_op_valid reaches no math-pipe port"
  }
  dict set slices $number $inst
}
if {[dict size $slices] != 8} {
  error "found [dict size $slices] partitions, expected 8"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]

# Partitions go on a grid that keeps their pins on the top's vertical tracks.
# The mirrored row must also keep its rows and M4 tracks on the top's, which
# sets the height of its upper edge modulo the grid.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set x_step $site_width
foreach layer {M3 M5} {
  set x_step [lcm $x_step [[$tech findLayer $layer] getPitchX]]
}
set m4 [$tech findLayer M4]
set y_step [lcm $row_height [$m4 getPitchY]]
set mirror_step 0
while {($mirror_step - 2 * [$m4 getOffsetY]) % [$m4 getPitchY]} {
  incr mirror_step $row_height
}

# outline from the partition size, the channels and the margins
set gap [ord::microns_to_dbu $::env(ROW_GAP)]
set spine [ord::microns_to_dbu $::env(SPINE)]
set edge [ord::microns_to_dbu $::env(EDGE_MARGIN)]
set end [ord::microns_to_dbu $::env(END_MARGIN)]

set columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend columns [snap_down [expr {$end + $column * ($slice_width + $gap)}] $x_step]
}
set die_width [snap_up [expr {[lindex $columns end] + $slice_width + $end}] $x_step]
set south_y [expr {[snap_up [expr {$edge + $slice_height - $mirror_step}] $y_step] + $mirror_step - $slice_height}]
set north_y [snap_down [expr {$south_y + $slice_height + $spine}] $y_step]
set die_height [snap_up [expr {$north_y + $slice_height + $edge}] $row_height]

# the core is one row short of the die at the north and south edges, so that
# the outer rails keep their vias
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 [microns $row_height] [microns $die_width] [microns [expr {$die_height - $row_height}]]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline: die %.3f x %.3f um, partition %.3f x %.3f um, spine %.3f um" \
  [microns $die_width] [microns $die_height] [microns $slice_width] [microns $slice_height] \
  [microns [expr {$north_y - $south_y - $slice_height}]]]
