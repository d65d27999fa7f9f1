# broach_sm, scan shift mode; times in ps, loads in fF
source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Shift mode: test_mode selects scan_clk onto the tree and holds the reset
# synchronizers released, and scan_en selects every scan flop's SI and opens
# every clock gate, the cfg_clk divider's too.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# core_clk reaches only the clock mux, whose other input test_mode selects
set_case_analysis 0 [get_ports core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The srams are present only when the partitions are read flat. Their views
# are typical only, so their arcs and checks take a 10% derate.
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x32}]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
  set_timing_derate -early -cell_check 1.10 $srams
  set_timing_derate -late -cell_check 1.10 $srams
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
set scan_outside [at_mean_arrival scan_clk]

# scan chains and their enable
set_input_delay {*}$scan_outside -max 1500 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_outside -max 1500 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional ports keep their functional budgets on scan_clk, since the
# neighbors' wires and the port buffers do not change with the mode.
set west_inputs [get_ports -filter "direction == input" {inst_* fetch_*}]
set west_outputs [get_ports -filter "direction == output" {inst_* fetch_*}]
set_input_delay {*}$scan_outside -max 720 $west_inputs
set_input_delay {*}$scan_outside -min 0 $west_inputs
set_output_delay {*}$scan_outside -max 720 $west_outputs
set_output_delay {*}$scan_outside -min 0 $west_outputs

set axi_inputs [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready
  axi_arvalid axi_araddr axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid
  axi_rdata axi_rresp axi_phase}]
set_input_delay {*}$scan_outside -max 890 $axi_inputs
set_input_delay {*}$scan_outside -min 0 $axi_inputs
set_output_delay {*}$scan_outside -max 890 $axi_outputs
set_output_delay {*}$scan_outside -min 0 $axi_outputs

set_input_delay {*}$scan_outside -max 500 [get_ports -filter "direction == input" mp*]
set_input_delay {*}$scan_outside -min 0 [get_ports -filter "direction == input" mp*]
set_output_delay {*}$scan_outside -max 500 [get_ports -filter "direction == output" mp*]
set_output_delay {*}$scan_outside -min 0 [get_ports -filter "direction == output" mp*]

set_input_delay {*}$scan_outside -max 550 [get_ports -filter "direction == input" ld_*]
set_input_delay {*}$scan_outside -min 0 [get_ports -filter "direction == input" ld_*]
set_output_delay {*}$scan_outside -max 550 [get_ports -filter "direction == output" ld_*]
set_output_delay {*}$scan_outside -min 0 [get_ports -filter "direction == output" ld_*]

# resets
# core_rst_n and cfg_rst_n are asynchronous at the pins and enter only
# through the two-flop synchronizers at the west end. The bound keeps the
# wire to the first stage within a core cycle, and the synchronizer needs
# no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
