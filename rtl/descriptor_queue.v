// ==========================================================================
// descriptor_queue.v
// Eight descriptor slots with fetch and stream pointers
// ==========================================================================

module descriptor_queue #(
    parameter NUM_CONTEXTS = 4,
    parameter RING         = 8
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          test_mode,

    input  wire          desc_valid,
    input  wire [47:0]   desc_addr,
    input  wire [3:0]    desc_tag,
    input  wire [23:0]   desc_len,
    input  wire [3:0]    desc_ctx,
    input  wire [15:0]   desc_id,
    input  wire          check_enable,
    input  wire [15:0]   tag_mask,

    output wire          fetch_valid,
    output wire [2:0]    fetch_slot,
    output wire [47:0]   fetch_addr,
    output wire [23:0]   fetch_len,
    output wire [3:0]    fetch_ctx,
    output wire          fetch_nofetch,
    input  wire          fetch_done,

    output wire          stream_valid,
    output wire [2:0]    stream_slot,
    output wire          stream_empty,
    output wire [18:0]   stream_last_index,
    output wire          stream_single,
    output wire          stream_misaligned,
    output wire          stream_checked,
    input  wire          stream_advance,

    input  wire [3:0]    compare_pointer,
    output wire          compare_present,
    output wire [3:0]    compare_tag,
    output wire [5:0]    compare_position,
    output wire [5:0]    compare_ring_base,

    input  wire [3:0]    reader_pointer,
    output wire          reader_present,
    output wire          reader_checked,
    output wire [36:0]   reader_line,
    output wire [5:0]    reader_position,
    output wire [19:0]   reader_beats,
    output wire [5:0]    reader_ring_base,

    input  wire [3:0]    prefetch_pointer,
    output wire          prefetch_present,
    output wire          prefetch_checked,
    output wire [36:0]   prefetch_line,
    output wire [5:0]    prefetch_position,
    output wire          prefetch_two,
    output wire [5:0]    prefetch_ring_base,

    input  wire [3:0]    complete_pointer,
    output wire          complete_fetched,
    output wire [15:0]   complete_id,
    output wire          complete_misaligned
);

    localparam       SLOTS     = 8;
    localparam [5:0] RING_SIZE = RING;

    // ======================================================================
    // Pointers
    // ======================================================================

    // Pointers carry a wrap bit, so a slot is present for pointer p while
    // write_pointer - p lies in 1..8.
    reg  [3:0] write_pointer;
    reg  [3:0] fetch_pointer;
    reg  [3:0] stream_pointer;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer  <= 4'd0;
            fetch_pointer  <= 4'd0;
            stream_pointer <= 4'd0;
        end else begin
            if (desc_valid)
                write_pointer <= write_pointer + 4'd1;
            if (fetch_done)
                fetch_pointer <= fetch_pointer + 4'd1;
            if (stream_advance)
                stream_pointer <= stream_pointer + 4'd1;
        end
    end

    wire [3:0] compare_distance = write_pointer - compare_pointer;
    wire [3:0] reader_distance  = write_pointer - reader_pointer;
    wire [3:0] prefetch_distance = write_pointer - prefetch_pointer;

    assign fetch_valid      = (write_pointer != fetch_pointer);
    assign fetch_slot       = fetch_pointer[2:0];
    assign stream_valid     = (write_pointer != stream_pointer);
    assign stream_slot      = stream_pointer[2:0];
    assign compare_present  = (compare_distance != 4'd0) && !(compare_distance[3] && (compare_distance[2:0] != 3'd0));
    assign reader_present   = (reader_distance != 4'd0) && !(reader_distance[3] && (reader_distance[2:0] != 3'd0));
    assign prefetch_present = (prefetch_distance != 4'd0) && !(prefetch_distance[3] && (prefetch_distance[2:0] != 3'd0));
    assign complete_fetched = (fetch_pointer != complete_pointer);

    // ======================================================================
    // Fields derived on entry
    // ======================================================================

    wire        entry_misaligned = (desc_addr[4:0] != 5'd0);
    wire        entry_empty      = (desc_len == 24'd0);
    wire        entry_enabled    = check_enable && !tag_mask[desc_tag];
    wire        entry_checked    = entry_enabled && !entry_misaligned && !entry_empty;
    wire [19:0] entry_beats      = {1'b0, desc_len[23:5]} + {19'd0, (desc_len[4:0] != 5'd0)};
    wire [18:0] entry_last_index = desc_len[23:5] - {18'd0, (desc_len[4:0] == 5'd0)};
    wire        entry_single     = (desc_len[23:6] == 18'd0) && (desc_len[5] ? (desc_len[4:0] == 5'd0) : !entry_empty);
    wire [3:0]  entry_context    = (desc_ctx < NUM_CONTEXTS) ? desc_ctx : 4'd0;
    wire [5:0]  entry_ring_base  = {2'b00, entry_context} * RING_SIZE;
    wire        entry_two        = entry_beats > (20'd8 - {17'd0, desc_addr[7:5]});

    // ======================================================================
    // Slot registers
    // ======================================================================

    wire        test_enable = scan_en | test_mode;

    wire [47:0] slot_addr       [0:SLOTS-1];
    wire [23:0] slot_len        [0:SLOTS-1];
    wire [3:0]  slot_context    [0:SLOTS-1];
    wire [3:0]  slot_tag        [0:SLOTS-1];
    wire [15:0] slot_id         [0:SLOTS-1];
    wire [19:0] slot_beats      [0:SLOTS-1];
    wire        slot_empty      [0:SLOTS-1];
    wire [18:0] slot_last_index [0:SLOTS-1];
    wire        slot_single     [0:SLOTS-1];
    wire [5:0]  slot_ring_base  [0:SLOTS-1];
    wire        slot_misaligned [0:SLOTS-1];
    wire        slot_checked    [0:SLOTS-1];
    wire        slot_two        [0:SLOTS-1];

    genvar slot;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            wire        slot_clk;
            reg  [47:0] addr_q;
            reg  [23:0] len_q;
            reg  [3:0]  context_q;
            reg  [3:0]  tag_q;
            reg  [15:0] id_q;
            reg  [19:0] beats_q;
            reg         empty_q;
            reg  [18:0] last_index_q;
            reg         single_q;
            reg  [5:0]  ring_base_q;
            reg         misaligned_q;
            reg         checked_q;
            reg         two_q;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (desc_valid && (write_pointer[2:0] == slot)),
                .test_enable (test_enable),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                addr_q       <= desc_addr;
                len_q        <= desc_len;
                context_q    <= entry_context;
                tag_q        <= desc_tag;
                id_q         <= desc_id;
                beats_q      <= entry_beats;
                empty_q      <= entry_empty;
                last_index_q <= entry_last_index;
                single_q     <= entry_single;
                ring_base_q  <= entry_ring_base;
                misaligned_q <= entry_misaligned;
                checked_q    <= entry_checked;
                two_q        <= entry_two;
            end

            assign slot_addr[slot]       = addr_q;
            assign slot_len[slot]        = len_q;
            assign slot_context[slot]    = context_q;
            assign slot_tag[slot]        = tag_q;
            assign slot_id[slot]         = id_q;
            assign slot_beats[slot]      = beats_q;
            assign slot_empty[slot]      = empty_q;
            assign slot_last_index[slot] = last_index_q;
            assign slot_single[slot]     = single_q;
            assign slot_ring_base[slot]  = ring_base_q;
            assign slot_misaligned[slot] = misaligned_q;
            assign slot_checked[slot]    = checked_q;
            assign slot_two[slot]        = two_q;
        end
    endgenerate

    // ======================================================================
    // Views
    // ======================================================================

    // fetch
    assign fetch_addr    = slot_addr[fetch_slot];
    assign fetch_len     = slot_len[fetch_slot];
    assign fetch_ctx     = slot_context[fetch_slot];
    assign fetch_nofetch = !slot_checked[fetch_slot];

    // stream
    assign stream_empty      = slot_empty[stream_slot];
    assign stream_last_index = slot_last_index[stream_slot];
    assign stream_single     = slot_single[stream_slot];
    assign stream_misaligned = slot_misaligned[stream_slot];
    assign stream_checked    = slot_checked[stream_slot];

    // compare
    assign compare_tag       = slot_tag[compare_pointer[2:0]];
    assign compare_position  = slot_addr[compare_pointer[2:0]][10:5];
    assign compare_ring_base = slot_ring_base[compare_pointer[2:0]];

    // reader
    assign reader_checked   = slot_checked[reader_pointer[2:0]];
    assign reader_line      = slot_addr[reader_pointer[2:0]][47:11];
    assign reader_position  = slot_addr[reader_pointer[2:0]][10:5];
    assign reader_beats     = slot_beats[reader_pointer[2:0]];
    assign reader_ring_base = slot_ring_base[reader_pointer[2:0]];

    // prefetch
    // The view is an AND-OR over a decoded pointer, so that each pointer
    // bit drives eight gates rather than a mux tree of 51 bits.
    reg  [50:0] prefetch_view;
    integer     view_slot;

    always @(*) begin
        prefetch_view = 51'd0;
        for (view_slot = 0; view_slot < SLOTS; view_slot = view_slot + 1)
            prefetch_view = prefetch_view
                          | ({51{prefetch_pointer[2:0] == view_slot[2:0]}}
                             & {slot_checked[view_slot], slot_two[view_slot], slot_ring_base[view_slot],
                                slot_addr[view_slot][47:5]});
    end

    assign prefetch_checked   = prefetch_view[50];
    assign prefetch_two       = prefetch_view[49];
    assign prefetch_ring_base = prefetch_view[48:43];
    assign prefetch_line      = prefetch_view[42:6];
    assign prefetch_position  = prefetch_view[5:0];

    // completion
    assign complete_id         = slot_id[complete_pointer[2:0]];
    assign complete_misaligned = slot_misaligned[complete_pointer[2:0]];

endmodule
