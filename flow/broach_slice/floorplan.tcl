set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)
set channel $::env(BANK_CHANNEL)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The memory number of an sram is the bist_fail bit that its comparator
# drives, so the macros are told apart by connection rather than by name.
proc sram_behind {bterm} {
  set driver [driver_of [$bterm getNet]]
  while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set driver [driver_of [$input getNet]]
  }
  if {$driver eq "NULL"} {
    error "[$bterm getName] is not driven by a cell"
  }
  set pending [list [[[$driver getInst] findITerm D] getNet]]
  set seen {}
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set source [driver_of $net]
    if {$source eq "NULL"} continue
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set found [$inst getName] $inst
      continue
    }
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  if {[dict size $found] != 1} {
    error "[$bterm getName] reaches [dict size $found] srams"
  }
  return [dict values $found]
}

set memories {}
for {set number 0} {$number < 10} {incr number} {
  set bterm [$block findBTerm "bist_fail\[$number\]"]
  if {$bterm eq "NULL"} {
    error "no port bist_fail\[$number\]"
  }
  dict set memories $number [sram_behind $bterm]
}
set expected {fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128
  fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram7_64x256 fakeram7_256x32}
foreach number [dict keys $memories] {
  set inst [dict get $memories $number]
  if {[[$inst getMaster] getName] ne [lindex $expected $number]} {
    error "memory $number is [$inst getName], a [[$inst getMaster] getName]"
  }
  puts "memory $number: [$inst getName]"
}

# Places a macro with its lower left corner near (x, y), x rounded to the
# site grid (floor or ceil) and y moved down so that its pins sit on M4
# tracks in that orientation.
proc place_sram {inst x y orientation rounding} {
  global block dbu core_left site_width
  set track [lindex [lmap grid [$block getTrackGrids] {
    expr {[[$grid getTechLayer] getName] eq "M4" ? $grid : [continue]}}] 0]
  set pitch [expr {[lindex [$track getGridY] 1] - [lindex [$track getGridY] 0]}]
  set offset [expr {[lindex [$track getGridY] 0] % $pitch}]
  set site [expr {round($site_width * $dbu)}]
  set left [expr {round($core_left * $dbu)}]
  set steps [tcl::mathfunc::$rounding [expr {(round($x * $dbu) - $left) / double($site)}]]
  set x [expr {$left + int($steps) * $site}]
  set y [expr {round($y * $dbu)}]

  $inst setOrient $orientation
  $inst setLocation $x $y
  set pin [[$inst findITerm ce_in] getBBox]
  set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set shift [expr {($center - $offset) % $pitch}]
  $inst setLocation $x [expr {$y - $shift}]
  $inst setPlacementStatus FIRM
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# pc and barrier memories in the north-east corner, pins facing west
# Both are flipped so that read data leave at the north end of the pin edge.
set pc [dict get $memories 8]
set barrier [dict get $memories 9]
lassign [size_of $pc] pc_width pc_height
lassign [size_of $barrier] barrier_width barrier_height
place_sram $pc [expr {$core_right - $pc_width}] [expr {$core_top - $pc_height}] MX floor
set pc_bottom [expr {[[$pc getBBox] yMin] / double($dbu)}]
place_sram $barrier [expr {$core_right - $barrier_width}] [expr {$pc_bottom - $barrier_height}] MX floor
set barrier_left [expr {[[$barrier getBBox] xMin] / double($dbu)}]

# register file row
# Each bank's halves face each other across the pin channel: half 0 is turned
# R180 and half 1 flipped MX, so read data leave north toward the collectors
# and write data, address and controls enter from the south.
lassign [size_of [dict get $memories 0]] bank_macro_width bank_macro_height
set bank_width [expr {2 * $bank_macro_width + $channel}]
set row_width [expr {4 * $bank_width}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set centered [expr {$core_left + ($core_width - $row_width) / 2.0}]
set row_left [expr {min($centered, $barrier_left - $channel - $row_width)}]
if {$row_left < $core_left + 2 * $halo} {
  error "the core is too narrow for the register file row and the barrier memory"
}
set row_bottom [expr {$core_bottom + $::env(BANK_ROW_CENTER) * $core_height - $bank_macro_height / 2.0}]
set row_bottom [expr {min($row_bottom, $pc_bottom - 2 * $halo - $bank_macro_height)}]
# Neighbouring banks abut, so each west half is rounded up from the edge
# before it, and each east half rounded down to keep the channel at most
# its width.
set x $row_left
for {set bank 0} {$bank < 4} {incr bank} {
  set west [dict get $memories [expr {2 * $bank}]]
  set east [dict get $memories [expr {2 * $bank + 1}]]
  place_sram $west $x $row_bottom R180 ceil
  set x [expr {[[$west getBBox] xMax] / double($dbu) + $channel}]
  place_sram $east $x $row_bottom MX floor
  set x [expr {[[$east getBBox] xMax] / double($dbu)}]
}

# The bank channels are left to the register file buses: a blockage over
# each one, out to the halo at both mouths, and its rows cut away, so that no
# cell and no rail is placed there.
set margin [expr {round($halo * $dbu)}]
for {set bank 0} {$bank < 4} {incr bank} {
  set west [[dict get $memories [expr {2 * $bank}]] getBBox]
  set east [[dict get $memories [expr {2 * $bank + 1}]] getBBox]
  set blockage [odb::dbBlockage_create $block [$west xMax] [expr {[$west yMin] - $margin}] \
    [$east xMin] [expr {[$west yMax] + $margin}]]
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span yMax] <= [$box yMin] || [$span yMin] >= [$box yMax]} continue
    if {[$span xMax] <= [$box xMin] || [$span xMin] >= [$box xMax]} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {([$box xMin] - [$span xMin]) / $step}]
    set east_start [expr {[$span xMin] + (([$box xMax] - [$span xMin] + $step - 1) / $step) * $step}]
    set east_sites [expr {([$span xMax] - $east_start) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$span xMin] [$span yMin] $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start [$span yMin] $orient HORIZONTAL $east_sites $step
    }
  }
}
