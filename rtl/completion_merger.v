// ==========================================================================
// completion_merger.v
// Registered completion chain along the row
// ==========================================================================

module completion_merger (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire            test_mode,

    input  wire [7:0]      part_cpl_valid,
    input  wire [8*48-1:0] part_cpl_data,
    output wire [7:0]      part_cpl_credit,

    output reg             cpl_valid,
    output reg  [47:0]     cpl_data,
    input  wire            cpl_ready
);

    wire test_enable = scan_en || test_mode;

    // push from stage k toward the west, into stage k-1 or the output
    wire [7:0]      push_valid;
    wire [8*48-1:0] push_data;
    wire [6:0]      chain_ready;
    reg             output_space;

    genvar port;

    // ----------------------------------------------------------------------
    // Merge stages, one above each partition
    // ----------------------------------------------------------------------

    generate
        for (port = 0; port < 8; port = port + 1) begin : stage
            // Stage k grants its own partition once for every 7-k grants of
            // the chain, so that every port gets an equal share when all
            // of them are busy.
            localparam [2:0] CHAIN_SHARE = 7 - port;

            // local queue, two entries for the partition's two credits
            reg        local_slot;
            reg        local_head;
            reg [1:0]  local_count;
            reg [47:0] local_entry0;
            reg [47:0] local_entry1;
            reg        credit_q;

            wire        local_push     = part_cpl_valid[port];
            wire        local_nonempty = (local_count != 2'd0);
            wire [47:0] local_data     = local_head ? local_entry1 : local_entry0;

            wire        next_ready;
            wire        chain_nonempty;
            wire [47:0] chain_head;
            reg  [2:0]  chain_grants;

            wire pick_local = local_nonempty && (!chain_nonempty || chain_grants == CHAIN_SHARE);
            wire push       = next_ready && (local_nonempty || chain_nonempty);
            wire local_pop  = push && pick_local;
            wire chain_pop  = push && !pick_local;

            always @(posedge clk) begin
                if (!rst_n) begin
                    local_slot   <= 1'b0;
                    local_head   <= 1'b0;
                    local_count  <= 2'd0;
                    credit_q     <= 1'b0;
                    chain_grants <= 3'd0;
                end else begin
                    if (local_push)
                        local_slot <= !local_slot;
                    if (local_pop)
                        local_head <= !local_head;
                    local_count <= local_count + {1'b0, local_push} - {1'b0, local_pop};
                    credit_q    <= local_pop;
                    if (local_pop)
                        chain_grants <= 3'd0;
                    else if (chain_pop && chain_grants != CHAIN_SHARE)
                        chain_grants <= chain_grants + 3'd1;
                end
            end

            wire local_clk0;
            wire local_clk1;

            clock_gate u_local_gate0 (
                .clk         (clk),
                .enable      (local_push && !local_slot),
                .test_enable (test_enable),
                .gated_clk   (local_clk0)
            );

            clock_gate u_local_gate1 (
                .clk         (clk),
                .enable      (local_push && local_slot),
                .test_enable (test_enable),
                .gated_clk   (local_clk1)
            );

            // Bits 47:46 of a completion are zero by its format, and the
            // partition drives them from no register, so none is kept here.
            always @(posedge local_clk0) begin
                local_entry0 <= {2'b00, part_cpl_data[port*48 +: 46]};
            end

            always @(posedge local_clk1) begin
                local_entry1 <= {2'b00, part_cpl_data[port*48 +: 46]};
            end

            assign part_cpl_credit[port]   = credit_q;
            assign push_valid[port]        = push;
            assign push_data[port*48 +: 48] = pick_local ? local_data : chain_head;

            if (port == 0) begin : to_output
                assign next_ready = output_space;
            end else begin : to_chain
                assign next_ready = chain_ready[port-1];
            end

            // chain queue, fed by the stage to the east
            if (port == 7) begin : chain_end
                assign chain_nonempty    = 1'b0;
                assign chain_head        = 48'd0;
            end else begin : chain_queue
                reg        chain_slot;
                reg        chain_pointer;
                reg [1:0]  chain_count;
                reg [47:0] chain_entry0;
                reg [47:0] chain_entry1;

                wire chain_push = push_valid[port+1];

                always @(posedge clk) begin
                    if (!rst_n) begin
                        chain_slot    <= 1'b0;
                        chain_pointer <= 1'b0;
                        chain_count   <= 2'd0;
                    end else begin
                        if (chain_push)
                            chain_slot <= !chain_slot;
                        if (chain_pop)
                            chain_pointer <= !chain_pointer;
                        chain_count <= chain_count + {1'b0, chain_push} - {1'b0, chain_pop};
                    end
                end

                wire chain_clk0;
                wire chain_clk1;

                clock_gate u_chain_gate0 (
                    .clk         (clk),
                    .enable      (chain_push && !chain_slot),
                    .test_enable (test_enable),
                    .gated_clk   (chain_clk0)
                );

                clock_gate u_chain_gate1 (
                    .clk         (clk),
                    .enable      (chain_push && chain_slot),
                    .test_enable (test_enable),
                    .gated_clk   (chain_clk1)
                );

                always @(posedge chain_clk0) begin
                    chain_entry0 <= push_data[(port+1)*48 +: 48];
                end

                always @(posedge chain_clk1) begin
                    chain_entry1 <= push_data[(port+1)*48 +: 48];
                end

                assign chain_nonempty    = (chain_count != 2'd0);
                assign chain_head        = chain_pointer ? chain_entry1 : chain_entry0;
                assign chain_ready[port] = (chain_count != 2'd2);
            end
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Output register at cpl_*
    // ----------------------------------------------------------------------

    // cpl_ready holds the output register straight from the pin. The backup
    // register takes the completion pushed in the cycle that ready falls.
    reg        backup_valid;
    reg [47:0] backup_data;

    wire advance = !cpl_valid || cpl_ready;
    wire take    = push_valid[0];
    wire out_clk;
    wire backup_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (advance && (backup_valid || take)),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    clock_gate u_backup_gate (
        .clk         (clk),
        .enable      (!advance && take),
        .test_enable (test_enable),
        .gated_clk   (backup_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            cpl_valid    <= 1'b0;
            backup_valid <= 1'b0;
            output_space <= 1'b1;
        end else if (advance) begin
            cpl_valid    <= backup_valid || take;
            backup_valid <= 1'b0;
            output_space <= 1'b1;
        end else if (take) begin
            backup_valid <= 1'b1;
            output_space <= 1'b0;
        end
    end

    always @(posedge out_clk) begin
        cpl_data <= backup_valid ? backup_data : push_data[47:0];
    end

    always @(posedge backup_clk) begin
        backup_data <= push_data[47:0];
    end

endmodule
