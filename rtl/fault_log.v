// ==========================================================================
// fault_log.v
// Sixteen-record log of failed completions
// ==========================================================================

module fault_log (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,

    input  wire        cpl_valid,
    input  wire        cpl_ready,
    input  wire [47:0] cpl_data,

    input  wire        pop,
    output reg  [4:0]  fault_count,
    output reg         fault_overflow,
    output reg  [47:0] fault_record,
    output reg         fault_pending
);

    wire test_enable = scan_en || test_mode;

    // ----------------------------------------------------------------------
    // Snoop of accepted completions
    // ----------------------------------------------------------------------

    reg        snoop_valid;
    reg [47:0] snoop_data;

    always @(posedge clk) begin
        if (!rst_n)
            snoop_valid <= 1'b0;
        else
            snoop_valid <= cpl_valid && cpl_ready && (cpl_data[21:19] != 3'd0);
    end

    wire snoop_clk;

    clock_gate u_snoop_gate (
        .clk         (clk),
        .enable      (cpl_valid && cpl_ready),
        .test_enable (test_enable),
        .gated_clk   (snoop_clk)
    );

    always @(posedge snoop_clk) begin
        snoop_data <= cpl_data;
    end

    // ----------------------------------------------------------------------
    // Record queue
    // ----------------------------------------------------------------------

    wire [16*48-1:0] records;
    reg [3:0]       write_pointer;
    reg [3:0]       read_pointer;

    wire empty     = (fault_count == 5'd0);
    wire full      = (fault_count == 5'd16);
    wire take_pop  = pop && !empty;
    wire take_push = snoop_valid && (!full || take_pop);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer  <= 4'd0;
            read_pointer   <= 4'd0;
            fault_count    <= 5'd0;
            fault_overflow <= 1'b0;
            fault_pending  <= 1'b0;
        end else begin
            if (take_push)
                write_pointer <= write_pointer + 4'd1;
            if (take_pop)
                read_pointer <= read_pointer + 4'd1;
            fault_count   <= fault_count + {4'd0, take_push} - {4'd0, take_pop};
            fault_pending <= (fault_count + {4'd0, take_push} - {4'd0, take_pop}) != 5'd0;

            // A pop that leaves the log empty clears the overflow flag.
            if (snoop_valid && !take_push)
                fault_overflow <= 1'b1;
            else if (pop && fault_count <= 5'd1 && !take_push)
                fault_overflow <= 1'b0;
        end
    end

    genvar slot;

    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : entry
            localparam [3:0] INDEX = slot;

            wire slot_clk;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (take_push && (write_pointer == INDEX)),
                .test_enable (test_enable),
                .gated_clk   (slot_clk)
            );

            reg [47:0] record_q;

            always @(posedge slot_clk) begin
                record_q <= snoop_data;
            end

            assign records[slot*48 +: 48] = record_q;
        end
    endgenerate

    // Oldest record, registered; it follows a push or pop one cycle later.
    always @(posedge clk) begin
        if (!rst_n)
            fault_record <= 48'd0;
        else if (empty)
            fault_record <= 48'd0;
        else
            fault_record <= records[read_pointer*48 +: 48];
    end

endmodule
