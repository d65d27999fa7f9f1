# broach_slice, functional mode; times in ps, loads in fF
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Scan shift is off in this mode: scan_en holds every scan flop on its D
# input and every clock gate on its functional enable, and test_mode is low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The srams have a typical view only, so their arcs take a wider derate,
# and their setup and hold times are made longer by the same share.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
set outside [at_mean_arrival core_clk]

# south edge, facing the spine's column-stop registers
set south_inputs [get_ports {op0_valid op1_valid op0_data op1_data fetch_ready ld_valid ld_tag
  ld_data tbar_release_valid tbar_release_id cfg_slice_id cfg_launch_valid cfg_launch_warp
  cfg_launch_pc cfg_quiesce bist_active bist_addr bist_write bist_read bist_data bist_clear rst_n
  scan_en test_mode scan_in}]
set south_outputs [get_ports {ld_credit tbar_arrive_valid tbar_arrive_warp
  tbar_arrive_id cfg_idle cfg_done cfg_error bist_fail scan_out}]
set_input_delay {*}$outside -max 350 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 350 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# fetch request, one cycle to the mid-spine register
set fetch_outputs [get_ports {fetch_valid fetch_req}]
set_output_delay {*}$outside -max 400 $fetch_outputs
set_output_delay {*}$outside -min 0 $fetch_outputs

# north edge, math pipe
set north_inputs [get_ports {mp_op_credit mp_res_valid mp_res_tag mp_res_data}]
set north_outputs [get_ports {mp_op_valid mp_op_tag mp_op_a mp_op_b mp_op_c mp_res_credit}]
set_input_delay {*}$outside -max 550 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 550 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
