source flow/scripts/common.tcl

read_kit_lefs
suppress_message ORD 2011
read_verilog $results/1_synth.v
link_design $level
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# Every flop becomes its scan twin here, so that placement and timing see the
# final cells. SE goes to scan_en; SI takes the flop's own output until the
# chains are stitched, which keeps the scan input on a short local net.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $level"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} continue
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor] scan_twin]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin is not connected"
    }
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [[$inst findITerm QN] getNet]
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  $twin rename $inst_name
  incr swapped
}
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$plain} {
  error "$plain flops have no scan twin"
}
puts "scan flops: $swapped"

# outline from the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A level whose outline follows its blocks gives it in outline.tcl.
if {[file exists flow/$level/outline.tcl]} {
  source flow/$level/outline.tcl
} else {
  # The die is 1.2:1 wide and the core sits inside it by a fixed margin, so
  # the core height solves aspect * (h + 2m) - 2m = core area / h.
  set margin $::env(CORE_MARGIN)
  set aspect $::env(OUTLINE_ASPECT)
  set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
  set linear [expr {2.0 * $margin * ($aspect - 1.0)}]
  set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
  set core_width [expr {$core_area / $core_height}]

  set site_master [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
  set row_height [expr {[$site_master getHeight] / double($dbu)}]
  set site_width [expr {[$site_master getWidth] / double($dbu)}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set core_width [expr {round($core_width / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]

  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
  puts [format "area: cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

# macros, keep-outs and pins
source flow/$level/floorplan.tcl
check_macros
source flow/$level/pins.tcl

# well taps
set tap TAPCELL_ASAP7_75t_[string map {VT {}} $::env(TAP_FLAVOR)]
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

report_design_area
write_db $results/2_floorplan.odb
