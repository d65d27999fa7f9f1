# broach_sm, functional mode; times in ps, loads in fF
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cfg_clk
# The divider's clock gate opens for every other core_clk pulse, so cfg_clk
# rises with core_clk edges 1 and 5 and falls with edge 2. The clock is
# declared on the gate's output, behind the divider register. The tree
# builder clones the gate for a distant group of its loads (clone_N_ ahead
# of its name), so the pattern takes the copies too.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins *u_cfg_clock_divider.u_gate.u_icg/GCLK]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Functional mode: test_mode selects core_clk onto the tree and lets the
# reset synchronizers work, and scan_en holds every scan flop on D and every
# clock gate on its functional enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk reaches only the clock mux, whose other input test_mode selects
set_case_analysis 0 [get_ports scan_clk]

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
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# west, decoded ops in and fetch requests out
set west_inputs [get_ports -filter "direction == input" {inst_* fetch_*}]
set west_outputs [get_ports -filter "direction == output" {inst_* fetch_*}]
set_input_delay {*}$core_outside -max 720 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 720 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# west, AXI4-Lite on cfg_clk, and its phase on core_clk
set axi_inputs [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready
  axi_arvalid axi_araddr axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid
  axi_rdata axi_rresp}]
set_input_delay {*}$cfg_outside -max 890 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 890 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs
set_output_delay {*}$core_outside -max 890 [get_ports axi_phase]
set_output_delay {*}$core_outside -min 0 [get_ports axi_phase]

# north and south, math-pipe ports
set_input_delay {*}$core_outside -max 500 [get_ports -filter "direction == input" mp*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" mp*]
set_output_delay {*}$core_outside -max 500 [get_ports -filter "direction == output" mp*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" mp*]

# east, load return
set_input_delay {*}$core_outside -max 550 [get_ports -filter "direction == input" ld_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" ld_*]
set_output_delay {*}$core_outside -max 550 [get_ports -filter "direction == output" ld_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" ld_*]

# resets
# core_rst_n and cfg_rst_n are asynchronous at the pins and enter only
# through the two-flop synchronizers at the west end. They are timed against
# no clock, so they have no input delay. The bound keeps the wire to the
# first stage within a core cycle, and the synchronizer needs no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# scan
# scan_in and scan_out keep the 1.5 ns budgets of the shift mode in this
# mode too. Their paths are given four core cycles for setup, and their hold
# check stays at the launch edge. Proof that the multicycle hides no
# functional path: scan_en is 0 by case analysis in this mode and reaches
# every scan flop's SE pin through buffers alone, so every scan flop loads D
# and no value on an SI pin is ever taken. scan_in drives only SI pins, so no
# register depends on its arrival. scan_out carries the last flop of a
# chain, which only the tester reads, and only in the shift mode.
set_input_delay {*}$core_outside -max 1500 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 1500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
set_multicycle_path -setup 4 -from [get_ports scan_in*]
set_multicycle_path -hold 3 -from [get_ports scan_in*]
set_multicycle_path -setup 4 -to [get_ports scan_out*]
set_multicycle_path -hold 3 -to [get_ports scan_out*]

# A chain's lockup latch, open while core_clk is low, passes the last
# core_clk flop to the first cfg_clk flop of the chain, whose SI is its only
# load. Its setup is not checked in this mode. Proof: scan_en is 0 by case
# analysis here, so that flop loads D and never takes the latch's value; the
# shift mode times the same path on scan_clk. The hold check stays. The
# latches exist from the scan stage on.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_false_path -setup -from $lockups
}
