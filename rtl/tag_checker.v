// ==========================================================================
// tag_checker.v
// Tag-granule checker top level
// ==========================================================================

module tag_checker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [26:0]  scan_in,
    output wire [26:0]  scan_out,

    input  wire [255:0] s0_axis_tdata,
    input  wire [31:0]  s0_axis_tkeep,
    input  wire         s0_axis_tlast,
    input  wire         s0_axis_tvalid,
    output wire         s0_axis_tready,
    output wire [255:0] m0_axis_tdata,
    output wire [31:0]  m0_axis_tkeep,
    output wire         m0_axis_tlast,
    output wire         m0_axis_tvalid,
    input  wire         m0_axis_tready,
    input  wire [255:0] s1_axis_tdata,
    input  wire [31:0]  s1_axis_tkeep,
    input  wire         s1_axis_tlast,
    input  wire         s1_axis_tvalid,
    output wire         s1_axis_tready,
    output wire [255:0] m1_axis_tdata,
    output wire [31:0]  m1_axis_tkeep,
    output wire         m1_axis_tlast,
    output wire         m1_axis_tvalid,
    input  wire         m1_axis_tready,
    input  wire [255:0] s2_axis_tdata,
    input  wire [31:0]  s2_axis_tkeep,
    input  wire         s2_axis_tlast,
    input  wire         s2_axis_tvalid,
    output wire         s2_axis_tready,
    output wire [255:0] m2_axis_tdata,
    output wire [31:0]  m2_axis_tkeep,
    output wire         m2_axis_tlast,
    output wire         m2_axis_tvalid,
    input  wire         m2_axis_tready,
    input  wire [255:0] s3_axis_tdata,
    input  wire [31:0]  s3_axis_tkeep,
    input  wire         s3_axis_tlast,
    input  wire         s3_axis_tvalid,
    output wire         s3_axis_tready,
    output wire [255:0] m3_axis_tdata,
    output wire [31:0]  m3_axis_tkeep,
    output wire         m3_axis_tlast,
    output wire         m3_axis_tvalid,
    input  wire         m3_axis_tready,
    input  wire [255:0] s4_axis_tdata,
    input  wire [31:0]  s4_axis_tkeep,
    input  wire         s4_axis_tlast,
    input  wire         s4_axis_tvalid,
    output wire         s4_axis_tready,
    output wire [255:0] m4_axis_tdata,
    output wire [31:0]  m4_axis_tkeep,
    output wire         m4_axis_tlast,
    output wire         m4_axis_tvalid,
    input  wire         m4_axis_tready,
    input  wire [255:0] s5_axis_tdata,
    input  wire [31:0]  s5_axis_tkeep,
    input  wire         s5_axis_tlast,
    input  wire         s5_axis_tvalid,
    output wire         s5_axis_tready,
    output wire [255:0] m5_axis_tdata,
    output wire [31:0]  m5_axis_tkeep,
    output wire         m5_axis_tlast,
    output wire         m5_axis_tvalid,
    input  wire         m5_axis_tready,
    input  wire [255:0] s6_axis_tdata,
    input  wire [31:0]  s6_axis_tkeep,
    input  wire         s6_axis_tlast,
    input  wire         s6_axis_tvalid,
    output wire         s6_axis_tready,
    output wire [255:0] m6_axis_tdata,
    output wire [31:0]  m6_axis_tkeep,
    output wire         m6_axis_tlast,
    output wire         m6_axis_tvalid,
    input  wire         m6_axis_tready,
    input  wire [255:0] s7_axis_tdata,
    input  wire [31:0]  s7_axis_tkeep,
    input  wire         s7_axis_tlast,
    input  wire         s7_axis_tvalid,
    output wire         s7_axis_tready,
    output wire [255:0] m7_axis_tdata,
    output wire [31:0]  m7_axis_tkeep,
    output wire         m7_axis_tlast,
    output wire         m7_axis_tvalid,
    input  wire         m7_axis_tready,

    output wire         tr_req_valid,
    output wire [47:0]  tr_req_addr,
    output wire [8:0]   tr_req_id,
    input  wire         tr_req_ready,
    input  wire         tr_rsp_valid,
    input  wire [8:0]   tr_rsp_id,
    input  wire [255:0] tr_rsp_data,
    output wire         tr_rsp_ready,

    input  wire         desc_valid,
    input  wire [127:0] desc_data,
    output wire         desc_ready,
    output wire         cpl_valid,
    output wire [47:0]  cpl_data,
    input  wire         cpl_ready,

    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         apb_irq
);

    // Scan chains are stitched by the flow. Until then scan_out is tied low
    // and the partitions' chains are left open.
    wire [8*24-1:0] partition_scan_out;
    wire            unused_scan = ^{scan_in, partition_scan_out};

    assign scan_out = 27'd0;

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    wire core_rst_sync_n;
    wire apb_rst_n;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    // The synchronized core reset is held for 32 cycles. The copies below
    // reach the units up to nine cycles apart, and the hold keeps every unit
    // in reset together for a while. It also lasts more than two pclk
    // periods, so the APB side always sees a core reset.
    reg [4:0] reset_hold_count;
    reg       core_hold_n;

    always @(posedge clk) begin
        if (!core_rst_sync_n) begin
            reset_hold_count <= 5'd0;
            core_hold_n      <= 1'b0;
        end else if (reset_hold_count != 5'd31) begin
            reset_hold_count <= reset_hold_count + 5'd1;
        end else begin
            core_hold_n <= 1'b1;
        end
    end

    // west end units
    reg west_rst_n;

    always @(posedge clk) begin
        west_rst_n <= core_hold_n;
    end

    // centre units, four partition widths from the west end
    reg [3:0] centre_rst_pipe;

    always @(posedge clk) begin
        centre_rst_pipe <= {centre_rst_pipe[2:0], core_hold_n};
    end

    wire centre_rst_n = centre_rst_pipe[3];

    // partitions, one stage per partition position along the row
    reg [7:0] partition_rst_n;

    always @(posedge clk) begin
        partition_rst_n <= {partition_rst_n[6:0], core_hold_n};
    end

    // ----------------------------------------------------------------------
    // Partition channels
    // ----------------------------------------------------------------------

    wire [7:0]       part_desc_valid;
    wire [8*48-1:0]  part_desc_addr;
    wire [8*4-1:0]   part_desc_tag;
    wire [8*24-1:0]  part_desc_len;
    wire [8*4-1:0]   part_desc_ctx;
    wire [8*16-1:0]  part_desc_id;
    wire [7:0]       part_desc_credit;

    wire [7:0]       part_cpl_valid;
    wire [8*48-1:0]  part_cpl_data;
    wire [7:0]       part_cpl_credit;

    wire [7:0]       part_treq_valid;
    wire [8*37-1:0]  part_treq_line;
    wire [8*6-1:0]   part_treq_entry;
    wire [7:0]       part_treq_credit;

    wire [7:0]       part_trsp_valid;
    wire [8*6-1:0]   part_trsp_entry;
    wire [8*256-1:0] part_trsp_data;

    wire [7:0]       part_cfg_valid;
    wire [8*3-1:0]   part_cfg_port;
    wire [8*2-1:0]   part_cfg_addr;
    wire [8*16-1:0]  part_cfg_data;
    wire [7:0]       part_stat_dropped;
    wire [7:0]       part_stat_discard_done;

    // ----------------------------------------------------------------------
    // Tag-read channel, north centre
    // ----------------------------------------------------------------------

    wire quiet;
    wire rsp_drop;

    tag_request_arbiter u_tag_request_arbiter (
        .clk          (clk),
        .rst_n        (centre_rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .quiet        (quiet),
        .treq_valid   (part_treq_valid),
        .treq_line    (part_treq_line),
        .treq_entry   (part_treq_entry),
        .treq_credit  (part_treq_credit),
        .tr_req_valid (tr_req_valid),
        .tr_req_addr  (tr_req_addr),
        .tr_req_id    (tr_req_id),
        .tr_req_ready (tr_req_ready)
    );

    tag_response_router u_tag_response_router (
        .clk          (clk),
        .rst_n        (centre_rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .tr_rsp_valid (tr_rsp_valid),
        .tr_rsp_id    (tr_rsp_id),
        .tr_rsp_data  (tr_rsp_data),
        .tr_rsp_ready (tr_rsp_ready),
        .trsp_valid   (part_trsp_valid),
        .trsp_entry   (part_trsp_entry),
        .trsp_data    (part_trsp_data),
        .quiet        (quiet),
        .drop_pulse   (rsp_drop)
    );

    // ----------------------------------------------------------------------
    // Descriptors, completions and registers, west end
    // ----------------------------------------------------------------------

    descriptor_distributor u_descriptor_distributor (
        .clk              (clk),
        .rst_n            (west_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .desc_valid       (desc_valid),
        .desc_data        (desc_data),
        .desc_ready       (desc_ready),
        .part_desc_valid  (part_desc_valid),
        .part_desc_addr   (part_desc_addr),
        .part_desc_tag    (part_desc_tag),
        .part_desc_len    (part_desc_len),
        .part_desc_ctx    (part_desc_ctx),
        .part_desc_id     (part_desc_id),
        .part_desc_credit (part_desc_credit)
    );

    completion_merger u_completion_merger (
        .clk             (clk),
        .rst_n           (west_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .part_cpl_valid  (part_cpl_valid),
        .part_cpl_data   (part_cpl_data),
        .part_cpl_credit (part_cpl_credit),
        .cpl_valid       (cpl_valid),
        .cpl_data        (cpl_data),
        .cpl_ready       (cpl_ready)
    );

    wire        fault_pop;
    wire [4:0]  fault_count;
    wire        fault_overflow;
    wire [47:0] fault_record;
    wire        fault_pending;

    fault_log u_fault_log (
        .clk            (clk),
        .rst_n          (west_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (cpl_ready),
        .cpl_data       (cpl_data),
        .pop            (fault_pop),
        .fault_count    (fault_count),
        .fault_overflow (fault_overflow),
        .fault_record   (fault_record),
        .fault_pending  (fault_pending)
    );

    register_file u_register_file (
        .pclk                   (pclk),
        .apb_rst_n              (apb_rst_n),
        .apb_paddr              (apb_paddr),
        .apb_psel               (apb_psel),
        .apb_penable            (apb_penable),
        .apb_pwrite             (apb_pwrite),
        .apb_pwdata             (apb_pwdata),
        .apb_prdata             (apb_prdata),
        .apb_pready             (apb_pready),
        .apb_pslverr            (apb_pslverr),
        .apb_irq                (apb_irq),
        .clk                    (clk),
        .rst_n                  (west_rst_n),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .quiet                  (quiet),
        .rsp_drop               (rsp_drop),
        .part_stat_dropped      (part_stat_dropped),
        .part_stat_discard_done (part_stat_discard_done),
        .part_cfg_valid         (part_cfg_valid),
        .part_cfg_port          (part_cfg_port),
        .part_cfg_addr          (part_cfg_addr),
        .part_cfg_data          (part_cfg_data),
        .fault_count            (fault_count),
        .fault_overflow         (fault_overflow),
        .fault_record           (fault_record),
        .fault_pending          (fault_pending),
        .fault_pop              (fault_pop)
    );

    // ----------------------------------------------------------------------
    // Partitions, west to east
    // ----------------------------------------------------------------------

    // scan_en and test_mode reach the partitions as plain wires, buffered
    // by the flow only, because a register in their path would itself be
    // shifted during scan.
    stream_checker u_port0 (
        .clk               (clk),
        .rst_n             (partition_rst_n[0]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (24'd0),
        .scan_out          (partition_scan_out[0*24 +: 24]),
        .port_id           (3'd0),
        .s_axis_tdata      (s0_axis_tdata),
        .s_axis_tkeep      (s0_axis_tkeep),
        .s_axis_tlast      (s0_axis_tlast),
        .s_axis_tvalid     (s0_axis_tvalid),
        .s_axis_tready     (s0_axis_tready),
        .m_axis_tdata      (m0_axis_tdata),
        .m_axis_tkeep      (m0_axis_tkeep),
        .m_axis_tlast      (m0_axis_tlast),
        .m_axis_tvalid     (m0_axis_tvalid),
        .m_axis_tready     (m0_axis_tready),
        .desc_valid        (part_desc_valid[0]),
        .desc_addr         (part_desc_addr[0*48 +: 48]),
        .desc_tag          (part_desc_tag[0*4 +: 4]),
        .desc_len          (part_desc_len[0*24 +: 24]),
        .desc_ctx          (part_desc_ctx[0*4 +: 4]),
        .desc_id           (part_desc_id[0*16 +: 16]),
        .desc_credit       (part_desc_credit[0]),
        .cpl_valid         (part_cpl_valid[0]),
        .cpl_data          (part_cpl_data[0*48 +: 48]),
        .cpl_credit        (part_cpl_credit[0]),
        .treq_valid        (part_treq_valid[0]),
        .treq_line         (part_treq_line[0*37 +: 37]),
        .treq_entry        (part_treq_entry[0*6 +: 6]),
        .treq_credit       (part_treq_credit[0]),
        .trsp_valid        (part_trsp_valid[0]),
        .trsp_entry        (part_trsp_entry[0*6 +: 6]),
        .trsp_data         (part_trsp_data[0*256 +: 256]),
        .cfg_valid         (part_cfg_valid[0]),
        .cfg_port          (part_cfg_port[0*3 +: 3]),
        .cfg_addr          (part_cfg_addr[0*2 +: 2]),
        .cfg_data          (part_cfg_data[0*16 +: 16]),
        .stat_dropped      (part_stat_dropped[0]),
        .stat_discard_done (part_stat_discard_done[0])
    );

    stream_checker u_port1 (
        .clk               (clk),
        .rst_n             (partition_rst_n[1]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (24'd0),
        .scan_out          (partition_scan_out[1*24 +: 24]),
        .port_id           (3'd1),
        .s_axis_tdata      (s1_axis_tdata),
        .s_axis_tkeep      (s1_axis_tkeep),
        .s_axis_tlast      (s1_axis_tlast),
        .s_axis_tvalid     (s1_axis_tvalid),
        .s_axis_tready     (s1_axis_tready),
        .m_axis_tdata      (m1_axis_tdata),
        .m_axis_tkeep      (m1_axis_tkeep),
        .m_axis_tlast      (m1_axis_tlast),
        .m_axis_tvalid     (m1_axis_tvalid),
        .m_axis_tready     (m1_axis_tready),
        .desc_valid        (part_desc_valid[1]),
        .desc_addr         (part_desc_addr[1*48 +: 48]),
        .desc_tag          (part_desc_tag[1*4 +: 4]),
        .desc_len          (part_desc_len[1*24 +: 24]),
        .desc_ctx          (part_desc_ctx[1*4 +: 4]),
        .desc_id           (part_desc_id[1*16 +: 16]),
        .desc_credit       (part_desc_credit[1]),
        .cpl_valid         (part_cpl_valid[1]),
        .cpl_data          (part_cpl_data[1*48 +: 48]),
        .cpl_credit        (part_cpl_credit[1]),
        .treq_valid        (part_treq_valid[1]),
        .treq_line         (part_treq_line[1*37 +: 37]),
        .treq_entry        (part_treq_entry[1*6 +: 6]),
        .treq_credit       (part_treq_credit[1]),
        .trsp_valid        (part_trsp_valid[1]),
        .trsp_entry        (part_trsp_entry[1*6 +: 6]),
        .trsp_data         (part_trsp_data[1*256 +: 256]),
        .cfg_valid         (part_cfg_valid[1]),
        .cfg_port          (part_cfg_port[1*3 +: 3]),
        .cfg_addr          (part_cfg_addr[1*2 +: 2]),
        .cfg_data          (part_cfg_data[1*16 +: 16]),
        .stat_dropped      (part_stat_dropped[1]),
        .stat_discard_done (part_stat_discard_done[1])
    );

    stream_checker u_port2 (
        .clk               (clk),
        .rst_n             (partition_rst_n[2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (24'd0),
        .scan_out          (partition_scan_out[2*24 +: 24]),
        .port_id           (3'd2),
        .s_axis_tdata      (s2_axis_tdata),
        .s_axis_tkeep      (s2_axis_tkeep),
        .s_axis_tlast      (s2_axis_tlast),
        .s_axis_tvalid     (s2_axis_tvalid),
        .s_axis_tready     (s2_axis_tready),
        .m_axis_tdata      (m2_axis_tdata),
        .m_axis_tkeep      (m2_axis_tkeep),
        .m_axis_tlast      (m2_axis_tlast),
        .m_axis_tvalid     (m2_axis_tvalid),
        .m_axis_tready     (m2_axis_tready),
        .desc_valid        (part_desc_valid[2]),
        .desc_addr         (part_desc_addr[2*48 +: 48]),
        .desc_tag          (part_desc_tag[2*4 +: 4]),
        .desc_len          (part_desc_len[2*24 +: 24]),
        .desc_ctx          (part_desc_ctx[2*4 +: 4]),
        .desc_id           (part_desc_id[2*16 +: 16]),
        .desc_credit       (part_desc_credit[2]),
        .cpl_valid         (part_cpl_valid[2]),
        .cpl_data          (part_cpl_data[2*48 +: 48]),
        .cpl_credit        (part_cpl_credit[2]),
        .treq_valid        (part_treq_valid[2]),
        .treq_line         (part_treq_line[2*37 +: 37]),
        .treq_entry        (part_treq_entry[2*6 +: 6]),
        .treq_credit       (part_treq_credit[2]),
        .trsp_valid        (part_trsp_valid[2]),
        .trsp_entry        (part_trsp_entry[2*6 +: 6]),
        .trsp_data         (part_trsp_data[2*256 +: 256]),
        .cfg_valid         (part_cfg_valid[2]),
        .cfg_port          (part_cfg_port[2*3 +: 3]),
        .cfg_addr          (part_cfg_addr[2*2 +: 2]),
        .cfg_data          (part_cfg_data[2*16 +: 16]),
        .stat_dropped      (part_stat_dropped[2]),
        .stat_discard_done (part_stat_discard_done[2])
    );

    stream_checker u_port3 (
        .clk               (clk),
        .rst_n             (partition_rst_n[3]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (24'd0),
        .scan_out          (partition_scan_out[3*24 +: 24]),
        .port_id           (3'd3),
        .s_axis_tdata      (s3_axis_tdata),
        .s_axis_tkeep      (s3_axis_tkeep),
        .s_axis_tlast      (s3_axis_tlast),
        .s_axis_tvalid     (s3_axis_tvalid),
        .s_axis_tready     (s3_axis_tready),
        .m_axis_tdata      (m3_axis_tdata),
        .m_axis_tkeep      (m3_axis_tkeep),
        .m_axis_tlast      (m3_axis_tlast),
        .m_axis_tvalid     (m3_axis_tvalid),
        .m_axis_tready     (m3_axis_tready),
        .desc_valid        (part_desc_valid[3]),
        .desc_addr         (part_desc_addr[3*48 +: 48]),
        .desc_tag          (part_desc_tag[3*4 +: 4]),
        .desc_len          (part_desc_len[3*24 +: 24]),
        .desc_ctx          (part_desc_ctx[3*4 +: 4]),
        .desc_id           (part_desc_id[3*16 +: 16]),
        .desc_credit       (part_desc_credit[3]),
        .cpl_valid         (part_cpl_valid[3]),
        .cpl_data          (part_cpl_data[3*48 +: 48]),
        .cpl_credit        (part_cpl_credit[3]),
        .treq_valid        (part_treq_valid[3]),
        .treq_line         (part_treq_line[3*37 +: 37]),
        .treq_entry        (part_treq_entry[3*6 +: 6]),
        .treq_credit       (part_treq_credit[3]),
        .trsp_valid        (part_trsp_valid[3]),
        .trsp_entry        (part_trsp_entry[3*6 +: 6]),
        .trsp_data         (part_trsp_data[3*256 +: 256]),
        .cfg_valid         (part_cfg_valid[3]),
        .cfg_port          (part_cfg_port[3*3 +: 3]),
        .cfg_addr          (part_cfg_addr[3*2 +: 2]),
        .cfg_data          (part_cfg_data[3*16 +: 16]),
        .stat_dropped      (part_stat_dropped[3]),
        .stat_discard_done (part_stat_discard_done[3])
    );

    stream_checker u_port4 (
        .clk               (clk),
        .rst_n             (partition_rst_n[4]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (24'd0),
        .scan_out          (partition_scan_out[4*24 +: 24]),
        .port_id           (3'd4),
        .s_axis_tdata      (s4_axis_tdata),
        .s_axis_tkeep      (s4_axis_tkeep),
        .s_axis_tlast      (s4_axis_tlast),
        .s_axis_tvalid     (s4_axis_tvalid),
        .s_axis_tready     (s4_axis_tready),
        .m_axis_tdata      (m4_axis_tdata),
        .m_axis_tkeep      (m4_axis_tkeep),
        .m_axis_tlast      (m4_axis_tlast),
        .m_axis_tvalid     (m4_axis_tvalid),
        .m_axis_tready     (m4_axis_tready),
        .desc_valid        (part_desc_valid[4]),
        .desc_addr         (part_desc_addr[4*48 +: 48]),
        .desc_tag          (part_desc_tag[4*4 +: 4]),
        .desc_len          (part_desc_len[4*24 +: 24]),
        .desc_ctx          (part_desc_ctx[4*4 +: 4]),
        .desc_id           (part_desc_id[4*16 +: 16]),
        .desc_credit       (part_desc_credit[4]),
        .cpl_valid         (part_cpl_valid[4]),
        .cpl_data          (part_cpl_data[4*48 +: 48]),
        .cpl_credit        (part_cpl_credit[4]),
        .treq_valid        (part_treq_valid[4]),
        .treq_line         (part_treq_line[4*37 +: 37]),
        .treq_entry        (part_treq_entry[4*6 +: 6]),
        .treq_credit       (part_treq_credit[4]),
        .trsp_valid        (part_trsp_valid[4]),
        .trsp_entry        (part_trsp_entry[4*6 +: 6]),
        .trsp_data         (part_trsp_data[4*256 +: 256]),
        .cfg_valid         (part_cfg_valid[4]),
        .cfg_port          (part_cfg_port[4*3 +: 3]),
        .cfg_addr          (part_cfg_addr[4*2 +: 2]),
        .cfg_data          (part_cfg_data[4*16 +: 16]),
        .stat_dropped      (part_stat_dropped[4]),
        .stat_discard_done (part_stat_discard_done[4])
    );

    stream_checker u_port5 (
        .clk               (clk),
        .rst_n             (partition_rst_n[5]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (24'd0),
        .scan_out          (partition_scan_out[5*24 +: 24]),
        .port_id           (3'd5),
        .s_axis_tdata      (s5_axis_tdata),
        .s_axis_tkeep      (s5_axis_tkeep),
        .s_axis_tlast      (s5_axis_tlast),
        .s_axis_tvalid     (s5_axis_tvalid),
        .s_axis_tready     (s5_axis_tready),
        .m_axis_tdata      (m5_axis_tdata),
        .m_axis_tkeep      (m5_axis_tkeep),
        .m_axis_tlast      (m5_axis_tlast),
        .m_axis_tvalid     (m5_axis_tvalid),
        .m_axis_tready     (m5_axis_tready),
        .desc_valid        (part_desc_valid[5]),
        .desc_addr         (part_desc_addr[5*48 +: 48]),
        .desc_tag          (part_desc_tag[5*4 +: 4]),
        .desc_len          (part_desc_len[5*24 +: 24]),
        .desc_ctx          (part_desc_ctx[5*4 +: 4]),
        .desc_id           (part_desc_id[5*16 +: 16]),
        .desc_credit       (part_desc_credit[5]),
        .cpl_valid         (part_cpl_valid[5]),
        .cpl_data          (part_cpl_data[5*48 +: 48]),
        .cpl_credit        (part_cpl_credit[5]),
        .treq_valid        (part_treq_valid[5]),
        .treq_line         (part_treq_line[5*37 +: 37]),
        .treq_entry        (part_treq_entry[5*6 +: 6]),
        .treq_credit       (part_treq_credit[5]),
        .trsp_valid        (part_trsp_valid[5]),
        .trsp_entry        (part_trsp_entry[5*6 +: 6]),
        .trsp_data         (part_trsp_data[5*256 +: 256]),
        .cfg_valid         (part_cfg_valid[5]),
        .cfg_port          (part_cfg_port[5*3 +: 3]),
        .cfg_addr          (part_cfg_addr[5*2 +: 2]),
        .cfg_data          (part_cfg_data[5*16 +: 16]),
        .stat_dropped      (part_stat_dropped[5]),
        .stat_discard_done (part_stat_discard_done[5])
    );

    stream_checker u_port6 (
        .clk               (clk),
        .rst_n             (partition_rst_n[6]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (24'd0),
        .scan_out          (partition_scan_out[6*24 +: 24]),
        .port_id           (3'd6),
        .s_axis_tdata      (s6_axis_tdata),
        .s_axis_tkeep      (s6_axis_tkeep),
        .s_axis_tlast      (s6_axis_tlast),
        .s_axis_tvalid     (s6_axis_tvalid),
        .s_axis_tready     (s6_axis_tready),
        .m_axis_tdata      (m6_axis_tdata),
        .m_axis_tkeep      (m6_axis_tkeep),
        .m_axis_tlast      (m6_axis_tlast),
        .m_axis_tvalid     (m6_axis_tvalid),
        .m_axis_tready     (m6_axis_tready),
        .desc_valid        (part_desc_valid[6]),
        .desc_addr         (part_desc_addr[6*48 +: 48]),
        .desc_tag          (part_desc_tag[6*4 +: 4]),
        .desc_len          (part_desc_len[6*24 +: 24]),
        .desc_ctx          (part_desc_ctx[6*4 +: 4]),
        .desc_id           (part_desc_id[6*16 +: 16]),
        .desc_credit       (part_desc_credit[6]),
        .cpl_valid         (part_cpl_valid[6]),
        .cpl_data          (part_cpl_data[6*48 +: 48]),
        .cpl_credit        (part_cpl_credit[6]),
        .treq_valid        (part_treq_valid[6]),
        .treq_line         (part_treq_line[6*37 +: 37]),
        .treq_entry        (part_treq_entry[6*6 +: 6]),
        .treq_credit       (part_treq_credit[6]),
        .trsp_valid        (part_trsp_valid[6]),
        .trsp_entry        (part_trsp_entry[6*6 +: 6]),
        .trsp_data         (part_trsp_data[6*256 +: 256]),
        .cfg_valid         (part_cfg_valid[6]),
        .cfg_port          (part_cfg_port[6*3 +: 3]),
        .cfg_addr          (part_cfg_addr[6*2 +: 2]),
        .cfg_data          (part_cfg_data[6*16 +: 16]),
        .stat_dropped      (part_stat_dropped[6]),
        .stat_discard_done (part_stat_discard_done[6])
    );

    stream_checker u_port7 (
        .clk               (clk),
        .rst_n             (partition_rst_n[7]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (24'd0),
        .scan_out          (partition_scan_out[7*24 +: 24]),
        .port_id           (3'd7),
        .s_axis_tdata      (s7_axis_tdata),
        .s_axis_tkeep      (s7_axis_tkeep),
        .s_axis_tlast      (s7_axis_tlast),
        .s_axis_tvalid     (s7_axis_tvalid),
        .s_axis_tready     (s7_axis_tready),
        .m_axis_tdata      (m7_axis_tdata),
        .m_axis_tkeep      (m7_axis_tkeep),
        .m_axis_tlast      (m7_axis_tlast),
        .m_axis_tvalid     (m7_axis_tvalid),
        .m_axis_tready     (m7_axis_tready),
        .desc_valid        (part_desc_valid[7]),
        .desc_addr         (part_desc_addr[7*48 +: 48]),
        .desc_tag          (part_desc_tag[7*4 +: 4]),
        .desc_len          (part_desc_len[7*24 +: 24]),
        .desc_ctx          (part_desc_ctx[7*4 +: 4]),
        .desc_id           (part_desc_id[7*16 +: 16]),
        .desc_credit       (part_desc_credit[7]),
        .cpl_valid         (part_cpl_valid[7]),
        .cpl_data          (part_cpl_data[7*48 +: 48]),
        .cpl_credit        (part_cpl_credit[7]),
        .treq_valid        (part_treq_valid[7]),
        .treq_line         (part_treq_line[7*37 +: 37]),
        .treq_entry        (part_treq_entry[7*6 +: 6]),
        .treq_credit       (part_treq_credit[7]),
        .trsp_valid        (part_trsp_valid[7]),
        .trsp_entry        (part_trsp_entry[7*6 +: 6]),
        .trsp_data         (part_trsp_data[7*256 +: 256]),
        .cfg_valid         (part_cfg_valid[7]),
        .cfg_port          (part_cfg_port[7*3 +: 3]),
        .cfg_addr          (part_cfg_addr[7*2 +: 2]),
        .cfg_data          (part_cfg_data[7*16 +: 16]),
        .stat_dropped      (part_stat_dropped[7]),
        .stat_discard_done (part_stat_discard_done[7])
    );

endmodule
