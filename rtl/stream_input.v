// ==========================================================================
// stream_input.v
// Input register, skid and beat bookkeeping
// ==========================================================================

module stream_input (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          test_mode,

    input  wire [255:0]  s_axis_tdata,
    input  wire [31:0]   s_axis_tkeep,
    input  wire          s_axis_tlast,
    input  wire          s_axis_tvalid,
    output reg           s_axis_tready,

    input  wire          stream_valid,
    input  wire [2:0]    stream_slot,
    input  wire          stream_empty,
    input  wire [18:0]   stream_last_index,
    input  wire          stream_single,
    input  wire          stream_misaligned,
    input  wire          stream_checked,
    output wire          stream_advance,

    input  wire [6:0]    retire_pointer,

    output wire          write_valid,
    output wire [5:0]    write_slot,
    output wire [255:0]  write_data,
    output wire [31:0]   write_keep,
    output wire          write_last,
    output wire [1:0]    write_granules,

    output wire [5:0]    queued_slot,
    input  wire          queued_last,
    input  wire [1:0]    queued_granules,

    output reg  [6:0]    classify_pointer,
    output wire          classify_valid,
    output wire [5:0]    classify_slot,
    output wire [1:0]    classify_kind,
    output wire          classify_check,
    output wire          classify_check_end,
    output wire          classify_last,
    output wire [1:0]    classify_granules,

    output reg           length_valid,
    output reg  [2:0]    length_slot,
    output reg           length_long
);

    localparam [1:0] KIND_PASS = 2'd0;
    localparam [1:0] KIND_NULL = 2'd1;
    localparam [1:0] KIND_DROP = 2'd2;

    // ======================================================================
    // Pin register and skid
    // ======================================================================

    reg          pin_valid;
    reg  [255:0] pin_data;
    reg  [31:0]  pin_keep;
    reg          pin_last;

    reg          skid_valid;
    reg  [255:0] skid_data;
    reg  [31:0]  skid_keep;
    reg          skid_last;

    wire         head_valid = skid_valid || pin_valid;
    wire         take;

    wire         take_skid = skid_valid && take;
    wire         take_pin  = !skid_valid && pin_valid && take;

    // The pin register reloads in every cycle with ready high, so a beat
    // left in it moves to the skid first. With ready low it moves once the
    // skid drains.
    wire         pin_move  = pin_valid && !take_pin && (s_axis_tready || take_skid);
    wire         skid_next = pin_move || (skid_valid && !take_skid);

    always @(posedge clk) begin
        if (!rst_n) begin
            pin_valid     <= 1'b0;
            skid_valid    <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            if (s_axis_tready)
                pin_valid <= s_axis_tvalid;
            else if (pin_move)
                pin_valid <= 1'b0;
            skid_valid    <= skid_next;
            s_axis_tready <= !skid_next;
        end
    end

    wire         test_enable = scan_en | test_mode;
    wire         pin_clk;
    wire         skid_clk;

    clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (s_axis_tready),
        .test_enable (test_enable),
        .gated_clk   (pin_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (pin_move),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
    );

    always @(posedge pin_clk) begin
        pin_data <= s_axis_tdata;
        pin_keep <= s_axis_tkeep;
        pin_last <= s_axis_tlast;
    end

    always @(posedge skid_clk) begin
        skid_data <= pin_data;
        skid_keep <= pin_keep;
        skid_last <= pin_last;
    end

    wire [255:0] head_data     = skid_valid ? skid_data : pin_data;
    wire [31:0]  head_keep     = skid_valid ? skid_keep : pin_keep;
    wire         head_last     = skid_valid ? skid_last : pin_last;
    wire [1:0]   head_granules = {(head_keep[31:16] != 16'd0), (head_keep[15:0] != 16'd0)};

    // ======================================================================
    // Retire buffer write on arrival
    // ======================================================================

    reg  [6:0]   write_pointer;

    wire         buffer_full = (write_pointer[6] != retire_pointer[6]) && (write_pointer[5:0] == retire_pointer[5:0]);

    assign take = head_valid && !buffer_full;

    always @(posedge clk) begin
        if (!rst_n)
            write_pointer <= 7'd0;
        else if (take)
            write_pointer <= write_pointer + 7'd1;
    end

    assign write_valid    = take;
    assign write_slot     = write_pointer[5:0];
    assign write_data     = head_data;
    assign write_keep     = head_keep;
    assign write_last     = head_last;
    assign write_granules = head_granules;

    // ======================================================================
    // Beats waiting for their descriptor
    // ======================================================================

    // Beats between the classify pointer and the write pointer are in the
    // buffer but not yet classified. The tlast and granules of the oldest
    // are held in registers, loaded from the slot after it or from the
    // arriving beat, so that the classify step never waits for a 64:1 read.
    reg  [6:0]   queued_pointer;
    reg          pending_last;
    reg  [1:0]   pending_granules;

    wire         pending  = (classify_pointer != write_pointer);
    wire         classify = stream_valid && (pending || take);
    wire         next_new = (queued_pointer == write_pointer);

    always @(posedge clk) begin
        if (!rst_n) begin
            classify_pointer <= 7'd0;
            queued_pointer   <= 7'd1;
        end else if (classify) begin
            classify_pointer <= classify_pointer + 7'd1;
            queued_pointer   <= queued_pointer + 7'd1;
        end
    end

    assign queued_slot = queued_pointer[5:0];

    always @(posedge clk) begin
        if (classify && pending && !next_new) begin
            pending_last     <= queued_last;
            pending_granules <= queued_granules;
        end else if (classify || !pending) begin
            pending_last     <= head_last;
            pending_granules <= head_granules;
        end
    end

    // With nothing pending the arriving beat is classified as it is written.
    wire         beat_last     = pending ? pending_last : head_last;
    wire [1:0]   beat_granules = pending ? pending_granules : head_granules;

    // ======================================================================
    // Beat position within the descriptor
    // ======================================================================

    reg          in_packet;
    reg          beyond;
    reg  [19:0]  beats_left;
    reg          left_zero;
    reg          left_one;

    // Flags for no beat and one beat left come from registers, so that the
    // beat disposition does not wait for a 20-bit compare.
    wire         in_length     = in_packet ? !left_zero : !stream_empty;
    wire         last_expected = in_packet ? left_one : stream_single;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_packet  <= 1'b0;
            beyond     <= 1'b0;
            beats_left <= 20'd0;
            left_zero  <= 1'b0;
            left_one   <= 1'b0;
        end else if (classify) begin
            if (beat_last) begin
                in_packet <= 1'b0;
                beyond    <= 1'b0;
            end else begin
                in_packet <= 1'b1;
                beyond    <= beyond || !in_length;
            end
            if (!in_length)
                beats_left <= 20'd0;
            else if (in_packet)
                beats_left <= beats_left - 20'd1;
            else
                beats_left <= {1'b0, stream_last_index};
            left_zero  <= !in_length || last_expected;
            left_one   <= in_length && (in_packet ? (beats_left == 20'd2) : (stream_last_index == 19'd1));
        end
    end

    assign stream_advance = classify && beat_last;

    // ======================================================================
    // Beat disposition
    // ======================================================================

    reg  [1:0]   kind;

    always @(*) begin
        if (stream_misaligned)
            kind = in_packet ? KIND_DROP : KIND_NULL;
        else if (in_length)
            kind = KIND_PASS;
        else if (beyond)
            kind = KIND_DROP;
        else
            kind = KIND_NULL;
    end

    wire         check_beat = stream_checked && in_length;

    assign classify_valid     = classify;
    assign classify_slot      = classify_pointer[5:0];
    assign classify_kind      = kind;
    assign classify_check     = check_beat;
    assign classify_check_end = check_beat && (beat_last || last_expected);
    assign classify_last      = beat_last;
    assign classify_granules  = beat_granules;

    // ======================================================================
    // Length events
    // ======================================================================

    wire         early_last  = beat_last && in_length && !last_expected;
    wire         first_extra = !in_length && !beyond;

    always @(posedge clk) begin
        if (!rst_n)
            length_valid <= 1'b0;
        else
            length_valid <= classify && !stream_misaligned && (early_last || first_extra);
    end

    always @(posedge clk) begin
        length_slot <= stream_slot;
        length_long <= first_extra;
    end

endmodule
