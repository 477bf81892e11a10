# ==========================================================================
# stream_checker.sdc
# Functional-mode constraints of the partition
# ==========================================================================

# Times in ps, capacitances in fF.

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

create_clock -name clk -period 937.5 [get_ports clk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The tag banks and the retire buffer have a typical view only, so they take
# 10% in place of 5%.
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

# Streams in and out (south edge). The top's pins sit 4 um below these and
# keep 420 ps outside. The top adds its port buffer (25 ps in, 38 ps out into
# 5 fF at SS) and 4 um of wire (77 ohm, 0.7 fF, under 1 ps), so 445 ps in and
# 460 ps out are taken outside the partition.
set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid s_axis_tready}]
set_input_delay  {*}$core_arrival -max 445 $stream_inputs
set_input_delay  {*}$core_arrival -min 0   $stream_inputs
set_output_delay {*}$core_arrival -max 460 $stream_outputs
set_output_delay {*}$core_arrival -min 0   $stream_outputs

# Note that m_axis_tready drives the hold enable of the 290 output register
# bits straight from the pin. It keeps the stream budget and no exception,
# because a late ready would repeat or lose a beat.

# Channels to and from the top (north edge). Each runs from a top register
# over the band wire to a partition register, or back, in one period. The
# partition keeps 200 ps of each path. Inbound, that is the port buffer
# (25 ps), setup (27 ps), uncertainty (28 ps) and 120 ps of wire and buffers
# to a register near the edge. Outbound, it is clock to output (49 ps), the
# port buffer (38 ps), uncertainty (28 ps) and 85 ps of wire. The other
# 737.5 ps go to the top, whose band wires run up to 700 um from the west end
# or the north centre to the far partition.
#
# Hold on these inputs and on scan_in is split the same way: the top
# delivers each of them at least 25 ps after the mean arrival. Inside the
# partition, a register behind a line or slot gate is clocked up to 42 ps
# after the mean at FF and 35 ps before it at SS, so a hold buffer there
# costs the setup that the 200 ps leave (P21: hold -17.7 ps at FF with 17 ps
# of median setup slack at the same inputs). The top has the 737.5 ps to
# add that delay in. It repairs hold against the partition's Liberty views,
# whose hold arcs at these pins come from the partition's own paths and not
# from this figure, and the flat timing check (make flat-timing) times the
# whole path across both levels.
set channel_inputs [get_ports {rst_n desc_valid desc_addr[*] desc_tag[*] desc_len[*]
                               desc_ctx[*] desc_id[*] cpl_credit treq_credit trsp_valid trsp_entry[*]
                               trsp_data[*] cfg_valid cfg_port[*] cfg_addr[*] cfg_data[*]}]
set channel_outputs [get_ports {desc_credit cpl_valid cpl_data[*] treq_valid treq_line[*] treq_entry[*]
                                stat_dropped stat_discard_done}]
set_input_delay  {*}$core_arrival -max 737.5 $channel_inputs
set_input_delay  {*}$core_arrival -min 25    $channel_inputs
set_output_delay {*}$core_arrival -max 737.5 $channel_outputs
set_output_delay {*}$core_arrival -min 0     $channel_outputs

# port_id is tied to constants at the top and never switches. It feeds the
# port compare of the configuration write combinationally, so it keeps only
# 100 ps outside. Timed from the clock pin's edge, as before, it asked for
# 216 ps of hold delay at FF behind the 230 ps tree.
set_input_delay  {*}$core_arrival -max 100 [get_ports {port_id[*]}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {port_id[*]}]

# Test controls and chains. scan_en and test_mode pass from the top's pins
# (375 ps outside) through buffers along the band (225 ps), so 600 ps are
# outside. Chain ends run partition to partition through the top and are
# timed as channels.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_arrival -max 600   $test_controls
set_input_delay  {*}$core_arrival -min 0     $test_controls
set_input_delay  {*}$core_arrival -max 737.5 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_arrival -min 25    [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 737.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0     [get_ports {scan_out[*]}]

# Sign-off times the functional mode with both test controls held low, as
# they are in operation. The flow sets no SIGNOFF_MODE and keeps them free.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Flow only: scan_en and test_mode switch only in shift mode, whose clock is
# 5 ns, so the flow times their paths over five core cycles (4.69 ns) instead
# of one. Sign-off reads no such exception: it holds both low in this mode and
# times shift at 5 ns in its own mode. Every functional bench run asserts that
# both stay low.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_multicycle_path 5 -setup -from [get_ports {scan_en test_mode}]
    set_multicycle_path 4 -hold  -from [get_ports {scan_en test_mode}]
}
