// ==========================================================================
// retire_buffer.v
// Sixty-four beat buffer with side arrays
// ==========================================================================

module retire_buffer (
    input  wire          clk,
    input  wire          scan_en,
    input  wire          test_mode,

    input  wire          write_valid,
    input  wire [5:0]    write_slot,
    input  wire [255:0]  write_data,
    input  wire [31:0]   write_keep,
    input  wire          write_last,
    input  wire [1:0]    write_granules,

    input  wire [5:0]    queued_slot,
    output wire          queued_last,
    output wire [1:0]    queued_granules,

    input  wire          classify_valid,
    input  wire [5:0]    classify_slot,
    input  wire [1:0]    classify_kind,
    input  wire          classify_check,
    input  wire          classify_check_end,

    input  wire [63:0]   ahead_select,
    output reg  [1:0]    ahead_kind,
    output reg           ahead_check,
    output reg  [1:0]    ahead_granules,
    output reg           ahead_end,
    output reg           ahead_last,

    input  wire          result_valid,
    input  wire [63:0]   result_select,
    input  wire [1:0]    result_action,

    input  wire [63:0]   retire_select,
    output reg  [31:0]   retire_keep,
    output reg           retire_last,
    output reg  [1:0]    retire_action,

    input  wire          read_enable,
    input  wire [5:0]    read_slot,
    output wire [255:0]  read_data
);

    localparam SLOTS = 64;

    // ======================================================================
    // Beat data macros
    // ======================================================================

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_data
            regfile_64x64 u_data (
                .clk           (clk),
                .write_enable  (write_valid),
                .write_address (write_slot),
                .write_data    (write_data[index*64 +: 64]),
                .read_enable   (read_enable),
                .read_address  (read_slot),
                .read_data     (read_data[index*64 +: 64])
            );
        end
    endgenerate

    // ======================================================================
    // Side arrays
    // ======================================================================

    wire        test_enable = scan_en | test_mode;

    wire [31:0] slot_keep      [0:SLOTS-1];
    wire        slot_last      [0:SLOTS-1];
    wire [1:0]  slot_kind      [0:SLOTS-1];
    wire        slot_check     [0:SLOTS-1];
    wire [1:0]  slot_granules  [0:SLOTS-1];
    wire        slot_check_end [0:SLOTS-1];
    wire [1:0]  slot_action    [0:SLOTS-1];

    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : g_slot
            wire        slot_clk;
            wire        flag_clk;
            reg  [31:0] keep_q;
            reg         last_q;
            reg  [1:0]  kind_q;
            reg         check_q;
            reg  [1:0]  granules_q;
            reg         check_end_q;
            reg  [1:0]  action_q;

            // arrival
            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (write_valid && (write_slot == index)),
                .test_enable (test_enable),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                keep_q     <= write_keep;
                last_q     <= write_last;
                granules_q <= write_granules;
            end

            // classification
            clock_gate u_flag_gate (
                .clk         (clk),
                .enable      (classify_valid && (classify_slot == index)),
                .test_enable (test_enable),
                .gated_clk   (flag_clk)
            );

            always @(posedge flag_clk) begin
                kind_q      <= classify_kind;
                check_q     <= classify_check;
                check_end_q <= classify_check_end;
            end

            always @(posedge clk) begin
                if (result_valid && result_select[index])
                    action_q <= result_action;
            end

            assign slot_keep[index]      = keep_q;
            assign slot_last[index]      = last_q;
            assign slot_kind[index]      = kind_q;
            assign slot_check[index]     = check_q;
            assign slot_granules[index]  = granules_q;
            assign slot_check_end[index] = check_end_q;
            assign slot_action[index]    = action_q;
        end
    endgenerate

    // ======================================================================
    // Read of the next beat to classify
    // ======================================================================

    assign queued_last     = slot_last[queued_slot];
    assign queued_granules = slot_granules[queued_slot];

    // ======================================================================
    // Read by one-hot pointer
    // ======================================================================

    // An AND-OR tree on the one-hot pointers is shallower than a binary
    // 64:1 mux.
    integer slot;

    always @(*) begin
        ahead_kind     = 2'd0;
        ahead_check    = 1'b0;
        ahead_granules = 2'd0;
        ahead_end      = 1'b0;
        ahead_last     = 1'b0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            ahead_kind     = ahead_kind     | (slot_kind[slot]      & {2{ahead_select[slot]}});
            ahead_check    = ahead_check    | (slot_check[slot]     & ahead_select[slot]);
            ahead_granules = ahead_granules | (slot_granules[slot]  & {2{ahead_select[slot]}});
            ahead_end      = ahead_end      | (slot_check_end[slot] & ahead_select[slot]);
            ahead_last     = ahead_last     | (slot_last[slot]      & ahead_select[slot]);
        end
    end

    always @(*) begin
        retire_keep   = 32'd0;
        retire_last   = 1'b0;
        retire_action = 2'd0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            retire_keep   = retire_keep   | (slot_keep[slot]   & {32{retire_select[slot]}});
            retire_last   = retire_last   | (slot_last[slot]   & retire_select[slot]);
            retire_action = retire_action | (slot_action[slot] & {2{retire_select[slot]}});
        end
    end

endmodule
