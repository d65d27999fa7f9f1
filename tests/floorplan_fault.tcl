# a bad copy of the placed partition for the floorplan check to refuse:
# one register-file macro turned so that its read data faces south
read_db $::env(RESULTS)/4_place.odb
set block [ord::get_db_block]
set macro [$block findInst {u_datapath.g_bank\[1\].u_bank.g_half\[0\].u_sram.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
write_db $::env(CHECK_DB)
