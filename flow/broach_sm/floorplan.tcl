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

# registers of the matching ports, with the inverters or buffers between
# them and their pins
proc port_registers {block pattern} {
  set cells {}
  foreach port [$block getBTerms] {
    if {![regexp $pattern [$port getName]]} continue
    set nets [list [$port getNet]]
    for {set depth 0} {$depth < 2 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [dict exists $cells [$inst getName]]} continue
          set signals [lmap pin [$inst getITerms] {expr {[$pin getSigType] eq "SIGNAL" ? $pin : [continue]}}]
          if {[$master isSequential]} {
            dict set cells [$inst getName] $inst
          } elseif {[llength $signals] == 2} {
            dict set cells [$inst getName] $inst
            foreach pin $signals {
              if {[$pin getNet] ne $net} {
                lappend next [$pin getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $cells
}

# the logic from the matching inputs to the registers and clock gate
# enables that they reach
proc input_cones {block pattern levels} {
  set cells {}
  foreach port [$block getBTerms] {
    if {![regexp $pattern [$port getName]] || [$port getIoType] ne "INPUT"} continue
    set nets [list [$port getNet]]
    set seen {}
    for {set depth 0} {$depth < $levels && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [dict exists $seen [$inst getName]]} continue
          dict set seen [$inst getName] 1
          dict set cells [$inst getName] $inst
          if {[$master isSequential] || [string match ICG* [$master getName]]} continue
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $cells
}

# The registers of the west pins (decoded ops, fetch requests and axi_phase)
# and the inverters or buffers between them and their pins are fenced into
# the west end beside the pins, since the 720 ps budget leaves no time to
# cross the end's logic. The logic between the west inputs and the
# registers they reach goes with them: the handshake of the fetch egress
# buffers (fetch_ready to their valid and ready registers and clock gate
# enables) has only the 361 ps that the input budget leaves.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set band [ord::microns_to_dbu $::env(PORT_BAND)]
set spine_middle [expr {($south_y + $slice_height + $north_y) / 2}]
set west_end [odb::dbRegion_create $block west_end]
odb::dbBox_create $west_end 0 [expr {$spine_middle - $band}] [expr {[lindex $columns 0] - $halo}] \
  [expr {$spine_middle + $band}]
set west_registers [odb::dbGroup_create $west_end west_end]
set fenced [dict merge [port_registers $block {^(inst_|fetch_|axi_phase$)}] [input_cones $block {^(inst_|fetch_)} 6]]

# The registers behind a fenced clock gate join it. Left out, the fetch
# egress skid registers stood 230 to 370 um along the spine from their
# gates in the fence, and their gated clock came about 420 ps after the
# spine's mean arrival (run C12), with the top's worst hold misses.
dict for {name inst} $fenced {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm GCLK] getNet]
  if {$clock eq "NULL"} continue
  foreach load [$clock getITerms] {
    set cell [$load getInst]
    if {[[$cell getMaster] isSequential] && ![dict exists $fenced [$cell getName]]} {
      dict set fenced [$cell getName] $cell
    }
  }
}
dict for {name inst} $fenced {
  $west_registers addInst $inst
}
puts "west end: [dict size $fenced] cells fenced"

# The load return's east ingress (both skid buffers, their handshake and
# clock gate enables) is fenced into the east end over the band of its
# pins. Placed on the spine, its 1,108 registers drew every load return net
# into the spine's last 30 um, where global routing asked for five times
# the tracks there, and ld_valid1 crossed about 500 ps of wire to the enable
# of its clock gate.
set east_end [odb::dbRegion_create $block east_end]
odb::dbBox_create $east_end [expr {[lindex $columns end] + $slice_width + $halo}] [expr {$spine_middle - 2 * $band}] \
  $die_width [expr {$spine_middle + 2 * $band}]
set east_registers [odb::dbGroup_create $east_end east_end]
set east [dict merge [port_registers $block {^ld}] [input_cones $block {^ld} 6]]
dict for {name inst} $east {
  if {[dict exists $fenced $name]} continue
  dict set fenced $name $inst
  $east_registers addInst $inst
}
puts "east end: [llength [$east_registers getInsts]] cells fenced"

# The thread-block barrier's ready term is formed by partition column
# (column_ready, kept through synthesis). Each column's part, the logic back
# from its 16 partial terms to the registers that feed them (the waiting
# warps of the column's two slices, their member bits and the mid-spine
# done bits) with the member bytes' clock gates, is fenced on the spine in
# front of that column, so that only the partial terms and the column's
# own traffic run along the spine instead of all 1,024 member terms.
set spine_low [expr {$south_y + $slice_height + $halo}]
set spine_high [expr {$north_y - $halo}]
set barrier_density $::env(BARRIER_FENCE_DENSITY)
set fence_members $::env(BARRIER_FENCE_MEMBERS)
set column_nets {}
foreach net [$block getNets] {
  if {[regexp {^u_thread_block_barrier[./]column_ready\\?\[([0-9]+)\\?\]$} [$net getName] -> bit]} {
    dict lappend column_nets [expr {$bit / 16}] $net
  }
}
for {set column 0} {$column < 4} {incr column} {
  if {![dict exists $column_nets $column] || [llength [dict get $column_nets $column]] != 16} {
    error "barrier column $column: the 16 column_ready nets are not all in the netlist"
  }
  set nets [dict get $column_nets $column]
  set members {}
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[dict exists $fenced [$inst getName]]} continue
        if {!$fence_members && [$master isSequential] && [regexp {^members\\?\[} [$inst getName]]} continue
        dict set members [$inst getName] $inst
        if {[$master isSequential]} {
          # the clock gate of a member byte goes with its flops
          foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getName] eq "CLK" && [$pin getNet] ne "NULL"} {
              set driver [[$pin getNet] getFirstOutput]
              if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                dict set members [[$driver getInst] getName] [$driver getInst]
              }
            }
          }
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  set area 0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {int(ceil($area / $barrier_density / ($spine_high - $spine_low) / $site_width)) * $site_width}]
  set centre [expr {[lindex $columns $column] + $slice_width / 2}]
  set region [odb::dbRegion_create $block barrier_column$column]
  odb::dbBox_create $region [expr {$centre - $width / 2}] $spine_low [expr {$centre + $width / 2}] $spine_high
  set group [odb::dbGroup_create $region barrier_column$column]
  dict for {name inst} $members {
    $group addInst $inst
    dict set fenced $name $inst
  }
  puts [format "barrier column %d: %d cells, %.1f um2, fenced in %.1f x %.1f um" $column [dict size $members] \
    [expr {$area / [$block getDbUnitsPerMicron] ** 2}] [ord::dbu_to_microns $width] \
    [ord::dbu_to_microns [expr {$spine_high - $spine_low}]]]
}

# The load return's west stage (both entry registers, their valid bits and
# clock gates) is fenced at the spine's middle channel, where it feeds the
# column stops of the two west columns. Its broadcast stage stays free
# between the east skid buffers and the middle. With the broadcast stage
# itself fenced at the middle, its 554 entries ran from the east end to the
# middle and back out to the east columns (global route G9).
set middle_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_load_return\.(west_entry[01]|west_valid)\\?\[} [$inst getName]] ||
      [regexp {^u_load_return\.u_west_gate[01]\.} [$inst getName]]} {
    dict set middle_cells [$inst getName] $inst
  }
}
set area 0
dict for {name inst} $middle_cells {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set width [expr {int(ceil($area / $::env(LOAD_MID_FENCE_DENSITY) / ($spine_high - $spine_low) / $site_width)) * $site_width}]
set centre [expr {([lindex $columns 1] + $slice_width + [lindex $columns 2]) / 2}]
set region [odb::dbRegion_create $block load_return_middle]
odb::dbBox_create $region [expr {$centre - $width / 2}] $spine_low [expr {$centre + $width / 2}] $spine_high
set group [odb::dbGroup_create $region load_return_middle]
dict for {name inst} $middle_cells {
  $group addInst $inst
  dict set fenced $name $inst
}
puts [format "load return middle: %d cells, %.1f um2, fenced in %.1f x %.1f um" [dict size $middle_cells] \
  [expr {$area / [$block getDbUnitsPerMicron] ** 2}] [ord::dbu_to_microns $width] \
  [ord::dbu_to_microns [expr {$spine_high - $spine_low}]]]

# The top's cells start on the spine's rows. Left unplaced, they all start
# at the die's centre, and global placement pushes a few thousand of them
# deep into the partitions around it, where it cannot bring them out.
set spine_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $south_y + $slice_height + $halo && $y + $row_height <= $north_y - $halo} {
    lappend spine_rows $row
  }
}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isPlaced] && ![dict exists $fenced [$inst getName]]} {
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
