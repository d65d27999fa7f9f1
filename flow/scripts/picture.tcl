# layout picture of a level's database, cells and macros without wires
read_db $::env(RESULTS)/$::env(STAGE).odb
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE)
exit
