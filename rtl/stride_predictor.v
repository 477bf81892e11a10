// ==========================================================================
// stride_predictor.v
// Stream contexts, entry allocation and tag requests
// ==========================================================================

module stride_predictor #(
    parameter NUM_CONTEXTS = 4
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire           test_mode,

    input  wire           fetch_valid,
    input  wire [2:0]     fetch_slot,
    input  wire [47:0]    fetch_addr,
    input  wire [23:0]    fetch_len,
    input  wire [3:0]     fetch_ctx,
    input  wire           fetch_nofetch,
    output reg            fetch_done,

    output reg  [7:0]     slot_first_valid,
    output reg  [47:0]    slot_first_entry,
    input  wire           slot_clear_valid,
    input  wire [2:0]     slot_clear_slot,

    input  wire           cancel_valid,
    input  wire [2:0]     cancel_slot,
    input  wire [13:0]    cancel_from,
    output reg            cancel_ready,

    output wire           treq_valid,
    output wire [36:0]    treq_line,
    output wire [5:0]     treq_entry,
    input  wire           treq_credit,

    input  wire           discard_valid,
    output reg            discard_done,

    output wire           alloc_valid,
    output wire [5:0]     alloc_entry,
    output wire [36:0]    alloc_line,
    output wire           alloc_predicted,
    output reg            claim_valid,
    output reg  [5:0]     claim_entry,
    output reg            release_valid,
    output reg  [5:0]     release_entry,
    output reg            discard_all,
    input  wire [63:0]    entry_free
);

    localparam integer ENTRIES   = 64;
    localparam integer RING_SIZE = ENTRIES / NUM_CONTEXTS;
    localparam [5:0]   RING      = RING_SIZE[5:0];
    localparam [2:0]   CREDITS   = 3'd4;

    localparam [2:0] S_IDLE    = 3'd0;
    localparam [2:0] S_MATCH   = 3'd1;
    localparam [2:0] S_CLAIM   = 3'd2;
    localparam [2:0] S_ALLOC   = 3'd3;
    localparam [2:0] S_UPDATE  = 3'd4;
    localparam [2:0] S_PREDICT = 3'd5;
    localparam [2:0] S_FINISH  = 3'd6;

    localparam [1:0] W_IDLE = 2'd0;
    localparam [1:0] W_LOAD = 2'd1;
    localparam [1:0] W_RUN  = 2'd2;

    wire test_enable = scan_en | test_mode;

    integer c;
    integer s;

    // ----------------------------------------------------------------------
    // Context state
    // ----------------------------------------------------------------------

    reg  [NUM_CONTEXTS-1:0]    context_last_valid;
    reg  [NUM_CONTEXTS-1:0]    context_stride_valid;
    reg  [NUM_CONTEXTS-1:0]    context_pending_valid;
    reg  [6*NUM_CONTEXTS-1:0]  context_ring_entry;
    wire [37*NUM_CONTEXTS-1:0] context_last_line;
    wire [16*NUM_CONTEXTS-1:0] context_stride;
    wire [37*NUM_CONTEXTS-1:0] context_pending_line;
    wire [6*NUM_CONTEXTS-1:0]  context_pending_entry;

    reg  [2:0]  state;
    reg  [2:0]  active_slot;
    reg  [3:0]  active_ctx;
    reg         active_nofetch;
    reg  [10:0] active_offset;
    reg  [23:0] active_len;
    reg  [36:0] first_line;

    // Context select
    reg         selected_last_valid;
    reg         selected_stride_valid;
    reg         selected_pending_valid;
    reg  [36:0] selected_last_line;
    reg  [15:0] selected_stride;
    reg  [36:0] selected_pending_line;
    reg  [5:0]  selected_pending_entry;
    reg  [5:0]  selected_ring_entry;

    always @(*) begin
        selected_last_valid    = 1'b0;
        selected_stride_valid  = 1'b0;
        selected_pending_valid = 1'b0;
        selected_last_line     = 37'd0;
        selected_stride        = 16'd0;
        selected_pending_line  = 37'd0;
        selected_pending_entry = 6'd0;
        selected_ring_entry    = 6'd0;
        for (c = 0; c < NUM_CONTEXTS; c = c + 1) begin
            if (active_ctx == c[3:0]) begin
                selected_last_valid    = selected_last_valid    | context_last_valid[c];
                selected_stride_valid  = selected_stride_valid  | context_stride_valid[c];
                selected_pending_valid = selected_pending_valid | context_pending_valid[c];
                selected_last_line     = selected_last_line     | context_last_line[c*37 +: 37];
                selected_stride        = selected_stride        | context_stride[c*16 +: 16];
                selected_pending_line  = selected_pending_line  | context_pending_line[c*37 +: 37];
                selected_pending_entry = selected_pending_entry | context_pending_entry[c*6 +: 6];
                selected_ring_entry    = selected_ring_entry    | context_ring_entry[c*6 +: 6];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Slot state
    // ----------------------------------------------------------------------

    reg  [7:0]  slot_taken;
    reg  [7:0]  slot_cancelled;
    reg  [13:0] slot_count      [0:7];
    reg  [5:0]  slot_last_entry [0:7];
    reg  [3:0]  slot_ctx        [0:7];

    // ----------------------------------------------------------------------
    // Cancel intake
    // ----------------------------------------------------------------------

    reg  [1:0]  walk_state;
    reg  [2:0]  walk_slot;
    reg  [13:0] walk_from;
    reg  [4:0]  walk_left;
    reg  [5:0]  walk_entry;
    reg  [5:0]  walk_base;
    reg  [5:0]  walk_last;

    wire cancel_take = cancel_valid && cancel_ready;

    // A cancel for the descriptor in flight stops it in the same cycle, so
    // that the slot count read by the release walk is final.
    wire active_cancelled = slot_cancelled[active_slot] || (cancel_take && cancel_slot == active_slot);

    // A discard holds the fetcher for one cycle to avoid a claim or a
    // prediction crossing the clear of the pending predictions.
    wire advance = !discard_valid;

    // ----------------------------------------------------------------------
    // Descriptor fetch
    // ----------------------------------------------------------------------

    reg  [13:0] last_index;
    reg  [13:0] line_index;
    reg         lines_left;
    reg  [36:0] history_line;
    reg  [36:0] stride_diff;
    reg         stride_fits;
    reg         stride_repeat;
    reg         pending_hit;
    reg         active_pending;
    reg  [36:0] predicted_line;
    reg  [36:0] cursor_line;
    reg  [5:0]  cursor_entry;
    reg  [5:0]  ring_base;
    reg  [5:0]  ring_last;
    reg  [5:0]  last_entry;
    reg  [2:0]  credits;

    reg         request_valid;
    reg  [5:0]  request_entry;
    reg  [36:0] request_line;
    reg         request_predicted;

    // Only the line bits of the end offset are used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] end_offset       = {14'd0, active_offset} + {1'b0, active_len} - 25'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0]  active_ring_base = {2'b00, active_ctx} * RING;
    wire [5:0]  next_entry       = (cursor_entry == ring_last) ? ring_base : cursor_entry + 6'd1;
    wire        diff_fits        = (&stride_diff[36:15]) || !(|stride_diff[36:15]);
    wire        cursor_free      = entry_free[cursor_entry];
    wire        have_credit      = (credits != 3'd0);

    wire        claim_fire       = (state == S_CLAIM) && advance && !active_cancelled
                                   && active_pending && pending_hit;
    wire        mispredict_fire  = (state == S_CLAIM) && advance && !active_cancelled
                                   && active_pending && !pending_hit;
    wire        alloc_fire       = (state == S_ALLOC) && advance && !active_cancelled
                                   && lines_left && cursor_free && have_credit;
    wire        update_fire      = (state == S_UPDATE) && advance && !active_cancelled;
    wire        predict_fire     = (state == S_PREDICT) && advance && !active_cancelled
                                   && cursor_free && have_credit;
    wire        finish_fire      = (state == S_FINISH) && advance;
    // A slot is taken once until it is cleared, so a fetch pointer that
    // moves a cycle late never repeats a descriptor.
    wire        take_fire        = (state == S_IDLE) && advance && fetch_valid && !slot_taken[fetch_slot];

    always @(posedge clk) begin
        if (!rst_n) begin
            state             <= S_IDLE;
            active_slot       <= 3'd0;
            active_ctx        <= 4'd0;
            active_nofetch    <= 1'b0;
            line_index        <= 14'd0;
            lines_left        <= 1'b0;
            pending_hit       <= 1'b0;
            active_pending    <= 1'b0;
            stride_fits       <= 1'b0;
            stride_repeat     <= 1'b0;
            cursor_entry      <= 6'd0;
            ring_base         <= 6'd0;
            ring_last         <= 6'd0;
            last_entry        <= 6'd0;
            fetch_done        <= 1'b0;
            request_valid     <= 1'b0;
            request_entry     <= 6'd0;
            request_predicted <= 1'b0;
            claim_valid       <= 1'b0;
            claim_entry       <= 6'd0;
        end else begin
            fetch_done    <= 1'b0;
            request_valid <= 1'b0;
            claim_valid   <= 1'b0;

            if (advance) begin
                case (state)
                    S_IDLE: begin
                        if (take_fire) begin
                            active_slot    <= fetch_slot;
                            active_ctx     <= fetch_ctx;
                            active_nofetch <= fetch_nofetch;
                            line_index     <= 14'd0;
                            state          <= S_MATCH;
                        end
                    end

                    S_MATCH: begin
                        pending_hit    <= (selected_pending_line == first_line);
                        active_pending <= selected_pending_valid;
                        cursor_entry <= selected_ring_entry;
                        ring_base    <= active_ring_base;
                        ring_last    <= active_ring_base + RING - 6'd1;
                        if (active_cancelled || active_nofetch)
                            state <= S_FINISH;
                        else
                            state <= S_CLAIM;
                    end

                    S_CLAIM: begin
                        if (active_cancelled) begin
                            state <= S_FINISH;
                        end else if (claim_fire) begin
                            claim_valid <= 1'b1;
                            claim_entry <= selected_pending_entry;
                            last_entry  <= selected_pending_entry;
                            line_index  <= 14'd1;
                            lines_left  <= (last_index != 14'd0);
                            state       <= S_ALLOC;
                        end else begin
                            lines_left  <= 1'b1;
                            state       <= S_ALLOC;
                        end
                    end

                    S_ALLOC: begin
                        stride_fits   <= diff_fits;
                        stride_repeat <= selected_last_valid && selected_stride_valid && diff_fits
                                         && (stride_diff[15:0] == selected_stride);
                        if (active_cancelled) begin
                            state <= S_FINISH;
                        end else if (!lines_left) begin
                            state <= S_UPDATE;
                        end else if (alloc_fire) begin
                            request_valid     <= 1'b1;
                            request_entry     <= cursor_entry;
                            request_predicted <= 1'b0;
                            last_entry        <= cursor_entry;
                            cursor_entry      <= next_entry;
                            line_index        <= line_index + 14'd1;
                            lines_left        <= (line_index != last_index);
                        end
                    end

                    S_UPDATE: begin
                        if (!active_cancelled && stride_repeat && stride_diff[15:0] != 16'd0)
                            state <= S_PREDICT;
                        else
                            state <= S_FINISH;
                    end

                    S_PREDICT: begin
                        if (active_cancelled || !cursor_free) begin
                            state <= S_FINISH;
                        end else if (predict_fire) begin
                            request_valid     <= 1'b1;
                            request_entry     <= cursor_entry;
                            request_predicted <= 1'b1;
                            cursor_entry      <= next_entry;
                            state             <= S_FINISH;
                        end
                    end

                    S_FINISH: begin
                        fetch_done <= 1'b1;
                        state      <= S_IDLE;
                    end

                    default: begin
                        state <= S_IDLE;
                    end
                endcase
            end

            if (discard_valid)
                active_pending <= 1'b0;
        end
    end

    // Wide working registers carry no reset because every use is qualified
    // by the state above.
    always @(posedge clk) begin
        if (take_fire) begin
            active_offset <= fetch_addr[10:0];
            active_len    <= fetch_len;
            first_line    <= fetch_addr[47:11];
        end

        // The cursor starts one line on, ready for a claim, so that the
        // claim decision does not feed an incrementer.
        if (state == S_MATCH) begin
            last_index   <= end_offset[24:11];
            history_line <= selected_last_line;
            cursor_line  <= first_line + 37'd1;
        end

        if (state == S_CLAIM) begin
            stride_diff <= first_line - history_line;
            if (!claim_fire)
                cursor_line <= first_line;
        end

        if (state == S_ALLOC)
            predicted_line <= first_line + stride_diff;

        if (alloc_fire) begin
            request_line <= cursor_line;
            cursor_line  <= cursor_line + 37'd1;
        end

        if (predict_fire)
            request_line <= predicted_line;
    end

    assign treq_valid      = request_valid;
    assign treq_entry      = request_entry;
    assign treq_line       = request_line;
    assign alloc_valid     = request_valid;
    assign alloc_entry     = request_entry;
    assign alloc_line      = request_line;
    assign alloc_predicted = request_predicted;

    // ----------------------------------------------------------------------
    // Request credits
    // ----------------------------------------------------------------------

    wire credit_used = alloc_fire || predict_fire;

    always @(posedge clk) begin
        if (!rst_n)
            credits <= CREDITS;
        else if (credit_used && !treq_credit)
            credits <= credits - 3'd1;
        else if (!credit_used && treq_credit)
            credits <= credits + 3'd1;
    end

    // ----------------------------------------------------------------------
    // Context update
    // ----------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            context_last_valid    <= {NUM_CONTEXTS{1'b0}};
            context_stride_valid  <= {NUM_CONTEXTS{1'b0}};
            context_pending_valid <= {NUM_CONTEXTS{1'b0}};
            for (c = 0; c < NUM_CONTEXTS; c = c + 1)
                context_ring_entry[c*6 +: 6] <= c[5:0] * RING;
        end else begin
            for (c = 0; c < NUM_CONTEXTS; c = c + 1) begin
                if (active_ctx == c[3:0]) begin
                    if (update_fire) begin
                        context_last_valid[c]   <= 1'b1;
                        context_stride_valid[c] <= stride_fits;
                    end
                    if (claim_fire || mispredict_fire)
                        context_pending_valid[c] <= 1'b0;
                    if (predict_fire)
                        context_pending_valid[c] <= 1'b1;
                    if (finish_fire)
                        context_ring_entry[c*6 +: 6] <= cursor_entry;
                end
            end
            if (discard_valid)
                context_pending_valid <= {NUM_CONTEXTS{1'b0}};
        end
    end

    genvar index;

    generate
        for (index = 0; index < NUM_CONTEXTS; index = index + 1) begin : g_context
            wire        history_clk;
            wire        pending_clk;
            reg  [36:0] last_line_q;
            reg  [15:0] stride_q;
            reg  [36:0] pending_line_q;
            reg  [5:0]  pending_entry_q;

            clock_gate u_history_gate (
                .clk         (clk),
                .enable      (update_fire && active_ctx == index),
                .test_enable (test_enable),
                .gated_clk   (history_clk)
            );

            clock_gate u_pending_gate (
                .clk         (clk),
                .enable      (predict_fire && active_ctx == index),
                .test_enable (test_enable),
                .gated_clk   (pending_clk)
            );

            always @(posedge history_clk) begin
                last_line_q <= first_line;
                stride_q    <= stride_diff[15:0];
            end

            always @(posedge pending_clk) begin
                pending_line_q  <= predicted_line;
                pending_entry_q <= cursor_entry;
            end

            assign context_last_line[index*37 +: 37]    = last_line_q;
            assign context_stride[index*16 +: 16]       = stride_q;
            assign context_pending_line[index*37 +: 37] = pending_line_q;
            assign context_pending_entry[index*6 +: 6]  = pending_entry_q;
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Slot bookkeeping
    // ----------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_taken       <= 8'd0;
            slot_cancelled   <= 8'd0;
            slot_first_valid <= 8'd0;
            slot_first_entry <= 48'd0;
            for (s = 0; s < 8; s = s + 1) begin
                slot_count[s]      <= 14'd0;
                slot_last_entry[s] <= 6'd0;
                slot_ctx[s]        <= 4'd0;
            end
        end else begin
            if (take_fire) begin
                slot_taken[fetch_slot] <= 1'b1;
                slot_ctx[fetch_slot]   <= fetch_ctx;
            end

            if (claim_fire)
                slot_first_valid[active_slot] <= 1'b1;

            if (alloc_fire && line_index == 14'd0)
                slot_first_valid[active_slot] <= 1'b1;

            // First entry by constant slot index, since a variable part-select write is lost in netlist simulation
            for (s = 0; s < 8; s = s + 1) begin
                if (claim_fire && active_slot == s[2:0])
                    slot_first_entry[s*6 +: 6] <= selected_pending_entry;
                if (alloc_fire && line_index == 14'd0 && active_slot == s[2:0])
                    slot_first_entry[s*6 +: 6] <= cursor_entry;
                if (finish_fire && line_index == 14'd0 && active_slot == s[2:0])
                    slot_first_entry[s*6 +: 6] <= 6'd0;
            end

            // A descriptor that ends without lines reports entry 0.
            if (finish_fire) begin
                slot_count[active_slot]      <= line_index;
                slot_last_entry[active_slot] <= last_entry;
                if (line_index == 14'd0)
                    slot_first_valid[active_slot] <= 1'b1;
            end

            if (cancel_take)
                slot_cancelled[cancel_slot] <= 1'b1;

            if (slot_clear_valid) begin
                slot_taken[slot_clear_slot]       <= 1'b0;
                slot_cancelled[slot_clear_slot]   <= 1'b0;
                slot_first_valid[slot_clear_slot] <= 1'b0;
                slot_count[slot_clear_slot]       <= 14'd0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Cancel release walk
    // ----------------------------------------------------------------------

    // Entries of one slot sit contiguously in their context ring, so the
    // unused tail is released backwards from the last allocated entry.
    wire        walk_blocked  = (state != S_IDLE) && (active_slot == walk_slot);
    wire [13:0] walk_count    = slot_count[walk_slot];
    wire [13:0] walk_span     = walk_count - walk_from;
    wire        walk_any      = (walk_count > walk_from);
    wire [4:0]  walk_length   = (walk_span > {8'd0, RING}) ? RING[4:0] : walk_span[4:0];
    wire [5:0]  walk_ctx_base = {2'b00, slot_ctx[walk_slot]} * RING;

    always @(posedge clk) begin
        if (!rst_n) begin
            walk_state   <= W_IDLE;
            walk_slot    <= 3'd0;
            walk_from    <= 14'd0;
            walk_left    <= 5'd0;
            walk_entry   <= 6'd0;
            walk_base    <= 6'd0;
            walk_last    <= 6'd0;
            cancel_ready <= 1'b0;
        end else begin
            case (walk_state)
                W_IDLE: begin
                    cancel_ready <= 1'b1;
                    if (cancel_take) begin
                        walk_slot    <= cancel_slot;
                        walk_from    <= cancel_from;
                        cancel_ready <= 1'b0;
                        walk_state   <= W_LOAD;
                    end
                end

                W_LOAD: begin
                    if (!walk_blocked) begin
                        walk_entry <= slot_last_entry[walk_slot];
                        walk_base  <= walk_ctx_base;
                        walk_last  <= walk_ctx_base + RING - 6'd1;
                        walk_left  <= walk_length;
                        walk_state <= walk_any ? W_RUN : W_IDLE;
                    end
                end

                W_RUN: begin
                    if (!mispredict_fire) begin
                        walk_entry <= (walk_entry == walk_base) ? walk_last : walk_entry - 6'd1;
                        walk_left  <= walk_left - 5'd1;
                        if (walk_left == 5'd1)
                            walk_state <= W_IDLE;
                    end
                end

                default: begin
                    walk_state <= W_IDLE;
                end
            endcase
        end
    end

    // ----------------------------------------------------------------------
    // Releases and discard
    // ----------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_entry <= 6'd0;
            discard_all   <= 1'b0;
            discard_done  <= 1'b0;
        end else begin
            release_valid <= 1'b0;
            if (mispredict_fire) begin
                release_valid <= 1'b1;
                release_entry <= selected_pending_entry;
            end else if (walk_state == W_RUN) begin
                release_valid <= 1'b1;
                release_entry <= walk_entry;
            end
            discard_all  <= discard_valid;
            discard_done <= discard_all;
        end
    end

endmodule
