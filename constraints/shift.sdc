# Scan shift constraints

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram macros have a typical view only, so they take twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]

# Shift mode: scan enable high, so flops take SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset pins bypass their synchronizers, so scan controls the resets.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the reset pins are held deasserted while the chains shift. With a 2 ns input budget on a 10 ns clock,
# the 1 ns bound that an asynchronous reset gets in func could never be met, and shift has no use for it.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Clock arrivals for port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Ports on clk_core
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {fab_in_valid fab_in_data[*] fab_in_kind[*] fab_in_last fab_req_ready res_ready
    rst_core_n scan_en test_mode} $core_scan_in]]
set core_outputs [get_ports [concat {fab_in_ready fab_req_valid fab_req_data[*] fab_qry_credit res_valid res_data[*]
    res_last} $core_scan_out]]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports on clk_cfg
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] rst_cfg_n scan_in[15]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Register handshake between clk_cfg and clk_core
# In shift the handshake paths still cross between the two clocks through their two-flop synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Shifted data crossing from clk_cfg into clk_core has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# In shift the same delay bound holds from the core back to the register clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Shifted data crossing from clk_core into clk_cfg has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
