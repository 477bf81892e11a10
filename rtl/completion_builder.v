// ==========================================================================
// completion_builder.v
// Completion records, credits and slot release
// ==========================================================================

module completion_builder (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [2:0]    port_id,

    input  wire          packet_done,

    input  wire          length_valid,
    input  wire [2:0]    length_slot,
    input  wire          length_long,

    input  wire          fault_valid,
    input  wire [2:0]    fault_slot,
    input  wire [19:0]   fault_offset,
    input  wire [3:0]    fault_tag,

    input  wire          cancel_valid,
    input  wire [2:0]    cancel_slot,

    output reg  [3:0]    complete_pointer,
    input  wire          complete_fetched,
    input  wire [15:0]   complete_id,
    input  wire          complete_misaligned,

    input  wire          cpl_credit,
    output reg           cpl_valid,
    output reg  [47:0]   cpl_data,

    output reg           slot_free_valid,
    output reg  [2:0]    slot_free_slot
);

    localparam SLOTS = 8;

    localparam [2:0] STATUS_OK         = 3'd0;
    localparam [2:0] STATUS_TAG_FAULT  = 3'd1;
    localparam [2:0] STATUS_MISALIGNED = 3'd2;
    localparam [2:0] STATUS_SHORT      = 3'd3;
    localparam [2:0] STATUS_LONG       = 3'd4;

    // ======================================================================
    // Per-slot outcome
    // ======================================================================

    reg  [SLOTS-1:0] slot_fault;
    reg  [SLOTS-1:0] slot_short;
    reg  [SLOTS-1:0] slot_long;
    reg  [19:0]      slot_offset [0:SLOTS-1];
    reg  [3:0]       slot_tag    [0:SLOTS-1];

    wire [2:0]       head = complete_pointer[2:0];
    wire             send;

    integer slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_fault <= {SLOTS{1'b0}};
            slot_short <= {SLOTS{1'b0}};
            slot_long  <= {SLOTS{1'b0}};
        end else begin
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                if (send && (head == slot[2:0])) begin
                    slot_fault[slot] <= 1'b0;
                    slot_short[slot] <= 1'b0;
                    slot_long[slot]  <= 1'b0;
                end
                if (fault_valid && (fault_slot == slot[2:0]))
                    slot_fault[slot] <= 1'b1;
                if (length_valid && (length_slot == slot[2:0]) && !length_long)
                    slot_short[slot] <= 1'b1;
                if (length_valid && (length_slot == slot[2:0]) && length_long)
                    slot_long[slot] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            if (fault_valid && (fault_slot == slot[2:0])) begin
                slot_offset[slot] <= fault_offset;
                slot_tag[slot]    <= fault_tag;
            end
        end
    end

    // ======================================================================
    // Send in descriptor order
    // ======================================================================

    reg  [3:0]       done_count;
    reg  [1:0]       credits;

    // The slot stays allocated until the fetch side has passed it and its
    // cancel has been taken, so no late release can hit a reused slot.
    wire             cancel_pending = cancel_valid && (cancel_slot == head);

    assign send = (done_count != 4'd0) && (credits != 2'd0) && complete_fetched && !cancel_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_count       <= 4'd0;
            credits          <= 2'd2;
            complete_pointer <= 4'd0;
        end else begin
            done_count <= done_count + {3'd0, packet_done} - {3'd0, send};
            credits    <= credits + {1'b0, cpl_credit} - {1'b0, send};
            if (send)
                complete_pointer <= complete_pointer + 4'd1;
        end
    end

    reg  [2:0]       status;

    always @(*) begin
        if (complete_misaligned)
            status = STATUS_MISALIGNED;
        else if (slot_fault[head])
            status = STATUS_TAG_FAULT;
        else if (slot_short[head])
            status = STATUS_SHORT;
        else if (slot_long[head])
            status = STATUS_LONG;
        else
            status = STATUS_OK;
    end

    wire             report_fault = !complete_misaligned && slot_fault[head];
    wire [19:0]      offset       = report_fault ? slot_offset[head] : 20'd0;
    wire [3:0]       found        = report_fault ? slot_tag[head] : 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            cpl_valid       <= 1'b0;
            slot_free_valid <= 1'b0;
        end else begin
            cpl_valid       <= send;
            slot_free_valid <= send;
        end
    end

    always @(posedge clk) begin
        if (send) begin
            cpl_data       <= {2'b00, found, offset, status, port_id, complete_id};
            slot_free_slot <= head;
        end
    end

endmodule
