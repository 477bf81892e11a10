// ==========================================================================
// sram_128x64.v
// Wrapper for the 128x64 single-port SRAM macro
// ==========================================================================

module sram_128x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [6:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    fakeram7_128x64 u_ram (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
