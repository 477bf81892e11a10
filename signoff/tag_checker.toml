# ==========================================================================
# tag_checker.toml
# Sign-off configuration of the top level
# ==========================================================================

include  = ["signoff/tag_checker.limits.toml", "signoff/tag_checker.bumps.toml"]
design   = "designs/tag_checker.json"
patience = 4

[files]
synth = "build/tag_checker/results/asap7/tag_checker/base/1_2_yosys.v"
odb   = "build/tag_checker/results/asap7/tag_checker/base/6_final.odb"
gds   = "build/tag_checker/results/asap7/tag_checker/base/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tag_checker.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tag_checker_shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "stream_checker"
lef  = "build/stream_checker/views/stream_checker.lef"
gds  = "build/stream_checker/results/asap7/stream_checker/base/6_final.gds"
lib  = { slow = "build/stream_checker/views/stream_checker_slow.lib", typical = "build/stream_checker/views/stream_checker_typical.lib", fast = "build/stream_checker/views/stream_checker_fast.lib" }

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own reset synchronizer"

# In the shift mode test_mode is free, as the shift SDC leaves it, and the
# search runs through the functional inputs as well, since scan_en is free
# too. test_mode selects the raw reset pins in place of the reset
# synchronizers (reset_sync.v), so the pins and test_mode reach the
# registers of both clocks there. The tester holds test_mode at 1 and both
# resets inactive for the whole of a shift.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn", "test_mode"]
modes  = ["shift"]
reason = "test mode's reset bypass: in the shift mode the raw reset pins reach the registers through the bypass mux that test_mode selects, and the tester holds test_mode at 1 and rst_n and presetn inactive throughout a shift, so none of them switches while the clocks run (specification, sections 6.1 and 12)"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_fault_log.fault_pending", "u_register_file.ack", "u_register_file.core_running"]
gated_by = ["test_mode"]
reason   = "level signals from clk into the sync_bit pairs of the pclk side, for apb_irq and the handshake acknowledge and core state (specification, sections 6.3 and 7); the first stage's reset mux takes the raw reset in test mode, whose select test_mode is static"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_register_file.request"]
gated_by = ["west_rst_n"]
reason   = "handshake request from pclk into a sync_bit pair, cleared by the west-end copy of the core reset (specification, sections 6.1 and 7)"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.access_word", "u_register_file.access_write", "u_register_file.access_wdata"]
reason = "APB address, direction and write data are held while the handshake request is high and are used only once the synchronized request is seen (specification, section 7)"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.read_data", "u_register_file.read_error"]
reason = "read data and error are held, across a core reset too, from the cycle in which the core serves a request until it serves the next one, and are taken into pclk only while the synchronized acknowledge of that request is high (specification, sections 6.1 and 7)"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_port*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after floorplan, and the chains are stitched on the clock tree, also through the partitions' scan_in pins, which the RTL ties to 0 and which feed only their scan inputs (specification, section 12)"

# --------------------------------------------------------------------------
# Allowed structures
# --------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["tr_req_addr[0]", "tr_req_addr[1]", "tr_req_addr[2]", "tr_req_addr[3]", "tr_req_addr[4]", "tr_req_addr[5]",
          "tr_req_addr[6]", "tr_req_addr[7]", "tr_req_addr[8]", "tr_req_addr[9]", "tr_req_addr[10]"]
reason = "tag lines are 2 KB-aligned, so request address bits 10:0 are 0 (interface specification, section 7)"

[[allow]]
what   = "constant_output"
names  = ["cpl_data[46]", "cpl_data[47]"]
reason = "completion bits 47:46 are 0 by format and the top keeps no register for them (interface specification, section 6, and specification, section 2.7)"

[[allow]]
what   = "unread_input"
names  = ["desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]",
          "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]",
          "desc_data[95]",
          "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]",
          "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "descriptor bits 55:48, 63:60, 95 and 127:112 are ignored fields (interface specification, section 4)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the register decode uses apb_paddr[11:2] and ignores the byte bits (interface specification, section 8)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register is wider than 16 bits and the reserved upper bits ignore writes (interface specification, section 8)"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "an APB access is started by apb_psel alone, and apb_pready is registered, so it can rise only in the access phase (interface specification, section 3)"
