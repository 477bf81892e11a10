// ==========================================================================
// stream_checker.v
// Checker partition for one stream port
// ==========================================================================

module stream_checker #(
    parameter NUM_CONTEXTS = 4
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [23:0]   scan_out,
    input  wire [2:0]    port_id,

    input  wire [255:0]  s_axis_tdata,
    input  wire [31:0]   s_axis_tkeep,
    input  wire          s_axis_tlast,
    input  wire          s_axis_tvalid,
    output wire          s_axis_tready,

    output wire [255:0]  m_axis_tdata,
    output wire [31:0]   m_axis_tkeep,
    output wire          m_axis_tlast,
    output wire          m_axis_tvalid,
    input  wire          m_axis_tready,

    input  wire          desc_valid,
    input  wire [47:0]   desc_addr,
    input  wire [3:0]    desc_tag,
    input  wire [23:0]   desc_len,
    input  wire [3:0]    desc_ctx,
    input  wire [15:0]   desc_id,
    output reg           desc_credit,

    output reg           cpl_valid,
    output reg  [47:0]   cpl_data,
    input  wire          cpl_credit,

    output reg           treq_valid,
    output reg  [36:0]   treq_line,
    output reg  [5:0]    treq_entry,
    input  wire          treq_credit,

    input  wire          trsp_valid,
    input  wire [5:0]    trsp_entry,
    input  wire [255:0]  trsp_data,

    input  wire          cfg_valid,
    input  wire [2:0]    cfg_port,
    input  wire [1:0]    cfg_addr,
    input  wire [15:0]   cfg_data,

    output reg           stat_dropped,
    output reg           stat_discard_done
);

    localparam ENTRIES = 64;
    localparam RING    = ENTRIES / NUM_CONTEXTS;

    // Scan chains are stitched by the flow.
    assign scan_out = 24'd0;

    // ======================================================================
    // Reset
    // ======================================================================

    reg          reset_q;

    always @(posedge clk)
        reset_q <= rst_n;

    wire         reset_n = reset_q;

    // ======================================================================
    // Boundary registers, inputs
    // ======================================================================

    reg          desc_valid_q;
    reg  [47:0]  desc_addr_q;
    reg  [3:0]   desc_tag_q;
    reg  [23:0]  desc_len_q;
    reg  [3:0]   desc_ctx_q;
    reg  [15:0]  desc_id_q;

    reg          cfg_valid_q;
    reg  [2:0]   cfg_port_q;
    reg  [1:0]   cfg_addr_q;
    reg  [15:0]  cfg_data_q;

    reg          trsp_valid_q;
    reg  [5:0]   trsp_entry_q;
    reg  [255:0] trsp_data_q;

    reg          cpl_credit_q;
    reg          treq_credit_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            desc_valid_q  <= 1'b0;
            cfg_valid_q   <= 1'b0;
            trsp_valid_q  <= 1'b0;
            cpl_credit_q  <= 1'b0;
            treq_credit_q <= 1'b0;
        end else begin
            desc_valid_q  <= desc_valid;
            cfg_valid_q   <= cfg_valid;
            trsp_valid_q  <= trsp_valid;
            cpl_credit_q  <= cpl_credit;
            treq_credit_q <= treq_credit;
        end
    end

    // The channel-input registers are clocked through gates that open once
    // reset ends. On the free-running tree they missed hold at every corner
    // (run P16), because the port budgets count from the gated registers'
    // clock arrival. Gating them with their valid inputs fails setup at the
    // gates' enables, so the enable is the registered reset itself: each gate
    // latches it in the low phase before an edge, so it passes the first edge
    // at which the other registers leave reset, and a transfer presented at
    // that edge is taken with its own data (make first-edge-partition; with a
    // second register after the reset, as before, the gates opened one edge
    // later). Each gate drives at most 38 registers: behind one gate for all
    // 262 response registers, spread along the north edge, the gated tree
    // took three levels and clocked them 35 ps after the mean register
    // arrival at FF (run P17b).
    localparam INPUT_GROUP = 32;

    wire        test_enable = scan_en || test_mode;
    wire [2:0]  desc_input_clk;
    wire        cfg_input_clk;
    wire [7:0]  trsp_input_clk;

    genvar gi;

    // Descriptor: three groups of 32 bits
    generate
        for (gi = 0; gi < 3; gi = gi + 1) begin : g_desc_input
            clock_gate u_desc_input_gate (
                .clk         (clk),
                .enable      (reset_n),
                .test_enable (test_enable),
                .gated_clk   (desc_input_clk[gi])
            );
        end
    endgenerate

    always @(posedge desc_input_clk[0])
        desc_addr_q[31:0]  <= desc_addr[31:0];

    always @(posedge desc_input_clk[1]) begin
        desc_addr_q[47:32] <= desc_addr[47:32];
        desc_len_q[15:0]   <= desc_len[15:0];
    end

    always @(posedge desc_input_clk[2]) begin
        desc_len_q[23:16]  <= desc_len[23:16];
        desc_tag_q         <= desc_tag;
        desc_ctx_q         <= desc_ctx;
        desc_id_q          <= desc_id;
    end

    clock_gate u_cfg_input_gate (
        .clk         (clk),
        .enable      (reset_n),
        .test_enable (test_enable),
        .gated_clk   (cfg_input_clk)
    );

    always @(posedge cfg_input_clk) begin
        cfg_port_q   <= cfg_port;
        cfg_addr_q   <= cfg_addr;
        cfg_data_q   <= cfg_data;
    end

    // Response data: eight groups of 32 bits, the entry with the first
    generate
        for (gi = 0; gi < 8; gi = gi + 1) begin : g_trsp_input
            clock_gate u_trsp_input_gate (
                .clk         (clk),
                .enable      (reset_n),
                .test_enable (test_enable),
                .gated_clk   (trsp_input_clk[gi])
            );

            always @(posedge trsp_input_clk[gi])
                trsp_data_q[gi*INPUT_GROUP +: INPUT_GROUP] <= trsp_data[gi*INPUT_GROUP +: INPUT_GROUP];
        end
    endgenerate

    always @(posedge trsp_input_clk[0])
        trsp_entry_q <= trsp_entry;

    // ======================================================================
    // Configuration
    // ======================================================================

    reg          check_enable;
    reg  [15:0]  tag_mask;
    reg          discard_valid;

    wire         cfg_write = cfg_valid_q && (cfg_port_q == port_id);

    always @(posedge clk) begin
        if (!reset_n) begin
            check_enable  <= 1'b1;
            tag_mask      <= 16'd0;
            discard_valid <= 1'b0;
        end else begin
            if (cfg_write && (cfg_addr_q == 2'd0))
                check_enable <= cfg_data_q[0];
            if (cfg_write && (cfg_addr_q == 2'd1))
                tag_mask <= cfg_data_q;
            discard_valid <= cfg_write && (cfg_addr_q == 2'd2);
        end
    end

    // ======================================================================
    // Descriptor queue
    // ======================================================================

    wire         fetch_valid;
    wire [2:0]   fetch_slot;
    wire [47:0]  fetch_addr;
    wire [23:0]  fetch_len;
    wire [3:0]   fetch_ctx;
    wire         fetch_nofetch;
    wire         fetch_done;

    wire         stream_valid;
    wire [2:0]   stream_slot;
    wire         stream_empty;
    wire [18:0]  stream_last_index;
    wire         stream_single;
    wire         stream_misaligned;
    wire         stream_checked;
    wire         stream_advance;

    wire [3:0]   compare_pointer;
    wire         compare_present;
    wire [3:0]   compare_tag;
    wire [5:0]   compare_position;
    wire [5:0]   compare_ring_base;

    wire [3:0]   reader_pointer;
    wire         reader_present;
    wire         reader_checked;
    wire [36:0]  reader_line;
    wire [5:0]   reader_position;
    wire [19:0]  reader_beats;
    wire [5:0]   reader_ring_base;

    wire [3:0]   prefetch_pointer;
    wire         prefetch_present;
    wire         prefetch_checked;
    wire [36:0]  prefetch_line;
    wire [5:0]   prefetch_position;
    wire         prefetch_two;
    wire [5:0]   prefetch_ring_base;

    wire [3:0]   complete_pointer;
    wire         complete_fetched;
    wire [15:0]  complete_id;
    wire         complete_misaligned;

    descriptor_queue #(
        .NUM_CONTEXTS (NUM_CONTEXTS),
        .RING         (RING)
    ) u_descriptor_queue (
        .clk                 (clk),
        .rst_n               (reset_n),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .desc_valid          (desc_valid_q),
        .desc_addr           (desc_addr_q),
        .desc_tag            (desc_tag_q),
        .desc_len            (desc_len_q),
        .desc_ctx            (desc_ctx_q),
        .desc_id             (desc_id_q),
        .check_enable        (check_enable),
        .tag_mask            (tag_mask),
        .fetch_valid         (fetch_valid),
        .fetch_slot          (fetch_slot),
        .fetch_addr          (fetch_addr),
        .fetch_len           (fetch_len),
        .fetch_ctx           (fetch_ctx),
        .fetch_nofetch       (fetch_nofetch),
        .fetch_done          (fetch_done),
        .stream_valid        (stream_valid),
        .stream_slot         (stream_slot),
        .stream_empty        (stream_empty),
        .stream_last_index   (stream_last_index),
        .stream_single       (stream_single),
        .stream_misaligned   (stream_misaligned),
        .stream_checked      (stream_checked),
        .stream_advance      (stream_advance),
        .compare_pointer     (compare_pointer),
        .compare_present     (compare_present),
        .compare_tag         (compare_tag),
        .compare_position    (compare_position),
        .compare_ring_base   (compare_ring_base),
        .reader_pointer      (reader_pointer),
        .reader_present      (reader_present),
        .reader_checked      (reader_checked),
        .reader_line         (reader_line),
        .reader_position     (reader_position),
        .reader_beats        (reader_beats),
        .reader_ring_base    (reader_ring_base),
        .prefetch_pointer    (prefetch_pointer),
        .prefetch_present    (prefetch_present),
        .prefetch_checked    (prefetch_checked),
        .prefetch_line       (prefetch_line),
        .prefetch_position   (prefetch_position),
        .prefetch_two        (prefetch_two),
        .prefetch_ring_base  (prefetch_ring_base),
        .complete_pointer    (complete_pointer),
        .complete_fetched    (complete_fetched),
        .complete_id         (complete_id),
        .complete_misaligned (complete_misaligned)
    );

    // ======================================================================
    // Fetch side
    // ======================================================================

    wire [7:0]   slot_first_valid;
    wire [47:0]  slot_first_entry;
    wire         slot_free_valid;
    wire [2:0]   slot_free_slot;

    wire         cancel_valid;
    wire [2:0]   cancel_slot;
    wire [13:0]  cancel_from;
    wire         cancel_ready;

    wire         request_valid;
    wire [36:0]  request_line;
    wire [5:0]   request_entry;
    wire         discard_done;

    wire         alloc_valid;
    wire [5:0]   alloc_entry;
    wire [36:0]  alloc_line;
    wire         alloc_predicted;
    wire         claim_valid;
    wire [5:0]   claim_entry;
    wire         release_valid;
    wire [5:0]   release_entry;
    wire         discard_all;
    wire [63:0]  entry_free;

    stride_predictor #(
        .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_stride_predictor (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .fetch_valid      (fetch_valid),
        .fetch_slot       (fetch_slot),
        .fetch_addr       (fetch_addr),
        .fetch_len        (fetch_len),
        .fetch_ctx        (fetch_ctx),
        .fetch_nofetch    (fetch_nofetch),
        .fetch_done       (fetch_done),
        .slot_first_valid (slot_first_valid),
        .slot_first_entry (slot_first_entry),
        .slot_clear_valid (slot_free_valid),
        .slot_clear_slot  (slot_free_slot),
        .cancel_valid     (cancel_valid),
        .cancel_slot      (cancel_slot),
        .cancel_from      (cancel_from),
        .cancel_ready     (cancel_ready),
        .treq_valid       (request_valid),
        .treq_line        (request_line),
        .treq_entry       (request_entry),
        .treq_credit      (treq_credit_q),
        .discard_valid    (discard_valid),
        .discard_done     (discard_done),
        .alloc_valid      (alloc_valid),
        .alloc_entry      (alloc_entry),
        .alloc_line       (alloc_line),
        .alloc_predicted  (alloc_predicted),
        .claim_valid      (claim_valid),
        .claim_entry      (claim_entry),
        .release_valid    (release_valid),
        .release_entry    (release_entry),
        .discard_all      (discard_all),
        .entry_free       (entry_free)
    );

    wire         check_release_valid;
    wire [5:0]   check_release_entry;
    wire         dropped;

    wire [5:0]   lookup_entry;
    wire [36:0]  lookup_line;
    wire         lookup_half;
    wire         lookup_hit;
    wire         read_valid;
    wire [5:0]   read_entry;
    wire [2:0]   read_word;
    wire         read_grant;
    wire [63:0]  read_data;

    tag_line_store u_tag_line_store (
        .clk                 (clk),
        .rst_n               (reset_n),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .alloc_valid         (alloc_valid),
        .alloc_entry         (alloc_entry),
        .alloc_line          (alloc_line),
        .alloc_predicted     (alloc_predicted),
        .claim_valid         (claim_valid),
        .claim_entry         (claim_entry),
        .release_valid       (release_valid),
        .release_entry       (release_entry),
        .discard_all         (discard_all),
        .check_release_valid (check_release_valid),
        .check_release_entry (check_release_entry),
        .entry_free          (entry_free),
        .rsp_valid           (trsp_valid_q),
        .rsp_entry           (trsp_entry_q),
        .rsp_data            (trsp_data_q),
        .stat_dropped        (dropped),
        .lookup_entry        (lookup_entry),
        .lookup_line         (lookup_line),
        .lookup_half         (lookup_half),
        .lookup_hit          (lookup_hit),
        .read_valid          (read_valid),
        .read_entry          (read_entry),
        .read_word           (read_word),
        .read_grant          (read_grant),
        .read_data           (read_data)
    );

    // ======================================================================
    // Data side
    // ======================================================================

    wire [6:0]   check_pointer;
    wire [6:0]   retire_pointer;
    wire [63:0]  check_select;
    wire [63:0]  retire_select;

    wire         write_valid;
    wire [5:0]   write_slot;
    wire [255:0] write_data;
    wire [31:0]  write_keep;
    wire         write_last;
    wire [1:0]   write_granules;

    wire [5:0]   queued_slot;
    wire         queued_last;
    wire [1:0]   queued_granules;

    wire [6:0]   classify_pointer;
    wire         classify_valid;
    wire [5:0]   classify_slot;
    wire [1:0]   classify_kind;
    wire         classify_check;
    wire         classify_check_end;
    wire         classify_last;
    wire [1:0]   classify_granules;

    wire         length_valid;
    wire [2:0]   length_slot;
    wire         length_long;

    stream_input u_stream_input (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tkeep       (s_axis_tkeep),
        .s_axis_tlast       (s_axis_tlast),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .stream_valid       (stream_valid),
        .stream_slot        (stream_slot),
        .stream_empty       (stream_empty),
        .stream_last_index  (stream_last_index),
        .stream_single      (stream_single),
        .stream_misaligned  (stream_misaligned),
        .stream_checked     (stream_checked),
        .stream_advance     (stream_advance),
        .retire_pointer     (retire_pointer),
        .write_valid        (write_valid),
        .write_slot         (write_slot),
        .write_data         (write_data),
        .write_keep         (write_keep),
        .write_last         (write_last),
        .write_granules     (write_granules),
        .queued_slot        (queued_slot),
        .queued_last        (queued_last),
        .queued_granules    (queued_granules),
        .classify_pointer   (classify_pointer),
        .classify_valid     (classify_valid),
        .classify_slot      (classify_slot),
        .classify_kind      (classify_kind),
        .classify_check     (classify_check),
        .classify_check_end (classify_check_end),
        .classify_last      (classify_last),
        .classify_granules  (classify_granules),
        .length_valid       (length_valid),
        .length_slot        (length_slot),
        .length_long        (length_long)
    );

    wire [63:0]  ahead_select;
    wire [1:0]   ahead_kind;
    wire         ahead_check;
    wire [1:0]   ahead_granules;
    wire         ahead_end;
    wire         ahead_last;
    wire         result_valid;
    wire [1:0]   result_action;

    wire [31:0]  retire_keep;
    wire         retire_last;
    wire [1:0]   retire_action;
    wire         buffer_read;
    wire [5:0]   buffer_read_slot;
    wire [255:0] buffer_read_data;

    retire_buffer u_retire_buffer (
        .clk                (clk),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .write_valid        (write_valid),
        .write_slot         (write_slot),
        .write_data         (write_data),
        .write_keep         (write_keep),
        .write_last         (write_last),
        .write_granules     (write_granules),
        .queued_slot        (queued_slot),
        .queued_last        (queued_last),
        .queued_granules    (queued_granules),
        .classify_valid     (classify_valid),
        .classify_slot      (classify_slot),
        .classify_kind      (classify_kind),
        .classify_check     (classify_check),
        .classify_check_end (classify_check_end),
        .ahead_select       (ahead_select),
        .ahead_kind         (ahead_kind),
        .ahead_check        (ahead_check),
        .ahead_granules     (ahead_granules),
        .ahead_end          (ahead_end),
        .ahead_last         (ahead_last),
        .result_valid       (result_valid),
        .result_select      (check_select),
        .result_action      (result_action),
        .retire_select      (retire_select),
        .retire_keep        (retire_keep),
        .retire_last        (retire_last),
        .retire_action      (retire_action),
        .read_enable        (buffer_read),
        .read_slot          (buffer_read_slot),
        .read_data          (buffer_read_data)
    );

    wire         fault_valid;
    wire [2:0]   fault_slot;
    wire [19:0]  fault_offset;
    wire [3:0]   fault_tag;

    granule_check #(
        .RING (RING)
    ) u_granule_check (
        .clk                 (clk),
        .rst_n               (reset_n),
        .write_pointer       (classify_pointer),
        .check_pointer       (check_pointer),
        .check_select        (check_select),
        .ahead_select        (ahead_select),
        .ahead_kind          (ahead_kind),
        .ahead_check         (ahead_check),
        .ahead_granules      (ahead_granules),
        .ahead_end           (ahead_end),
        .ahead_last          (ahead_last),
        .write_valid         (classify_valid),
        .write_slot          (classify_slot),
        .write_kind          (classify_kind),
        .write_check         (classify_check),
        .write_granules      (classify_granules),
        .write_check_end     (classify_check_end),
        .write_last          (classify_last),
        .result_valid        (result_valid),
        .result_action       (result_action),
        .compare_pointer     (compare_pointer),
        .compare_present     (compare_present),
        .compare_tag         (compare_tag),
        .compare_position    (compare_position),
        .compare_ring_base   (compare_ring_base),
        .reader_pointer      (reader_pointer),
        .reader_present      (reader_present),
        .reader_checked      (reader_checked),
        .reader_line         (reader_line),
        .reader_position     (reader_position),
        .reader_beats        (reader_beats),
        .reader_ring_base    (reader_ring_base),
        .slot_first_valid    (slot_first_valid),
        .slot_first_entry    (slot_first_entry),
        .prefetch_pointer    (prefetch_pointer),
        .prefetch_present    (prefetch_present),
        .prefetch_checked    (prefetch_checked),
        .prefetch_line       (prefetch_line),
        .prefetch_position   (prefetch_position),
        .prefetch_two        (prefetch_two),
        .prefetch_ring_base  (prefetch_ring_base),
        .lookup_entry        (lookup_entry),
        .lookup_line         (lookup_line),
        .lookup_half         (lookup_half),
        .lookup_hit          (lookup_hit),
        .read_valid          (read_valid),
        .read_entry          (read_entry),
        .read_word           (read_word),
        .read_grant          (read_grant),
        .read_data           (read_data),
        .check_release_valid (check_release_valid),
        .check_release_entry (check_release_entry),
        .cancel_valid        (cancel_valid),
        .cancel_slot         (cancel_slot),
        .cancel_from         (cancel_from),
        .cancel_ready        (cancel_ready),
        .fault_valid         (fault_valid),
        .fault_slot          (fault_slot),
        .fault_offset        (fault_offset),
        .fault_tag           (fault_tag)
    );

    wire         packet_done;

    stream_output u_stream_output (
        .clk            (clk),
        .rst_n          (reset_n),
        .check_pointer  (check_pointer),
        .retire_pointer (retire_pointer),
        .retire_select  (retire_select),
        .retire_keep    (retire_keep),
        .retire_last    (retire_last),
        .retire_action  (retire_action),
        .read_enable    (buffer_read),
        .read_slot      (buffer_read_slot),
        .read_data      (buffer_read_data),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .packet_done    (packet_done)
    );

    wire         complete_valid;
    wire [47:0]  complete_data;

    completion_builder u_completion_builder (
        .clk                 (clk),
        .rst_n               (reset_n),
        .port_id             (port_id),
        .packet_done         (packet_done),
        .length_valid        (length_valid),
        .length_slot         (length_slot),
        .length_long         (length_long),
        .fault_valid         (fault_valid),
        .fault_slot          (fault_slot),
        .fault_offset        (fault_offset),
        .fault_tag           (fault_tag),
        .cancel_valid        (cancel_valid),
        .cancel_slot         (cancel_slot),
        .complete_pointer    (complete_pointer),
        .complete_fetched    (complete_fetched),
        .complete_id         (complete_id),
        .complete_misaligned (complete_misaligned),
        .cpl_credit          (cpl_credit_q),
        .cpl_valid           (complete_valid),
        .cpl_data            (complete_data),
        .slot_free_valid     (slot_free_valid),
        .slot_free_slot      (slot_free_slot)
    );

    // ======================================================================
    // Boundary registers, outputs
    // ======================================================================

    always @(posedge clk) begin
        if (!reset_n) begin
            desc_credit       <= 1'b0;
            cpl_valid         <= 1'b0;
            treq_valid        <= 1'b0;
            stat_dropped      <= 1'b0;
            stat_discard_done <= 1'b0;
        end else begin
            desc_credit       <= slot_free_valid;
            cpl_valid         <= complete_valid;
            treq_valid        <= request_valid;
            stat_dropped      <= dropped;
            stat_discard_done <= discard_done;
        end
    end

    always @(posedge clk) begin
        cpl_data   <= complete_data;
        treq_line  <= request_line;
        treq_entry <= request_entry;
    end

endmodule
