# ==========================================================================
# port_buffers_hook.tcl
# Buffers at the top's ports that the scan chains added
# ==========================================================================

# Runs after the trunk and balance scripts, in the clock tree stage. The
# clock ports keep their trees.
source [file join $::env(COMMON_FLOW_DIR) port_buffers.tcl]
puts "Port buffers: [port_buffers_insert [list clk pclk]] added"
