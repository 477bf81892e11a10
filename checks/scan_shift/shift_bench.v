// ==========================================================================
// shift_bench.v
// Scan shift testbench for a stitched netlist
// ==========================================================================

`timescale 1ns / 1ps

module shift_bench;

    localparam CHAINS = `SHIFT_CHAINS;
    localparam CYCLES = `SHIFT_CYCLES;

    reg               shift_clk;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    reg  [CHAINS-1:0] stimulus [0:CYCLES-1];
    integer           cycle;
    integer           response;

    // Shift clock, 5 ns, on every clock port
    initial shift_clk = 1'b0;
    always #2.5 shift_clk = ~shift_clk;

    `include "shift_dut.vh"

    // Sample before each new input, so that a chain of N flops returns
    // the input of cycle c in the sample of cycle c + N.
    initial begin
        scan_in = {CHAINS{1'b0}};
        $readmemb(`SHIFT_STIMULUS, stimulus);
        response = $fopen(`SHIFT_RESPONSE, "w");
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge shift_clk);
            $fwrite(response, "%b\n", scan_out);
            scan_in = stimulus[cycle];
        end
        $fclose(response);
        $finish;
    end

endmodule
