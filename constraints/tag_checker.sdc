# ==========================================================================
# tag_checker.sdc
# Functional-mode constraints of the top level
# ==========================================================================

# Times in ps, capacitances in fF.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk  -period 937.5 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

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

# Sign-off times the functional mode with both test controls held low, as
# they are in operation. The flow sets no SIGNOFF_MODE and keeps them free.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The only macro here is stream_checker, whose views cover the slow and the
# fast corner, so no instance takes the 10% derate of a typical-only view.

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

# Tag-read channel
set tag_inputs  [get_ports {tr_req_ready tr_rsp_valid tr_rsp_id[*] tr_rsp_data[*]}]
set tag_outputs [get_ports {tr_req_valid tr_req_addr[*] tr_req_id[*] tr_rsp_ready}]
set_input_delay  {*}$core_arrival -max 610 $tag_inputs
set_input_delay  {*}$core_arrival -min 0   $tag_inputs
set_output_delay {*}$core_arrival -max 610 $tag_outputs
set_output_delay {*}$core_arrival -min 0   $tag_outputs

# Streams in and out
set stream_inputs  [get_ports {s*_axis_tdata[*] s*_axis_tkeep[*] s*_axis_tlast s*_axis_tvalid m*_axis_tready}]
set stream_outputs [get_ports {m*_axis_tdata[*] m*_axis_tkeep[*] m*_axis_tlast m*_axis_tvalid s*_axis_tready}]
set_input_delay  {*}$core_arrival -max 420 $stream_inputs
set_input_delay  {*}$core_arrival -min 0   $stream_inputs
set_output_delay {*}$core_arrival -max 420 $stream_outputs
set_output_delay {*}$core_arrival -min 0   $stream_outputs

# Descriptors and completions
set queue_inputs  [get_ports {desc_valid desc_data[*] cpl_ready}]
set queue_outputs [get_ports {desc_ready cpl_valid cpl_data[*]}]
set_input_delay  {*}$core_arrival -max 375 $queue_inputs
set_input_delay  {*}$core_arrival -min 0   $queue_inputs
set_output_delay {*}$core_arrival -max 375 $queue_outputs
set_output_delay {*}$core_arrival -min 0   $queue_outputs

# Note that tr_req_ready, m*_axis_tready and cpl_ready hold their output
# registers straight from the pin. They keep the full budget above and no
# exception, because a late ready would repeat or lose a transfer.

# Test controls and chains. The flow leaves scan_en and test_mode free, so
# that it repairs shift and capture paths with the functional ones. Chain 26
# holds the pclk registers (SCAN_CHAINS in the flow's route settings), so its
# ports are timed against pclk. Timed against clk, scan_in[26] made a clk to
# pclk crossing whose bound counted the reference pin's 732 ps of latency,
# and T10 read -212 ps at u_register_file.apb_prdata[6]/SI after the tree.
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
set test_inputs  [tag_checker_except [get_ports {scan_en test_mode scan_in[*]}] {scan_in[26]}]
set test_outputs [tag_checker_except [get_ports {scan_out[*]}] {scan_out[26]}]
set_input_delay  {*}$core_arrival -max 375 $test_inputs
set_input_delay  {*}$core_arrival -min 0   $test_inputs
set_output_delay {*}$core_arrival -max 375 $test_outputs
set_output_delay {*}$core_arrival -min 0   $test_outputs
set_input_delay  {*}$apb_arrival  -max 375 [get_ports {scan_in[26]}]
set_input_delay  {*}$apb_arrival  -min 0   [get_ports {scan_in[26]}]
set_output_delay {*}$apb_arrival  -max 375 [get_ports {scan_out[26]}]
set_output_delay {*}$apb_arrival  -min 0   [get_ports {scan_out[26]}]

# Flow only: scan_en and test_mode switch only in shift mode, whose clock is
# 5 ns, so the flow times their paths over five core cycles (4.69 ns) instead
# of one. Sign-off reads no such exception: it holds both low in this mode and
# times shift at 5 ns in its own mode. Every functional bench run asserts that
# both stay low.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_multicycle_path 5 -setup -from [get_ports {scan_en test_mode}]
    set_multicycle_path 4 -hold  -from [get_ports {scan_en test_mode}]

    # The clk-to-pclk bound below would override the shift budget on the
    # paths from the test controls to the APB registers, which T8 missed by
    # 337 to 366 ps after the tree. In shift mode these registers take the
    # test clock like every other, and sign-off times that mode on its own.
    set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
}

# The chains through the partitions return to their west pins through the
# top's own registers (scan_return.tcl in the flow), so scan_out keeps its
# functional budget in the flow as in sign-off. Until T18 the flow timed it
# over five cycles, since each chain came back from the east partition on one
# wire of about 800 um, which T17 missed by 395.5 ps at SS in sign-off.

# APB3
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$apb_arrival -max 5000 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0    $apb_inputs
set_output_delay {*}$apb_arrival -max 5000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0    $apb_outputs

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# rst_n and presetn are asserted at any time and reach the logic only through
# their reset synchronizers. Each is bounded to one core period from the pin,
# and its hold check is dropped because the synchronizer absorbs any skew.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 937.5 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports presetn]

# --------------------------------------------------------------------------
# Crossings between clk and pclk
# --------------------------------------------------------------------------

# The two clocks are asynchronous. Every crossing enters a synchronizer or a
# register that is loaded only after a synchronized handshake, so its delay is
# bounded to one core period, free of clock latency, and hold is not checked.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
