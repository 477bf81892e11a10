// ==========================================================================
// granule_check.v
// Tag word read-ahead and granule compare
// ==========================================================================

module granule_check #(
    parameter RING = 8
) (
    input  wire          clk,
    input  wire          rst_n,

    input  wire [6:0]    write_pointer,
    output reg  [6:0]    check_pointer,
    output reg  [63:0]   check_select,
    output reg  [63:0]   ahead_select,
    input  wire [1:0]    ahead_kind,
    input  wire          ahead_check,
    input  wire [1:0]    ahead_granules,
    input  wire          ahead_end,
    input  wire          ahead_last,

    input  wire          write_valid,
    input  wire [5:0]    write_slot,
    input  wire [1:0]    write_kind,
    input  wire          write_check,
    input  wire [1:0]    write_granules,
    input  wire          write_check_end,
    input  wire          write_last,
    output wire          result_valid,
    output reg  [1:0]    result_action,

    output wire [3:0]    compare_pointer,
    input  wire          compare_present,
    input  wire [3:0]    compare_tag,
    input  wire [5:0]    compare_position,
    input  wire [5:0]    compare_ring_base,

    output reg  [3:0]    reader_pointer,
    input  wire          reader_present,
    input  wire          reader_checked,
    input  wire [36:0]   reader_line,
    input  wire [5:0]    reader_position,
    input  wire [19:0]   reader_beats,
    input  wire [5:0]    reader_ring_base,
    input  wire [7:0]    slot_first_valid,
    input  wire [47:0]   slot_first_entry,

    output reg  [3:0]    prefetch_pointer,
    input  wire          prefetch_present,
    input  wire          prefetch_checked,
    input  wire [36:0]   prefetch_line,
    input  wire [5:0]    prefetch_position,
    input  wire          prefetch_two,
    input  wire [5:0]    prefetch_ring_base,

    output wire [5:0]    lookup_entry,
    output wire [36:0]   lookup_line,
    output wire          lookup_half,
    input  wire          lookup_hit,
    output wire          read_valid,
    output wire [5:0]    read_entry,
    output wire [2:0]    read_word,
    input  wire          read_grant,
    input  wire [63:0]   read_data,

    output reg           check_release_valid,
    output reg  [5:0]    check_release_entry,

    output reg           cancel_valid,
    output reg  [2:0]    cancel_slot,
    output reg  [13:0]   cancel_from,
    input  wire          cancel_ready,

    output reg           fault_valid,
    output reg  [2:0]    fault_slot,
    output reg  [19:0]   fault_offset,
    output reg  [3:0]    fault_tag
);

    localparam [1:0] KIND_PASS = 2'd0;
    localparam [1:0] KIND_NULL = 2'd1;
    localparam [1:0] KIND_DROP = 2'd2;

    localparam [5:0] RING_STEP = RING - 1;

    // ======================================================================
    // Compare state
    // ======================================================================

    reg          loaded;
    reg  [3:0]   desc_pointer;
    reg  [3:0]   desc_tag;
    reg  [5:0]   position;
    reg  [13:0]  line_index;
    reg  [19:1]  beat_offset;
    reg  [5:0]   desc_ring;
    reg          faulted;
    reg          finished;

    // Ahead of the end of a packet the view shows the next slot, so that
    // its state loads with the last beat and no cycle is lost.
    assign compare_pointer = loaded ? desc_pointer + 4'd1 : desc_pointer;

    // ======================================================================
    // Word queue
    // ======================================================================

    reg  [1:0]   queue_valid;
    reg  [1:0]   queue_pending;
    reg  [3:0]   queue_tag0;
    reg  [3:0]   queue_tag1;
    reg  [5:0]   queue_entry0;
    reg  [5:0]   queue_entry1;
    reg  [63:0]  queue_data0;
    reg  [63:0]  queue_data1;

    wire [3:0]   head_distance = desc_pointer - queue_tag0;
    wire         queue_current = queue_valid[0] && (head_distance == 4'd0);
    wire         head_stale    = queue_valid[0] && (head_distance != 4'd0) && !head_distance[3];

    // ======================================================================
    // Word store
    // ======================================================================

    // The first two tag words of each of the next four descriptors are read
    // ahead into a store, so a descriptor whose packet ends after a beat or
    // two does not delay the next one, even where its first word covers a
    // single beat. The queue carries the later words.
    reg  [1:0]   stored_word;
    reg  [7:0]   store_pick;
    reg  [7:0]   store_ready;
    reg  [63:0]  store_word    [0:7];
    reg  [5:0]   store_entry   [0:7];

    // The word under check is picked by a one-hot register of its own, to
    // keep the descriptor pointer's fanout off the compare path. A word read
    // in the last cycle is taken straight from the bank output. That output
    // is selected last, so the store adds no mux to the path from the banks
    // to the compare.
    reg  [63:0]  stored_pick_word;
    reg  [5:0]   stored_pick_entry;
    integer      pick;

    always @(*) begin
        stored_pick_word  = 64'd0;
        stored_pick_entry = 6'd0;
        for (pick = 0; pick < 8; pick = pick + 1) begin
            stored_pick_word  = stored_pick_word | ({64{store_pick[pick]}} & store_word[pick]);
            stored_pick_entry = stored_pick_entry | ({6{store_pick[pick]}} & store_entry[pick]);
        end
    end

    wire [3:0]   pick_slot     = {store_pick[7] | store_pick[6], store_pick[5] | store_pick[4],
                                  store_pick[3] | store_pick[2], store_pick[1] | store_pick[0]};
    wire         from_store    = !stored_word[1];
    wire         head_current  = from_store ? |(store_pick & store_ready) : queue_current;
    wire [63:0]  held_word     = from_store ? stored_pick_word : queue_data0;
    wire [63:0]  head_word     = (queue_pending[0] && !from_store) ? read_data : held_word;
    wire [5:0]   head_entry    = from_store ? stored_pick_entry : queue_entry0;

    // ======================================================================
    // Beat under check
    // ======================================================================

    // The flags of the beat at the check pointer are held in registers and
    // the next slot is read ahead, so the compare starts from flops and not
    // from a 64:1 select. A slot written in this cycle is taken from the
    // write bus.
    reg  [5:0]   ahead_pointer;
    reg  [1:0]   check_kind;
    reg          check_check;
    reg  [1:0]   check_granules;
    reg          check_end;
    reg          check_last;

    wire         write_current = write_valid && (write_slot == check_pointer[5:0]);
    wire         write_ahead   = write_valid && (write_slot == ahead_pointer);
    wire         step;

    always @(posedge clk) begin
        if (step && write_ahead) begin
            check_kind     <= write_kind;
            check_check    <= write_check;
            check_granules <= write_granules;
            check_end      <= write_check_end;
            check_last     <= write_last;
        end else if (step) begin
            check_kind     <= ahead_kind;
            check_check    <= ahead_check;
            check_granules <= ahead_granules;
            check_end      <= ahead_end;
            check_last     <= ahead_last;
        end else if (write_current) begin
            check_kind     <= write_kind;
            check_check    <= write_check;
            check_granules <= write_granules;
            check_end      <= write_check_end;
            check_last     <= write_last;
        end
    end

    // ======================================================================
    // Compare
    // ======================================================================

    wire         beat_ready  = (check_pointer != write_pointer);
    wire         need_word   = check_check && !finished;

    // A cancel raised while the previous one still waits to be taken is
    // held in the spare. The compare stops only when both are occupied, so
    // a long release walk does not hold up beats that end no check.
    reg          spare_valid;
    reg  [2:0]   spare_slot;
    reg  [13:0]  spare_from;
    reg  [5:0]   spare_ring;
    reg  [5:0]   cancel_ring;

    wire         cancel_busy = cancel_valid && !cancel_ready;
    wire         cancel_full = cancel_valid && (!cancel_ready || spare_valid);
    assign       step        = beat_ready && loaded && (!need_word || (head_current && !(cancel_busy && spare_valid)));

    wire [2:0]   pair        = position[2:0];
    wire [3:0]   found0      = head_word[{pair, 3'b000} +: 4];
    wire [3:0]   found1      = head_word[{pair, 3'b100} +: 4];
    wire         fault0      = check_granules[0] && (found0 != desc_tag);
    wire         fault1      = check_granules[1] && (found1 != desc_tag);
    wire         fault       = need_word && (fault0 || fault1);
    wire         finish      = need_word && (fault || check_end);
    wire         word_done   = need_word && (pair == 3'd7);
    wire         line_done   = word_done && (position[5:3] == 3'd7);

    // The pop ignores the compare result, which arrives late. A word left
    // behind by an early end is dropped as stale once the next descriptor
    // starts.
    wire         pop         = (step && need_word && !from_store && (check_end || word_done)) || head_stale;

    always @(*) begin
        if (faulted)
            result_action = KIND_DROP;
        else if (check_kind != KIND_PASS)
            result_action = check_kind;
        else if (fault)
            result_action = KIND_NULL;
        else
            result_action = KIND_PASS;
    end

    assign result_valid = step;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_pointer <= 7'd0;
            ahead_pointer <= 6'd1;
            check_select  <= 64'd1;
            ahead_select  <= 64'd2;
        end else if (step) begin
            check_pointer <= check_pointer + 7'd1;
            ahead_pointer <= ahead_pointer + 6'd1;
            check_select  <= {check_select[62:0], check_select[63]};
            ahead_select  <= {ahead_select[62:0], ahead_select[63]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            loaded       <= 1'b0;
            desc_pointer <= 4'd0;
            faulted      <= 1'b0;
            finished     <= 1'b0;
            stored_word  <= 2'd0;
            store_pick   <= 8'd1;
        end else begin
            if (step && need_word) begin
                position    <= position + 6'd1;
                beat_offset <= beat_offset + 19'd1;
                if (line_done)
                    line_index <= line_index + 14'd1;
            end

            if (step && finish) begin
                finished <= 1'b1;
                faulted  <= fault;
            end

            if (step && need_word && from_store && (check_end || word_done)) begin
                stored_word <= stored_word + 2'd1;
                if (!stored_word[0])
                    store_pick <= {store_pick[6:0], store_pick[7]};
            end

            if (step && check_last) begin
                desc_pointer <= desc_pointer + 4'd1;
                loaded       <= compare_present;
            end else if (!loaded) begin
                loaded       <= compare_present;
            end

            // next descriptor
            if (step && check_last)
                store_pick <= {1'b0, pick_slot[2], 1'b0, pick_slot[1], 1'b0, pick_slot[0], 1'b0, pick_slot[3]};
            if ((step && check_last) || !loaded) begin
                desc_tag    <= compare_tag;
                position    <= compare_position;
                line_index  <= 14'd0;
                beat_offset <= 19'd0;
                faulted     <= 1'b0;
                finished    <= 1'b0;
                desc_ring   <= compare_ring_base;
                stored_word <= 2'd0;
            end
        end
    end

    // ======================================================================
    // Releases, cancel and fault record
    // ======================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            check_release_valid <= 1'b0;
            cancel_valid        <= 1'b0;
            spare_valid         <= 1'b0;
            fault_valid         <= 1'b0;
        end else begin
            check_release_valid <= step && (finish || line_done);
            fault_valid         <= step && fault;
            if ((step && finish) || spare_valid)
                cancel_valid <= 1'b1;
            else if (cancel_ready)
                cancel_valid <= 1'b0;
            if (step && finish && cancel_full)
                spare_valid <= 1'b1;
            else if (cancel_ready)
                spare_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        check_release_entry <= head_entry;
        if (step && need_word && !cancel_full) begin
            cancel_slot <= desc_pointer[2:0];
            cancel_from <= line_index + 14'd1;
            cancel_ring <= desc_ring;
        end else if (cancel_ready && spare_valid) begin
            cancel_slot <= spare_slot;
            cancel_from <= spare_from;
            cancel_ring <= spare_ring;
        end
        if (step && need_word && cancel_full) begin
            spare_slot <= desc_pointer[2:0];
            spare_from <= line_index + 14'd1;
            spare_ring <= desc_ring;
        end
        fault_slot   <= desc_pointer[2:0];
        fault_offset <= {beat_offset, !fault0};
        fault_tag    <= fault0 ? found0 : found1;
    end

    // ======================================================================
    // Cancel hold
    // ======================================================================

    // A waiting cancel holds back reads beyond a descriptor's first line in
    // the same context's ring, where a released entry could still match the
    // line. The first entry was allocated for its descriptor alone, and other
    // contexts use other rings, so neither can alias an entry that the
    // cancel releases.
    function automatic cancel_holds(input [5:0] ring);
        cancel_holds = (cancel_valid && (cancel_ring == ring)) || (spare_valid && (spare_ring == ring));
    endfunction

    // ======================================================================
    // Reader
    // ======================================================================

    reg          reader_loaded;
    reg  [19:0]  reader_left;
    reg  [2:0]   reader_offset;
    reg  [2:0]   reader_word;
    reg  [36:0]  reader_line_q;
    reg  [5:0]   reader_entry;
    reg  [5:0]   reader_ring_first;
    reg  [5:0]   reader_ring_last;
    reg          reader_first_line;
    reg          hit_q;
    reg          hit_fresh;
    reg          reader_looks;

    // The reader leaves a descriptor once the beat that ends its check has
    // its word at the head, without waiting for the compare to take that
    // beat.
    wire         ending         = beat_ready && need_word && check_end && head_current;
    wire [3:0]   reader_lag     = desc_pointer - reader_pointer;
    wire         reader_behind  = (reader_lag != 4'd0) && !reader_lag[3];
    wire         reader_abandon = reader_behind || ((reader_lag == 4'd0) && loaded && (finished || ending));
    wire         reader_first   = slot_first_valid[reader_pointer[2:0]];
    wire [5:0]   first_entry    = slot_first_entry[reader_pointer[2:0]*6 +: 6];

    // The reader starts at the third word, since the first two are stored.
    wire [4:0]   stored_beats   = 5'd16 - {2'b00, reader_position[2:0]};
    wire         reader_more    = (reader_beats[19:5] != 15'd0) || (reader_beats[4:0] > stored_beats);
    wire         third_crosses  = (reader_position[5:4] == 2'b11);
    wire [5:0]   ring_last      = reader_ring_base + RING_STEP;

    wire         reader_skip    = !reader_loaded && reader_present && (reader_abandon || !reader_checked || !reader_more);
    wire         reader_load    = !reader_loaded && reader_present && !reader_abandon && reader_checked && reader_more && reader_first;
    wire         reader_drop    = reader_loaded && reader_abandon;

    wire [3:0]   covered        = 4'd8 - {1'b0, reader_offset};
    wire         last_word      = (reader_left[19:4] == 16'd0) && (reader_left[3:0] <= covered);
    wire         next_line      = (reader_word == 3'd7);
    wire [5:0]   entry_after    = (reader_entry == reader_ring_last) ? reader_ring_first : reader_entry + 6'd1;

    // The bank address select uses registers only. A read that the cancel
    // holds back leaves the banks idle for the cycle.
    wire         reader_wants   = reader_loaded && hit_q && hit_fresh && !queue_valid[1];
    wire         reader_read    = reader_wants && !reader_abandon && (reader_first_line || !cancel_holds(reader_ring_first));
    wire         push           = read_grant && reader_wants;
    wire         reader_leave   = reader_skip || reader_drop || (push && last_word);
    wire         reader_stays   = (reader_loaded && !reader_leave) || reader_load;

    always @(posedge clk) begin
        if (!rst_n) begin
            reader_pointer <= 4'd0;
            reader_loaded  <= 1'b0;
            hit_q          <= 1'b0;
            hit_fresh      <= 1'b0;
        end else begin
            hit_q     <= lookup_hit;
            hit_fresh <= reader_looks && reader_loaded && !reader_drop && !(push && (last_word || (reader_word[1:0] == 2'd3)));

            if (reader_leave) begin
                reader_pointer <= reader_pointer + 4'd1;
                reader_loaded  <= 1'b0;
            end else if (reader_load) begin
                reader_loaded  <= 1'b1;
            end
        end
    end

    // While idle the position registers follow the view in every cycle, so
    // their load does not wait for the start decision.
    always @(posedge clk) begin
        if (!reader_loaded) begin
            reader_left       <= reader_beats - {15'd0, stored_beats};
            reader_offset     <= 3'd0;
            reader_word       <= reader_position[5:3] + 3'd2;
            reader_ring_first <= reader_ring_base;
            reader_ring_last  <= ring_last;
            if (third_crosses) begin
                reader_line_q     <= reader_line + 37'd1;
                reader_entry      <= (first_entry == ring_last) ? reader_ring_base : first_entry + 6'd1;
                reader_first_line <= 1'b0;
            end else begin
                reader_line_q     <= reader_line;
                reader_entry      <= first_entry;
                reader_first_line <= 1'b1;
            end
        end else if (push) begin
            reader_left   <= reader_left - {16'd0, covered};
            reader_offset <= 3'd0;
            reader_word   <= reader_word + 3'd1;
            if (next_line) begin
                reader_line_q     <= reader_line_q + 37'd1;
                reader_entry      <= entry_after;
                reader_first_line <= 1'b0;
            end
        end
    end

    // ======================================================================
    // Prefetch
    // ======================================================================

    reg          prefetch_loaded;
    reg          prefetch_second;
    reg          prefetch_second_due;
    reg  [36:0]  prefetch_line_q;
    reg  [5:0]   prefetch_entry_q;
    reg  [2:0]   prefetch_word;
    reg  [5:0]   prefetch_ring_first;
    reg  [5:0]   prefetch_ring_last;
    reg          prefetch_first_line;
    reg          prefetch_fresh;
    reg          prefetch_pending;
    reg  [2:0]   prefetch_pending_index;
    reg  [3:0]   prefetch_pending_pointer;
    reg  [5:0]   prefetch_pending_entry;

    // The prefetch runs at most three descriptors ahead of the compare, so
    // a store slot is written only once the compare has left its previous
    // owner.
    wire [3:0]   prefetch_lead    = prefetch_pointer - desc_pointer;
    wire [3:0]   prefetch_lag     = desc_pointer - prefetch_pointer;
    wire         prefetch_behind  = (prefetch_lag != 4'd0) && !prefetch_lag[3];
    wire         prefetch_room    = (prefetch_lead[3:2] == 2'b00);
    wire         prefetch_abandon = prefetch_behind || ((prefetch_lag == 4'd0) && loaded && (finished || ending));
    wire         prefetch_first   = slot_first_valid[prefetch_pointer[2:0]];
    wire [5:0]   prefetch_last    = prefetch_ring_base + RING_STEP;

    wire         prefetch_skip    = !prefetch_loaded && prefetch_present && (prefetch_abandon || !prefetch_checked);
    wire         prefetch_load    = !prefetch_loaded && prefetch_present && !prefetch_abandon && prefetch_checked
                                 && prefetch_first && prefetch_room;
    wire         prefetch_drop    = prefetch_loaded && prefetch_abandon;
    wire         prefetch_done    = !prefetch_second_due || prefetch_second;

    // The two share the lookup port and the banks. The reader keeps the
    // lookup unless its queue is full or the compare waits for a stored word
    // that the prefetch is after, and the banks whenever it has a word to
    // read. The lookup owner is chosen a cycle ahead, so that the entry
    // select starts from a register.
    wire         prefetch_urgent  = prefetch_loaded && (prefetch_lag == 4'd0) && from_store;
    wire         prefetch_read    = prefetch_loaded && !prefetch_abandon && hit_q && prefetch_fresh
                                 && (prefetch_first_line || !cancel_holds(prefetch_ring_first));
    wire         prefetch_grant   = read_grant && !reader_wants;

    assign lookup_entry = reader_looks ? reader_entry : prefetch_entry_q;
    assign lookup_line  = reader_looks ? reader_line_q : prefetch_line_q;
    assign lookup_half  = reader_looks ? reader_word[2] : prefetch_word[2];

    assign read_valid = reader_wants ? reader_read : prefetch_read;
    assign read_entry = reader_wants ? reader_entry : prefetch_entry_q;
    assign read_word  = reader_wants ? reader_word : prefetch_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            prefetch_pointer <= 4'd0;
            prefetch_loaded  <= 1'b0;
            prefetch_fresh   <= 1'b0;
            prefetch_pending <= 1'b0;
            reader_looks     <= 1'b0;
        end else begin
            prefetch_fresh   <= prefetch_loaded && !reader_looks && !prefetch_drop
                             && !(prefetch_grant && (prefetch_done || (prefetch_word[1:0] == 2'd3)));
            prefetch_pending <= prefetch_grant;
            reader_looks     <= reader_stays && !prefetch_urgent && !(prefetch_loaded && queue_valid[1]);

            if (prefetch_skip || prefetch_drop || (prefetch_grant && prefetch_done)) begin
                prefetch_pointer <= prefetch_pointer + 4'd1;
                prefetch_loaded  <= 1'b0;
            end else if (prefetch_load) begin
                prefetch_loaded  <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!prefetch_loaded) begin
            prefetch_second     <= 1'b0;
            prefetch_second_due <= prefetch_two;
            prefetch_line_q     <= prefetch_line;
            prefetch_entry_q    <= slot_first_entry[prefetch_pointer[2:0]*6 +: 6];
            prefetch_word       <= prefetch_position[5:3];
            prefetch_ring_first <= prefetch_ring_base;
            prefetch_ring_last  <= prefetch_last;
            prefetch_first_line <= 1'b1;
        end else if (prefetch_grant) begin
            prefetch_second <= 1'b1;
            prefetch_word   <= prefetch_word + 3'd1;
            if (prefetch_word == 3'd7) begin
                prefetch_line_q     <= prefetch_line_q + 37'd1;
                prefetch_entry_q    <= (prefetch_entry_q == prefetch_ring_last) ? prefetch_ring_first : prefetch_entry_q + 6'd1;
                prefetch_first_line <= 1'b0;
            end
        end
        if (prefetch_grant) begin
            prefetch_pending_index   <= {prefetch_pointer[1:0], prefetch_second};
            prefetch_pending_pointer <= prefetch_pointer;
            prefetch_pending_entry   <= prefetch_entry_q;
        end
    end

    // A word lands a cycle after its read. It is kept only while its
    // descriptor is still ahead of the compare or under it.
    wire [3:0]   landing_lead = prefetch_pending_pointer - desc_pointer;
    wire         leaving      = step && check_last;
    wire         landing      = prefetch_pending && (landing_lead[3:2] == 2'b00)
                             && !(leaving && (landing_lead == 4'd0));

    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            store_ready <= 8'd0;
        end else begin
            for (index = 0; index < 8; index = index + 1) begin
                if (leaving && desc_pointer[1:0] == index[2:1])
                    store_ready[index] <= 1'b0;
                if (landing && prefetch_pending_index == index[2:0])
                    store_ready[index] <= 1'b1;
            end
        end
    end

    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_store
            always @(posedge clk) begin
                if (prefetch_pending && prefetch_pending_index == slot) begin
                    store_word[slot]  <= read_data;
                    store_entry[slot] <= prefetch_pending_entry;
                end
            end
        end
    endgenerate

    // ======================================================================
    // Word queue update
    // ======================================================================

    wire [63:0]  data0_now = queue_pending[0] ? read_data : queue_data0;
    wire [63:0]  data1_now = queue_pending[1] ? read_data : queue_data1;

    reg  [1:0]   valid_next;
    reg  [1:0]   pending_next;
    reg  [3:0]   tag0_next;
    reg  [3:0]   tag1_next;
    reg  [5:0]   entry0_next;
    reg  [5:0]   entry1_next;
    reg  [63:0]  data0_next;
    reg  [63:0]  data1_next;

    always @(*) begin
        valid_next   = queue_valid;
        pending_next = 2'b00;
        tag0_next    = queue_tag0;
        tag1_next    = queue_tag1;
        entry0_next  = queue_entry0;
        entry1_next  = queue_entry1;
        data0_next   = data0_now;
        data1_next   = data1_now;

        if (pop) begin
            valid_next  = {1'b0, queue_valid[1]};
            tag0_next   = queue_tag1;
            entry0_next = queue_entry1;
            data0_next  = data1_now;
        end

        if (push) begin
            if (!valid_next[0]) begin
                valid_next[0]   = 1'b1;
                pending_next[0] = 1'b1;
                tag0_next       = reader_pointer;
                entry0_next     = reader_entry;
            end else begin
                valid_next[1]   = 1'b1;
                pending_next[1] = 1'b1;
                tag1_next       = reader_pointer;
                entry1_next     = reader_entry;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_valid   <= 2'b00;
            queue_pending <= 2'b00;
        end else begin
            queue_valid   <= valid_next;
            queue_pending <= pending_next;
        end
    end

    always @(posedge clk) begin
        queue_tag0   <= tag0_next;
        queue_tag1   <= tag1_next;
        queue_entry0 <= entry0_next;
        queue_entry1 <= entry1_next;
        queue_data0  <= data0_next;
        queue_data1  <= data1_next;
    end

endmodule
