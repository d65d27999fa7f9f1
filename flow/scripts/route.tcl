source flow/scripts/common.tcl

read_kit_lefs
read_kit_libs
set part $::env(PART)
read_db $results/[expr {$part eq "global" ? "5_cts" : "6_1_groute"}].odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

if {$part eq "global"} {
  # FastRoute, when overflow is left, drops a few of the tree's double
  # spacing rules and starts all its passes again, one round after another
  # (six of 202 such nets in two rounds of 20 passes). A level may take the
  # rules off beforehand.
  if {[info exists ::env(CLOCK_NDR)] && !$::env(CLOCK_NDR)} {
    set released 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr released
      }
    }
    puts "clock nets without their spacing rule: $released"
  }

  foreach layer_adjustment $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment {*}$layer_adjustment
  }

  # FastRoute's gcell is 15 pitches of the finest horizontal layer, and its
  # maze router reaches only about ten gcells further beyond a net's box
  # each pass. A level may give its horizontal layers coarser tracks for
  # the global router alone (GROUTE_TRACKS, layer, offset and pitch), which widens
  # the gcells as much, and its layer adjustments then give each layer its
  # capacity back. The kit's tracks are made again for the detailed router.
  proc kit_tracks {layer} {
    set lines {}
    set channel [open $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl]
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] eq "make_tracks" && [lindex $line 1] eq $layer} {
        lappend lines [lrange $line 2 end]
      }
    }
    close $channel
    return $lines
  }
  proc make_layer_tracks {layer lines} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    odb::dbTrackGrid_destroy $grid
    foreach line $lines {
      make_tracks $layer {*}$line
    }
  }
  proc route_globally {report} {
    set tracks {}
    if {[info exists ::env(GROUTE_TRACKS)]} {
      set tracks $::env(GROUTE_TRACKS)
    }
    foreach {layer offset pitch} $tracks {
      set line [lindex [kit_tracks $layer] 0]
      dict set line -y_offset $offset
      dict set line -y_pitch $pitch
      make_layer_tracks $layer [list $line]
    }
    global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) {*}$::env(GLOBAL_ROUTE_ARGS) \
      -congestion_report_file $report -verbose
    foreach {layer offset pitch} $tracks {
      make_layer_tracks $layer [kit_tracks $layer]
    }
  }
  route_globally $results/reports/6_1_congestion.rpt

  # Repair on the routes' parasitics, then the routes again for the moved
  # and new cells. With incremental routing, repair took over 25 minutes
  # for its first 784 buffers on the partition, so the second route is a
  # whole one, and a level may leave repair to the routed database.
  if {![info exists ::env(GROUTE_REPAIR)] || $::env(GROUTE_REPAIR)} {
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
      -max_passes $::env(SETUP_PASSES)

    # The hold buffers of the tree's stage give 13 ps each at FF, and paths
    # between distant leaves need up to 120 ps, so the kit's delay cells,
    # barred with the other small cells, are freed for hold repair alone.
    set hold_cells {}
    if {[info exists ::env(HOLD_CELLS)]} {
      set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
      unset_dont_use $hold_cells
    }
    if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
          -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
      puts "hold repair stopped: $message"
    }
    if {[llength $hold_cells]} {
      set_dont_use $hold_cells
    }
    detailed_placement

    # a level's own steps before the second route
    if {[file exists flow/$level/groute.tcl]} {
      source flow/$level/groute.tcl
    }
    route_globally $results/reports/6_1_congestion_repair.rpt
  }

  # The kit's LEFs carry no antenna rules and no diode cell, and
  # repair_antennas here dropped the global routes (EST-0005 after it), so
  # antennas are checked only after detailed routing.
  check_placement

  # Timing of the routes in mode func. The shift constraints read into the
  # same session crashed OpenSTA (signal 11 in dbNetwork::direction), so
  # shift is reported from the routed database, a session a mode.
  foreach mode {func} {
    read_constraints constraints/$level.$mode.sdc
    if {$mode eq "shift"} {
      free_clock_gates
    }
    estimate_parasitics -global_routing
    check_constrained $mode
    set report $results/reports/6_1_groute_$mode.rpt
    set channel [open $report w]
    puts $channel "$level 6_1_groute, mode $mode"
    close $channel
    report_worst_slack -max >> $report
    report_tns -max >> $report
    report_worst_slack -min >> $report
    report_tns -min >> $report
    report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $report
    report_checks -scenes fast -path_delay min -group_path_count 20 -format end >> $report
    report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts "report: $report"
  }

  global_connect
  check_supply_pins
  write_db $results/6_1_groute.odb
  exit
}

# Detailed route on the layers of set_routing_layers, then antenna repair
# while any remain. A level may bound the router's passes, leaving what
# violations remain in its DRC report.
set passes {}
if {[info exists ::env(DROUTE_END_ITER)]} {
  set passes [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $results/reports/6_route_drc.rpt -save_guide_updates -verbose 1 {*}$passes
for {set round 1} {$round <= 2} {incr round} {
  if {[check_antennas -report_file $results/reports/6_route_antenna_$round.rpt] == 0} break
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $results/reports/6_route_drc.rpt -save_guide_updates -verbose 1 {*}$passes
}
check_antennas -report_file $results/reports/6_route_antenna.rpt

# Fill after the router, as its memory grew with the 206,094 fillers
# and decaps of the partition. The decaps' metal is M1 alone, below the
# signal layers. The filler follows the threshold implant of its
# neighbours (DPL-0050 with one flavor), so every flavor is offered.
set fillers {}
foreach flavor {L R SL} {
  foreach cell $::env(FILL_CELLS) {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
check_placement
global_connect
check_supply_pins
write_db $results/6_route.odb
