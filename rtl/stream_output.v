// ==========================================================================
// stream_output.v
// Retire decision and output register
// ==========================================================================

module stream_output (
    input  wire          clk,
    input  wire          rst_n,

    input  wire [6:0]    check_pointer,
    output reg  [6:0]    retire_pointer,
    output reg  [63:0]   retire_select,
    input  wire [31:0]   retire_keep,
    input  wire          retire_last,
    input  wire [1:0]    retire_action,

    output wire          read_enable,
    output wire [5:0]    read_slot,
    input  wire [255:0]  read_data,

    output reg  [255:0]  m_axis_tdata,
    output reg  [31:0]   m_axis_tkeep,
    output reg           m_axis_tlast,
    output reg           m_axis_tvalid,
    input  wire          m_axis_tready,

    output reg           packet_done
);

    localparam [1:0] ACTION_PASS = 2'd0;
    localparam [1:0] ACTION_NULL = 2'd1;
    localparam [1:0] ACTION_DROP = 2'd2;

    // ======================================================================
    // Retire decision
    // ======================================================================

    reg          read_valid_q;
    reg          read_null;
    reg  [31:0]  read_keep;
    reg          read_last;
    reg          read_end;
    reg  [1:0]   skid_count;
    reg          out_end;

    // Beats after the retire decision: one in the read stage, up to two in
    // the skid and one in the output register. A beat is read only when the
    // count leaves room for it, so the read never depends on m_axis_tready.
    wire [2:0]   occupancy   = {2'd0, read_valid_q} + {1'b0, skid_count} + {2'd0, m_axis_tvalid};

    wire         available   = (retire_pointer != check_pointer);
    wire         is_drop     = (retire_action == ACTION_DROP);
    wire         emit        = available && !is_drop && (occupancy <= 3'd2);
    wire         discard     = available && is_drop;
    wire         retire      = emit || discard;

    // A dropped last beat does not wait for the beats ahead of it. Its
    // packet end moves to the youngest beat still in flight, which belongs
    // to the same packet, since every packet passes at least one beat or a
    // null beat ahead of its drops.
    wire         drop_end    = discard && retire_last;

    assign read_enable = emit && (retire_action == ACTION_PASS);
    assign read_slot   = retire_pointer[5:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            retire_pointer <= 7'd0;
            retire_select  <= 64'd1;
        end else if (retire) begin
            retire_pointer <= retire_pointer + 7'd1;
            retire_select  <= {retire_select[62:0], retire_select[63]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            read_valid_q <= 1'b0;
        else
            read_valid_q <= emit;
    end

    always @(posedge clk) begin
        read_null <= (retire_action == ACTION_NULL);
        read_keep <= retire_keep;
        read_last <= retire_last || (retire_action == ACTION_NULL);
        read_end  <= retire_last;
    end

    // ======================================================================
    // Skid and output register
    // ======================================================================

    // packet ends moved by a dropped last beat
    wire         mark_read   = drop_end && read_valid_q;
    wire         mark_skid1  = drop_end && !read_valid_q && (skid_count == 2'd2);
    wire         mark_skid0  = drop_end && !read_valid_q && (skid_count == 2'd1);
    wire         mark_out    = drop_end && !read_valid_q && (skid_count == 2'd0) && m_axis_tvalid;
    wire         end_now     = drop_end && !read_valid_q && (skid_count == 2'd0)
                            && (!m_axis_tvalid || m_axis_tready);

    // The null beat masks the bank output, which is unknown after a cycle
    // without a read.
    wire [255:0] stage_data = read_null ? 256'd0 : read_data;
    wire [31:0]  stage_keep = read_null ? 32'd0 : read_keep;

    reg  [255:0] skid_data0;
    reg  [31:0]  skid_keep0;
    reg          skid_last0;
    reg          skid_end0;
    reg  [255:0] skid_data1;
    reg  [31:0]  skid_keep1;
    reg          skid_last1;
    reg          skid_end1;

    wire         stage_end = read_end || mark_read;
    wire         skid_end0_now = skid_end0 || mark_skid0;
    wire         skid_end1_now = skid_end1 || mark_skid1;

    wire         out_load  = !m_axis_tvalid || m_axis_tready;
    wire         from_skid = out_load && (skid_count != 2'd0);
    wire         from_read = out_load && (skid_count == 2'd0) && read_valid_q;
    wire         to_skid   = read_valid_q && !from_read;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tkeep  <= 32'd0;
            m_axis_tlast  <= 1'b0;
            out_end       <= 1'b0;
        end else if (out_load) begin
            m_axis_tvalid <= from_skid || from_read;
            m_axis_tkeep  <= from_skid ? skid_keep0 : stage_keep;
            m_axis_tlast  <= from_skid ? skid_last0 : read_last;
            out_end       <= from_skid ? skid_end0_now : (stage_end && read_valid_q);
        end else if (mark_out) begin
            out_end       <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (out_load)
            m_axis_tdata <= from_skid ? skid_data0 : stage_data;
    end

    always @(posedge clk) begin
        if (!rst_n)
            skid_count <= 2'd0;
        else
            skid_count <= skid_count - {1'b0, from_skid} + {1'b0, to_skid};
    end

    // skid entries
    wire         shift     = from_skid;
    wire         fill0     = to_skid && ((skid_count == 2'd0) || ((skid_count == 2'd1) && shift));
    wire         fill1     = to_skid && !fill0;

    always @(posedge clk) begin
        if (fill0) begin
            skid_data0 <= stage_data;
            skid_keep0 <= stage_keep;
            skid_last0 <= read_last;
            skid_end0  <= stage_end;
        end else if (shift) begin
            skid_data0 <= skid_data1;
            skid_keep0 <= skid_keep1;
            skid_last0 <= skid_last1;
            skid_end0  <= skid_end1_now;
        end else begin
            skid_end0  <= skid_end0_now;
        end
    end

    always @(posedge clk) begin
        if (fill1) begin
            skid_data1 <= stage_data;
            skid_keep1 <= stage_keep;
            skid_last1 <= read_last;
            skid_end1  <= stage_end;
        end else begin
            skid_end1  <= skid_end1_now;
        end
    end

    // ======================================================================
    // Packet completion
    // ======================================================================

    always @(posedge clk) begin
        if (!rst_n)
            packet_done <= 1'b0;
        else
            packet_done <= end_now || (m_axis_tvalid && m_axis_tready && out_end);
    end

endmodule
