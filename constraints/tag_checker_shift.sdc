# ==========================================================================
# tag_checker_shift.sdc
# Scan-shift constraints of the top level
# ==========================================================================

# Times in ps, capacitances in fF.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk  -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 28  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Both test controls stay free, so that their paths are timed in this mode:
# scan_en through its tree to every scan flop and clock gate, and test_mode
# through the reset and synchronizer bypasses. A case value on either pin
# would leave its paths untimed.

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival  [at_mean_arrival pclk]

# The ports of a collection but the one named
proc tag_checker_except {ports name} {
    set kept {}
    foreach port $ports {
        if {[get_property $port full_name] ne $name} {
            lappend kept $port
        }
    }
    return $kept
}

# Every clk port, test chains included but for chain 26 (pclk)
set core_inputs [get_ports {
    tr_req_ready tr_rsp_valid tr_rsp_id[*] tr_rsp_data[*]
    s*_axis_tdata[*] s*_axis_tkeep[*] s*_axis_tlast s*_axis_tvalid m*_axis_tready
    desc_valid desc_data[*] cpl_ready
    scan_en test_mode scan_in[*]
}]
set core_inputs [tag_checker_except $core_inputs {scan_in[26]}]
set core_outputs [get_ports {
    tr_req_valid tr_req_addr[*] tr_req_id[*] tr_rsp_ready
    m*_axis_tdata[*] m*_axis_tkeep[*] m*_axis_tlast m*_axis_tvalid s*_axis_tready
    desc_ready cpl_valid cpl_data[*]
    scan_out[*]
}]
set core_outputs [tag_checker_except $core_outputs {scan_out[26]}]
set_input_delay  {*}$core_arrival -max 2000 $core_inputs
set_input_delay  {*}$core_arrival -min 0    $core_inputs
set_output_delay {*}$core_arrival -max 2000 $core_outputs
set_output_delay {*}$core_arrival -min 0    $core_outputs

# APB3, and chain 26, which holds the pclk registers
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[26]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[26]}]
set_input_delay  {*}$apb_arrival -max 2000 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0    $apb_inputs
set_output_delay {*}$apb_arrival -max 2000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0    $apb_outputs

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# rst_n and presetn reach the logic only through their reset synchronizers
# (or the test_mode bypass), so each keeps a one-core-period bound from the
# pin in place of a budget, and no hold check.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 937.5 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports presetn]

# --------------------------------------------------------------------------
# Crossings between clk and pclk
# --------------------------------------------------------------------------

# The clocks stay asynchronous in shift, and no chain mixes the two domains.
# Functional crossings keep their one-core-period bound, without hold.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# scan_en and test_mode reach the register file's pclk registers (scan
# enables of chain 26, the synchronizer bypass) as well as the clk ones, and
# they are timed as clk inputs with the 2,000 ps shift budget. Their paths
# into pclk registers are therefore crossings, and the bound above counts
# that budget within its 937.5 ps, so they miss by about the budget. One core
# period is the longest bound that the specification allows, and the budget
# is the one it sets for every pin in this mode, so the miss stays open.
