# a bad copy of the top's floorplan for the channel check to refuse:
# u_slice1 moved 5 um east, which widens its west channel to about 15 um
read_db $::env(CHANNEL_SOURCE)
set inst [[ord::get_db_block] findInst u_slice1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
$inst setPlacementStatus FIRM
write_db $::env(CHANNEL_DB)
