// ==========================================================================
// register_file.v
// APB3 slave, control registers and configuration bus
// ==========================================================================

module register_file (
    input  wire            pclk,
    input  wire            apb_rst_n,
    input  wire [11:0]     apb_paddr,
    input  wire            apb_psel,
    input  wire            apb_penable,
    input  wire            apb_pwrite,
    input  wire [31:0]     apb_pwdata,
    output reg  [31:0]     apb_prdata,
    output reg             apb_pready,
    output reg             apb_pslverr,
    output wire            apb_irq,

    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire            test_mode,
    input  wire            quiet,
    input  wire            rsp_drop,
    input  wire [7:0]      part_stat_dropped,
    input  wire [7:0]      part_stat_discard_done,
    output wire [7:0]      part_cfg_valid,
    output wire [8*3-1:0]  part_cfg_port,
    output wire [8*2-1:0]  part_cfg_addr,
    output wire [8*16-1:0] part_cfg_data,

    input  wire [4:0]      fault_count,
    input  wire            fault_overflow,
    input  wire [47:0]     fault_record,
    input  wire            fault_pending,
    output reg             fault_pop
);

    localparam [31:0] ID_VALUE = 32'h5447_4301;

    wire test_enable = scan_en || test_mode;

    // word addresses (byte address / 4)
    localparam [9:0] WORD_ID          = 10'h000;
    localparam [9:0] WORD_CHECK_EN    = 10'h001;
    localparam [9:0] WORD_DISCARD     = 10'h002;
    localparam [9:0] WORD_STATUS      = 10'h003;
    localparam [9:0] WORD_DROPPED_RSP = 10'h004;
    localparam [9:0] WORD_TAG_MASK    = 10'h008;
    localparam [9:0] WORD_FAULT_COUNT = 10'h010;
    localparam [9:0] WORD_FAULT_DATA0 = 10'h011;
    localparam [9:0] WORD_FAULT_DATA1 = 10'h012;
    localparam [9:0] WORD_FAULT_POP   = 10'h013;

    localparam [1:0] APB_IDLE = 2'd0;
    localparam [1:0] APB_WAIT = 2'd1;
    localparam [1:0] APB_DONE = 2'd2;

    localparam [1:0] CFG_ENABLE  = 2'd0;
    localparam [1:0] CFG_MASK    = 2'd1;
    localparam [1:0] CFG_DISCARD = 2'd2;

    // ======================================================================
    // pclk domain
    // ======================================================================

    reg        request;
    reg [1:0]  apb_state;
    reg [9:0]  access_word;
    reg        access_write;
    reg [15:0] access_wdata;

    reg        ack;
    reg        core_running;
    reg [31:0] read_data;
    reg        read_error;
    wire       ack_seen;
    wire       core_up;

    wire unused_apb_bits = ^{apb_paddr[1:0], apb_pwdata[31:16], apb_penable};

    // An access is taken up on psel alone. After an APB reset the setup
    // phase may have been missed, and the master then waits in the access
    // phase.
    wire access_start = apb_psel && (apb_state == APB_IDLE);

    // These two synchronizers are never reset. They must show the core's
    // real state as soon as an APB reset ends, because a stale acknowledge
    // read as low would let a new request complete with old data.
    sync_bit u_ack_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (ack),
        .q     (ack_seen)
    );

    sync_bit u_core_up_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (core_running),
        .q     (core_up)
    );

    sync_bit u_irq_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (fault_pending),
        .q     (apb_irq)
    );

    // Four-phase handshake. A new request is raised only after the
    // previous acknowledge has fallen, which also covers a stale acknowledge
    // left over from before an APB reset. While the core is in reset an
    // access completes at once with an error, and a waiting one is dropped.
    always @(posedge pclk) begin
        if (!apb_rst_n) begin
            apb_state   <= APB_IDLE;
            request     <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            case (apb_state)
                APB_IDLE: begin
                    if (access_start) begin
                        if (!core_up) begin
                            apb_pready  <= 1'b1;
                            apb_pslverr <= 1'b1;
                            apb_prdata  <= 32'd0;
                            apb_state   <= APB_DONE;
                        end else begin
                            apb_state <= APB_WAIT;
                        end
                    end
                end
                APB_WAIT: begin
                    if (!core_up) begin
                        request     <= 1'b0;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata  <= 32'd0;
                        apb_state   <= APB_DONE;
                    end else if (request && ack_seen) begin
                        request     <= 1'b0;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= read_error;
                        apb_prdata  <= read_data;
                        apb_state   <= APB_DONE;
                    end else if (!request && !ack_seen) begin
                        request <= 1'b1;
                    end
                end
                default: begin
                    apb_pready  <= 1'b0;
                    apb_pslverr <= 1'b0;
                    apb_state   <= APB_IDLE;
                end
            endcase
        end
    end

    // held for the clk domain while request is high
    always @(posedge pclk) begin
        if (access_start) begin
            access_word  <= apb_paddr[11:2];
            access_write <= apb_pwrite;
            access_wdata <= apb_pwdata[15:0];
        end
    end

    // ======================================================================
    // clk domain
    // ======================================================================

    wire request_seen;

    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    // After a core reset a request is served only once it has been seen
    // low, so that an access dropped by the APB side is never performed.
    reg armed;

    wire start = request_seen && !ack && armed;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack          <= 1'b0;
            armed        <= 1'b0;
            core_running <= 1'b0;
        end else begin
            core_running <= 1'b1;
            if (!request_seen)
                armed <= 1'b1;
            if (start)
                ack <= 1'b1;
            else if (!request_seen)
                ack <= 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Address decode
    // ----------------------------------------------------------------------

    wire hit_id          = (access_word == WORD_ID);
    wire hit_check_en    = (access_word == WORD_CHECK_EN);
    wire hit_discard     = (access_word == WORD_DISCARD);
    wire hit_status      = (access_word == WORD_STATUS);
    wire hit_dropped     = (access_word == WORD_DROPPED_RSP);
    wire hit_tag_mask    = (access_word[9:3] == WORD_TAG_MASK[9:3]);
    wire hit_fault_count = (access_word == WORD_FAULT_COUNT);
    wire hit_fault_data0 = (access_word == WORD_FAULT_DATA0);
    wire hit_fault_data1 = (access_word == WORD_FAULT_DATA1);
    wire hit_fault_pop   = (access_word == WORD_FAULT_POP);
    wire mapped          = hit_id || hit_check_en || hit_discard || hit_status || hit_dropped || hit_tag_mask ||
                           hit_fault_count || hit_fault_data0 || hit_fault_data1 || hit_fault_pop;

    wire       write_strobe = start && access_write;
    wire [2:0] mask_port    = access_word[2:0];
    wire [7:0] mask_write   = (write_strobe && hit_tag_mask) ? (8'd1 << mask_port) : 8'd0;

    // ----------------------------------------------------------------------
    // Status transport from the centre of the row
    // ----------------------------------------------------------------------

    reg [3:0] quiet_pipe;
    reg [3:0] drop_pipe;

    always @(posedge clk) begin
        if (!rst_n) begin
            quiet_pipe <= 4'hF;
            drop_pipe  <= 4'h0;
        end else begin
            quiet_pipe <= {quiet_pipe[2:0], quiet};
            drop_pipe  <= {drop_pipe[2:0], rsp_drop};
        end
    end

    // ----------------------------------------------------------------------
    // Partition stage registers
    // ----------------------------------------------------------------------

    // Stage k sits above partition k. The configuration bus moves east and
    // the partitions' status pulses move west, bit k joining at stage k.
    wire [7:0]     cfg_chain_valid;
    wire [8*21-1:0] cfg_chain_command;
    wire [8*8-1:0] dropped_chain;
    wire [8*8-1:0] done_chain;
    reg            issue_valid;
    reg [20:0]     issue_command;

    assign cfg_chain_valid[0]        = issue_valid;
    assign cfg_chain_command[20:0]   = issue_command;

    genvar port;

    generate
        for (port = 0; port < 8; port = port + 1) begin : stage
            reg        cfg_valid_q;
            reg [20:0] cfg_command_q;
            reg [7:0]  dropped_q;
            reg [7:0]  done_q;
            wire [7:0] dropped_in;
            wire [7:0] done_in;
            wire       command_clk;

            clock_gate u_command_gate (
                .clk         (clk),
                .enable      (cfg_chain_valid[port]),
                .test_enable (test_enable),
                .gated_clk   (command_clk)
            );

            always @(posedge clk) begin
                if (!rst_n)
                    cfg_valid_q <= 1'b0;
                else
                    cfg_valid_q <= cfg_chain_valid[port];
            end

            always @(posedge command_clk) begin
                cfg_command_q <= cfg_chain_command[port*21 +: 21];
            end

            assign part_cfg_valid[port]        = cfg_valid_q;
            assign part_cfg_port[port*3 +: 3]   = cfg_command_q[20:18];
            assign part_cfg_addr[port*2 +: 2]   = cfg_command_q[17:16];
            assign part_cfg_data[port*16 +: 16] = cfg_command_q[15:0];

            if (port != 7) begin : forward
                assign cfg_chain_valid[port+1]           = cfg_valid_q;
                assign cfg_chain_command[(port+1)*21 +: 21] = cfg_command_q;
                assign dropped_in = dropped_chain[(port+1)*8 +: 8];
                assign done_in    = done_chain[(port+1)*8 +: 8];
            end else begin : row_end
                assign dropped_in = 8'd0;
                assign done_in    = 8'd0;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    dropped_q <= 8'd0;
                    done_q    <= 8'd0;
                end else begin
                    dropped_q <= dropped_in | ({7'd0, part_stat_dropped[port]} << port);
                    done_q    <= done_in | ({7'd0, part_stat_discard_done[port]} << port);
                end
            end

            assign dropped_chain[port*8 +: 8] = dropped_q;
            assign done_chain[port*8 +: 8]    = done_q;
        end
    endgenerate

    wire [7:0] dropped_west = dropped_chain[7:0];
    wire [7:0] done_west    = done_chain[7:0];

    // ----------------------------------------------------------------------
    // DROPPED_RSP
    // ----------------------------------------------------------------------

    // The count wraps inside and saturation is kept in its own flag, which
    // takes the compare out of the adder's cycle.
    reg  [3:0]  drop_sum;
    reg  [15:0] dropped_count;
    reg         dropped_saturated;
    wire [16:0] dropped_total = {1'b0, dropped_count} + {13'd0, drop_sum};
    integer     bit_index;
    reg  [3:0]  drop_events;

    always @(*) begin
        drop_events = {3'd0, drop_pipe[3]};
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            drop_events = drop_events + {3'd0, dropped_west[bit_index]};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            drop_sum          <= 4'd0;
            dropped_count     <= 16'd0;
            dropped_saturated <= 1'b0;
        end else begin
            drop_sum <= drop_events;
            if (write_strobe && hit_dropped) begin
                dropped_count     <= {12'd0, drop_sum};
                dropped_saturated <= 1'b0;
            end else begin
                dropped_count     <= dropped_total[15:0];
                dropped_saturated <= dropped_saturated || dropped_total[16];
            end
        end
    end

    // ----------------------------------------------------------------------
    // CHECK_EN, TAG_MASK_k, DISCARD
    // ----------------------------------------------------------------------

    reg  [7:0]      check_enable;
    reg  [8*16-1:0] tag_mask;
    reg  [7:0]      enable_pending;
    reg  [7:0]      mask_pending;
    reg  [7:0]      discard_pending;
    reg  [7:0]      discard_busy;
    reg  [7:0]      discard_again;
    wire [7:0]      enable_issued;
    wire [7:0]      mask_issued;
    wire [7:0]      discard_issued;

    wire [7:0] discard_write      = (write_strobe && hit_discard) ? access_wdata[7:0] : 8'd0;
    wire [7:0] busy_after_done    = discard_busy & ~(done_west & ~discard_again);
    wire [7:0] discard_reissue    = done_west & discard_again;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_enable    <= 8'hFF;
            enable_pending  <= 8'd0;
            mask_pending    <= 8'd0;
            discard_pending <= 8'd0;
            discard_busy    <= 8'd0;
            discard_again   <= 8'd0;
        end else begin
            if (write_strobe && hit_check_en)
                check_enable <= access_wdata[7:0];

            if (write_strobe && hit_check_en)
                enable_pending <= 8'hFF;
            else
                enable_pending <= enable_pending & ~enable_issued;

            mask_pending    <= (mask_pending & ~mask_issued) | mask_write;
            discard_pending <= (discard_pending & ~discard_issued) | discard_reissue |
                               (discard_write & ~busy_after_done);
            discard_busy    <= busy_after_done | discard_write;
            discard_again   <= (discard_again & ~done_west) | (discard_write & busy_after_done);
        end
    end

    genvar mask_index;

    generate
        for (mask_index = 0; mask_index < 8; mask_index = mask_index + 1) begin : mask_register
            always @(posedge clk) begin
                if (!rst_n)
                    tag_mask[mask_index*16 +: 16] <= 16'd0;
                else if (mask_write[mask_index])
                    tag_mask[mask_index*16 +: 16] <= access_wdata[15:0];
            end
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Configuration command sequencer
    // ----------------------------------------------------------------------

    // One command per cycle: enables first, then masks, then discards, each
    // in port order. The value is read a cycle after the pick, when the
    // command leaves. A write in between sets the pending bit again, so the
    // last value written always reaches the partition.
    reg [7:0] pick;
    reg [2:0] pick_port;
    reg [1:0] pick_kind;
    reg       pick_any;
    reg [7:0] pick_source;
    integer   scan_index;

    always @(*) begin
        if (enable_pending != 8'd0) begin
            pick_source = enable_pending;
            pick_kind   = CFG_ENABLE;
        end else if (mask_pending != 8'd0) begin
            pick_source = mask_pending;
            pick_kind   = CFG_MASK;
        end else begin
            pick_source = discard_pending;
            pick_kind   = CFG_DISCARD;
        end

        pick      = 8'd0;
        pick_port = 3'd0;
        pick_any  = 1'b0;
        for (scan_index = 7; scan_index >= 0; scan_index = scan_index - 1) begin
            if (pick_source[scan_index]) begin
                pick      = 8'd1 << scan_index;
                pick_port = scan_index[2:0];
                pick_any  = 1'b1;
            end
        end
    end

    assign enable_issued  = (pick_kind == CFG_ENABLE)  ? pick : 8'd0;
    assign mask_issued    = (pick_kind == CFG_MASK)    ? pick : 8'd0;
    assign discard_issued = (pick_kind == CFG_DISCARD) ? pick : 8'd0;

    reg       picked_valid;
    reg [2:0] picked_port;
    reg [1:0] picked_kind;

    wire [15:0] picked_data = (picked_kind == CFG_ENABLE) ? {15'd0, check_enable[picked_port]} :
                              (picked_kind == CFG_MASK)   ? tag_mask[picked_port*16 +: 16] :
                                                            16'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            picked_valid <= 1'b0;
            issue_valid  <= 1'b0;
        end else begin
            picked_valid <= pick_any;
            issue_valid  <= picked_valid;
        end
    end

    always @(posedge clk) begin
        if (pick_any) begin
            picked_port <= pick_port;
            picked_kind <= pick_kind;
        end
        if (picked_valid)
            issue_command <= {picked_port, picked_kind, picked_data};
    end

    // ----------------------------------------------------------------------
    // Read data and side effects
    // ----------------------------------------------------------------------

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (hit_id)
            read_value = ID_VALUE;
        if (hit_check_en)
            read_value = {24'd0, check_enable};
        if (hit_discard)
            read_value = {24'd0, discard_busy};
        if (hit_status)
            read_value = {31'd0, quiet_pipe[3]};
        if (hit_dropped)
            read_value = {16'd0, dropped_saturated ? 16'hFFFF : dropped_count};
        if (hit_tag_mask)
            read_value = {16'd0, tag_mask[mask_port*16 +: 16]};
        if (hit_fault_count)
            read_value = {23'd0, fault_overflow, 3'd0, fault_count};
        if (hit_fault_data0)
            read_value = fault_record[31:0];
        if (hit_fault_data1)
            read_value = {16'd0, fault_record[47:32]};
    end

    // Read data and error take no core reset, because the pclk side can
    // still complete an access with them for up to two pclk cycles after the
    // reset has cleared the acknowledge.
    always @(posedge clk) begin
        if (start) begin
            read_data  <= (mapped && !access_write) ? read_value : 32'd0;
            read_error <= !mapped;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            fault_pop <= 1'b0;
        else
            fault_pop <= write_strobe && hit_fault_pop;
    end

endmodule
