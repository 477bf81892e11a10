// ==========================================================================
// clock_gate_cell.v
// Four-state model of the ASAP7 clock gate
// ==========================================================================

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // Transparent while CLK is low. An unknown CLK leaves the latch as it is.
    always @(CLK or ENA or SE) begin
        if (CLK === 1'b0)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
