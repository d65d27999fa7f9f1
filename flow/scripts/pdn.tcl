source flow/scripts/common.tcl

read_kit_lefs
read_db $results/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/$level/pdn.tcl
check_supply_pins
check_supply_grid

write_db $results/3_pdn.odb
