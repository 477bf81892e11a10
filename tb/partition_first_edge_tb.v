// ==========================================================================
// partition_first_edge_tb.v
// Partition channel transfers at the first edge after reset
// ==========================================================================

`timescale 1ns / 1fs

module partition_first_edge_tb;

    localparam real       CLK_HALF   = 0.46875;
    localparam [2:0]      PORT       = 3'd5;
    localparam            RESET_HOLD = 16;
    localparam            TIMEOUT    = 400;

    // first descriptor, which leaves its fields in the input registers
    localparam [47:0]     OLD_ADDR   = 48'h0000_abcd_e000;
    localparam [23:0]     OLD_LEN    = 24'd64;
    localparam [3:0]      OLD_TAG    = 4'h3;
    localparam [3:0]      OLD_CTX    = 4'h2;
    localparam [15:0]     OLD_ID     = 16'ha11a;

    // descriptor presented after the second reset
    localparam [47:0]     NEW_ADDR   = 48'h0012_3456_7800;
    localparam [23:0]     NEW_LEN    = 24'd32;
    localparam [3:0]      NEW_TAG    = 4'h9;
    localparam [3:0]      NEW_CTX    = 4'h1;
    localparam [15:0]     NEW_ID     = 16'hb00b;

    localparam [2:0]      STATUS_OK  = 3'd0;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #(CLK_HALF) clk = !clk;

    // ======================================================================
    // Design under test
    // ======================================================================

    reg  [255:0] s_axis_tdata  = 256'd0;
    reg  [31:0]  s_axis_tkeep  = 32'd0;
    reg          s_axis_tlast  = 1'b0;
    reg          s_axis_tvalid = 1'b0;
    wire         s_axis_tready;

    wire [255:0] m_axis_tdata;
    wire [31:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;

    reg          desc_valid = 1'b0;
    reg  [47:0]  desc_addr  = 48'd0;
    reg  [3:0]   desc_tag   = 4'd0;
    reg  [23:0]  desc_len   = 24'd0;
    reg  [3:0]   desc_ctx   = 4'd0;
    reg  [15:0]  desc_id    = 16'd0;
    wire         desc_credit;

    wire         cpl_valid;
    wire [47:0]  cpl_data;
    reg          cpl_credit = 1'b0;

    wire         treq_valid;
    wire [36:0]  treq_line;
    wire [5:0]   treq_entry;
    reg          treq_credit = 1'b0;

    reg          trsp_valid = 1'b0;
    reg  [5:0]   trsp_entry = 6'd0;
    reg  [255:0] trsp_data  = 256'd0;

    reg          cfg_valid = 1'b0;
    reg  [2:0]   cfg_port  = 3'd0;
    reg  [1:0]   cfg_addr  = 2'd0;
    reg  [15:0]  cfg_data  = 16'd0;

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
        .port_id           (PORT),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tkeep      (s_axis_tkeep),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tkeep      (m_axis_tkeep),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tready     (1'b1),
        .desc_valid        (desc_valid),
        .desc_addr         (desc_addr),
        .desc_tag          (desc_tag),
        .desc_len          (desc_len),
        .desc_ctx          (desc_ctx),
        .desc_id           (desc_id),
        .desc_credit       (desc_credit),
        .cpl_valid         (cpl_valid),
        .cpl_data          (cpl_data),
        .cpl_credit        (cpl_credit),
        .treq_valid        (treq_valid),
        .treq_line         (treq_line),
        .treq_entry        (treq_entry),
        .treq_credit       (treq_credit),
        .trsp_valid        (trsp_valid),
        .trsp_entry        (trsp_entry),
        .trsp_data         (trsp_data),
        .cfg_valid         (cfg_valid),
        .cfg_port          (cfg_port),
        .cfg_addr          (cfg_addr),
        .cfg_data          (cfg_data),
        .stat_dropped      (stat_dropped),
        .stat_discard_done (stat_discard_done)
    );

    // ======================================================================
    // Checks
    // ======================================================================

    integer errors = 0;
    integer cycle  = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task fail;
        input [8*64:1] reason;
        begin
            errors = errors + 1;
            $display("BENCH ERROR cycle %0d: %0s", cycle, reason);
        end
    endtask

    // Inputs move just after a rising edge, as from the top's flops.
    task step;
        begin
            @(posedge clk);
            #0.05;
        end
    endtask

    // ======================================================================
    // Tag-read responder
    // ======================================================================

    // Every request is answered with two beats of one tag, a free cycle
    // after each beat, then its credit.
    reg [3:0]   response_tag     = 4'd0;
    reg         requests_allowed = 1'b1;
    reg [36:0]  expected_line    = 37'd0;
    reg         line_checked     = 1'b1;
    reg [5:0]   pending_entry [0:15];
    integer     pending_in       = 0;
    integer     pending_out      = 0;
    integer     requests         = 0;
    integer     beat;

    always @(negedge clk) begin
        if (rst_n && treq_valid === 1'b1) begin
            requests = requests + 1;
            $display("BENCH NOTE cycle %0d: tag request, line %h entry %0d", cycle, treq_line, treq_entry);
            if (!requests_allowed)
                fail("tag request while checking is disabled");
            if (!line_checked) begin
                line_checked = 1'b1;
                if (treq_line !== expected_line) begin
                    fail("first tag request after reset has the wrong line");
                    $display("BENCH ERROR   line %h, expected %h", treq_line, expected_line);
                end
            end
            pending_entry[pending_in % 16] = treq_entry;
            pending_in                     = pending_in + 1;
        end
    end

    initial begin
        forever begin
            @(negedge clk);
            if (pending_out != pending_in) begin
                repeat (3) step;
                for (beat = 0; beat < 2; beat = beat + 1) begin
                    trsp_valid = 1'b1;
                    trsp_entry = pending_entry[pending_out % 16];
                    trsp_data  = {64{response_tag}};
                    step;
                    trsp_valid = 1'b0;
                    step;
                end
                treq_credit = 1'b1;
                step;
                treq_credit = 1'b0;
                pending_out = pending_out + 1;
            end
        end
    end

    // ======================================================================
    // Completion and output monitors
    // ======================================================================

    reg  [47:0] expected_completion = 48'd0;
    reg  [255:0] expected_tdata     = 256'd0;
    integer     completions         = 0;
    integer     output_beats        = 0;

    always @(negedge clk) begin
        if (rst_n && cpl_valid === 1'b1) begin
            completions = completions + 1;
            $display("BENCH NOTE cycle %0d: completion %h", cycle, cpl_data);
            if (cpl_data !== expected_completion) begin
                fail("completion differs");
                $display("BENCH ERROR   id %h status %0d offset %0d tag %h, expected id %h status %0d",
                         cpl_data[15:0], cpl_data[21:19], cpl_data[41:22], cpl_data[45:42],
                         expected_completion[15:0], expected_completion[21:19]);
            end
        end
        if (rst_n && m_axis_tvalid === 1'b1) begin
            output_beats = output_beats + 1;
            if (m_axis_tdata !== expected_tdata)
                fail("output beat data differs");
        end
    end

    // one credit back for every completion
    always @(posedge clk) begin
        #0.05;
        cpl_credit = rst_n && (cpl_valid === 1'b1);
    end

    // ======================================================================
    // Stimulus
    // ======================================================================

    task reset_partition;
        begin
            step;
            rst_n = 1'b0;
            repeat (RESET_HOLD) step;
            rst_n = 1'b1;
        end
    endtask

    task drive_descriptor;
        input [47:0] addr;
        input [23:0] len;
        input [3:0]  tag;
        input [3:0]  ctx;
        input [15:0] id;
        begin
            desc_valid = 1'b1;
            desc_addr  = addr;
            desc_len   = len;
            desc_tag   = tag;
            desc_ctx   = ctx;
            desc_id    = id;
            step;
            desc_valid = 1'b0;
        end
    endtask

    task drive_config;
        input [1:0]  addr;
        input [15:0] data;
        begin
            cfg_valid = 1'b1;
            cfg_port  = PORT;
            cfg_addr  = addr;
            cfg_data  = data;
            step;
            cfg_valid = 1'b0;
        end
    endtask

    task send_beat;
        input [255:0] data;
        input         last;
        begin
            s_axis_tvalid = 1'b1;
            s_axis_tdata  = data;
            s_axis_tkeep  = 32'hffff_ffff;
            s_axis_tlast  = last;
            @(negedge clk);
            while (s_axis_tready !== 1'b1)
                @(negedge clk);
            step;
            s_axis_tvalid = 1'b0;
            s_axis_tlast  = 1'b0;
        end
    endtask

    task wait_completions;
        input integer count;
        integer waited;
        begin
            waited = 0;
            while (completions < count && waited < TIMEOUT) begin
                step;
                waited = waited + 1;
            end
            if (completions < count)
                fail("completion missing");
        end
    endtask

    function [47:0] completion_word;
        input [15:0] id;
        input [2:0]  status;
        completion_word = {2'b00, 4'd0, 20'd0, status, PORT, id};
    endfunction

    // ======================================================================
    // Sequence
    // ======================================================================

    // The partition registers rst_n once, so its reset ends at the edge
    // after the pin rises, and the first edge that can take a transfer is
    // the one after that.
    reg [8*16:1] test_name;
    integer      late;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "desc_first";
        late = (test_name == "desc_second" || test_name == "cfg_second");

        // first traffic
        reset_partition;
        repeat (8) step;
        drive_config(2'd1, 16'h0000);
        repeat (4) step;
        response_tag        = OLD_TAG;
        expected_line       = OLD_ADDR[47:11];
        line_checked        = 1'b0;
        expected_completion = completion_word(OLD_ID, STATUS_OK);
        expected_tdata      = {8{32'h0100_0001}};
        drive_descriptor(OLD_ADDR, OLD_LEN, OLD_TAG, OLD_CTX, OLD_ID);
        send_beat({8{32'h0100_0001}}, 1'b0);
        send_beat({8{32'h0100_0001}}, 1'b1);
        wait_completions(1);
        repeat (20) step;
        if (errors != 0)
            fail("first traffic failed, so the runs after the reset are not meaningful");

        // reset ends at the next edge
        response_tag        = NEW_TAG;
        expected_line       = NEW_ADDR[47:11];
        expected_completion = completion_word(NEW_ID, STATUS_OK);
        expected_tdata      = {8{32'h0200_0002}};
        completions         = 0;
        reset_partition;
        step;
        if (late)
            step;

        if (test_name == "desc_first" || test_name == "desc_second") begin
            $display("BENCH NOTE cycle %0d: descriptor %h at the %0s edge after reset", cycle, NEW_ID,
                     late ? "second" : "first");
            line_checked = 1'b0;
            drive_descriptor(NEW_ADDR, NEW_LEN, NEW_TAG, NEW_CTX, NEW_ID);
        end else if (test_name == "cfg_first" || test_name == "cfg_second") begin
            $display("BENCH NOTE cycle %0d: check disable at the %0s edge after reset", cycle,
                     late ? "second" : "first");
            requests_allowed = 1'b0;
            drive_config(2'd0, 16'h0000);
            repeat (6) step;
            drive_descriptor(NEW_ADDR, NEW_LEN, NEW_TAG, NEW_CTX, NEW_ID);
        end else begin
            fail("unknown test");
        end

        send_beat({8{32'h0200_0002}}, 1'b1);
        wait_completions(1);
        repeat (40) step;
        if (completions != 1)
            fail("completion count after reset is not one");

        $display("BENCH NOTE %0d tag requests, %0d output beats, %0d errors", requests, output_beats, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin : watchdog
        #3000;
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
