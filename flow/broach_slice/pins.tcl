set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# mp_* face the math pipe on the north edge; everything else faces the spine
# on the south edge, with core_clk at its middle. No pin on east or west.
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match mp_* $name]} {
    lappend north $name
  } elseif {[regexp {^(op[01]_|fetch_|ld_|tbar_|cfg_|bist_|scan_|test_mode$|rst_n$|core_clk$)} $name]} {
    lappend south $name
  } else {
    error "port $name has no edge"
  }
}
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names core_clk -region bottom:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $south core_clk] -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -exclude left:* -exclude right:*
