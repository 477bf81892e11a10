// ==========================================================================
// tag_line_store.v
// Tag-line banks, entry state, fills and lookups
// ==========================================================================

module tag_line_store (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire           test_mode,

    input  wire           alloc_valid,
    input  wire [5:0]     alloc_entry,
    input  wire [36:0]    alloc_line,
    input  wire           alloc_predicted,
    input  wire           claim_valid,
    input  wire [5:0]     claim_entry,
    input  wire           release_valid,
    input  wire [5:0]     release_entry,
    input  wire           discard_all,
    input  wire           check_release_valid,
    input  wire [5:0]     check_release_entry,
    output reg  [63:0]    entry_free,

    input  wire           rsp_valid,
    input  wire [5:0]     rsp_entry,
    input  wire [255:0]   rsp_data,
    output reg            stat_dropped,

    input  wire [5:0]     lookup_entry,
    input  wire [36:0]    lookup_line,
    input  wire           lookup_half,
    output wire           lookup_hit,

    input  wire           read_valid,
    input  wire [5:0]     read_entry,
    input  wire [2:0]     read_word,
    output wire           read_grant,
    output wire [63:0]    read_data
);

    localparam ENTRIES = 64;

    // ----------------------------------------------------------------------
    // Entry state
    // ----------------------------------------------------------------------

    reg  [ENTRIES-1:0]    wanted;
    reg  [ENTRIES-1:0]    predicted;
    reg  [2*ENTRIES-1:0]  due;
    reg  [2*ENTRIES-1:0]  filled;

    // response beat
    wire [1:0]            rsp_due      = due[rsp_entry*2 +: 2];
    wire                  rsp_wanted   = wanted[rsp_entry];
    wire                  rsp_expected = rsp_valid && (rsp_due != 2'd0);
    wire                  rsp_half     = (rsp_due == 2'd1);
    wire                  rsp_write    = rsp_expected && rsp_wanted;

    reg  [ENTRIES-1:0]    wanted_next;
    reg  [ENTRIES-1:0]    predicted_next;
    reg  [2*ENTRIES-1:0]  due_next;
    reg  [2*ENTRIES-1:0]  filled_next;
    reg  [ENTRIES-1:0]    free_next;

    integer entry;

    always @(*) begin
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            wanted_next[entry]          = wanted[entry];
            predicted_next[entry]       = predicted[entry];
            due_next[entry*2 +: 2]      = due[entry*2 +: 2];
            filled_next[entry*2 +: 2]   = filled[entry*2 +: 2];

            // releases
            if (release_valid && release_entry == entry[5:0]) begin
                wanted_next[entry]    = 1'b0;
                predicted_next[entry] = 1'b0;
            end
            if (check_release_valid && check_release_entry == entry[5:0]) begin
                wanted_next[entry]    = 1'b0;
                predicted_next[entry] = 1'b0;
            end
            if (discard_all && predicted[entry]) begin
                wanted_next[entry]    = 1'b0;
                predicted_next[entry] = 1'b0;
            end
            if (claim_valid && claim_entry == entry[5:0])
                predicted_next[entry] = 1'b0;

            // fill
            if (rsp_expected && rsp_entry == entry[5:0]) begin
                due_next[entry*2 +: 2] = due[entry*2 +: 2] - 2'd1;
                if (rsp_wanted && rsp_half)
                    filled_next[entry*2+1] = 1'b1;
                if (rsp_wanted && !rsp_half)
                    filled_next[entry*2] = 1'b1;
            end

            // An allocation only targets a free entry, so it overrides
            // everything else on that entry.
            if (alloc_valid && alloc_entry == entry[5:0]) begin
                wanted_next[entry]        = 1'b1;
                predicted_next[entry]     = alloc_predicted;
                due_next[entry*2 +: 2]    = 2'd2;
                filled_next[entry*2 +: 2] = 2'b00;
            end

            free_next[entry] = !wanted_next[entry] && (due_next[entry*2 +: 2] == 2'd0);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            wanted       <= {ENTRIES{1'b0}};
            predicted    <= {ENTRIES{1'b0}};
            due          <= {2*ENTRIES{1'b0}};
            filled       <= {2*ENTRIES{1'b0}};
            entry_free   <= {ENTRIES{1'b1}};
            stat_dropped <= 1'b0;
        end else begin
            wanted       <= wanted_next;
            predicted    <= predicted_next;
            due          <= due_next;
            filled       <= filled_next;
            entry_free   <= free_next;
            stat_dropped <= rsp_valid && (rsp_due == 2'd0);
        end
    end

    // ----------------------------------------------------------------------
    // Line address registers
    // ----------------------------------------------------------------------

    wire        test_enable = scan_en | test_mode;
    wire [36:0] line_address [0:ENTRIES-1];

    genvar index;

    generate
        for (index = 0; index < ENTRIES; index = index + 1) begin : g_line
            wire       line_clk;
            reg [36:0] line_q;

            clock_gate u_line_gate (
                .clk         (clk),
                .enable      (alloc_valid && alloc_entry == index),
                .test_enable (test_enable),
                .gated_clk   (line_clk)
            );

            always @(posedge line_clk)
                line_q <= alloc_line;

            assign line_address[index] = line_q;
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Lookup
    // ----------------------------------------------------------------------

    assign lookup_hit = wanted[lookup_entry]
                     && filled[lookup_entry*2 + lookup_half]
                     && (line_address[lookup_entry] == lookup_line);

    // ----------------------------------------------------------------------
    // Banks
    // ----------------------------------------------------------------------

    // A fill takes all four banks in its own cycle and a read waits.
    assign read_grant = read_valid && !rsp_valid;

    reg  [1:0]  read_bank_q;
    wire [63:0] bank_data [0:3];

    always @(posedge clk) begin
        if (read_grant)
            read_bank_q <= read_word[1:0];
    end

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_bank
            wire       bank_read = read_grant && (read_word[1:0] == index);
            wire [6:0] bank_row  = rsp_valid ? {rsp_entry, rsp_half} : {read_entry, read_word[2]};

            sram_128x64 u_bank (
                .clk        (clk),
                .enable     (rsp_valid || bank_read),
                .write      (rsp_write),
                .address    (bank_row),
                .write_data (rsp_data[index*64 +: 64]),
                .read_data  (bank_data[index])
            );
        end
    endgenerate

    assign read_data = bank_data[read_bank_q];

endmodule
