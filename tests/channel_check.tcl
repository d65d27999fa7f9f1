read_db $::env(CHANNEL_DB)
set limit $::env(CHANNEL_LIMIT)
set block [ord::get_db_block]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
if {[llength $partitions] < 2} {
  puts "channel check: [llength $partitions] partitions in $::env(CHANNEL_DB), nothing to measure"
  exit 1
}

proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}

# each partition's nearest facing neighbor to the east and to the north
set channels {}
foreach inst $partitions {
  set a [$inst getBBox]
  set east ""
  set north ""
  foreach other $partitions {
    if {$other eq $inst} continue
    set b [$other getBBox]
    if {[overlap [$a yMin] [$a yMax] [$b yMin] [$b yMax]] > 0 && [$b xMin] >= [$a xMin] + [$a getDX] / 2} {
      set gap [expr {[$b xMin] - [$a xMax]}]
      if {$east eq "" || $gap < [lindex $east 1]} {
        set east [list $other $gap]
      }
    }
    if {[overlap [$a xMin] [$a xMax] [$b xMin] [$b xMax]] > 0 && [$b yMin] >= [$a yMin] + [$a getDY] / 2} {
      set gap [expr {[$b yMin] - [$a yMax]}]
      if {$north eq "" || $gap < [lindex $north 1]} {
        set north [list $other $gap]
      }
    }
  }
  foreach {side found} [list east $east north $north] {
    if {$found ne ""} {
      lappend channels [list [$inst getName] $side [[lindex $found 0] getName] [ord::dbu_to_microns [lindex $found 1]]]
    }
  }
}

set faults 0
set worst 0.0
foreach channel [lsort -index 0 $channels] {
  lassign $channel from side to width
  set verdict ok
  if {$width > $limit} {
    set verdict "wider than $limit um"
    incr faults
  } elseif {$width < 0} {
    set verdict "overlap"
    incr faults
  }
  set worst [expr {max($worst, $width)}]
  puts [format "%-10s %-5s of %-10s %8.3f um  %s" $to $side $from $width $verdict]
}

set alone {}
foreach inst $partitions {
  if {[lsearch -index 0 $channels [$inst getName]] < 0 && [lsearch -index 2 $channels [$inst getName]] < 0} {
    lappend alone [$inst getName]
  }
}
if {[llength $alone]} {
  puts "no neighbor: $alone"
  incr faults [llength $alone]
}

puts [format "channel check: %d channels between %d partitions, widest %.3f um, limit %s um, %d failed" \
  [llength $channels] [llength $partitions] $worst $limit $faults]
exit [expr {$faults ? 1 : 0}]
