add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The M5 straps run over the macros and are the partition's supply pins. They
# stay out of the bank channels (the placement blockages), which carry the
# register file buses: an M5 obstruction over each channel trims them and is
# removed once the grid is in. The obstruction stops CHANNEL_STRAP_REACH short
# of each end of the channel, so that the straps reach over the rails of the
# rows beside it: trimmed at the blockage's own edge, they ended 0.058 um short
# of the first rail above the channels, which then had no via stack there and
# dropped 1.540% of VDD under the clock root buffers in sign-off's analysis.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(STRAP_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $::env(STRAP_LAYER) -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $::env(STRAP_LAYER)]

# srams
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers [list M4 $::env(STRAP_LAYER)]

set strap_layer [[ord::get_db_tech] findLayer $::env(STRAP_LAYER)]
set keep_out {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set reach [expr {round($::env(CHANNEL_STRAP_REACH) * $dbu)}]
  lappend keep_out [odb::dbObstruction_create $block $strap_layer \
    [$box xMin] [expr {[$box yMin] + $reach}] [$box xMax] [expr {[$box yMax] - $reach}]]
}
pdngen
foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}
