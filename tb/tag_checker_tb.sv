// ==========================================================================
// tag_checker_tb.sv
// Self-checking top-level testbench of the tag checker
// ==========================================================================

`timescale 1ns/1ps

package tag_checker_tb_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    import tag_checker_model_pkg::*;

    // ======================================================================
    // Partition sizes
    // ======================================================================

    // Must match NUM_CONTEXTS of stream_checker, which the bench cannot read.
    localparam int NUM_CONTEXTS = 4;
    localparam int ENTRIES      = 64;
    localparam int RING         = ENTRIES / NUM_CONTEXTS;

    // context whose ring and stride history a descriptor field selects
    function automatic int context_of(int field);
        return (field < NUM_CONTEXTS) ? field : 0;
    endfunction

    // ======================================================================
    // Types
    // ======================================================================

    // Descriptors that need no tag line point here, and no request may.
    localparam longint POISON_LINE_LO = 64'h10_0000_0000;      // byte address 2**47
    localparam longint POISON_LINE_HI = POISON_LINE_LO + 64'h10_0000;

    // stall pattern of one ready or valid, in events per thousand cycles
    typedef struct packed {
        int single_pm;
        int long_pm;
        int long_max;
    } stall_t;

    localparam stall_t NO_STALL = '{single_pm: 0, long_pm: 0, long_max: 2};

    typedef struct {
        logic [127:0] raw;
        int           order;
        bit           over_limit;
    } desc_item_t;

    // A packet's first beat waits for its descriptor's acceptance plus lead
    // cycles; a negative lead sends it at once. A beat also waits gap idle
    // cycles after the port's previous beat was accepted.
    typedef struct {
        beat_t beat;
        int    serial;
        int    lead;
        int    gap;
        bit    first;
    } source_beat_t;

    // ======================================================================
    // Traffic queues and generators
    // ======================================================================

    // These live in a class because Verilator inlines every call of a module
    // function, which made the bench's C++ too large to compile quickly.
    class bench_traffic;
        tag_checker_model model;
        int               errors;
        desc_item_t       desc_fifo [8][$];
        int               desc_sequence;
        int               desc_presented [8];
        int               desc_completed [8];
        int               desc_posted [8];
        longint           desc_accept_cycle [8][$];
        logic [15:0]      next_id [8];
        source_beat_t     src_q [8][$];
        longint           last_accept [8];
        logic [47:0]      next_free_addr;

        function new(tag_checker_model model);
            this.model = model;
            errors = 0;
            desc_sequence = 0;
            next_free_addr = 48'h0000_4000_0000;
            for (int k = 0; k < 8; k++) begin
                desc_presented[k] = 0;
                desc_completed[k] = 0;
                desc_posted[k] = 0;
                last_accept[k] = 0;
                next_id[k] = 16'($urandom);
            end
        endfunction

        function void fail(string text);
            errors++;
            $display("BENCH ERROR: %s", text);
            if (errors >= 20) begin
                $display("BENCH FAIL");
                $finish;
            end
        endfunction

        // Returns the stall cycles left, counting this one, so the interface is
        // ready or valid when the result is zero.
        function int stall_next(int left, stall_t knob);
            int draw;
            if (left > 0)
                return left - 1;
            draw = $urandom_range(999);
            if (draw < knob.long_pm)
                return $urandom_range(knob.long_max, 2);
            if (draw < knob.long_pm + knob.single_pm)
                return 1;
            return 0;
        endfunction

        function logic [255:0] random_data();
            logic [255:0] data;
            for (int w = 0; w < 8; w++)
                data[32*w +: 32] = $urandom;
            return data;
        endfunction

        function stall_t random_stall(int level);
            stall_t knob;
            knob.single_pm = $urandom_range(level);
            knob.long_pm   = $urandom_range(level / 8);
            knob.long_max  = $urandom_range(40, 2);
            return knob;
        endfunction

        function int outstanding(int port);
            return desc_presented[port] - desc_completed[port];
        endfunction

        function bit desc_eligible(int port);
            if (desc_fifo[port].size() == 0)
                return 0;
            return desc_fifo[port][0].over_limit || outstanding(port) < 8;
        endfunction

        function bit source_gate(int port, longint cycle);
            source_beat_t head;
            head = src_q[port][0];
            if (cycle < last_accept[port] + head.gap)
                return 0;
            if (!head.first || head.lead < 0)
                return 1;
            if (desc_accept_cycle[port].size() <= head.serial)
                return 0;
            return cycle >= desc_accept_cycle[port][head.serial] + head.lead;
        endfunction

        // Fresh memory, line aligned, with a random gap before it and a spare
        // line after it for unaligned starts. Lines that were ever fetched are
        // skipped, because a predicted line may still hold their old tags.
        function logic [47:0] take_region(longint bytes);
            logic [47:0] addr;
            bit          clash;
            do begin
                next_free_addr = next_free_addr + 48'(($urandom_range(3, 1)) * 2048);
                addr = next_free_addr;
                next_free_addr = next_free_addr + 48'((bytes + 2048 + 2047) / 2048 * 2048);
                clash = 0;
                for (logic [36:0] line = addr[47:11]; line < next_free_addr[47:11]; line++)
                    for (int k = 0; k < 8; k++)
                        if (model.lines.requested.exists({3'(k), line}))
                            clash = 1;
            end while (clash);
            return addr;
        endfunction

        function logic [3:0] other_tag(logic [3:0] tag);
            return tag ^ 4'($urandom_range(15, 1));
        endfunction

        function int beats_for(longint len);
            return int'((len + 31) / 32);
        endfunction

        function int post(int port, logic [47:0] addr, logic [3:0] tag, longint len, int ctx,
                          bit over_limit = 0);
            descriptor_t d;
            desc_item_t  item;
            d.addr = addr;
            d.tag  = tag;
            d.len  = 24'(len);
            d.ctx  = 4'(ctx);
            d.port = 3'(port);
            d.id   = next_id[port];
            next_id[port]++;
            item.raw        = pack_descriptor(d, $urandom);
            item.order      = desc_sequence++;
            item.over_limit = over_limit;
            desc_fifo[port].push_back(item);
            desc_posted[port]++;
            return desc_posted[port] - 1;
        endfunction

        // keep_mode 0: all bytes; 1: bytes within the length; 2: random
        function void push_packet(int port, int serial, int beats, int lead,
                                  int keep_mode = 0, longint len = 0, int gap = 0);
            for (int i = 0; i < beats; i++) begin
                source_beat_t item;
                longint       left;
                item.beat.data = random_data();
                item.beat.keep = '1;
                item.beat.last = i == beats - 1;
                if (keep_mode == 1) begin
                    left = len - 32 * longint'(i);
                    if (left > 0 && left < 32)
                        item.beat.keep = (32'h1 << left) - 1;
                end else if (keep_mode == 2) begin
                    case ($urandom_range(3))
                        0:       item.beat.keep = '0;
                        1:       item.beat.keep = 32'h0000_FFFF;
                        2:       item.beat.keep = 32'hFFFF_0000;
                        default: item.beat.keep = $urandom;
                    endcase
                end
                item.serial = serial;
                item.lead   = lead;
                item.gap    = (i == 0) ? gap : 0;
                item.first  = i == 0;
                src_q[port].push_back(item);
            end
        endfunction

        // descriptor and packet of the expected length, memory tagged to match
        function int transfer(int port, logic [47:0] addr, logic [3:0] tag, longint len, int ctx,
                              int lead = 16, int beats = -1, int keep_mode = 0);
            int serial;
            if (beats < 0)
                beats = beats_for(len);
            serial = post(port, addr, tag, len, ctx);
            push_packet(port, serial, beats, lead, keep_mode, len);
            return serial;
        endfunction

        function void tag_memory(logic [47:0] addr, longint len, logic [3:0] tag);
            model.tags.set_range(addr, 32 * longint'(beats_for(len)), tag);
        endfunction

        // one granule, by beat and granule index, given a wrong tag
        function void poke_fault(logic [47:0] addr, logic [3:0] tag, int beat, int granule);
            model.tags.set_granule((longint'(addr) + 32 * beat + 16 * granule) >> 4, other_tag(tag));
        endfunction

        // Mostly clean transfers, with faults and each kind of error mixed in.
        function void random_transfer(int port, int lead_max = 40);
            int           kind;
            longint       len;
            logic [47:0]  addr;
            logic [3:0]   tag;
            int           beats;
            int           serial;
            int           keep_mode;
            int           lead;
            kind = $urandom_range(99);
            len  = ($urandom_range(3) == 0) ? longint'($urandom_range(4000, 1)) : 32 * longint'($urandom_range(96, 1));
            addr = take_region(len + 64) + 48'(32 * $urandom_range(63));
            tag  = 4'($urandom);
            keep_mode = ($urandom_range(4) == 0) ? 2 : 1;
            lead = ($urandom_range(3) == 0) ? -1 : int'($urandom_range(lead_max));
            beats = beats_for(len);
            tag_memory(addr, len, tag);
            if (kind < 12) begin
                poke_fault(addr, tag, $urandom_range(beats - 1), $urandom_range(1));
            end else if (kind < 18 && beats > 1) begin
                beats = $urandom_range(beats - 1, 1);
            end else if (kind < 24) begin
                beats = beats + $urandom_range(4, 1);
            end else if (kind < 26) begin
                addr = 48'(POISON_LINE_LO << 11) + 48'(32 * $urandom_range(60000));
                len = 0;
                beats = $urandom_range(3, 1);
            end else if (kind < 29) begin
                addr = 48'(POISON_LINE_LO << 11) + 48'(32 * $urandom_range(60000) + 16 * $urandom_range(1, 0) + 4 * $urandom_range(3, 1));
            end
            serial = post(port, addr, tag, len, $urandom_range(15));
            push_packet(port, serial, beats, lead, keep_mode, len);
        endfunction
    endclass

endpackage

module tag_checker_tb;

    import tag_checker_model_pkg::*;
    import tag_checker_tb_pkg::*;

    // ======================================================================
    // Constants
    // ======================================================================

    localparam int      QUIET_CYCLES    = 1024;
    localparam int      RESET_SETTLE    = 64;
    localparam int      RESIDENT_LIMIT  = 9;
    localparam int      FABRIC_LATENCY  = 64;          // 60 ns in clk cycles

    // The merge order between ports is free, but no port may starve. A
    // completion that is ready at its port may see at most this many
    // completions of other ports leave before it.
    localparam int      CPL_OVERTAKE_LIMIT = 40;

    // ======================================================================
    // Clocks and resets
    // ======================================================================

    logic    clk     = 1'b0;
    logic    pclk    = 1'b0;
    logic    rst_n   = 1'b0;
    logic    presetn = 1'b0;
    real     clk_period_ns = 0.9375;
    longint  cycle   = 0;

    // Edges are placed on a running target so that the 1 ps rounding of
    // each half period does not accumulate.
    initial begin : clock_core
        real edge_at;
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        edge_at = 0.0;
        forever begin
            edge_at = edge_at + clk_period_ns / 2.0;
            #(edge_at - $realtime);
            clk = ~clk;
        end
    end

    // pclk starts off the clk grid, since the two are asynchronous
    initial begin : clock_apb
        #1.313;
        forever begin
            #5.0;
            pclk = ~pclk;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // ======================================================================
    // DUT
    // ======================================================================

    logic          scan_en   = 1'b0;
    logic          test_mode = 1'b0;
    logic [26:0]   scan_in   = '0;
    logic [26:0]   scan_out;

    // Test controls held low in every functional run, which the flow's
    // multicycle on their paths relies on
    always @(posedge clk)
        if (scan_en !== 1'b0 || test_mode !== 1'b0)
            $error("test controls not low: scan_en %b test_mode %b", scan_en, test_mode);

    logic [255:0]  s_tdata  [8] = '{default: '0};
    logic [31:0]   s_tkeep  [8] = '{default: '0};
    logic          s_tlast  [8] = '{default: 1'b0};
    logic          s_tvalid [8] = '{default: 1'b0};
    logic          s_tready [8];
    logic [255:0]  m_tdata  [8];
    logic [31:0]   m_tkeep  [8];
    logic          m_tlast  [8];
    logic          m_tvalid [8];
    logic          m_tready [8] = '{default: 1'b0};

    logic          tr_req_valid;
    logic [47:0]   tr_req_addr;
    logic [8:0]    tr_req_id;
    logic          tr_req_ready  = 1'b0;
    logic          tr_rsp_valid  = 1'b0;
    logic [8:0]    tr_rsp_id     = '0;
    logic [255:0]  tr_rsp_data   = '0;
    logic          tr_rsp_ready;

    logic          desc_valid    = 1'b0;
    logic [127:0]  desc_data     = '0;
    logic          desc_ready;
    logic          cpl_valid;
    logic [47:0]   cpl_data;
    logic          cpl_ready     = 1'b0;

    logic [11:0]   apb_paddr     = '0;
    logic          apb_psel      = 1'b0;
    logic          apb_penable   = 1'b0;
    logic          apb_pwrite    = 1'b0;
    logic [31:0]   apb_pwdata    = '0;
    logic [31:0]   apb_prdata;
    logic          apb_pready;
    logic          apb_pslverr;
    logic          apb_irq;

    tag_checker dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .pclk              (pclk),
        .presetn           (presetn),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out),

        .s0_axis_tdata   (s_tdata[0]),
        .s0_axis_tkeep   (s_tkeep[0]),
        .s0_axis_tlast   (s_tlast[0]),
        .s0_axis_tvalid  (s_tvalid[0]),
        .s0_axis_tready  (s_tready[0]),
        .m0_axis_tdata   (m_tdata[0]),
        .m0_axis_tkeep   (m_tkeep[0]),
        .m0_axis_tlast   (m_tlast[0]),
        .m0_axis_tvalid  (m_tvalid[0]),
        .m0_axis_tready  (m_tready[0]),

        .s1_axis_tdata   (s_tdata[1]),
        .s1_axis_tkeep   (s_tkeep[1]),
        .s1_axis_tlast   (s_tlast[1]),
        .s1_axis_tvalid  (s_tvalid[1]),
        .s1_axis_tready  (s_tready[1]),
        .m1_axis_tdata   (m_tdata[1]),
        .m1_axis_tkeep   (m_tkeep[1]),
        .m1_axis_tlast   (m_tlast[1]),
        .m1_axis_tvalid  (m_tvalid[1]),
        .m1_axis_tready  (m_tready[1]),

        .s2_axis_tdata   (s_tdata[2]),
        .s2_axis_tkeep   (s_tkeep[2]),
        .s2_axis_tlast   (s_tlast[2]),
        .s2_axis_tvalid  (s_tvalid[2]),
        .s2_axis_tready  (s_tready[2]),
        .m2_axis_tdata   (m_tdata[2]),
        .m2_axis_tkeep   (m_tkeep[2]),
        .m2_axis_tlast   (m_tlast[2]),
        .m2_axis_tvalid  (m_tvalid[2]),
        .m2_axis_tready  (m_tready[2]),

        .s3_axis_tdata   (s_tdata[3]),
        .s3_axis_tkeep   (s_tkeep[3]),
        .s3_axis_tlast   (s_tlast[3]),
        .s3_axis_tvalid  (s_tvalid[3]),
        .s3_axis_tready  (s_tready[3]),
        .m3_axis_tdata   (m_tdata[3]),
        .m3_axis_tkeep   (m_tkeep[3]),
        .m3_axis_tlast   (m_tlast[3]),
        .m3_axis_tvalid  (m_tvalid[3]),
        .m3_axis_tready  (m_tready[3]),

        .s4_axis_tdata   (s_tdata[4]),
        .s4_axis_tkeep   (s_tkeep[4]),
        .s4_axis_tlast   (s_tlast[4]),
        .s4_axis_tvalid  (s_tvalid[4]),
        .s4_axis_tready  (s_tready[4]),
        .m4_axis_tdata   (m_tdata[4]),
        .m4_axis_tkeep   (m_tkeep[4]),
        .m4_axis_tlast   (m_tlast[4]),
        .m4_axis_tvalid  (m_tvalid[4]),
        .m4_axis_tready  (m_tready[4]),

        .s5_axis_tdata   (s_tdata[5]),
        .s5_axis_tkeep   (s_tkeep[5]),
        .s5_axis_tlast   (s_tlast[5]),
        .s5_axis_tvalid  (s_tvalid[5]),
        .s5_axis_tready  (s_tready[5]),
        .m5_axis_tdata   (m_tdata[5]),
        .m5_axis_tkeep   (m_tkeep[5]),
        .m5_axis_tlast   (m_tlast[5]),
        .m5_axis_tvalid  (m_tvalid[5]),
        .m5_axis_tready  (m_tready[5]),

        .s6_axis_tdata   (s_tdata[6]),
        .s6_axis_tkeep   (s_tkeep[6]),
        .s6_axis_tlast   (s_tlast[6]),
        .s6_axis_tvalid  (s_tvalid[6]),
        .s6_axis_tready  (s_tready[6]),
        .m6_axis_tdata   (m_tdata[6]),
        .m6_axis_tkeep   (m_tkeep[6]),
        .m6_axis_tlast   (m_tlast[6]),
        .m6_axis_tvalid  (m_tvalid[6]),
        .m6_axis_tready  (m_tready[6]),

        .s7_axis_tdata   (s_tdata[7]),
        .s7_axis_tkeep   (s_tkeep[7]),
        .s7_axis_tlast   (s_tlast[7]),
        .s7_axis_tvalid  (s_tvalid[7]),
        .s7_axis_tready  (s_tready[7]),
        .m7_axis_tdata   (m_tdata[7]),
        .m7_axis_tkeep   (m_tkeep[7]),
        .m7_axis_tlast   (m_tlast[7]),
        .m7_axis_tvalid  (m_tvalid[7]),
        .m7_axis_tready  (m_tready[7]),

        .tr_req_valid      (tr_req_valid),
        .tr_req_addr       (tr_req_addr),
        .tr_req_id         (tr_req_id),
        .tr_req_ready      (tr_req_ready),
        .tr_rsp_valid      (tr_rsp_valid),
        .tr_rsp_id         (tr_rsp_id),
        .tr_rsp_data       (tr_rsp_data),
        .tr_rsp_ready      (tr_rsp_ready),

        .desc_valid        (desc_valid),
        .desc_data         (desc_data),
        .desc_ready        (desc_ready),
        .cpl_valid         (cpl_valid),
        .cpl_data          (cpl_data),
        .cpl_ready         (cpl_ready),

        .apb_paddr         (apb_paddr),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .apb_irq           (apb_irq)
    );

    // ======================================================================
    // Run state, knobs and error reporting
    // ======================================================================

    tag_checker_model model;
    bench_traffic     traffic;
    string   test_name;
    int      seed = 1;

    stall_t  m_stall [8] = '{default: NO_STALL};
    stall_t  in_gap [8]  = '{default: NO_STALL};
    stall_t  cpl_stall = NO_STALL;
    stall_t  req_stall = NO_STALL;
    bit      m_hold [8]  = '{default: 1'b0};

    bit      checking       = 0;
    bit      flush          = 0;
    bit      ignore_outputs = 0;
    bit      core_in_reset  = 1;
    int      reset_epoch    = 0;
    longint  core_release_cycle = 0;
    bit      over_limit_sent = 0;

    function automatic void fail(string text);
        traffic.fail($sformatf("[cycle %0d] %s", cycle, text));
    endfunction

    // ======================================================================
    // Descriptor producer
    // ======================================================================

    bit          desc_ordered  = 0;
    int          desc_turn     = 0;
    int          desc_low_run = 0;

    always @(posedge clk) begin : descriptor_producer
        int pick;
        int oldest;
        if (flush) begin
            desc_valid <= 1'b0;
            foreach (traffic.desc_fifo[k]) begin
                traffic.desc_fifo[k].delete();
                traffic.desc_accept_cycle[k].delete();
                traffic.desc_presented[k] = 0;
                traffic.desc_posted[k] = 0;
            end
        end else begin
            if (desc_valid && desc_ready) begin
                void'(model.take_descriptor(desc_data));
                traffic.desc_accept_cycle[desc_data[94:92]].push_back(cycle);
            end

            // under the eight-outstanding rule desc_ready falls only in reset
            if (checking && !core_in_reset && cycle > core_release_cycle + RESET_SETTLE && !over_limit_sent
                    && desc_valid && !desc_ready) begin
                desc_low_run++;
                if (desc_low_run == 5)
                    fail("desc_ready held low with every port within eight outstanding descriptors");
            end else begin
                desc_low_run = 0;
            end
            if (!desc_valid || desc_ready) begin
                pick = -1;
                if (desc_ordered) begin
                    oldest = -1;
                    for (int k = 0; k < 8; k++)
                        if (traffic.desc_fifo[k].size() != 0 && (oldest < 0 || traffic.desc_fifo[k][0].order < traffic.desc_fifo[oldest][0].order))
                            oldest = k;
                    if (oldest >= 0 && traffic.desc_eligible(oldest))
                        pick = oldest;
                end else begin
                    for (int n = 0; n < 8 && pick < 0; n++)
                        if (traffic.desc_eligible((desc_turn + n) % 8))
                            pick = (desc_turn + n) % 8;
                end
                if (pick >= 0) begin
                    desc_item_t item;
                    item = traffic.desc_fifo[pick].pop_front();
                    if (item.over_limit)
                        over_limit_sent = 1;
                    desc_valid <= 1'b1;
                    desc_data  <= item.raw;
                    traffic.desc_presented[pick]++;
                    desc_turn = (pick + 1) % 8;
                end else begin
                    desc_valid <= 1'b0;
                end
            end
        end
    end

    // ======================================================================
    // Stream sources
    // ======================================================================

    int           in_left [8]  = '{default: 0};
    longint       in_count [8] = '{default: 0};

    always @(posedge clk) begin : stream_sources
        for (int k = 0; k < 8; k++) begin
            if (flush) begin
                traffic.src_q[k].delete();
                s_tvalid[k] <= 1'b0;
            end else begin
                if (s_tvalid[k] && s_tready[k]) begin
                    model.take_beat(k, '{data: s_tdata[k], keep: s_tkeep[k], last: s_tlast[k]}, cycle);
                    traffic.last_accept[k] = cycle;
                    in_count[k]++;
                end
                in_left[k] = traffic.stall_next(in_left[k], in_gap[k]);
                if (!s_tvalid[k] || s_tready[k]) begin
                    if (traffic.src_q[k].size() != 0 && in_left[k] == 0 && traffic.source_gate(k, cycle)) begin
                        source_beat_t item;
                        item = traffic.src_q[k].pop_front();
                        s_tvalid[k] <= 1'b1;
                        s_tdata[k]  <= item.beat.data;
                        s_tkeep[k]  <= item.beat.keep;
                        s_tlast[k]  <= item.beat.last;
                    end else begin
                        s_tvalid[k] <= 1'b0;
                    end
                end
            end
        end
    end

    // ======================================================================
    // Stream sinks
    // ======================================================================

    int      m_left [8]           = '{default: 0};
    longint  out_count [8]        = '{default: 0};
    longint  last_stall [8]       = '{default: 0};
    bit      m_was_stalled [8]    = '{default: 1'b0};
    beat_t   m_held_beat [8]      = '{default: '0};
    bit      previous_counted [8] = '{default: 1'b0};
    longint  previous_out [8]     = '{default: 0};
    int      resident_max   = 0;
    longint  resident_beats = 0;
    int      first_latency [int];
    int      longest_latency [int];
    int      longest_beat [int];

    // +latency_notes prints the first slow resident beats
    bit      latency_notes = 0;
    int      slow_reports  = 0;

    initial
        latency_notes = $test$plusargs("latency_notes");

    always @(posedge clk) begin : stream_sinks
        for (int k = 0; k < 8; k++) begin
            beat_t          seen;
            expected_beat_t expected;
            int             latency;
            int             key;
            bit             counted;
            seen = '{data: m_tdata[k], keep: m_tkeep[k], last: m_tlast[k]};

            // valid held and beat stable while stalled
            if (checking && !ignore_outputs && m_was_stalled[k]) begin
                if (m_tvalid[k] !== 1'b1)
                    fail($sformatf("m%0d_axis_tvalid fell before tready", k));
                else if (seen !== m_held_beat[k])
                    fail($sformatf("m%0d_axis beat changed while stalled", k));
            end
            m_was_stalled[k] = m_tvalid[k] === 1'b1 && !m_tready[k];
            m_held_beat[k]   = seen;

            if (m_tvalid[k] === 1'b1 && m_tready[k] && checking && !ignore_outputs) begin
                out_count[k]++;
                if (model.ports[k].out_q.size() == 0) begin
                    fail($sformatf("m%0d_axis: unexpected beat %s", k, beat_text(seen)));
                end else begin
                    expected = model.ports[k].out_q.pop_front();
                    model.ports[k].out_taken++;
                    if (seen !== expected.beat)
                        fail($sformatf("m%0d_axis: descriptor %0d beat %0d is %s, expected %s", k,
                                       expected.serial, expected.index, beat_text(seen), beat_text(expected.beat)));
                    latency = int'(cycle - expected.in_cycle);
                    key = k * 65536 + expected.serial;
                    if (expected.index == 0)
                        first_latency[key] = latency;
                    if (!longest_latency.exists(key) || latency > longest_latency[key]) begin
                        longest_latency[key] = latency;
                        longest_beat[key]    = expected.index;
                    end
                    // A beat counts only if nothing queued ahead of it: the
                    // previous beat had left, or counted itself.
                    counted = expected.resident && last_stall[k] < expected.in_cycle
                              && (previous_counted[k] || previous_out[k] <= expected.in_cycle);
                    previous_counted[k] = counted;
                    previous_out[k] = cycle;
                    if (counted) begin
                        resident_beats++;
                        if (latency > resident_max)
                            resident_max = latency;
                        if (latency > RESIDENT_LIMIT && latency_notes && slow_reports < 8) begin
                            slow_reports++;
                            $display("note: resident beat %0d of descriptor %0d on port %0d took %0d cycles (cycle %0d)",
                                     expected.index, expected.serial, k, latency, cycle);
                        end
                    end
                end
            end

            m_left[k] = traffic.stall_next(m_left[k], m_stall[k]);
            if (m_hold[k] || m_left[k] != 0) begin
                m_tready[k] <= 1'b0;
                last_stall[k] = cycle + 1;
            end else begin
                m_tready[k] <= 1'b1;
            end
        end
    end

    // ======================================================================
    // Completion sink
    // ======================================================================

    int           cpl_left = 0;
    bit           cpl_was_stalled = 0;
    logic [47:0]  cpl_held = '0;
    longint       cpl_count = 0;
    int           overtaken [8] = '{default: 0};
    int           overtaken_max = 0;

    // the head completion has its last output beat and its input tlast
    function automatic bit completion_ready(int port);
        if (model.ports[port].cpl_q.size() == 0)
            return 0;
        return model.ports[port].out_taken >= model.ports[port].cpl_q[0].out_end;
    endfunction

    always @(posedge clk) begin : completion_sink
        completion_t    seen;
        expected_cpl_t  expected;
        int             port;

        if (flush) begin
            foreach (traffic.desc_completed[k]) begin
                traffic.desc_completed[k] = 0;
                overtaken[k] = 0;
            end
        end

        if (checking && !ignore_outputs && cpl_was_stalled) begin
            if (cpl_valid !== 1'b1)
                fail("cpl_valid fell before cpl_ready");
            else if (cpl_data !== cpl_held)
                fail("cpl_data changed while stalled");
        end
        cpl_was_stalled = cpl_valid === 1'b1 && !cpl_ready;
        cpl_held        = cpl_data;

        if (cpl_valid === 1'b1 && cpl_ready && checking && !ignore_outputs) begin
            seen = unpack_completion(cpl_data);
            port = int'(seen.port);
            cpl_count++;
            if (cpl_data[47:46] != 2'b00)
                fail($sformatf("cpl_data[47:46] = %0d", cpl_data[47:46]));
            if (model.ports[port].cpl_q.size() == 0) begin
                fail($sformatf("unexpected completion %s", completion_text(seen)));
            end else begin
                expected = model.ports[port].cpl_q.pop_front();
                if (cpl_data !== pack_completion(expected.cpl))
                    fail($sformatf("completion %s, expected %s", completion_text(seen), completion_text(expected.cpl)));
                if (model.ports[port].out_taken < expected.out_end)
                    fail($sformatf("completion %s left before its last output beat", completion_text(seen)));
                model.completion_left(expected.cpl);
            end
            traffic.desc_completed[port]++;

            // starvation
            for (int k = 0; k < 8; k++) begin
                if (k != port && completion_ready(k)) begin
                    overtaken[k]++;
                    if (overtaken[k] > overtaken_max)
                        overtaken_max = overtaken[k];
                    if (overtaken[k] == CPL_OVERTAKE_LIMIT + 1)
                        fail($sformatf("a ready completion of port %0d waited behind %0d completions of other ports",
                                       k, overtaken[k]));
                end
            end
            overtaken[port] = 0;
        end

        cpl_left = traffic.stall_next(cpl_left, cpl_stall);
        cpl_ready <= cpl_left == 0;
    end

    // ======================================================================
    // Tag-read fabric
    // ======================================================================

    typedef struct {
        int           key;
        logic [8:0]   id;
        logic [36:0]  line;
        logic [255:0] half_data [2];
        longint       ready_at;
        int           next_half;
        int           epoch;
    } fabric_request_t;

    typedef struct {
        logic [8:0]   id;
        logic [255:0] data;
    } spurious_t;

    fabric_request_t fab_q [$];
    spurious_t       fab_spurious [$];
    bit              fab_busy [512] = '{default: 1'b0};
    int              fab_key = 0;
    int              fab_latency = FABRIC_LATENCY;
    int              fab_jitter  = 0;
    int              fab_gap_min = 0;
    int              fab_gap_max = 0;
    bit              fab_hold_all = 0;
    bit              fab_hold_port [8] = '{default: 1'b0};
    bit              fab_hold_line [logic [36:0]];
    int              req_entry [logic [39:0]];      // {port, line}: entry of its latest request
    int              fab_shown_key = -1;
    longint          req_line_log [8][$];
    longint          req_cycle_log [8][$];
    int              req_left = 0;
    bit              req_was_stalled = 0;
    logic [56:0]     req_held = '0;
    int              rsp_low_run = 0;
    longint          request_count = 0;
    longint          stale_beats = 0;
    longint          spurious_beats = 0;
    longint          interleaved = 0;

    function automatic bit fabric_held(fabric_request_t request);
        return fab_hold_all || fab_hold_port[request.id[8:6]] || fab_hold_line.exists(request.line);
    endfunction

    always @(posedge clk) begin : fabric
        int candidates [$];
        int found;

        // request pins
        if (checking && req_was_stalled) begin
            if (tr_req_valid !== 1'b1)
                fail("tr_req_valid fell before tr_req_ready");
            else if ({tr_req_addr, tr_req_id} !== req_held)
                fail("tr_req changed while stalled");
        end
        req_was_stalled = tr_req_valid === 1'b1 && !tr_req_ready;
        req_held        = {tr_req_addr, tr_req_id};

        if (tr_req_valid === 1'b1 && tr_req_ready && checking) begin
            fabric_request_t request;
            request.key       = fab_key++;
            request.id        = tr_req_id;
            request.line      = tr_req_addr[47:11];
            request.half_data[0] = model.tags.half_line(request.line, 0);
            request.half_data[1] = model.tags.half_line(request.line, 1);
            request.ready_at  = cycle + fab_latency + $urandom_range(fab_jitter, 0);
            request.next_half = 0;
            request.epoch     = core_in_reset ? -1 : reset_epoch;
            request_count++;
            if (tr_req_addr[10:0] != 11'd0)
                fail($sformatf("tr_req_addr %h is not 2 KB aligned", tr_req_addr));
            if (fab_busy[tr_req_id])
                fail($sformatf("tr_req_id %h reused while its response is outstanding", tr_req_id));
            if (!core_in_reset && cycle - core_release_cycle < QUIET_CYCLES)
                fail($sformatf("tag request %0d cycles after the core reset", cycle - core_release_cycle));
            if (longint'(request.line) >= POISON_LINE_LO && longint'(request.line) < POISON_LINE_HI)
                fail($sformatf("tag line %h fetched for a descriptor that needs none", request.line));
            fab_busy[tr_req_id] = 1;
            req_line_log[tr_req_id[8:6]].push_back(longint'(tr_req_addr[47:11]));
            req_cycle_log[tr_req_id[8:6]].push_back(cycle);
            req_entry[{tr_req_id[8:6], tr_req_addr[47:11]}] = int'(tr_req_id[5:0]);
            model.lines.record_request(int'(tr_req_id[8:6]), request.line, cycle);
            fab_q.push_back(request);
        end
        req_left = traffic.stall_next(req_left, req_stall);
        tr_req_ready <= req_left == 0;

        // tr_rsp_ready may fall for single cycles only
        if (checking && !core_in_reset && cycle > core_release_cycle + RESET_SETTLE && tr_rsp_ready !== 1'b1) begin
            rsp_low_run++;
            if (rsp_low_run == 2)
                fail("tr_rsp_ready low for two cycles in a row");
        end else begin
            rsp_low_run = 0;
        end

        // response pins
        if (tr_rsp_valid && tr_rsp_ready === 1'b1) begin
            if (fab_shown_key < 0) begin
                spurious_beats++;
                model.count_dropped(1);
            end else begin
                found = -1;
                foreach (fab_q[n])
                    if (fab_q[n].key == fab_shown_key)
                        found = n;
                if (fab_q[found].epoch != reset_epoch) begin
                    stale_beats++;
                    model.count_dropped(1);
                end else begin
                    model.lines.record_delivery(int'(fab_q[found].id[8:6]), fab_q[found].line, fab_q[found].next_half, cycle);
                end
                fab_q[found].next_half++;
                if (fab_q[found].next_half == 2) begin
                    fab_busy[fab_q[found].id] = 0;
                    fab_q.delete(found);
                end else begin
                    fab_q[found].ready_at = cycle + $urandom_range(fab_gap_max, fab_gap_min);
                end
            end
        end

        if (!tr_rsp_valid || tr_rsp_ready === 1'b1) begin
            candidates.delete();
            if (!fab_hold_all && !core_in_reset && fab_spurious.size() != 0) begin
                spurious_t beat;
                beat = fab_spurious.pop_front();
                tr_rsp_valid  <= 1'b1;
                tr_rsp_id     <= beat.id;
                tr_rsp_data   <= beat.data;
                fab_shown_key = -1;
            end else begin
                foreach (fab_q[n])
                    if (fab_q[n].ready_at <= cycle && !fabric_held(fab_q[n]) && !core_in_reset)
                        candidates.push_back(n);
                if (candidates.size() != 0) begin
                    found = candidates[$urandom_range(candidates.size() - 1)];
                    foreach (fab_q[n])
                        if (n != found && fab_q[n].next_half == 1)
                            interleaved++;
                    tr_rsp_valid  <= 1'b1;
                    tr_rsp_id     <= fab_q[found].id;
                    tr_rsp_data   <= fab_q[found].half_data[fab_q[found].next_half];
                    fab_shown_key = fab_q[found].key;
                end else begin
                    tr_rsp_valid  <= 1'b0;
                end
            end
        end
    end

    // ======================================================================
    // Reset behaviour at the pins
    // ======================================================================

    int reset_low_cycles = 0;

    always @(posedge clk) begin : reset_checks
        if (rst_n)
            reset_low_cycles = 0;
        else
            reset_low_cycles++;
        if (reset_low_cycles > 16 && checking) begin
            for (int k = 0; k < 8; k++) begin
                if (s_tready[k] !== 1'b0)
                    fail($sformatf("s%0d_axis_tready high in core reset", k));
                if (m_tvalid[k] !== 1'b0)
                    fail($sformatf("m%0d_axis_tvalid high in core reset", k));
            end
            if (desc_ready !== 1'b0)
                fail("desc_ready high in core reset");
            if (tr_rsp_ready !== 1'b0)
                fail("tr_rsp_ready high in core reset");
            if (tr_req_valid !== 1'b0)
                fail("tr_req_valid high in core reset");
            if (cpl_valid !== 1'b0)
                fail("cpl_valid high in core reset");
        end
    end

    // ======================================================================
    // Pin trace for debugging (+trace_from=N +trace_to=M, in cycles)
    // ======================================================================

    longint trace_from = -1;
    longint trace_to   = -1;

    initial begin
        void'($value$plusargs("trace_from=%d", trace_from));
        void'($value$plusargs("trace_to=%d", trace_to));
    end

    always @(posedge clk) begin : pin_trace
        if (cycle >= trace_from && cycle <= trace_to)
            $display("cycle %0d rst_n %b desc %b/%b req %b/%b %h rsp %b/%b %h cpl %b/%b s0 %b/%b m0 %b/%b",
                     cycle, rst_n, desc_valid, desc_ready, tr_req_valid, tr_req_ready, tr_req_id,
                     tr_rsp_valid, tr_rsp_ready, tr_rsp_id, cpl_valid, cpl_ready,
                     s_tvalid[0], s_tready[0], m_tvalid[0], m_tready[0]);
    end

    // ======================================================================
    // APB master
    // ======================================================================

    // Drives on the falling edge and samples 1 ns later, so the result does
    // not depend on whether apb_pready is registered.
    // With at_once set, the setup phase starts in the current cycle, which
    // must then be just after a falling edge.
    task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, input bit at_once = 0);
        int waited;
        waited = 0;
        if (!at_once)
            @(negedge pclk);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = addr;
        apb_pwdata  = wdata;
        @(negedge pclk);
        apb_penable = 1'b1;
        #1;
        while (apb_pready !== 1'b1 && waited < 2000) begin
            @(negedge pclk);
            #1;
            waited++;
        end
        if (waited >= 2000)
            fail($sformatf("APB access to %h never completed", addr));
        rdata = apb_prdata;
        error = apb_pslverr === 1'b1;
        @(posedge pclk);
        #0.5;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
    endtask

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit check_error = 1);
        logic [31:0] unused;
        bit          error;
        apb_access(1'b1, addr, data, unused, error);
        if (check_error && error != !model.mapped(addr))
            fail($sformatf("write of %h: pslverr = %0b", addr, error));
        if (!error)
            model.write(addr, data);
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
        bit error;
        apb_access(1'b0, addr, 32'h0, data, error);
        if (error)
            fail($sformatf("read of %h: pslverr", addr));
    endtask

    task automatic reg_check(input logic [11:0] addr);
        logic [31:0] data;
        logic [31:0] expected;
        logic [31:0] care;
        bit          error;
        bit          expected_error;
        apb_access(1'b0, addr, 32'h0, data, error);
        model.read(addr, expected, care, expected_error);
        if (error != expected_error)
            fail($sformatf("read of %h: pslverr = %0b, expected %0b", addr, error, expected_error));
        else if ((data & care) !== (expected & care))
            fail($sformatf("read of %h = %h, expected %h (mask %h)", addr, data, expected, care));
    endtask

    // ======================================================================
    // Waits and measuring windows
    // ======================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_quiet_end();
        while (cycle < core_release_cycle + QUIET_CYCLES + 40)
            @(posedge clk);
    endtask

    function automatic bit bench_idle();
        if (desc_valid || !model.idle() || fab_q.size() != 0 || fab_spurious.size() != 0 || tr_rsp_valid)
            return 0;
        for (int k = 0; k < 8; k++)
            if (traffic.desc_fifo[k].size() != 0 || traffic.src_q[k].size() != 0 || s_tvalid[k] || traffic.outstanding(k) != 0)
                return 0;
        return 1;
    endfunction

    task automatic wait_idle(int limit = 20000);
        int waited;
        waited = 0;
        while (!bench_idle() && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!bench_idle()) begin
            fail($sformatf("traffic did not drain in %0d cycles", limit));
            for (int k = 0; k < 8; k++)
                $display("  port %0d: queued desc %0d, outstanding %0d, source beats %0d, model desc %0d beats %0d out %0d cpl %0d",
                         k, traffic.desc_fifo[k].size(), traffic.outstanding(k), traffic.src_q[k].size(), model.ports[k].desc_q.size(),
                         model.ports[k].beat_q.size(), model.ports[k].out_q.size(), model.ports[k].cpl_q.size());
            $display("  fabric requests %0d, held all %0b", fab_q.size(), fab_hold_all);
        end
        wait_cycles(40);
    endtask

    task automatic wait_for_request(int port, logic [36:0] line, longint since, int limit = 2000);
        int waited;
        waited = 0;
        while (!model.lines.requested_since(port, line, since) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("line %h was not requested on port %0d", line, port));
    endtask

    task automatic wait_until_fetched(int port, logic [47:0] addr, longint len, int limit = 4000);
        logic [36:0] first_line;
        logic [36:0] last_line;
        int          waited;
        bit          done;
        first_line = addr[47:11];
        last_line  = 37'((longint'(addr) + len - 1) >> 11);
        waited = 0;
        done = 0;
        while (!done && waited < limit) begin
            @(posedge clk);
            waited++;
            done = 1;
            for (logic [36:0] line = first_line; line <= last_line; line++)
                for (int half = 0; half < 2; half++)
                    if (!model.lines.resident(port, line, half, cycle))
                        done = 0;
        end
        if (!done)
            fail($sformatf("tag lines of %h on port %0d were never fetched", addr, port));
    endtask

    // beats delivered per port over a window, as a share of the cycles
    longint window_start_cycle = 0;
    longint window_start_count [8] = '{default: 0};

    task automatic window_open();
        window_start_cycle = cycle;
        for (int k = 0; k < 8; k++)
            window_start_count[k] = out_count[k];
    endtask

    function automatic real window_share(int port);
        return real'(out_count[port] - window_start_count[port]) / real'(cycle - window_start_cycle);
    endfunction

    // ======================================================================
    // Stall patterns
    // ======================================================================

    task automatic stall_everything(int level);
        for (int k = 0; k < 8; k++) begin
            m_stall[k] = traffic.random_stall(level);
            in_gap[k]  = traffic.random_stall(level);
        end
        cpl_stall = traffic.random_stall(level);
        req_stall = traffic.random_stall(level);
    endtask

    task automatic stall_nothing();
        for (int k = 0; k < 8; k++) begin
            m_stall[k] = NO_STALL;
            in_gap[k]  = NO_STALL;
        end
        cpl_stall = NO_STALL;
        req_stall = NO_STALL;
    endtask

    // ======================================================================
    // Resets
    // ======================================================================

    task automatic core_reset_assert();
        int waited;
        fab_hold_all = 1;
        waited = 0;
        while (tr_rsp_valid && waited < 200) begin
            @(posedge clk);
            waited++;
        end
        #0.3;
        rst_n          = 1'b0;
        core_in_reset  = 1'b1;
        ignore_outputs = 1'b1;
        flush          = 1'b1;
        reset_epoch++;
        model.core_reset();
        wait_cycles(3);
        flush = 1'b0;
        model.core_reset();
        for (int k = 0; k < 8; k++)
            m_was_stalled[k] = 0;
        cpl_was_stalled = 0;
    endtask

    task automatic core_reset_release();
        @(negedge clk);
        rst_n              = 1'b1;
        core_in_reset      = 1'b0;
        ignore_outputs     = 1'b0;
        core_release_cycle = cycle;
        fab_hold_all       = 1'b0;
    endtask

    // ======================================================================
    // Run: workload
    // ======================================================================

    // Eight ports at full rate, 4 KB descriptors posted up to eight ahead of
    // their data, 60 ns fabric latency.
    //   aggregate_gbps: 32 bytes per beat accepted at m{k}_axis over all
    //     ports, in a window of 4096 clk cycles that opens once every port
    //     has delivered 256 beats, divided by the window's length in ns.
    //   port_gbps: the same for the port with the fewest beats.
    //   resident_latency_cycles: largest count of clk edges from a beat's
    //     acceptance at s{k}_axis to its acceptance at m{k}_axis, over beats
    //     whose half-line response was accepted at tr_rsp at least 16 cycles
    //     before the beat, with m{k}_axis_tready high all the while and no
    //     slower beat queued ahead.
    //   steady_start_ns, steady_end_ns: the window, for the power activity.
    task automatic run_workload();
        localparam int DESCRIPTORS = 44;
        localparam int WINDOW      = 4096;
        real           aggregate;
        real           lowest;
        logic [47:0]   addr;
        logic [3:0]    tag;
        int            serial;
        bit            warm;

        // The first packets wait until their lines are in, so that no beat
        // queues behind a cold miss for the rest of the run.
        wait_quiet_end();
        for (int k = 0; k < 8; k++)
            for (int j = 0; j < DESCRIPTORS; j++) begin
                addr = 48'h0100_0000_0000 + 48'(k) * 48'h0010_0000_0000 + 48'(j) * 48'h1000;
                tag  = 4'($urandom);
                traffic.tag_memory(addr, 4096, tag);
                serial = traffic.post(k, addr, tag, 4096, j % 2);
            end
        for (int k = 0; k < 8; k++)
            wait_until_fetched(k, 48'h0100_0000_0000 + 48'(k) * 48'h0010_0000_0000, 8192);
        for (int k = 0; k < 8; k++)
            for (int j = 0; j < DESCRIPTORS; j++)
                traffic.push_packet(k, j, 128, 16);

        warm = 0;
        while (!warm) begin
            @(posedge clk);
            warm = 1;
            for (int k = 0; k < 8; k++)
                if (out_count[k] < 256)
                    warm = 0;
        end
        window_open();
        $display("FIGURE steady_start_ns %0.1f", $realtime);
        wait_cycles(WINDOW);
        $display("FIGURE steady_end_ns %0.1f", $realtime);
        aggregate = 0.0;
        lowest    = 1.0;
        for (int k = 0; k < 8; k++) begin
            aggregate += window_share(k);
            if (window_share(k) < lowest)
                lowest = window_share(k);
        end
        wait_idle();

        $display("FIGURE aggregate_gbps %0.2f", aggregate * 32.0 / clk_period_ns);
        $display("FIGURE port_gbps %0.2f", lowest * 32.0 / clk_period_ns);
        $display("FIGURE resident_latency_cycles %0d", resident_max);
        $display("workload: %0d resident beats timed", resident_beats);
        if (resident_beats == 0)
            fail("no resident beat was timed");
    endtask

    // ======================================================================
    // Run: faults
    // ======================================================================

    task automatic run_faults();
        logic [47:0] addr;
        logic [3:0]  tag;
        int          serial;
        logic [47:0] next_addr;
        logic [3:0]  next_tag;
        int          next_serial;
        logic [36:0] first_line;
        longint      posted_at;
        longint      length [2];
        logic [47:0] start [2];

        wait_quiet_end();

        // granule 0 and 1 of the first beat, later beats, the tlast beat
        addr = traffic.take_region(1024); tag = 4'h3;
        traffic.tag_memory(addr, 1024, tag); traffic.poke_fault(addr, tag, 0, 0);
        serial = traffic.transfer(0, addr, tag, 1024, 0);
        addr = traffic.take_region(1024); tag = 4'h0;
        traffic.tag_memory(addr, 1024, tag); traffic.poke_fault(addr, tag, 0, 1);
        serial = traffic.transfer(1, addr, tag, 1024, 1);
        addr = traffic.take_region(1024); tag = 4'hF;
        traffic.tag_memory(addr, 1024, tag); traffic.poke_fault(addr, tag, 5, 0);
        serial = traffic.transfer(2, addr, tag, 1024, 2);
        addr = traffic.take_region(320); tag = 4'h9;
        traffic.tag_memory(addr, 320, tag); traffic.poke_fault(addr, tag, 9, 1);
        serial = traffic.transfer(3, addr, tag, 320, 3);

        // a granule without tkeep is not checked
        addr = traffic.take_region(512); tag = 4'h6;
        traffic.tag_memory(addr, 512, tag); traffic.poke_fault(addr, tag, 3, 0); traffic.poke_fault(addr, tag, 6, 1);
        serial = traffic.post(4, addr, tag, 512, 4);
        traffic.push_packet(4, serial, 16, 16);
        traffic.src_q[4][3].beat.keep = 32'hFFFF_0000;

        // a late fault in the fourth line, offset 501
        addr = traffic.take_region(8192); tag = 4'hA;
        traffic.tag_memory(addr, 8192, tag); traffic.poke_fault(addr, tag, 250, 1);
        serial = traffic.transfer(5, addr, tag, 8192, 5);

        // 40 KB, twenty lines through one ring, late fault
        addr = traffic.take_region(40960); tag = 4'h2;
        traffic.tag_memory(addr, 40960, tag); traffic.poke_fault(addr, tag, 1200, 1);
        serial = traffic.transfer(7, addr, tag, 40960, 6);

        // an early fault while the same descriptor still allocates lines
        addr = traffic.take_region(40960); tag = 4'h8;
        traffic.tag_memory(addr, 40960, tag); traffic.poke_fault(addr, tag, 3, 0);
        serial = traffic.transfer(0, addr, tag, 40960, 5, -1);
        addr = traffic.take_region(40960); tag = 4'h9;
        traffic.tag_memory(addr, 40960, tag);
        serial = traffic.transfer(0, addr, tag, 40960, 5, -1);

        // back-to-back faulting and clean descriptors on one context
        for (int j = 0; j < 6; j++) begin
            addr = traffic.take_region(2048) + 48'(32 * $urandom_range(31)); tag = 4'($urandom);
            traffic.tag_memory(addr, 1536, tag);
            if (j % 2 == 0)
                traffic.poke_fault(addr, tag, $urandom_range(47), $urandom_range(1));
            serial = traffic.transfer(6, addr, tag, 1536, 7, -1);
        end
        wait_idle();

        // Faults early in five-line descriptors while later lines are still in
        // flight with interleaved, spread responses; later descriptors of the
        // same context then reuse the cancelled entries.
        fab_jitter  = 300;
        fab_gap_min = 0;
        fab_gap_max = 60;
        for (int k = 0; k < 8; k++) begin
            for (int j = 0; j < 4; j++) begin
                addr = traffic.take_region(10240) + 48'h400; tag = 4'($urandom);
                traffic.tag_memory(addr, 8192, tag);
                traffic.poke_fault(addr, tag, $urandom_range(20), $urandom_range(1));
                serial = traffic.transfer(k, addr, tag, 8192, 2, -1);
            end
            for (int j = 0; j < 10; j++) begin
                addr = traffic.take_region(2048); tag = 4'($urandom);
                traffic.tag_memory(addr, 2048, tag);
                if (j == 6)
                    traffic.poke_fault(addr, tag, 40, 1);
                serial = traffic.transfer(k, addr, tag, 2048, 2, -1);
            end
        end
        wait_idle(40000);
        $display("faults: %0d response beats sent between the two beats of another ID", interleaved);
        if (interleaved == 0)
            fail("no tag responses were interleaved");

        // A fault in line 0 of a four-line descriptor whose later lines are
        // requested and held in the fabric, and at once a descriptor of
        // RING - 2 lines on the same context, whose last lines come round to
        // the cancelled entries while their responses drain. The second
        // descriptor has other tags, so a late beat landing in a reused entry
        // shows. Field 4 selects context 0 when NUM_CONTEXTS is 4.
        fab_jitter = 0;
        for (int round = 0; round < 4; round++) begin
            fab_gap_min = (round % 2 == 1) ? 40 : 0;
            fab_gap_max = (round % 2 == 1) ? 120 : 0;
            addr = traffic.take_region(4 * 2048); tag = 4'($urandom);
            traffic.tag_memory(addr, 4 * 2048, tag);
            traffic.poke_fault(addr, tag, 2 + 5 * round, round % 2);
            next_addr = traffic.take_region((RING - 2) * 2048); next_tag = traffic.other_tag(tag);
            traffic.tag_memory(next_addr, (RING - 2) * 2048, next_tag);
            first_line = addr[47:11];
            for (int n = 1; n < 4; n++)
                fab_hold_line[first_line + 37'(n)] = 1;

            posted_at   = cycle;
            serial      = traffic.post(3, addr, tag, 4 * 2048, 4);
            next_serial = traffic.post(3, next_addr, next_tag, (RING - 2) * 2048, 4);
            wait_for_request(3, first_line + 37'd3, posted_at);
            traffic.push_packet(3, serial, 256, -1);
            traffic.push_packet(3, next_serial, (RING - 2) * 64, -1, 0, 0, round);
            wait_cycles(100 + 60 * round);
            fab_hold_line.delete();
            wait_idle();
        end
        fab_gap_min = 0;
        fab_gap_max = 0;

        // Two descriptors of one context back to back on the same line: the
        // two halves of a line, the same bytes, the second's line being the
        // first's second line, and being its first line. Faults in the first
        // descriptor, then in the second, from round 4 on.
        for (int round = 0; round < 8; round++) begin
            addr = traffic.take_region(3 * 2048); tag = 4'($urandom);
            traffic.tag_memory(addr, 3 * 2048, tag);
            case (round % 4)
                0:       begin start = '{addr, addr + 48'h400};          length = '{1024, 1024}; end
                1:       begin start = '{addr, addr};                    length = '{1024, 1024}; end
                2:       begin start = '{addr + 48'h400, addr + 48'hA00}; length = '{2048, 1024}; end
                default: begin start = '{addr + 48'h600, addr + 48'h100}; length = '{1024, 512};  end
            endcase
            if (round >= 4)
                traffic.poke_fault(start[round / 6], tag, $urandom_range(traffic.beats_for(length[round / 6]) - 1), $urandom_range(1));
            serial = traffic.transfer(4, start[0], tag, length[0], 1, -1);
            serial = traffic.transfer(4, start[1], tag, length[1], 1, -1);
        end
        wait_idle();
        run_cancel_sweep();
        reg_check(REG_DROPPED_RSP);
    endtask

    // Waits until every line of the sweep's descriptors is resident
    task automatic wait_sweep_fetched(logic [47:0] addr [8][8], longint lengths [8], output bit done);
        int          waited;
        logic [36:0] last_line;
        waited = 0;
        done = 0;
        while (!done && waited < 4000) begin
            @(posedge clk);
            waited++;
            done = 1;
            for (int k = 0; k < 8; k++)
                for (int slot = 0; slot < 8; slot++) begin
                    last_line = 37'((longint'(addr[k][slot]) + lengths[slot] - 1) >> 11);
                    for (logic [36:0] line = addr[k][slot][47:11]; line <= last_line; line++)
                        if (!model.lines.resident(k, line, 1, cycle))
                            done = 0;
                end
        end
    endtask

    // The eight descriptors of a port go round the contexts. A later pass
    // over context 0 uses a field of NUM_CONTEXTS or more, which must select
    // context 0 as well.
    function automatic int sweep_field(int slot);
        if (slot >= NUM_CONTEXTS && slot % NUM_CONTEXTS == 0)
            return 16 - slot;
        return slot % NUM_CONTEXTS;
    endfunction

    // Every port gets eight five-line descriptors per round, spread over
    // the contexts, that end on their first beat by a tag fault or an early
    // tlast, so their last four lines are cancelled. With four contexts a
    // ring takes two descriptors (ten entries of its sixteen) a round. The
    // lines are resident before the data comes, and the eight one-beat
    // packets of a port follow back to back, so each cancel arrives while
    // the previous one is still releasing. A ring advances five entries per
    // descriptor, which releases every entry by cancel within four rounds
    // and reuses each in the next round or the one after. An entry that is
    // never freed stops its ring, and the sweep then fails.
    task automatic run_cancel_sweep();
        logic [47:0] addr [8][8];
        longint      lengths [8];
        logic [3:0]  tag;
        int          serial [8][8];
        bit          done;

        for (int round = 0; round < 10; round++) begin
            for (int k = 0; k < 8; k++)
                for (int slot = 0; slot < 8; slot++) begin
                    lengths[slot] = 5 * 2048;
                    addr[k][slot] = traffic.take_region(lengths[slot]);
                    tag = 4'($urandom);
                    traffic.tag_memory(addr[k][slot], 32, tag);
                    if ((round + slot + k) % 2 == 0)
                        traffic.poke_fault(addr[k][slot], tag, 0, (round + slot) % 4 / 2);
                    serial[k][slot] = traffic.post(k, addr[k][slot], tag, lengths[slot], sweep_field(slot));
                end
            wait_sweep_fetched(addr, lengths, done);
            if (!done) begin
                fail($sformatf("cancel sweep round %0d: tag lines were never fetched", round));
                return;
            end
            for (int k = 0; k < 8; k++)
                for (int slot = 0; slot < 8; slot++)
                    traffic.push_packet(k, serial[k][slot], 1, -1);
            wait_idle(6000);
            if (traffic.errors != 0)
                return;
        end

        // Two one-beat descriptors, then one that crosses into a second line
        // and needs three tag words there, repeated, with every line resident
        // before the data. The two short ones complete back to back, so the
        // long one's first beat comes while their cancels are still being
        // taken. Its second line must stay wanted until its last beat is
        // checked.
        for (int round = 0; round < 6; round++) begin
            for (int k = 0; k < 8; k++)
                for (int slot = 0; slot < 8; slot++) begin
                    if (slot % 3 == 2) begin
                        addr[k][slot] = traffic.take_region(2 * 2048) + 48'(2048 - 32 * (1 + round % 3));
                        lengths[slot] = 32 * (1 + round % 3) + 768;
                    end else begin
                        addr[k][slot] = traffic.take_region(2048) + 48'(32 * $urandom_range(63));
                        lengths[slot] = 32;
                    end
                    tag = 4'($urandom);
                    traffic.tag_memory(addr[k][slot], lengths[slot], tag);
                    if (round % 2 == 1 && slot == 4)
                        traffic.poke_fault(addr[k][slot], tag, 0, 1);
                    serial[k][slot] = traffic.post(k, addr[k][slot], tag, lengths[slot], sweep_field(slot));
                end
            wait_sweep_fetched(addr, lengths, done);
            if (!done) begin
                fail($sformatf("short descriptors, round %0d: tag lines were never fetched", round));
                return;
            end
            for (int k = 0; k < 8; k++)
                for (int slot = 0; slot < 8; slot++)
                    traffic.push_packet(k, serial[k][slot], traffic.beats_for(lengths[slot]), -1);
            wait_idle(6000);
            if (traffic.errors != 0)
                return;
        end
    endtask

    // ======================================================================
    // Run: errors
    // ======================================================================

    task automatic run_errors();
        logic [47:0] addr;
        logic [47:0] poison;
        logic [3:0]  tag;
        int          serial;

        poison = 48'(POISON_LINE_LO << 11);
        wait_quiet_end();

        // length too short, alone and behind a fault
        addr = traffic.take_region(256); tag = 4'h1; traffic.tag_memory(addr, 256, tag);
        serial = traffic.transfer(0, addr, tag, 256, 0, 16, 5);
        addr = traffic.take_region(256); tag = 4'h2; traffic.tag_memory(addr, 256, tag); traffic.poke_fault(addr, tag, 2, 1);
        serial = traffic.transfer(0, addr, tag, 256, 0, 16, 5);
        addr = traffic.take_region(256); tag = 4'h3; traffic.tag_memory(addr, 256, tag); traffic.poke_fault(addr, tag, 4, 0);
        serial = traffic.transfer(0, addr, tag, 256, 0, 16, 5);

        // length too long, with partial last beats and a late tag fault
        addr = traffic.take_region(256); tag = 4'h4; traffic.tag_memory(addr, 256, tag);
        serial = traffic.transfer(1, addr, tag, 128, 1, 16, 7);
        addr = traffic.take_region(256); tag = 4'h5; traffic.tag_memory(addr, 256, tag);
        serial = traffic.transfer(1, addr, tag, 100, 1, 16, 5, 1);
        addr = traffic.take_region(256); tag = 4'h6; traffic.tag_memory(addr, 256, tag); traffic.poke_fault(addr, tag, 2, 0);
        serial = traffic.transfer(1, addr, tag, 128, 1, 16, 7);
        addr = traffic.take_region(256); tag = 4'h7; traffic.tag_memory(addr, 128, tag); traffic.poke_fault(addr, tag, 4, 0);
        serial = traffic.transfer(1, addr, tag, 128, 1, 16, 6);

        // length 0
        serial = traffic.transfer(2, poison + 48'h100, 4'h8, 0, 2, 16, 3);
        serial = traffic.transfer(2, poison + 48'h200, 4'h9, 0, 2, 16, 1);
        addr = traffic.take_region(512); tag = 4'hB; traffic.tag_memory(addr, 512, tag);
        serial = traffic.transfer(2, addr, tag, 512, 2);

        // misaligned pointers
        serial = traffic.transfer(3, poison + 48'h1010, 4'hC, 256, 3, 16, 4);
        serial = traffic.transfer(3, poison + 48'h2004, 4'hD, 64, 3, 16, 1);
        serial = traffic.transfer(3, poison + 48'h3008, 4'hE, 32, 3, 16, 3);
        addr = traffic.take_region(512); tag = 4'hB; traffic.tag_memory(addr, 512, tag);
        serial = traffic.transfer(3, addr, tag, 512, 3);

        // contexts 0 .. 15; the upper ones share context 0's state
        for (int c = 0; c < 16; c++) begin
            addr = traffic.take_region(3072) + 48'(32 * $urandom_range(15)); tag = 4'($urandom);
            traffic.tag_memory(addr, 3000, tag);
            if (c % 5 == 4)
                traffic.poke_fault(addr, tag, $urandom_range(90), $urandom_range(1));
            serial = traffic.transfer(6 + c % 2, addr, tag, 3000, c, 4, -1, 1);
        end
        wait_idle();

        // check disabled on port 4, tag 5 unchecked on port 5
        reg_write(REG_CHECK_EN, 32'h0000_00EF);
        reg_write(REG_TAG_MASK + 12'h14, 32'h0000_0020);
        wait_cycles(40);
        for (int j = 0; j < 3; j++) begin
            addr = poison + 48'h8000 + 48'(j) * 48'h1000; tag = 4'h5;
            serial = traffic.transfer(4, addr, tag, 1024, j, 16, 32 - 10 * j);
            serial = traffic.transfer(5, addr, tag, 1024, j, 16, 32 + 2 * j);
        end
        addr = traffic.take_region(1024); tag = 4'h4; traffic.tag_memory(addr, 1024, tag); traffic.poke_fault(addr, tag, 7, 1);
        serial = traffic.transfer(5, addr, tag, 1024, 3);
        addr = traffic.take_region(1024); tag = 4'h5; traffic.tag_memory(addr, 1024, tag); traffic.poke_fault(addr, tag, 7, 1);
        serial = traffic.transfer(4, addr, tag, 1024, 3);
        wait_idle();

        // back to checking
        reg_write(REG_CHECK_EN, 32'h0000_00FF);
        reg_write(REG_TAG_MASK + 12'h14, 32'h0000_0000);
        wait_cycles(40);
        for (int k = 4; k < 6; k++) begin
            addr = traffic.take_region(1024); tag = 4'h5; traffic.tag_memory(addr, 1024, tag); traffic.poke_fault(addr, tag, 9, 0);
            serial = traffic.transfer(k, addr, tag, 1024, 3);
        end
        wait_idle();
    endtask

    // ======================================================================
    // Run: stalls
    // ======================================================================

    task automatic run_stalls();
        wait_quiet_end();
        for (int k = 0; k < 8; k++) begin
            m_stall[k] = '{single_pm: 250, long_pm: 20, long_max: 40};
            in_gap[k]  = '{single_pm: 150, long_pm: 10, long_max: 12};
        end
        cpl_stall  = '{single_pm: 300, long_pm: 30, long_max: 60};
        req_stall  = '{single_pm: 250, long_pm: 20, long_max: 80};
        fab_jitter = 80;
        fab_gap_max = 8;
        for (int j = 0; j < 14; j++)
            for (int k = 0; k < 8; k++)
                traffic.random_transfer(k);
        wait_idle(40000);
        stall_nothing();
    endtask

    // ======================================================================
    // Run: bursts
    // ======================================================================

    task automatic run_bursts();
        logic [47:0] addr;
        logic [3:0]  tag;
        int          serial;
        bit          ready;
        real         share;
        longint      base_count [8];

        wait_quiet_end();

        // eight descriptors back to back to one port, request channel stalled
        req_stall = '{single_pm: 100, long_pm: 30, long_max: 300};
        for (int round = 0; round < 3; round++) begin
            for (int j = 0; j < 8; j++) begin
                addr = traffic.take_region(1024); tag = 4'($urandom); traffic.tag_memory(addr, 1024, tag);
                if (j == 5)
                    traffic.poke_fault(addr, tag, 20, 0);
                serial = traffic.post(2, addr, tag, 1024, j);
            end
            for (int j = 0; j < 8; j++)
                traffic.push_packet(2, traffic.desc_posted[2] - 8 + j, 32, -1);
            wait_idle();
        end
        req_stall = NO_STALL;

        // one output held low while the others stream
        for (int k = 0; k < 8; k++)
            for (int j = 0; j < 12; j++) begin
                addr = traffic.take_region(4096); tag = 4'($urandom); traffic.tag_memory(addr, 4096, tag);
                serial = traffic.transfer(k, addr, tag, 4096, j % 2, (j == 0) ? 160 : 16);
            end
        m_hold[3] = 1;
        ready = 0;
        while (!ready) begin
            @(posedge clk);
            ready = out_count[0] >= 200 && out_count[7] >= 200;
        end
        window_open();
        wait_cycles(1024);
        for (int k = 0; k < 8; k++) begin
            share = window_share(k);
            if (k != 3 && share < 0.99)
                fail($sformatf("port %0d ran at %0.3f of full rate while port 3 was held", k, share));
            if (k == 3 && out_count[3] != window_start_count[3])
                fail("port 3 delivered beats with tready low");
        end
        m_hold[3] = 0;
        wait_idle();

        // Eight 4 KB descriptors posted port by port. The window opens after
        // the cold start, once every port has two descriptors out.
        for (int k = 0; k < 8; k++)
            base_count[k] = out_count[k];
        desc_ordered = 1;
        for (int k = 0; k < 8; k++)
            for (int j = 0; j < 8; j++) begin
                addr = traffic.take_region(4096); tag = 4'($urandom); traffic.tag_memory(addr, 4096, tag);
                serial = traffic.transfer(k, addr, tag, 4096, j % 4, 100);
            end
        ready = 0;
        while (!ready) begin
            @(posedge clk);
            ready = 1;
            for (int k = 0; k < 8; k++)
                if (out_count[k] - base_count[k] < 256)
                    ready = 0;
        end
        desc_ordered = 0;
        window_open();
        wait_cycles(512);
        share = 0.0;
        for (int k = 0; k < 8; k++)
            share += window_share(k) / 8.0;
        if (share < 0.99)
            fail($sformatf("port-by-port posting ran at %0.3f of full rate", share));
        $display("bursts: port-by-port posting at %0.3f of full rate", share);
        wait_idle();

        // Every port completes one-beat unchecked descriptors faster than a
        // throttled completion channel takes them, so the chain alone
        // decides which port waits. The starvation bound is checked by the
        // completion sink.
        for (int k = 0; k < 8; k++)
            reg_write(REG_TAG_MASK + 12'(4 * k), 32'h0000_0001);
        wait_cycles(40);
        cpl_stall = '{single_pm: 700, long_pm: 0, long_max: 2};
        for (int j = 0; j < 64; j++)
            for (int k = 0; k < 8; k++)
                serial = traffic.transfer(k, 48'(POISON_LINE_LO << 11) + 48'(4096 * j), 4'h0, 32, j % 8, 0);
        wait_idle();
        cpl_stall = NO_STALL;
        $display("bursts: a ready completion waited behind at most %0d of other ports", overtaken_max);
        for (int k = 0; k < 8; k++)
            reg_write(REG_TAG_MASK + 12'(4 * k), 32'h0);
        wait_cycles(40);

        // a ninth descriptor blocks the channel until its port frees a slot
        m_hold[5] = 1;
        for (int j = 0; j < 9; j++) begin
            addr = traffic.take_region(1024); tag = 4'($urandom); traffic.tag_memory(addr, 1024, tag);
            serial = traffic.post(5, addr, tag, 1024, j % 3, j == 8);
            traffic.push_packet(5, serial, 32, 0);
        end
        for (int j = 0; j < 4; j++) begin
            addr = traffic.take_region(1024); tag = 4'($urandom); traffic.tag_memory(addr, 1024, tag);
            serial = traffic.transfer(6, addr, tag, 1024, 0, 0);
        end
        wait_cycles(600);
        m_hold[5] = 0;
        wait_idle();
    endtask

    // ======================================================================
    // Run: fills
    // ======================================================================

    // fills of a 24 KB descriptor at the tag-read pins, from at least 10
    // cycles before the beat accepted at arrival until after its limit
    function automatic void check_fill_span(int port, logic [47:0] addr_c, longint arrival);
        longint fill_first;
        longint fill_last;
        fill_first = cycle;
        fill_last  = 0;
        for (int line = 0; line < 12; line++)
            for (int half = 0; half < 2; half++) begin
                logic [40:0] key;
                key = {3'(port), addr_c[47:11] + 37'(line), 1'(half)};
                if (model.lines.delivered.exists(key)) begin
                    if (model.lines.delivered[key] < fill_first)
                        fill_first = model.lines.delivered[key];
                    if (model.lines.delivered[key] > fill_last)
                        fill_last = model.lines.delivered[key];
                end
            end
        if (fill_first > arrival - 10 || fill_last < arrival + RESIDENT_LIMIT)
            fail($sformatf("port %0d: fills from cycle %0d to %0d miss the beat accepted at cycle %0d",
                           port, fill_first, fill_last, arrival));
    endfunction

    // One to three two-beat packets in a row that end early, then the 32
    // beats of a resident 1 KB descriptor starting at byte start of its
    // line, all back to back. Bit j of faults gives packet j a wrong tag so
    // that it faults at beat 0, and tlast ends the others short. With fills,
    // the lines of a 24 KB descriptor posted with them are held in the
    // fabric until fill_lead cycles before the packets. Returns the longest
    // latency over the resident descriptor's beats and that beat's index.
    task automatic early_end_run(input int port, input int count, input int faults, input int length_first,
                                 input int start, input bit fills, input int fill_lead,
                                 output int longest, output int longest_index);
        logic [47:0] addr_a [3];
        logic [3:0]  tag_a [3];
        int          length_a [3];
        int          serial_a [3];
        logic [47:0] addr;
        logic [3:0]  tag;
        int          serial;
        logic [47:0] addr_c;
        logic [3:0]  tag_c;
        int          serial_c;
        int          beats;
        longint      posted_at;
        longint      accepted;
        longint      first;
        longint      last;

        // descriptors and their lines
        for (int j = 0; j < count; j++) begin
            length_a[j] = (j == 0) ? length_first : 8192;
            addr_a[j] = traffic.take_region(length_a[j]); tag_a[j] = 4'($urandom);
            traffic.tag_memory(addr_a[j], length_a[j], tag_a[j]);
        end
        addr = traffic.take_region(2048) + 48'(start); tag = 4'($urandom);
        traffic.tag_memory(addr, 1024, tag);
        posted_at = cycle;
        for (int j = 0; j < count; j++)
            serial_a[j] = traffic.post(port, addr_a[j], faults[j] ? traffic.other_tag(tag_a[j]) : tag_a[j],
                                       length_a[j], (j % 2 == 0) ? 0 : 3);
        serial = traffic.post(port, addr, tag, 1024, 1);
        if (fills) begin
            addr_c = traffic.take_region(24576); tag_c = 4'($urandom);
            traffic.tag_memory(addr_c, 24576, tag_c);
            for (int line = 0; line < 12; line++)
                fab_hold_line[addr_c[47:11] + 37'(line)] = 1;
            serial_c = traffic.post(port, addr_c, tag_c, 24576, 2);
            wait_for_request(port, addr_c[47:11] + 37'd11, posted_at);
        end
        for (int j = 0; j < count; j++)
            wait_until_fetched(port, addr_a[j], length_a[j]);
        wait_until_fetched(port, addr, 1024);
        wait_cycles(100 - fill_lead);
        fab_hold_line.delete();
        wait_cycles(fill_lead);

        // packets
        beats = 2 * count + 32;
        accepted = in_count[port];
        for (int j = 0; j < count; j++)
            traffic.push_packet(port, serial_a[j], 2, -1);
        traffic.push_packet(port, serial, 32, -1);
        if (fills)
            traffic.push_packet(port, serial_c, 1, -1);
        while (in_count[port] == accepted)
            @(posedge clk);
        first = traffic.last_accept[port] - (in_count[port] - accepted - 1);
        while (in_count[port] < accepted + beats)
            @(posedge clk);
        last = traffic.last_accept[port] - (in_count[port] - accepted - beats);
        wait_idle();

        if (last != first + beats - 1)
            fail($sformatf("port %0d: %0d input beats took cycles %0d to %0d, not back to back", port, beats, first, last));
        if (!longest_latency.exists(port * 65536 + serial)) begin
            fail($sformatf("port %0d: the beats behind %0d early ends were not timed", port, count));
            longest = 0;
            longest_index = 0;
        end else begin
            longest = longest_latency[port * 65536 + serial];
            longest_index = longest_beat[port * 65536 + serial];
        end
        if (fills)
            check_fill_span(port, addr_c, first + 2 * count);
    endtask

    task automatic run_fills();
        logic [47:0] addr_a;
        logic [47:0] addr;
        logic [3:0]  tag_a;
        logic [3:0]  tag;
        int          serial_a;
        int          serial;

        wait_quiet_end();

        // +early_ends_only runs the early-end scenes alone
        if ($test$plusargs("early_ends_only")) begin
            fills_early_ends();
            return;
        end

        // A burst of fills for port 2 (and port 3) while port 2 checks a
        // resident four-line descriptor word by word.
        for (int round = 0; round < 2; round++) begin
            addr_a = traffic.take_region(8192); tag_a = 4'($urandom);
            traffic.tag_memory(addr_a, 8192, tag_a);
            traffic.poke_fault(addr_a, tag_a, 200, 1);
            serial_a = traffic.post(2, addr_a, tag_a, 8192, 0);
            wait_until_fetched(2, addr_a, 8192);
            fab_hold_port[2] = 1;
            fab_hold_port[3] = 1;
            for (int j = 1; j < 7; j++) begin
                addr = traffic.take_region(2048); tag = 4'($urandom); traffic.tag_memory(addr, 2048, tag);
                serial = traffic.post(2, addr, tag, 2048, j);
                addr = traffic.take_region(2048); tag = 4'($urandom); traffic.tag_memory(addr, 2048, tag);
                serial = traffic.transfer(3, addr, tag, 2048, j, 0);
            end
            wait_cycles(200);
            resident_max = 0;
            resident_beats = 0;
            traffic.push_packet(2, serial_a, 256, -1);
            wait_cycles(12 + 7 * round);
            fab_hold_port[2] = 0;
            fab_hold_port[3] = 0;
            for (int j = 1; j < 7; j++)
                traffic.push_packet(2, serial_a + j, 64, 60);
            wait_idle();
            $display("fills: round %0d, %0d resident beats, longest %0d cycles", round, resident_beats, resident_max);
            if (resident_max > RESIDENT_LIMIT)
                fail($sformatf("resident beats took %0d cycles during fills", resident_max));
            if (resident_beats < 200)
                fail("too few resident beats were timed during fills");
        end

        // a new context's first line fills late, its data already waiting
        addr = traffic.take_region(2048); tag = 4'h7; traffic.tag_memory(addr, 2048, tag);
        traffic.poke_fault(addr, tag, 50, 0);
        fab_hold_line[addr[47:11]] = 1;
        serial = traffic.transfer(4, addr, tag, 2048, 6, -1);
        wait_cycles(300);
        fab_hold_line.delete();
        wait_idle();

        // ring entries reused with their upper half arriving late
        fab_gap_min = 60;
        fab_gap_max = 120;
        for (int j = 0; j < RING + 4; j++) begin
            addr = traffic.take_region(2048); tag = 4'($urandom); traffic.tag_memory(addr, 2048, tag);
            if (j % 4 == 3)
                traffic.poke_fault(addr, tag, 33 + j, j % 2);
            serial = traffic.transfer(4, addr, tag, 2048, 6, -1);
            addr = traffic.take_region(4096) + 48'h200; tag = 4'($urandom); traffic.tag_memory(addr, 2048, tag);
            serial = traffic.transfer(5, addr, tag, 2048, 6, -1);
        end
        wait_idle();
        fab_gap_min = 0;
        fab_gap_max = 0;

        fills_early_ends();
    endtask

    // resident beats behind packets that end early, ports 0 and 7
    task automatic fills_early_ends();
        logic [47:0] addr_a;
        logic [47:0] addr;
        logic [47:0] addr_c;
        logic [3:0]  tag_a;
        logic [3:0]  tag;
        logic [3:0]  tag_c;
        logic [47:0] addr_p;
        logic [3:0]  tag_p;
        int          serial_p;
        int          length_a;
        int          beats_a;
        int          serial_a;
        int          serial;
        int          serial_c;
        int          port;
        int          slowest [4];
        longint      posted_at;
        longint      accepted;
        longint      arrival;
        string       scene_name [4] = '{"an early end", "an early end with fills", "a fault with fills",
                                        "a short packet after a long walk"};
        int          runs;
        int          count;
        int          faults;
        int          length_first;
        int          start;
        bit          fills;
        int          fill_lead;
        int          longest;
        int          longest_index;
        int          worst [6];
        int          worst_index [6];
        string       figure;
        string       run_name [6] = '{"two early ends", "two early ends with fills", "two early ends after a long walk",
                                      "three early ends", "three early ends with fills", "a fault with fills"};
        int          start_beat [10] = '{0, 7, 3, 31, 15, 12, 63, 23, 40, 1};

        // The first beat of a resident descriptor right behind a two-beat
        // packet of a four-line descriptor, which ends early or faults at
        // its first beat. With fills, the responses of a 24 KB descriptor
        // are held in the fabric and let go 10 to 13 cycles before the
        // packet, so that they take the banks every other cycle while that
        // beat is checked, in both phases to its first tag read. In the
        // last scene a two-beat packet of a nine-line descriptor ends early
        // first, and its cancel releases eight lines while a four-beat
        // packet ends normally and its cancel waits.
        fab_latency = 20;
        for (int n = 0; n < 2; n++) begin
            port = 7 * n;
            for (int scene = 0; scene < 4; scene++) begin
                slowest[scene] = 0;
                length_a = (scene == 3) ? 128 : 8192;
                beats_a  = (scene == 3) ? 4 : 2;
                for (int lead = 10; lead <= ((scene == 0) ? 10 : 13); lead++) begin
                    if (scene == 3) begin
                        addr_p = traffic.take_region(18432); tag_p = 4'($urandom);
                        traffic.tag_memory(addr_p, 18432, tag_p);
                    end
                    addr_a = traffic.take_region(length_a); tag_a = 4'($urandom);
                    traffic.tag_memory(addr_a, length_a, tag_a);
                    addr = traffic.take_region(2048) + 48'(256 * ((lead + port) % 5)); tag = 4'($urandom);
                    traffic.tag_memory(addr, 1024, tag);
                    posted_at = cycle;
                    if (scene == 3)
                        serial_p = traffic.post(port, addr_p, tag_p, 18432, 3);
                    serial_a  = traffic.post(port, addr_a, (scene == 2) ? traffic.other_tag(tag_a) : tag_a, length_a, 0);
                    serial    = traffic.post(port, addr, tag, 1024, 1);
                    if (scene > 0) begin
                        addr_c = traffic.take_region(24576); tag_c = 4'($urandom);
                        traffic.tag_memory(addr_c, 24576, tag_c);
                        for (int line = 0; line < 12; line++)
                            fab_hold_line[addr_c[47:11] + 37'(line)] = 1;
                        serial_c = traffic.post(port, addr_c, tag_c, 24576, 2);
                        wait_for_request(port, addr_c[47:11] + 37'd11, posted_at);
                    end
                    if (scene == 3)
                        wait_until_fetched(port, addr_p, 18432);
                    wait_until_fetched(port, addr_a, length_a);
                    wait_until_fetched(port, addr, 1024);
                    wait_cycles(100 - lead);
                    fab_hold_line.delete();
                    wait_cycles(lead);

                    if (scene == 3)
                        traffic.push_packet(port, serial_p, 2, -1);
                    accepted = in_count[port];
                    traffic.push_packet(port, serial_a, beats_a, -1);
                    traffic.push_packet(port, serial, 32, -1);
                    if (scene > 0)
                        traffic.push_packet(port, serial_c, 1, -1);
                    while (in_count[port] < accepted + beats_a + 1)
                        @(posedge clk);
                    arrival = traffic.last_accept[port] - (in_count[port] - accepted - beats_a - 1);
                    wait_idle();

                    if (!first_latency.exists(port * 65536 + serial))
                        fail($sformatf("port %0d: the first beat behind %s was not timed", port, scene_name[scene]));
                    else if (first_latency[port * 65536 + serial] > slowest[scene])
                        slowest[scene] = first_latency[port * 65536 + serial];

                    // fills at the pins from well before that beat until after its limit
                    if (scene > 0)
                        check_fill_span(port, addr_c, arrival);
                end
            end
            $display("fills: port %0d, first beat behind %s %0d cycles, %s %0d, %s %0d", port,
                     scene_name[0], slowest[0], scene_name[1], slowest[1], scene_name[2], slowest[2]);
            $display("fills: port %0d, first beat behind %s %0d cycles", port, scene_name[3], slowest[3]);
            for (int scene = 0; scene < 4; scene++)
                if (slowest[scene] > RESIDENT_LIMIT)
                    fail($sformatf("port %0d: the first beat behind %s took %0d cycles", port, scene_name[scene], slowest[scene]));

            // Every beat of a resident 1 KB descriptor behind two or three
            // two-beat packets in a row that end short or fault at beat 0,
            // from varied beats of its line, and behind a single fault from
            // the last beat of a tag word (byte 992), where its second beat
            // needs the next word. The runs of a scene cover every mix of
            // the two kinds, and with fills each mix is let go at each of
            // the four leads.
            for (int scene = 0; scene < 6; scene++) begin
                worst[scene] = 0;
                worst_index[scene] = 0;
                count  = (scene < 3) ? 2 : (scene < 5) ? 3 : 1;
                fills  = scene != 0 && scene != 3;
                length_first = (scene == 2) ? 18432 : 8192;
                runs   = (scene == 5) ? 4 : (fills ? 4 : 2) << count;
                for (int run = 0; run < runs; run++) begin
                    faults = (scene == 5) ? 1 : run % (1 << count);
                    fill_lead = (scene == 5) ? 10 + run : 10 + (run >> count) % 4;
                    start  = (scene == 5) ? 992 : 32 * start_beat[(run + scene + port) % 10];
                    early_end_run(port, count, faults, length_first, start, fills, fill_lead,
                                  longest, longest_index);
                    if (longest > worst[scene]) begin
                        worst[scene] = longest;
                        worst_index[scene] = longest_index;
                    end
                end
            end
            for (int scene = 0; scene < 6; scene++) begin
                figure = (scene == 5) ? "longest beat from byte 992" : "longest beat";
                $display("fills: port %0d, %s behind %s %0d cycles, at beat %0d", port,
                         figure, run_name[scene], worst[scene], worst_index[scene]);
                if (worst[scene] > RESIDENT_LIMIT)
                    fail($sformatf("port %0d: the %s behind %s took %0d cycles", port, figure, run_name[scene], worst[scene]));
            end
        end
        fab_latency = FABRIC_LATENCY;
    endtask

    // ======================================================================
    // Run: core_reset
    // ======================================================================

    task automatic run_core_reset();
        logic [47:0] addr;
        logic [3:0]  tag;
        logic [31:0] data;
        int          serial;
        bit          error;
        longint      stale_before;
        logic [3:0]  new_tag;
        longint      posted_at;
        logic [36:0] stale_line;
        logic [36:0] fresh_line;
        int          stale_entry [2];
        int          field;
        logic [11:0] read_addr;
        logic [31:0] expected;
        logic [31:0] care;
        bit          expected_error;
        int          hold;
        int          cut_errors;

        wait_quiet_end();
        reg_write(REG_DROPPED_RSP, 32'h0);
        reg_write(REG_CHECK_EN, 32'h0000_007F);
        wait_cycles(40);

        // traffic with fetches in flight, then the reset
        fab_latency = 400;
        for (int k = 0; k < 8; k++)
            for (int j = 0; j < 6; j++) begin
                addr = traffic.take_region(4096); tag = 4'($urandom); traffic.tag_memory(addr, 4096, tag);
                if (j == 2)
                    traffic.poke_fault(addr, tag, 70, 1);
                serial = traffic.transfer(k, addr, tag, 4096, j % 3, -1);
            end
        wait_cycles(300);
        if (fab_q.size() == 0)
            fail("no tag read was in flight at the core reset");
        $display("core_reset: %0d tag reads in flight", fab_q.size());
        core_reset_assert();
        wait_cycles(20);

        // accesses during the core reset fail and change nothing
        apb_access(1'b0, REG_ID, 32'h0, data, error);
        if (!error || data !== 32'h0)
            fail($sformatf("read in core reset: pslverr %0b, data %h", error, data));
        apb_access(1'b1, REG_TAG_MASK, 32'h0000_FFFF, data, error);
        if (!error)
            fail("write in core reset completed without pslverr");

        // traffic waiting for the first cycle after the reset
        fab_latency = FABRIC_LATENCY;
        for (int k = 0; k < 8; k++) begin
            addr = traffic.take_region(2048); tag = 4'($urandom); traffic.tag_memory(addr, 2048, tag);
            if (k == 5)
                traffic.poke_fault(addr, tag, 3, 0);
            serial = traffic.transfer(k, addr, tag, 2048, 0, -1);
        end
        wait_cycles(8);
        stale_before = stale_beats;
        core_reset_release();

        // an access in the first pclk cycle after the reset
        apb_access(1'b0, REG_STATUS, 32'h0, data, error);
        if (error && data !== 32'h0)
            fail("read with pslverr returned data");
        if (!error && data[0] !== 1'b1)
            fail("STATUS does not show the quiet window just after the core reset");
        wait_cycles(RESET_SETTLE);
        reg_check(REG_CHECK_EN);
        reg_check(REG_TAG_MASK);

        wait_idle(6000);
        if (stale_beats == stale_before)
            fail("no stale response was returned after the core reset");
        $display("core_reset: %0d stale response beats", stale_beats - stale_before);
        wait_cycles(100);
        reg_check(REG_DROPPED_RSP);
        reg_check(REG_STATUS);
        reg_check(REG_FAULT_COUNT);
        reg_check(REG_FAULT_DATA0);
        reg_check(REG_FAULT_DATA1);

        // normal traffic again
        for (int k = 0; k < 8; k++)
            for (int j = 0; j < 3; j++) begin
                addr = traffic.take_region(2048); tag = 4'($urandom); traffic.tag_memory(addr, 2048, tag);
                if (j == 1)
                    traffic.poke_fault(addr, tag, 9, 1);
                serial = traffic.transfer(k, addr, tag, 2048, j);
            end
        wait_idle();
        reg_check(REG_FAULT_COUNT);

        // ------------------------------------------------------------------
        // Stale responses after a core reset
        // ------------------------------------------------------------------

        // Both lines of a fresh context's first descriptor are held in the
        // fabric across a core reset and returned inside the quiet window,
        // early in the first round and late in the second. The first
        // descriptor after the reset fetches other lines with other tags
        // into the same entries, and DROPPED_RSP counts exactly four beats.
        // The top context has not been used on port 1 since the first reset.
        // The second round uses context 0 through a field above the top one,
        // and the first round's reset has made context 0 fresh again.
        for (int round = 0; round < 2; round++) begin
            field = (round == 0) ? NUM_CONTEXTS - 1 : NUM_CONTEXTS + 1;
            addr = traffic.take_region(3 * 2048) + 48'h400; tag = 4'($urandom);
            traffic.tag_memory(addr, 2048, tag);
            stale_line = addr[47:11];
            fab_hold_line[stale_line] = 1;
            fab_hold_line[stale_line + 37'd1] = 1;
            posted_at = cycle;
            serial = traffic.post(1, addr, tag, 2048, field);
            wait_for_request(1, stale_line + 37'd1, posted_at);
            stale_entry[0] = req_entry[{3'd1, stale_line}];
            stale_entry[1] = req_entry[{3'd1, stale_line + 37'd1}];
            core_reset_assert();
            wait_cycles(20);

            addr = traffic.take_region(3 * 2048) + 48'h400; new_tag = traffic.other_tag(tag);
            traffic.tag_memory(addr, 2048, new_tag);
            if (round == 1)
                traffic.poke_fault(addr, new_tag, 40, 1);
            fresh_line = addr[47:11];
            serial = traffic.transfer(1, addr, new_tag, 2048, field, -1);
            wait_cycles(8);
            stale_before = stale_beats;
            core_reset_release();

            wait_cycles((round == 0) ? 10 : 990);
            fab_hold_line.delete();
            while (stale_beats < stale_before + 4 && cycle < core_release_cycle + QUIET_CYCLES)
                @(posedge clk);
            if (stale_beats != stale_before + 4)
                fail($sformatf("%0d of 4 stale beats returned in the quiet window", stale_beats - stale_before));
            wait_idle(6000);
            if (req_entry[{3'd1, fresh_line}] != stale_entry[0] || req_entry[{3'd1, fresh_line + 37'd1}] != stale_entry[1])
                fail($sformatf("lines after the reset went to entries %0d and %0d, the stale ones were %0d and %0d",
                               req_entry[{3'd1, fresh_line}], req_entry[{3'd1, fresh_line + 37'd1}],
                               stale_entry[0], stale_entry[1]));
            reg_check(REG_DROPPED_RSP);
        end

        // ------------------------------------------------------------------
        // APB reads cut by a core reset
        // ------------------------------------------------------------------

        // The fall of rst_n moves one clk cycle per step, from before the
        // request reaches the core to after the read has completed. The read
        // must end with pslverr and data 0, or normally with the value the
        // register held before the reset.
        wait_quiet_end();
        cut_errors = 0;
        for (int fall = 12; fall <= 60; fall++) begin
            read_addr = (fall % 2 == 0) ? REG_ID : REG_CHECK_EN;
            if (read_addr == REG_CHECK_EN)
                reg_write(REG_CHECK_EN, 32'($urandom_range(8'hFE, 8'h01)));
            model.read(read_addr, expected, care, expected_error);
            hold = $urandom_range(36, 16);

            @(negedge pclk);
            fork
                apb_access(1'b0, read_addr, 32'h0, data, error, 1);
                begin
                    wait_cycles(fall);
                    core_reset_assert();
                    wait_cycles(hold - 3);
                    core_reset_release();
                end
            join
            if (error)
                cut_errors++;
            if (error ? data !== 32'h0 : data !== expected)
                fail($sformatf("read of %h cut by a core reset %0d cycles into it: pslverr %0b, data %h, expected %h",
                               read_addr, fall, error, data, expected));
            wait_cycles(RESET_SETTLE);
        end
        if (cut_errors == 0)
            fail("no read cut by a core reset ended with pslverr");
        $display("core_reset: %0d of 49 cut reads ended with pslverr", cut_errors);
    endtask

    // ======================================================================
    // Run: apb_reset
    // ======================================================================

    task automatic run_apb_reset();
        logic [47:0] addr;
        logic [3:0]  tag;
        logic [31:0] data;
        int          serial;
        bit          error;

        wait_quiet_end();
        reg_write(REG_CHECK_EN, 32'h0000_00F7);
        reg_write(REG_TAG_MASK + 12'h04, 32'h0000_8001);
        wait_cycles(40);

        // long traffic, with faults, unchecked port 3 and masked tags on port 1
        fab_jitter = 40;
        for (int j = 0; j < 10; j++)
            for (int k = 0; k < 8; k++) begin
                addr = traffic.take_region(2048); tag = 4'($urandom); traffic.tag_memory(addr, 2048, tag);
                if (j % 4 == 1)
                    traffic.poke_fault(addr, tag, 17 + j, k % 2);
                serial = traffic.transfer(k, addr, tag, 2048, j % 4, (j == 0) ? -1 : 16);
            end
        wait_cycles(1500);

        @(negedge pclk);
        #2.1;
        presetn = 1'b0;
        repeat (4) @(posedge pclk);
        // an access in the first pclk cycle after the reset
        @(negedge pclk);
        presetn = 1'b1;
        apb_access(1'b0, REG_CHECK_EN, 32'h0, data, error, 1);
        if (error || data !== 32'h0000_00F7)
            fail($sformatf("CHECK_EN just after the APB reset: pslverr %0b, data %h", error, data));
        reg_check(REG_TAG_MASK + 12'h04);
        wait_idle();
        reg_check(REG_FAULT_COUNT);
        reg_check(REG_FAULT_DATA0);
        reg_check(REG_FAULT_DATA1);
        repeat (4) @(posedge pclk);
        if (apb_irq !== (model.fault_log.size() != 0))
            fail($sformatf("apb_irq = %b with %0d fault records", apb_irq, model.fault_log.size()));
    endtask

    // ======================================================================
    // Run: predictor
    // ======================================================================

    // Stride history of one context as the specification defines it. It
    // holds only while the context's next ring entry is free whenever a
    // prediction is due, which the rounds below keep by leaving each ring
    // far from full. A difference that does not fit 16 bits signed is held
    // as no stride, so neither it nor the next one can predict.
    typedef struct {
        bit      last_valid;
        longint  last_line;
        bit      stride_valid;
        longint  stride;
        bit      pending_valid;
        longint  pending_line;
    } history_t;

    history_t history [8][NUM_CONTEXTS];
    longint   expected_lines [8][$];

    // Appends the lines that a descriptor must request to its port's list.
    // The fetcher takes a port's descriptors one at a time, so the list of
    // a port is in posting order.
    function automatic void history_step(int port, int context_index, longint first_line, longint last_line);
        history_t state;
        longint   stride;
        bit       fits;
        bit       repeated;
        state = history[port][context_index];
        if (!state.pending_valid || state.pending_line != first_line)
            expected_lines[port].push_back(first_line);
        for (longint line = first_line + 1; line <= last_line; line++)
            expected_lines[port].push_back(line);
        state.pending_valid = 0;

        repeated = 0;
        stride   = 0;
        if (state.last_valid) begin
            stride   = first_line - state.last_line;
            fits     = stride >= -32768 && stride <= 32767;
            repeated = state.stride_valid && fits && stride == state.stride;
            state.stride       = stride;
            state.stride_valid = fits;
        end
        state.last_line  = first_line;
        state.last_valid = 1;

        if (repeated && stride != 0) begin
            expected_lines[port].push_back(first_line + stride);
            state.pending_valid = 1;
            state.pending_line  = first_line + stride;
        end
        history[port][context_index] = state;
    endfunction

    // requests of the port since a cycle against expected_lines
    function automatic void history_compare(int port, longint since, string step);
        longint seen [$];
        string  text;
        bit     same;
        foreach (req_cycle_log[port][n])
            if (req_cycle_log[port][n] >= since)
                seen.push_back(req_line_log[port][n]);
        same = seen.size() == expected_lines[port].size();
        foreach (seen[n])
            if (same && seen[n] != expected_lines[port][n])
                same = 0;
        if (!same) begin
            text = "";
            foreach (seen[n])
                text = {text, $sformatf(" %h", seen[n])};
            text = {text, " instead of"};
            foreach (expected_lines[port][n])
                text = {text, $sformatf(" %h", expected_lines[port][n])};
            fail($sformatf("%s, port %0d requested%s", step, port, text));
        end
    endfunction

    // One descriptor of two beats on every stream of every port, then the
    // requests of each port are compared.
    task automatic history_round(longint first_line [8][8], string step);
        longint since;
        int     serial;
        since = cycle;
        for (int k = 0; k < 8; k++) begin
            expected_lines[k].delete();
            for (int c = 0; c < 8; c++) begin
                history_step(k, context_of(c), first_line[k][c], first_line[k][c]);
                serial = traffic.transfer(k, 48'(first_line[k][c] << 11), 4'(k + c + 3), 64, c);
            end
        end
        wait_idle();
        for (int k = 0; k < 8; k++)
            history_compare(k, since, step);
    endtask

    // Stream c uses context field c and has its own stride of 1 to 4 lines,
    // negative on half the streams of odd ports. On a context of its own,
    // after the stride repeats once, every descriptor must find its line
    // predicted. Streams from NUM_CONTEXTS up share context 0 with stream 0,
    // and their first lines lie 2**21 lines apart, so context 0 must never
    // predict. The jump J = 0x10000 + stride is a new stride, so the step
    // after it is not predicted either. In the last eight rounds DISCARD is
    // written for one port, and only that port may fetch its predicted
    // lines again.
    task automatic run_stride_history();
        longint      first_line [8][8];
        longint      stride [8][8];
        longint      start [8][8];
        logic [31:0] data;
        int          waited;

        for (int k = 0; k < 8; k++)
            for (int c = 0; c < NUM_CONTEXTS; c++)
                history[k][c] = '{default: 0};
        for (int k = 0; k < 8; k++)
            for (int c = 0; c < 8; c++) begin
                stride[k][c]  = longint'((k + c) % 4 + 1) * ((k % 2 == 1 && c % 2 == 1) ? -1 : 1);
                start[k][c]   = longint'(48'h0200_0000_0000 + 48'(k) * 48'h0010_0000_0000 + 48'(c) * 48'h1_0000_0000) / 2048 + 64;
            end

        // every line that a step or a prediction can touch, tagged up front
        for (int k = 0; k < 8; k++)
            for (int c = 0; c < 8; c++) begin
                for (int n = 0; n < 6; n++)
                    traffic.tag_memory(48'((start[k][c] + n * stride[k][c]) << 11), 64, 4'(k + c + 3));
                for (int n = 0; n < 12; n++)
                    traffic.tag_memory(48'((start[k][c] + (5 + n) * stride[k][c] + 65536) << 11), 64, 4'(k + c + 3));
            end

        for (int n = 0; n < 5; n++) begin
            for (int k = 0; k < 8; k++)
                for (int c = 0; c < 8; c++)
                    first_line[k][c] = start[k][c] + n * stride[k][c];
            history_round(first_line, $sformatf("stride step %0d", n));
        end
        for (int k = 0; k < 8; k++)
            for (int c = 0; c < 8; c++)
                start[k][c] = start[k][c] + 5 * stride[k][c] + 65536;
        for (int n = 0; n < 3; n++) begin
            for (int k = 0; k < 8; k++)
                for (int c = 0; c < 8; c++)
                    first_line[k][c] = start[k][c] + n * stride[k][c];
            history_round(first_line, $sformatf("step %0d after the jump", n));
        end

        for (int port = 0; port < 8; port++) begin
            reg_write(REG_DISCARD, 32'h1 << port);
            waited = 0;
            data = 32'hFFFF_FFFF;
            while (data[port] && waited < 20) begin
                reg_read(REG_DISCARD, data);
                waited++;
            end
            if (data[port])
                fail($sformatf("DISCARD bit %0d never cleared", port));
            for (int c = 0; c < NUM_CONTEXTS; c++)
                history[port][c].pending_valid = 0;
            for (int k = 0; k < 8; k++)
                for (int c = 0; c < 8; c++)
                    first_line[k][c] = start[k][c] + (3 + port) * stride[k][c];
            history_round(first_line, $sformatf("DISCARD of port %0d", port));
        end

        reg_write(REG_DISCARD, 32'h0000_00FF);
        wait_cycles(400);
    endtask

    task automatic run_predictor();
        logic [47:0] addr;
        logic [47:0] base;
        logic [3:0]  tag;
        logic [3:0]  new_tag;
        logic [31:0] data;
        int          serial;
        int          waited;
        int          predicted;
        longint      posted_at;
        logic [3:0]  stride_tag [12];
        logic [36:0] predicted_line;
        logic [47:0] jump_addr [10];
        logic [3:0]  jump_tag [10];
        logic [36:0] shared_line;
        logic [36:0] line_x;
        logic [36:0] line_z;
        logic [3:0]  tag_d0;
        logic [3:0]  tag_b;
        int          serial_d0;
        int          serial_d1;
        int          serial_b;
        int          serial_c;
        int          offset_b;
        longint      length_b;
        longint      length_d1;
        int          line_b;
        int          held_entry;
        longint      retag_at;

        wait_quiet_end();
        run_stride_history();

        // regular stride, one line per descriptor: from the fifth on, the
        // line must have been requested before its descriptor was posted
        // every line is tagged before the first fetch, since a predicted
        // line keeps the tags it was fetched with
        base = traffic.take_region(48'h10_0000);
        for (int j = 0; j < 12; j++) begin
            stride_tag[j] = 4'($urandom);
            traffic.tag_memory(base + 48'(j) * 48'h800, 1024, stride_tag[j]);
        end
        for (int j = 0; j < 10; j++) begin
            jump_addr[j] = base + 48'h2_0000 + 48'(j) * 48'h1800 + ((j % 3 == 2) ? 48'h8_0000 : 48'h0);
            jump_tag[j]  = 4'($urandom);
            traffic.tag_memory(jump_addr[j], 2048, jump_tag[j]);
        end
        traffic.tag_memory(base + 48'h1_0000, 1024, 4'h2);
        traffic.poke_fault(jump_addr[7], jump_tag[7], 12, 1);

        // regular stride, one line per descriptor: from the fifth on, the
        // line must have been requested before its descriptor was posted
        predicted = 0;
        posted_at = cycle;
        for (int j = 0; j < 12; j++) begin
            addr = base + 48'(j) * 48'h800;
            if (j >= 4 && model.lines.requested_since(0, addr[47:11], posted_at))
                predicted++;
            posted_at = cycle;
            serial = traffic.transfer(0, addr, stride_tag[j], 1024, 2);
            wait_idle();
            wait_cycles(60);
        end
        if (predicted < 8)
            fail($sformatf("only %0d of 8 regular-stride lines were predicted", predicted));

        // mispredictions: the stride breaks, also with the predicted line in flight
        serial = traffic.transfer(0, base + 48'h1_0000, 4'h2, 1024, 2);
        wait_idle();
        fab_latency = 300;
        for (int j = 0; j < 10; j++) begin
            serial = traffic.transfer(0, jump_addr[j], jump_tag[j], 2048, 2, (j < 4) ? 16 : -1);
            if (j < 4)
                wait_idle();
        end
        wait_idle();
        fab_latency = FABRIC_LATENCY;

        // many lines through one context's ring
        fab_jitter = 100;
        for (int j = 0; j < 40; j++) begin
            addr = traffic.take_region(2048 * 5) + 48'(2048 * $urandom_range(4)); tag = 4'($urandom);
            traffic.tag_memory(addr, 2048, tag);
            if (j % 9 == 4)
                traffic.poke_fault(addr, tag, $urandom_range(63), $urandom_range(1));
            serial = traffic.transfer(1, addr, tag, 2048, 3, -1);
        end
        wait_idle();
        fab_jitter = 0;

        // DISCARD after retagging, the predicted line resident on port 5 and
        // still in flight on port 6
        for (int k = 5; k < 7; k++) begin
            base = traffic.take_region(2048 * 12);
            tag = 4'h3;
            traffic.tag_memory(base, 2048 * 12, tag);
            predicted_line = 37'(base[47:11] + 6);
            if (k == 6)
                fab_hold_line[predicted_line] = 1;
            posted_at = cycle;
            for (int j = 0; j < 6; j++) begin
                serial = traffic.transfer(k, base + 48'(j) * 48'h800, tag, 2048, 1);
                wait_until_fetched(k, base + 48'(j) * 48'h800, 2048);
            end
            waited = 0;
            while (!model.lines.requested_since(k, predicted_line, posted_at) && waited < 2000) begin
                @(posedge clk);
                waited++;
            end
            if (waited >= 2000)
                fail($sformatf("port %0d did not predict line %h", k, predicted_line));
            if (k == 5)
                wait_until_fetched(k, {predicted_line, 11'h0}, 2048);
            while (!model.idle() || traffic.outstanding(k) != 0)
                @(posedge clk);

            new_tag = 4'hC;
            traffic.tag_memory({predicted_line, 11'h0}, 2048, new_tag);
            reg_write(REG_DISCARD, 32'h1 << k);
            waited = 0;
            data = 32'hFFFF_FFFF;
            while (data[k] && waited < 20) begin
                reg_read(REG_DISCARD, data);
                waited++;
            end
            if (data[k])
                fail($sformatf("DISCARD bit %0d never cleared", k));
            fab_hold_line.delete();
            wait_idle();
            serial = traffic.transfer(k, {predicted_line, 11'h0}, new_tag, 2048, 1);
            wait_idle();
        end

        // ------------------------------------------------------------------
        // Check walks on during a cancel (port 0, context 0)
        // ------------------------------------------------------------------

        // D0 (two lines) faults on its first beat. D1 follows at once and
        // spans RING lines, so that its last two are D0's lines and the ring
        // brings them back to D0's entries. D0's lines are retagged once D0
        // has fetched them, so a D1 beat checked against D0's copy gives a
        // false fault. The two one-beat descriptors ahead fix the stride (-3,
        // then -9 and 2 - RING), so that no prediction takes a ring entry
        // between D0 and D1.
        length_d1 = (RING - 2) * 2048 + 96;
        for (int gap = 0; gap < 4; gap++) begin
            base = traffic.take_region((RING + 16) * 2048);
            shared_line = 37'(base[47:11] + RING);
            tag    = 4'($urandom);
            tag_d0 = traffic.other_tag(tag);
            model.tags.set_range(base + 48'((RING + 9) * 2048), 4 * 2048, 4'h5);
            model.tags.set_range(base + 48'(2 * 2048 + 2016), (RING - 2) * 2048 + 32, tag);
            model.tags.set_range({shared_line, 11'h000}, 2016, traffic.other_tag(tag));
            model.tags.set_range({shared_line + 37'd1, 11'h000}, 2048, traffic.other_tag(tag));
            if (gap % 2 == 1)
                fab_hold_line[shared_line + 37'd1] = 1;

            posted_at = cycle;
            serial    = traffic.transfer(0, base + 48'((RING + 12) * 2048), 4'h5, 32, 0, -1);
            serial    = traffic.transfer(0, base + 48'((RING + 9) * 2048), 4'h5, 32, 0, -1);
            serial_d0 = traffic.post(0, {shared_line, 11'h7E0}, tag_d0, 64, 0);
            serial_d1 = traffic.post(0, base + 48'(2 * 2048 + 2016), tag, length_d1, 0);
            wait_for_request(0, shared_line + 37'd1, posted_at);
            held_entry = req_entry[{3'd0, shared_line + 37'd1}];

            retag_at = cycle;
            model.tags.set_range({shared_line, 11'h000}, 2016, tag);
            model.tags.set_range({shared_line + 37'd1, 11'h000}, 2048, tag);
            traffic.push_packet(0, serial_d0, 2, -1);
            traffic.push_packet(0, serial_d1, traffic.beats_for(length_d1), -1, 0, 0, gap);

            // in odd rounds D0's second line is still in flight at the cancel
            if (gap % 2 == 1) begin
                wait_cycles(150);
                fab_hold_line.delete();
            end
            wait_idle();
            if (!model.lines.requested_since(0, shared_line + 37'd1, retag_at)
                    || req_entry[{3'd0, shared_line + 37'd1}] != held_entry)
                fail($sformatf("gap %0d: D1 did not refetch line %h into D0's entry %0d (entry %0d)", gap,
                               shared_line + 37'd1, held_entry, req_entry[{3'd0, shared_line + 37'd1}]));
        end

        // ------------------------------------------------------------------
        // Word register kept across a release (port 2, context 0)
        // ------------------------------------------------------------------

        // A reads tag word 1 of line X. B fills the rest of the ring (RING - 1
        // lines) and faults on its first beat, so its lines are cancelled, and
        // C then reads word 1 of line Z in the entry that A used. Z's tags
        // differ from X's in that word. C's logical tag is Z's tag in even
        // rounds and X's tag in odd ones. The one-beat descriptors ahead fix
        // the stride as above (-3, then -7, -(RING + 2) and -8).
        line_b = 10;
        for (int round = 0; round < 4; round++) begin
            base   = traffic.take_region((RING + 24) * 2048);
            line_x = 37'(base[47:11] + line_b + RING + 2);
            line_z = 37'(base[47:11] + 2);
            tag     = 4'($urandom);
            new_tag = traffic.other_tag(tag);
            tag_b   = 4'($urandom);
            offset_b = (round < 2) ? 0 : 2016;
            length_b = (round < 2) ? (RING - 2) * 2048 + 32 : (RING - 3) * 2048 + 64;
            model.tags.set_range({line_x + 37'd7, 11'h000}, 4 * 2048, 4'h5);
            model.tags.set_range({line_x, 11'h000}, 2048, tag);
            model.tags.set_range(base + 48'(line_b * 2048), (RING - 1) * 2048, tag_b);
            traffic.poke_fault(base + 48'(line_b * 2048 + offset_b), tag_b, 0, round % 2);
            model.tags.set_range({line_z, 11'h000}, 2048, new_tag);

            posted_at = cycle;
            serial   = traffic.transfer(2, {line_x + 37'd10, 11'h000}, 4'h5, 32, 0, -1);
            serial   = traffic.transfer(2, {line_x + 37'd7, 11'h000}, 4'h5, 32, 0, -1);
            serial   = traffic.transfer(2, {line_x, 11'h100}, tag, 32, 0, -1);
            serial_b = traffic.post(2, base + 48'(line_b * 2048 + offset_b), tag_b, length_b, 0);
            serial_c = traffic.post(2, {line_z, 11'h100}, (round % 2 == 0) ? new_tag : tag, 32, 0);

            // B's packet waits until all of its lines are allocated
            wait_for_request(2, 37'(base[47:11] + line_b + RING - 2), posted_at);
            traffic.push_packet(2, serial_b, traffic.beats_for(length_b), -1);
            traffic.push_packet(2, serial_c, 1, -1);
            wait_idle();
            if (!model.lines.requested_since(2, line_z, posted_at)
                    || req_entry[{3'd2, line_z}] != req_entry[{3'd2, line_x}])
                fail($sformatf("round %0d: line Z %h went to entry %0d, not to A's entry %0d", round, line_z,
                               req_entry[{3'd2, line_z}], req_entry[{3'd2, line_x}]));
        end

        // later traffic on both ports
        for (int j = 0; j < 4; j++)
            for (int k = 0; k < 4; k += 2) begin
                addr = traffic.take_region(3 * 2048) + 48'(32 * $urandom_range(63)); tag = 4'($urandom);
                traffic.tag_memory(addr, 4096, tag);
                if (j == 2)
                    traffic.poke_fault(addr, tag, $urandom_range(127), $urandom_range(1));
                serial = traffic.transfer(k, addr, tag, 4096, 0, -1);
            end
        wait_idle();
        reg_check(REG_DROPPED_RSP);

        // cold miss: descriptor and data together on an idle port
        addr = traffic.take_region(2048); tag = 4'h9; traffic.tag_memory(addr, 2048, tag);
        serial = traffic.transfer(7, addr, tag, 2048, 5, -1);
        wait_idle();
        if (!first_latency.exists(7 * 65536 + serial))
            fail("cold-miss beat was not timed");
        else
            $display("FIGURE cold_miss_cycles %0d", first_latency[7 * 65536 + serial]);
    endtask

    // ======================================================================
    // Run: registers
    // ======================================================================

    task automatic run_registers();
        logic [47:0] addr;
        logic [3:0]  tag;
        logic [31:0] data;
        int          serial;
        int          waited;
        bit          error;
        logic [11:0] unmapped [8];

        // the quiet window shows in STATUS
        wait_cycles(RESET_SETTLE);
        reg_read(REG_STATUS, data);
        if (data[0] !== 1'b1)
            fail("STATUS bit 0 low just after the core reset");

        // reset values
        reg_check(REG_ID);
        reg_check(REG_CHECK_EN);
        reg_check(REG_DISCARD);
        reg_check(REG_DROPPED_RSP);
        for (int k = 0; k < 8; k++)
            reg_check(REG_TAG_MASK + 12'(4 * k));
        reg_check(REG_FAULT_COUNT);
        reg_check(REG_FAULT_DATA0);
        reg_check(REG_FAULT_DATA1);

        // read-write registers and read-only ones
        reg_write(REG_CHECK_EN, 32'hFFFF_FF5A);
        reg_check(REG_CHECK_EN);
        reg_write(REG_CHECK_EN, 32'h0000_00FF);
        reg_check(REG_CHECK_EN);
        for (int k = 0; k < 8; k++) begin
            reg_write(REG_TAG_MASK + 12'(4 * k), $urandom);
            reg_check(REG_TAG_MASK + 12'(4 * k));
        end
        for (int k = 0; k < 8; k++) begin
            reg_write(REG_TAG_MASK + 12'(4 * k), 32'h0);
            reg_check(REG_TAG_MASK + 12'(4 * k));
        end
        reg_write(REG_ID, 32'h0, 0);
        reg_check(REG_ID);
        reg_write(REG_FAULT_COUNT, 32'h1F, 0);
        reg_check(REG_FAULT_COUNT);

        // unmapped addresses
        unmapped = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h07C, 12'h100, 12'h800, 12'hFFC};
        foreach (unmapped[n]) begin
            reg_check(unmapped[n]);
            reg_write(unmapped[n], 32'hFFFF_FFFF);
        end
        reg_check(REG_CHECK_EN);

        // the quiet window ends
        waited = 0;
        data = 32'h1;
        while (data[0] && waited < 400) begin
            reg_read(REG_STATUS, data);
            waited++;
        end
        if (data[0])
            fail("STATUS bit 0 never cleared");
        else if (cycle < core_release_cycle + QUIET_CYCLES)
            fail($sformatf("quiet window ended after %0d cycles", cycle - core_release_cycle));
        wait_quiet_end();

        // seventeen failing descriptors: sixteen records and the overflow
        cpl_stall = '{single_pm: 300, long_pm: 20, long_max: 30};
        for (int j = 0; j < 17; j++) begin
            addr = traffic.take_region(1024); tag = 4'($urandom); traffic.tag_memory(addr, 1024, tag);
            case (j % 4)
                0: begin
                    traffic.poke_fault(addr, tag, $urandom_range(31), $urandom_range(1));
                    serial = traffic.transfer(j % 8, addr, tag, 1024, 0);
                end
                1: serial = traffic.transfer(j % 8, addr, tag, 1024, 0, 16, 20);
                2: serial = traffic.transfer(j % 8, addr, tag, 1024, 0, 16, 40);
                default: serial = traffic.transfer(j % 8, 48'(POISON_LINE_LO << 11) + 48'h10, tag, 1024, 0, 16, 3);
            endcase
            addr = traffic.take_region(1024); tag = 4'($urandom); traffic.tag_memory(addr, 1024, tag);
            serial = traffic.transfer((j + 3) % 8, addr, tag, 1024, 1);
        end
        wait_idle();
        cpl_stall = NO_STALL;
        repeat (6) @(posedge pclk);
        if (apb_irq !== 1'b1)
            fail("apb_irq low with a full fault log");
        reg_check(REG_FAULT_COUNT);
        for (int n = 0; n < 17; n++) begin
            reg_check(REG_FAULT_DATA0);
            reg_check(REG_FAULT_DATA1);
            reg_write(REG_FAULT_POP, 32'h0);
            reg_check(REG_FAULT_COUNT);
        end
        repeat (6) @(posedge pclk);
        if (apb_irq !== 1'b0)
            fail("apb_irq high with an empty fault log");
        reg_check(REG_FAULT_DATA0);

        // a record arriving after the log was emptied raises apb_irq again
        addr = traffic.take_region(1024); tag = 4'h1; traffic.tag_memory(addr, 1024, tag); traffic.poke_fault(addr, tag, 1, 1);
        serial = traffic.transfer(2, addr, tag, 1024, 0);
        wait_idle();
        repeat (6) @(posedge pclk);
        if (apb_irq !== 1'b1)
            fail("apb_irq low with one fault record");
        reg_check(REG_FAULT_COUNT);
        reg_check(REG_FAULT_DATA0);
        reg_check(REG_FAULT_DATA1);

        // responses to IDs with no beat due are dropped and counted
        for (int n = 0; n < 5; n++)
            fab_spurious.push_back('{id: {3'(n % 2 ? 3 : 0), 6'(10 + 40 * (n % 2))}, data: traffic.random_data()});
        wait_idle();
        reg_check(REG_DROPPED_RSP);
        reg_write(REG_DROPPED_RSP, 32'h0);
        reg_check(REG_DROPPED_RSP);

        // traffic after the spurious responses is unaffected
        for (int k = 0; k < 8; k++) begin
            addr = traffic.take_region(2048); tag = 4'($urandom); traffic.tag_memory(addr, 2048, tag);
            serial = traffic.transfer(k, addr, tag, 2048, k);
        end
        wait_idle();

        // DISCARD of every port
        reg_write(REG_DISCARD, 32'h0000_00FF);
        waited = 0;
        data = 32'hFF;
        while (data[7:0] != 8'h0 && waited < 20) begin
            reg_read(REG_DISCARD, data);
            waited++;
        end
        if (data[7:0] != 8'h0)
            fail($sformatf("DISCARD stayed at %h", data));
        reg_check(REG_DISCARD);
    endtask

    // ======================================================================
    // Run: random
    // ======================================================================

    task automatic run_random();
        logic [31:0] value;
        wait_quiet_end();
        for (int phase = 0; phase < 3; phase++) begin
            stall_everything(phase == 1 ? 400 : 150);
            fab_jitter  = $urandom_range(200);
            fab_gap_max = $urandom_range(30);
            for (int j = 0; j < 8; j++)
                for (int k = 0; k < 8; k++)
                    if ($urandom_range(3) != 0)
                        traffic.random_transfer(k, 60);

            // discards racing with claims of predicted lines
            for (int n = 0; n < 3; n++) begin
                wait_cycles($urandom_range(300, 50));
                reg_write(REG_DISCARD, $urandom & 32'h0000_00FF);
            end
            wait_idle(40000);
            stall_nothing();
            value = {24'h0, 8'($urandom)} | 32'h0000_00C3;
            reg_write(REG_CHECK_EN, value);
            reg_write(REG_TAG_MASK + 12'(4 * $urandom_range(7)), $urandom & 32'h0000_0F0F);
            wait_cycles(40);
        end
        reg_check(REG_FAULT_COUNT);
    endtask

    // ======================================================================
    // Run: descriptor_lag
    // ======================================================================

    // Every port streams 64-beat packets back to back, each with a 2 KB
    // descriptor for the next line of its context (k mod 4), presented on
    // desc_* in the same cycle as the packet's first beat (+desc_ahead=N
    // presents it N cycles earlier). From the fourth descriptor of a context
    // on the line is predicted, so once every port has taken six packets no
    // port may hold s{k}_axis_tready low for a beat, and each must carry
    // at least 34.0 GB/s over the next 512 cycles. Descriptors are posted on
    // the falling edge, so that one and its first beat are driven at the
    // same rising edge, and at most one port posts per edge.
    task automatic run_descriptor_lag();
        localparam int PACKETS = 18;
        localparam int TRAINED = 6 * 64;
        localparam int WINDOW  = 512;
        localparam int LIMIT   = 4000;
        localparam int MIXED   = 36;
        int            ahead;
        logic [47:0]   base [8];
        logic [3:0]    tag [8];
        int            posted [8];
        int            pushed [8];
        longint        posted_at [8];
        longint        start_count [8];
        int            low [8];
        int            low_run [8];
        int            low_longest [8];
        int            left;
        int            turn;
        int            port;
        int            serial;
        bit            granted;
        bit            open;
        bit            reported;
        bit            done;
        int            elapsed;
        int            measured;
        real           rate;
        longint        length;
        logic [47:0]   address;
        int            beats;

        ahead = 0;
        void'($value$plusargs("desc_ahead=%d", ahead));
        wait_quiet_end();
        for (int k = 0; k < 8; k++) begin
            base[k] = traffic.take_region(PACKETS * 2048);
            tag[k]  = 4'($urandom);
            traffic.tag_memory(base[k], PACKETS * 2048, tag[k]);
            posted[k]      = 0;
            pushed[k]      = 0;
            low[k]         = 0;
            low_run[k]     = 0;
            low_longest[k] = 0;
        end

        turn     = 0;
        open     = 0;
        reported = 0;
        done     = 0;
        elapsed  = 0;
        measured = 0;
        while (!done && elapsed < LIMIT) begin
            @(negedge clk);
            elapsed++;

            // descriptor, then packet, per port
            granted = 0;
            for (int n = 0; n < 8; n++) begin
                port = (turn + n) % 8;
                left = traffic.src_q[port].size() + int'(s_tvalid[port]);
                if (!granted && posted[port] < PACKETS && posted[port] == pushed[port] && left <= ahead + 1
                        && (!desc_valid || desc_ready)) begin
                    serial = traffic.post(port, base[port] + 48'(posted[port] * 2048), tag[port], 2048, port % 4);
                    posted_at[port] = cycle;
                    posted[port]++;
                    granted = 1;
                    turn = (port + 1) % 8;
                end
                if (pushed[port] < posted[port] && cycle >= posted_at[port] + ahead
                        && (left == 0 || (left == 1 && s_tready[port]))) begin
                    traffic.push_packet(port, pushed[port], 64, -1);
                    pushed[port]++;
                end
            end

            // window
            if (!open) begin
                open = 1;
                for (int k = 0; k < 8; k++)
                    if (in_count[k] < TRAINED)
                        open = 0;
                if (open) begin
                    for (int k = 0; k < 8; k++)
                        start_count[k] = in_count[k];
                    $display("descriptor_lag: window opens at %0.1f ns, descriptors %0d cycles ahead", $realtime, ahead);
                end
            end
            if (open && measured < WINDOW) begin
                measured++;
                for (int k = 0; k < 8; k++) begin
                    if (s_tvalid[k] && !s_tready[k]) begin
                        low[k]++;
                        low_run[k]++;
                        if (low_run[k] > low_longest[k])
                            low_longest[k] = low_run[k];
                    end else begin
                        low_run[k] = 0;
                    end
                end
            end else if (open && !reported) begin
                reported = 1;
                for (int k = 0; k < 8; k++) begin
                    rate = real'(in_count[k] - start_count[k]) * 32.0 / (real'(WINDOW) * clk_period_ns);
                    $display("descriptor_lag: port %0d carried %0.2f GB/s, s%0d_axis_tready low in %0d cycles, longest %0d",
                             k, rate, k, low[k], low_longest[k]);
                    if (rate < 34.0)
                        fail($sformatf("port %0d carried %0.2f GB/s with every line predicted", k, rate));
                    if (low[k] != 0)
                        fail($sformatf("s%0d_axis_tready low in %0d cycles with a beat waiting", k, low[k]));
                end
            end

            done = reported;
            for (int k = 0; k < 8; k++)
                if (pushed[k] < PACKETS)
                    done = 0;
        end
        if (!done)
            fail($sformatf("descriptor_lag did not finish in %0d cycles", LIMIT));
        wait_idle();

        // Short packets of random length and tkeep, some with a tag fault, a
        // length error or a misaligned pointer, sent at once while their
        // descriptors follow on the shared channel. Beats of several packets
        // then wait in the retire buffer for their descriptors, and with
        // every line fetched late the check runs far behind. Each port
        // passes every buffer slot more than twice.
        for (int j = 0; j < MIXED; j++)
            for (int k = 0; k < 8; k++) begin
                length  = longint'($urandom_range(256, 1));
                address = traffic.take_region(length) + 48'(32 * $urandom_range(63));
                tag[k]  = 4'($urandom);
                beats   = traffic.beats_for(length);
                traffic.tag_memory(address, length, tag[k]);
                case ($urandom_range(7))
                    0:       traffic.poke_fault(address, tag[k], $urandom_range(beats - 1), $urandom_range(1));
                    1:       beats = beats + $urandom_range(2, 1);
                    2:       beats = (beats > 1) ? beats - 1 : beats;
                    3, 4:    address = 48'(POISON_LINE_LO << 11) + 48'(32 * $urandom_range(60000) + 4 * $urandom_range(7, 1));
                    default: ;
                endcase
                serial = traffic.post(k, address, tag[k], length, $urandom_range(NUM_CONTEXTS - 1));
                traffic.push_packet(k, serial, beats, -1, $urandom_range(2, 1), length);
            end
        wait_idle();
    endtask

    // ======================================================================
    // Main
    // ======================================================================

    initial begin : main
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        model = new(seed);
        traffic = new(model);
        $display("run %s, seed %0d", test_name, seed);

        // reset both domains
        rst_n   = 1'b0;
        presetn = 1'b0;
        wait_cycles(20);
        @(negedge pclk);
        presetn = 1'b1;
        core_reset_release();
        wait_cycles(8);
        checking = 1;

        case (test_name)
            "workload":       run_workload();
            "faults":         run_faults();
            "errors":         run_errors();
            "stalls":         run_stalls();
            "bursts":         run_bursts();
            "fills":          run_fills();
            "core_reset":     run_core_reset();
            "apb_reset":      run_apb_reset();
            "predictor":      run_predictor();
            "registers":      run_registers();
            "random":         run_random();
            "descriptor_lag": run_descriptor_lag();
            default:          fail($sformatf("unknown run %s", test_name));
        endcase

        wait_idle();
        if (!model.idle())
            fail("model still expects traffic");
        $display("run %s: %0d descriptors, %0d beats in, %0d beats out, %0d tag requests, %0d completions",
                 test_name, traffic.desc_sequence, in_count.sum(), out_count.sum(), request_count, cpl_count);
        $display("run %s: a ready completion waited behind at most %0d of other ports", test_name, overtaken_max);
        if (cpl_count == 0 && test_name != "registers")
            fail("no completion was seen");
        if (traffic.errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    // Runs are sized to finish in about 20 us of simulated time.
    initial begin : watchdog
        #(200_000.0);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
