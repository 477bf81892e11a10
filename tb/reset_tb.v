// ==========================================================================
// reset_tb.v
// Four-state reset benches of both levels
// ==========================================================================

// The fine precision keeps the 937.5 ps clock period exact.
`timescale 1ns / 1fs

// ==========================================================================
// Top level
// ==========================================================================

module reset_tb;

    // A reset must have reached every port by the end of its shortest legal
    // hold at the pin, 16 cycles of its clock. Each run after a release
    // outlasts the 1,024-cycle quiet window.
    localparam real CLK_HALF   = 0.46875;
    localparam real PCLK_HALF  = 5.0;
    localparam      SETTLE     = 16;
    localparam      RUN_CYCLES = 1200;

    // {s_tready[7:0], m_tvalid[7:0], tr_req_valid, tr_rsp_ready, desc_ready, cpl_valid}
    localparam [19:0] IDLE = {8'hff, 8'h00, 4'b0110};

    reg clk     = 1'b0;
    reg pclk    = 1'b0;
    reg rst_n   = 1'b0;
    reg presetn = 1'b0;

    always #(CLK_HALF) clk = !clk;
    always #(PCLK_HALF) pclk = !pclk;

    // ======================================================================
    // Design under test
    // ======================================================================

    wire [7:0]       s_tready;
    wire [7:0]       m_tvalid;
    wire [7:0]       m_tlast;
    wire [8*256-1:0] m_tdata;
    wire [8*32-1:0]  m_tkeep;
    wire             tr_req_valid;
    wire [47:0]      tr_req_addr;
    wire [8:0]       tr_req_id;
    wire             tr_rsp_ready;
    wire             desc_ready;
    wire             cpl_valid;
    wire [47:0]      cpl_data;
    wire [31:0]      apb_prdata;
    wire             apb_pready;
    wire             apb_pslverr;
    wire             apb_irq;
    wire [26:0]      scan_out;

    tag_checker dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .pclk           (pclk),
        .presetn        (presetn),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (27'd0),
        .scan_out       (scan_out),

        .s0_axis_tdata  (256'd0),
        .s0_axis_tkeep  (32'd0),
        .s0_axis_tlast  (1'b0),
        .s0_axis_tvalid (1'b0),
        .s0_axis_tready (s_tready[0]),
        .m0_axis_tdata  (m_tdata[0*256 +: 256]),
        .m0_axis_tkeep  (m_tkeep[0*32 +: 32]),
        .m0_axis_tlast  (m_tlast[0]),
        .m0_axis_tvalid (m_tvalid[0]),
        .m0_axis_tready (1'b1),

        .s1_axis_tdata  (256'd0),
        .s1_axis_tkeep  (32'd0),
        .s1_axis_tlast  (1'b0),
        .s1_axis_tvalid (1'b0),
        .s1_axis_tready (s_tready[1]),
        .m1_axis_tdata  (m_tdata[1*256 +: 256]),
        .m1_axis_tkeep  (m_tkeep[1*32 +: 32]),
        .m1_axis_tlast  (m_tlast[1]),
        .m1_axis_tvalid (m_tvalid[1]),
        .m1_axis_tready (1'b1),

        .s2_axis_tdata  (256'd0),
        .s2_axis_tkeep  (32'd0),
        .s2_axis_tlast  (1'b0),
        .s2_axis_tvalid (1'b0),
        .s2_axis_tready (s_tready[2]),
        .m2_axis_tdata  (m_tdata[2*256 +: 256]),
        .m2_axis_tkeep  (m_tkeep[2*32 +: 32]),
        .m2_axis_tlast  (m_tlast[2]),
        .m2_axis_tvalid (m_tvalid[2]),
        .m2_axis_tready (1'b1),

        .s3_axis_tdata  (256'd0),
        .s3_axis_tkeep  (32'd0),
        .s3_axis_tlast  (1'b0),
        .s3_axis_tvalid (1'b0),
        .s3_axis_tready (s_tready[3]),
        .m3_axis_tdata  (m_tdata[3*256 +: 256]),
        .m3_axis_tkeep  (m_tkeep[3*32 +: 32]),
        .m3_axis_tlast  (m_tlast[3]),
        .m3_axis_tvalid (m_tvalid[3]),
        .m3_axis_tready (1'b1),

        .s4_axis_tdata  (256'd0),
        .s4_axis_tkeep  (32'd0),
        .s4_axis_tlast  (1'b0),
        .s4_axis_tvalid (1'b0),
        .s4_axis_tready (s_tready[4]),
        .m4_axis_tdata  (m_tdata[4*256 +: 256]),
        .m4_axis_tkeep  (m_tkeep[4*32 +: 32]),
        .m4_axis_tlast  (m_tlast[4]),
        .m4_axis_tvalid (m_tvalid[4]),
        .m4_axis_tready (1'b1),

        .s5_axis_tdata  (256'd0),
        .s5_axis_tkeep  (32'd0),
        .s5_axis_tlast  (1'b0),
        .s5_axis_tvalid (1'b0),
        .s5_axis_tready (s_tready[5]),
        .m5_axis_tdata  (m_tdata[5*256 +: 256]),
        .m5_axis_tkeep  (m_tkeep[5*32 +: 32]),
        .m5_axis_tlast  (m_tlast[5]),
        .m5_axis_tvalid (m_tvalid[5]),
        .m5_axis_tready (1'b1),

        .s6_axis_tdata  (256'd0),
        .s6_axis_tkeep  (32'd0),
        .s6_axis_tlast  (1'b0),
        .s6_axis_tvalid (1'b0),
        .s6_axis_tready (s_tready[6]),
        .m6_axis_tdata  (m_tdata[6*256 +: 256]),
        .m6_axis_tkeep  (m_tkeep[6*32 +: 32]),
        .m6_axis_tlast  (m_tlast[6]),
        .m6_axis_tvalid (m_tvalid[6]),
        .m6_axis_tready (1'b1),

        .s7_axis_tdata  (256'd0),
        .s7_axis_tkeep  (32'd0),
        .s7_axis_tlast  (1'b0),
        .s7_axis_tvalid (1'b0),
        .s7_axis_tready (s_tready[7]),
        .m7_axis_tdata  (m_tdata[7*256 +: 256]),
        .m7_axis_tkeep  (m_tkeep[7*32 +: 32]),
        .m7_axis_tlast  (m_tlast[7]),
        .m7_axis_tvalid (m_tvalid[7]),
        .m7_axis_tready (1'b1),

        .tr_req_valid   (tr_req_valid),
        .tr_req_addr    (tr_req_addr),
        .tr_req_id      (tr_req_id),
        .tr_req_ready   (1'b1),
        .tr_rsp_valid   (1'b0),
        .tr_rsp_id      (9'd0),
        .tr_rsp_data    (256'd0),
        .tr_rsp_ready   (tr_rsp_ready),

        .desc_valid     (1'b0),
        .desc_data      (128'd0),
        .desc_ready     (desc_ready),
        .cpl_valid      (cpl_valid),
        .cpl_data       (cpl_data),
        .cpl_ready      (1'b1),

        .apb_paddr      (12'd0),
        .apb_psel       (1'b0),
        .apb_penable    (1'b0),
        .apb_pwrite     (1'b0),
        .apb_pwdata     (32'd0),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .apb_irq        (apb_irq)
    );

    wire [19:0] handshake = {s_tready, m_tvalid, tr_req_valid, tr_rsp_ready, desc_ready, cpl_valid};

    // ======================================================================
    // Monitors
    // ======================================================================

    integer errors       = 0;
    integer scan_errors  = 0;
    integer core_samples = 0;
    integer apb_samples  = 0;
    integer cycle        = 0;

    reg        core_known  = 1'b0;
    reg        core_held   = 1'b0;
    reg        apb_known   = 1'b0;
    reg        apb_held    = 1'b0;
    reg        core_frozen = 1'b0;
    reg [19:0] frozen;
    reg [26:0] scan_unknown = 27'd0;
    integer    index;

    always @(posedge clk)
        cycle <= cycle + 1;

    task fail;
        input [8*48:1] reason;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("RESET_TB ERROR at %0.3f ns: %0s (s_tready %b m_tvalid %b tr_req_valid %b tr_rsp_ready %b desc_ready %b cpl_valid %b apb_pready %b apb_pslverr %b apb_irq %b apb_prdata %h scan_out %h)",
                         $realtime, reason, s_tready, m_tvalid, tr_req_valid, tr_rsp_ready, desc_ready, cpl_valid,
                         apb_pready, apb_pslverr, apb_irq, apb_prdata, scan_out);
        end
    endtask

    // clk outputs change on the rising edge and are sampled on the falling one
    always @(negedge clk) begin
        if (core_known) begin
            core_samples = core_samples + 1;
            if (^handshake === 1'bx)
                fail("clk control output unknown");
            if (^scan_out === 1'bx) begin
                scan_errors = scan_errors + 1;
                fail("scan_out unknown");
            end
            for (index = 0; index < 27; index = index + 1)
                if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1)
                    scan_unknown[index] = 1'b1;
        end
        if (core_held && handshake !== 20'd0)
            fail("ready or valid not 0 in core reset");
        if (core_frozen && handshake !== frozen)
            fail("clk control output moved in APB reset");
    end

    always @(negedge pclk) begin
        if (apb_known) begin
            apb_samples = apb_samples + 1;
            if (^{apb_pready, apb_pslverr, apb_irq} === 1'bx)
                fail("APB control output unknown");
            if (apb_irq !== 1'b0)
                fail("apb_irq high with an empty fault log");
        end
        if (apb_known && (apb_held || core_held) && apb_prdata !== 32'd0)
            fail("apb_prdata not 0 in reset");
        if (apb_held && apb_pready !== 1'b0)
            fail("apb_pready not 0 in APB reset");
    end

    // Exit times in rising clk edges from the release at the pin
    integer release_cycle  = 0;
    integer assert_cycle   = 0;
    integer desc_rise      = -1;
    integer rsp_rise       = -1;
    integer stream_rise    = -1;
    integer assert_latency = -1;
    reg     measuring      = 1'b0;
    reg     asserting      = 1'b0;

    always @(negedge clk) begin
        if (measuring && desc_rise < 0 && desc_ready === 1'b1)
            desc_rise = cycle - release_cycle;
        if (measuring && rsp_rise < 0 && tr_rsp_ready === 1'b1)
            rsp_rise = cycle - release_cycle;
        if (measuring && stream_rise < 0 && s_tready === 8'hff)
            stream_rise = cycle - release_cycle;
        if (asserting && assert_latency < 0 && handshake === 20'd0)
            assert_latency = cycle - assert_cycle;
    end

    // ======================================================================
    // Sequence
    // ======================================================================

    reg [8*24:1] phase;
    integer      releases = 0;
    integer      desc_exit   [0:1];
    integer      rsp_exit    [0:1];
    integer      stream_exit [0:1];

    task start_exit_count;
        begin
            release_cycle = cycle;
            desc_rise     = -1;
            rsp_rise      = -1;
            stream_rise   = -1;
            measuring     = 1'b1;
        end
    endtask

    task check_idle;
        begin
            repeat (RUN_CYCLES) @(posedge clk);
            @(negedge clk);
            measuring = 1'b0;
            if (handshake !== IDLE)
                fail("ports not idle after reset");
            $display("RESET_TB %0s: desc_ready up after %0d cycles, tr_rsp_ready %0d, every s_tready %0d",
                     phase, desc_rise, rsp_rise, stream_rise);
            desc_exit[releases]   = desc_rise;
            rsp_exit[releases]    = rsp_rise;
            stream_exit[releases] = stream_rise;
            releases              = releases + 1;
        end
    endtask

    initial begin
        // both resets from power-up
        phase = "power-up reset";
        repeat (SETTLE) @(posedge clk);
        #0.1;
        core_known = 1'b1;
        core_held  = 1'b1;
        repeat (SETTLE) @(posedge pclk);
        #0.1;
        apb_known = 1'b1;
        apb_held  = 1'b1;
        repeat (4) @(posedge pclk);
        @(posedge clk);
        #0.2;
        rst_n     = 1'b1;
        presetn   = 1'b1;
        core_held = 1'b0;
        apb_held  = 1'b0;
        start_exit_count;
        check_idle;

        // core reset alone
        phase = "core reset";
        @(posedge clk);
        #0.3;
        rst_n          = 1'b0;
        assert_cycle   = cycle;
        assert_latency = -1;
        asserting      = 1'b1;
        repeat (SETTLE) @(posedge clk);
        #0.1;
        asserting = 1'b0;
        core_held = 1'b1;
        repeat (32) @(posedge clk);
        #0.2;
        rst_n     = 1'b1;
        core_held = 1'b0;
        start_exit_count;
        check_idle;

        // APB reset alone
        phase = "APB reset";
        @(posedge pclk);
        #1.0;
        presetn     = 1'b0;
        frozen      = handshake;
        core_frozen = 1'b1;
        repeat (SETTLE) @(posedge pclk);
        #0.1;
        apb_held = 1'b1;
        repeat (4) @(posedge pclk);
        #1.0;
        presetn  = 1'b1;
        apb_held = 1'b0;
        repeat (20) @(posedge pclk);
        core_frozen = 1'b0;

        $display("RESET_TB RESULT %0s %0d errors in %0d clk and %0d pclk samples, %0d on scan_out (unknown bits %h); after power-up and core reset desc_ready rises at %0d/%0d cycles, tr_rsp_ready %0d/%0d, every s_tready %0d/%0d; core reset reaches the ports in %0d cycles",
                 (errors == 0) ? "PASS" : "FAIL", errors, core_samples, apb_samples, scan_errors, scan_unknown,
                 desc_exit[0], desc_exit[1],
                 rsp_exit[0], rsp_exit[1], stream_exit[0], stream_exit[1], assert_latency);
        $finish;
    end

    initial begin
        #20000;
        fail("watchdog");
        $display("RESET_TB RESULT FAIL watchdog after 20 us");
        $finish;
    end

endmodule

// ==========================================================================
// Partition
// ==========================================================================

module reset_partition_tb;

    localparam real CLK_HALF   = 0.46875;
    localparam      SETTLE     = 16;
    localparam      RUN_CYCLES = 200;

    // {s_axis_tready, m_axis_tvalid, desc_credit, cpl_valid, treq_valid, stat_dropped, stat_discard_done}
    localparam [6:0] IDLE = 7'b1000000;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #(CLK_HALF) clk = !clk;

    // ======================================================================
    // Design under test
    // ======================================================================

    wire         s_axis_tready;
    wire [255:0] m_axis_tdata;
    wire [31:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    wire         desc_credit;
    wire         cpl_valid;
    wire [47:0]  cpl_data;
    wire         treq_valid;
    wire [36:0]  treq_line;
    wire [5:0]   treq_entry;
    wire         stat_dropped;
    wire         stat_discard_done;
    wire [23:0]  scan_out;

    stream_checker dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (24'd0),
        .scan_out          (scan_out),
        .port_id           (3'd0),
        .s_axis_tdata      (256'd0),
        .s_axis_tkeep      (32'd0),
        .s_axis_tlast      (1'b0),
        .s_axis_tvalid     (1'b0),
        .s_axis_tready     (s_axis_tready),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tkeep      (m_axis_tkeep),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tready     (1'b1),
        .desc_valid        (1'b0),
        .desc_addr         (48'd0),
        .desc_tag          (4'd0),
        .desc_len          (24'd0),
        .desc_ctx          (4'd0),
        .desc_id           (16'd0),
        .desc_credit       (desc_credit),
        .cpl_valid         (cpl_valid),
        .cpl_data          (cpl_data),
        .cpl_credit        (1'b0),
        .treq_valid        (treq_valid),
        .treq_line         (treq_line),
        .treq_entry        (treq_entry),
        .treq_credit       (1'b0),
        .trsp_valid        (1'b0),
        .trsp_entry        (6'd0),
        .trsp_data         (256'd0),
        .cfg_valid         (1'b0),
        .cfg_port          (3'd0),
        .cfg_addr          (2'd0),
        .cfg_data          (16'd0),
        .stat_dropped      (stat_dropped),
        .stat_discard_done (stat_discard_done)
    );

    wire [6:0] controls = {s_axis_tready, m_axis_tvalid, desc_credit, cpl_valid, treq_valid, stat_dropped,
                           stat_discard_done};

    // ======================================================================
    // Monitors
    // ======================================================================

    integer errors      = 0;
    integer scan_errors = 0;
    integer samples     = 0;
    integer cycle       = 0;

    reg        known        = 1'b0;
    reg        held         = 1'b0;
    reg [23:0] scan_unknown = 24'd0;
    integer    index;

    always @(posedge clk)
        cycle <= cycle + 1;

    task fail;
        input [8*48:1] reason;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("RESET_TB ERROR at %0.3f ns: %0s (s_axis_tready %b m_axis_tvalid %b desc_credit %b cpl_valid %b treq_valid %b stat_dropped %b stat_discard_done %b scan_out %h)",
                         $realtime, reason, s_axis_tready, m_axis_tvalid, desc_credit, cpl_valid, treq_valid,
                         stat_dropped, stat_discard_done, scan_out);
        end
    endtask

    always @(negedge clk) begin
        if (known) begin
            samples = samples + 1;
            if (^controls === 1'bx)
                fail("control output unknown");
            if (^scan_out === 1'bx) begin
                scan_errors = scan_errors + 1;
                fail("scan_out unknown");
            end
            for (index = 0; index < 24; index = index + 1)
                if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1)
                    scan_unknown[index] = 1'b1;
        end
        if (held && controls !== 7'd0)
            fail("ready, valid or pulse not 0 in reset");
    end

    integer release_cycle = 0;
    integer stream_rise   = -1;
    reg     measuring     = 1'b0;

    always @(negedge clk) begin
        if (measuring && stream_rise < 0 && s_axis_tready === 1'b1)
            stream_rise = cycle - release_cycle;
    end

    // ======================================================================
    // Sequence
    // ======================================================================

    integer      releases = 0;
    integer      stream_exit [0:1];

    // rst_n comes from a top-level flop, so it moves just after a rising edge.
    task reset_cycle;
        begin
            @(posedge clk);
            #0.05;
            rst_n = 1'b0;
            repeat (SETTLE) @(posedge clk);
            #0.1;
            known = 1'b1;
            held  = 1'b1;
            repeat (16) @(posedge clk);
            #0.05;
            rst_n         = 1'b1;
            held          = 1'b0;
            release_cycle = cycle;
            stream_rise   = -1;
            measuring     = 1'b1;
            repeat (RUN_CYCLES) @(posedge clk);
            @(negedge clk);
            measuring = 1'b0;
            if (controls !== IDLE)
                fail("ports not idle after reset");
            stream_exit[releases] = stream_rise;
            releases              = releases + 1;
        end
    endtask

    initial begin
        reset_cycle;
        reset_cycle;
        $display("RESET_TB RESULT %0s %0d errors in %0d clk samples, %0d on scan_out (unknown bits %h); s_axis_tready rises at %0d/%0d cycles after the two releases",
                 (errors == 0) ? "PASS" : "FAIL", errors, samples, scan_errors, scan_unknown, stream_exit[0],
                 stream_exit[1]);
        $finish;
    end

    initial begin
        #5000;
        fail("watchdog");
        $display("RESET_TB RESULT FAIL watchdog after 5 us");
        $finish;
    end

endmodule
