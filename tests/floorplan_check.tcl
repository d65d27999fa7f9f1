set results $::env(RESULTS)
set stage $::env(CHECK_STAGE)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) :
  "$results/[dict get {floorplan 2_floorplan place 4_place} $stage].odb"}]
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "miss: $text"
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc finish {} {
  if {[llength $::misses]} {
    puts "floorplan check, $::stage: [llength $::misses] misses"
    exit 1
  }
  puts "floorplan check, $::stage: pass"
  exit 0
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# utilization, cells and macros over the core
# Taps are left out. At the floorplan this is the scan netlist, before
# placement adds port, repair and scan enable buffers.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
set target $::env(CORE_UTILIZATION)
puts [format "utilization %.3f at %s (target %.2f at the floorplan)" $utilization $stage $target]
if {$stage eq "floorplan" && abs($utilization - $target) > 0.01} {
  miss [format "utilization %.3f is not within 0.01 of %.2f" $utilization $target]
}
if {$stage eq "place" && $utilization > $::env(MAX_UTILIZATION) / 100.0} {
  miss [format "placed utilization %.3f is over %s%%" $utilization $::env(MAX_UTILIZATION)]
}

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect - $::env(OUTLINE_ASPECT)) > 0.01} {
  miss [format "aspect %.3f is not within 0.01 of %s" $aspect $::env(OUTLINE_ASPECT)]
}
if {$stage eq "floorplan"} {
  finish
}

# register-file row
# Half 0 of each bank is R180 and half 1 MX: pins face the bank's channel
# and read data, the lower part of the pin edge as drawn, face north.
set banks {}
set others {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isFixed]} {
    miss "[$inst getName] is not fixed"
  }
  if {[regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.g_half\\?\[(\d)\\?\]} [$inst getName] -> bank half]} {
    dict set banks $bank $half $inst
  } else {
    lappend others $inst
  }
}
if {[dict size $banks] != 4} {
  miss "[dict size $banks] register-file banks found, 4 expected"
}
set channel_limit $::env(CHANNEL_LIMIT)
set row_bottom {}
set channels {}
dict for {bank halves} $banks {
  if {[dict size $halves] != 2} {
    miss "bank $bank has [dict size $halves] macros"
    continue
  }
  set west [dict get $halves 0]
  set east [dict get $halves 1]
  if {[$west getOrient] ne "R180"} {
    miss "bank $bank half 0 is [$west getOrient]: R180 faces its pins east and its read data north"
  }
  if {[$east getOrient] ne "MX"} {
    miss "bank $bank half 1 is [$east getOrient]: MX faces its pins west and its read data north"
  }
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  lappend channels [list $bank [[$west getBBox] xMax] [[$east getBBox] xMin]]
  puts [format "bank %d channel %.3f um" $bank $gap]
  if {$gap > $channel_limit || $gap < 0.75 * $channel_limit} {
    miss [format "bank %d channel is %.3f um, against %s um" $bank $gap $channel_limit]
  }
  lappend row_bottom [[$west getBBox] yMin] [[$east getBBox] yMin]
}
if {[llength [lsort -unique $row_bottom]] > 1} {
  miss "the register-file macros do not stand in one row"
}
if {[llength $row_bottom]} {
  set row_height [um [[[dict get $banks 0 0] getMaster] getHeight]]
  set middle [expr {[um [expr {[lindex $row_bottom 0] - [$core yMin]}]] + $row_height / 2}]
  puts [format "register-file row middle at %.1f%% of the core height" [expr {100 * $middle / $core_height}]]
  if {$middle >= $core_height / 2} {
    miss "the register-file row is not south of the middle"
  }
}

# pc and barrier memories at the north-east corner, pins west, read data north
foreach inst $others {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MX"} {
    miss "[$inst getName] is [$inst getOrient]: MX keeps its pins west and its read data north"
  }
  if {[um [expr {[$core xMax] - [$box xMax]}]] > 1.0} {
    miss "[$inst getName] is not against the east edge"
  }
  set north_gap [um [expr {[$core yMax] - [$box yMax]}]]
  set stacked [expr {[llength [lmap other $others {
    expr {$other ne $inst && abs([[$other getBBox] yMin] - [$box yMax]) < $dbu ? 1 : [continue]}}]] > 0}]
  if {$north_gap > 1.0 && !$stacked} {
    miss "[$inst getName] is neither at the north edge nor directly below the other corner macro"
  }
}

# channels between macros
# Any two macros that face each other across a gap, side by side or one
# above the other, leave a channel that must stay within the limit.
set macros [concat [lmap {bank halves} $banks {dict values $halves}] $others]
set macros [concat {*}$macros]
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {[$b xMin] - [$a xMax]}]
    set gap_y [expr {[$b yMin] - [$a yMax]}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    foreach {gap overlap} [list $gap_x $overlap_y $gap_y $overlap_x] {
      if {$gap <= 0 || $overlap <= 0 || [um $gap] > 3 * $channel_limit} continue
      set blocked 0
      foreach third $macros {
        if {$third eq $first || $third eq $second} continue
        set c [$third getBBox]
        if {$gap == $gap_x && [$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] &&
            [$c yMax] > max([$a yMin], [$b yMin]) && [$c yMin] < min([$a yMax], [$b yMax])} {
          set blocked 1
        }
      }
      if {!$blocked && [um $gap] > $channel_limit} {
        miss [format "channel of %.3f um between %s and %s, over %s um" [um $gap] \
          [$first getName] [$second getName] $channel_limit]
      }
    }
  }
}

# keep-outs: rows cut around every macro, and none in a bank channel
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach row [$block getRows] {
  set span [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$span xMax] > [$box xMin] - $halo + 1 && [$span xMin] < [$box xMax] + $halo - 1 &&
        [$span yMax] > [$box yMin] - $halo + 1 && [$span yMin] < [$box yMax] + $halo - 1} {
      miss "row [$row getName] lies within the halo of [$inst getName]"
      break
    }
  }
}
foreach channel $channels {
  lassign $channel bank left right
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "bank $bank channel has no placement blockage"
  }
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span xMax] > $left && [$span xMin] < $right &&
        [$span yMin] < [lindex $row_bottom 0] + round($row_height * $dbu) && [$span yMax] > [lindex $row_bottom 0]} {
      miss "row [$row getName] crosses bank $bank channel"
      break
    }
  }
}

# pin sides and layers
# mp_* on the north edge, all else on the south edge, core_clk at its middle.
set top_layer 5
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set layers [lsort -unique [lmap shape [$pin getBoxes] {[$shape getTechLayer] getName}]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layers ne $::env(STRAP_LAYER)} {
        miss "supply pin $name is on $layers, not on the $::env(STRAP_LAYER) straps"
      }
      continue
    }
    if {[$box yMin] >= [$core yMax]} {
      set side north
    } elseif {[$box yMax] <= [$core yMin]} {
      set side south
    } else {
      set side "east or west"
    }
    set wanted [expr {[string match mp_* $name] ? "north" : "south"}]
    if {$side ne $wanted} {
      miss "pin $name is on the $side edge, $wanted expected"
    }
    foreach layer $layers {
      if {![regexp {^M(\d)$} $layer -> number] || $number > $top_layer} {
        miss "pin $name is on $layer, above M$top_layer"
      }
    }
  }
}
set clock_pin [[$block findBTerm core_clk] getBBox]
set center [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs([um [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2 - $center}]]) > 5.0} {
  miss "core_clk is not at the middle of the south edge"
}

# routing layers: signals and supply straps on M1 to M5
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
        miss "supply net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach {setting value} [list SIGNAL_LAYERS $::env(SIGNAL_LAYERS) CLOCK_LAYERS $::env(CLOCK_LAYERS) \
    PIN_LAYER $::env(PIN_LAYER) STRAP_LAYER $::env(STRAP_LAYER)] {
  set highest [lindex [lsort -integer [regexp -all -inline {\d+} $value]] end]
  if {$highest > $top_layer} {
    miss "$setting $value reaches above M$top_layer"
  }
}

puts "scan chains: not stitched in this flow yet, so not checked"
finish
