# rows north of the bank row
# The banks' read data leave the channels' north mouths into the collectors
# and the crossbar, and at the core's density the detailed router could not
# clear those rows. A partial blockage over them holds global placement
# there to BAND_DENSITY percent.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getBBox] : [continue]}}]
set band_left [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set band_right [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set band_bottom [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set band_top [expr {$band_bottom + round($::env(BAND_HEIGHT) * $dbu)}]
set band [odb::dbBlockage_create $block $band_left $band_bottom $band_right $band_top]
$band setMaxDensity $::env(BAND_DENSITY)
puts [format "band blockage: x %.2f to %.2f um, y %.2f to %.2f um, %s%%" \
  [expr {$band_left / double($dbu)}] [expr {$band_right / double($dbu)}] \
  [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] $::env(BAND_DENSITY)]
