// ==========================================================================
// sync_bit.v
// Two-flop synchronizer for one level signal
// ==========================================================================

module sync_bit #(
    parameter [0:0] RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output reg  q
);

    reg meta;

    always @(posedge clk) begin
        if (!rst_n) begin
            meta <= RESET_VALUE;
            q    <= RESET_VALUE;
        end else begin
            meta <= d;
            q    <= meta;
        end
    end

endmodule
