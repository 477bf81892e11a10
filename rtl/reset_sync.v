// ==========================================================================
// reset_sync.v
// Reset synchronizer with asynchronous assertion
// ==========================================================================

module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg release_meta;
    reg release_sync;
    reg assert_stage;
    reg reset_q;

    // Asynchronous assertion, synchronous release
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            release_meta <= 1'b0;
            release_sync <= 1'b0;
        end else begin
            release_meta <= 1'b1;
            release_sync <= release_meta;
        end
    end

    // Two plain flops so that assertion also reaches the logic on a clock
    // edge, because every register below uses a synchronous reset.
    always @(posedge clk) begin
        assert_stage <= release_sync;
        reset_q      <= assert_stage;
    end

    assign rst_n_out = test_mode ? rst_n_in : reset_q;

endmodule
