# ==========================================================================
# stream_checker_shift.sdc
# Scan-shift constraints of the partition
# ==========================================================================

# Times in ps, capacitances in fF.

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# Typical-only views of the tag banks and the retire buffer
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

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

# Every port but the clock, chains included, keeps 2 ns of the 5 ns outside.
set core_inputs [get_ports {
    rst_n port_id[*] scan_en test_mode scan_in[*]
    s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready
    desc_valid desc_addr[*] desc_tag[*] desc_len[*] desc_ctx[*] desc_id[*]
    cpl_credit treq_credit trsp_valid trsp_entry[*] trsp_data[*]
    cfg_valid cfg_port[*] cfg_addr[*] cfg_data[*]
}]
set core_outputs [get_ports {
    scan_out[*]
    m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid s_axis_tready
    desc_credit cpl_valid cpl_data[*] treq_valid treq_line[*] treq_entry[*]
    stat_dropped stat_discard_done
}]
set_input_delay  {*}$core_arrival -max 2000 $core_inputs
set_input_delay  {*}$core_arrival -min 0    $core_inputs

# The inputs from the band keep the functional mode's hold split (see
# stream_checker.sdc): the top delivers them at least 25 ps after the mean.
set band_inputs [get_ports {
    rst_n scan_in[*]
    desc_valid desc_addr[*] desc_tag[*] desc_len[*] desc_ctx[*] desc_id[*]
    cpl_credit treq_credit trsp_valid trsp_entry[*] trsp_data[*]
    cfg_valid cfg_port[*] cfg_addr[*] cfg_data[*]
}]
set_input_delay  {*}$core_arrival -min 25   $band_inputs
set_output_delay {*}$core_arrival -max 2000 $core_outputs
set_output_delay {*}$core_arrival -min 0    $core_outputs
