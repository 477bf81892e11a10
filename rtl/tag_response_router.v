// ==========================================================================
// tag_response_router.v
// Tag response register, spacing and broadcast
// ==========================================================================

module tag_response_router (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             test_mode,

    input  wire             tr_rsp_valid,
    input  wire [8:0]       tr_rsp_id,
    input  wire [255:0]     tr_rsp_data,
    output reg              tr_rsp_ready,

    output wire [7:0]       trsp_valid,
    output wire [8*6-1:0]   trsp_entry,
    output wire [8*256-1:0] trsp_data,

    output reg              quiet,
    output reg              drop_pulse
);

    // longest fabric response time after a request, in cycles
    localparam [10:0] RSP_TIMEOUT = 11'd1024;

    wire test_enable = scan_en || test_mode;

    // ----------------------------------------------------------------------
    // Quiet window after reset
    // ----------------------------------------------------------------------

    reg [9:0] quiet_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            quiet       <= 1'b1;
            quiet_count <= 10'd0;
        end else if (quiet) begin
            quiet_count <= quiet_count + 10'd1;
            if ({1'b0, quiet_count} == RSP_TIMEOUT - 11'd1)
                quiet <= 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Pin register and skid
    // ----------------------------------------------------------------------

    // The port of the skid entry is also kept one-hot, to shorten the
    // spacing check. Tag-read pins go to their flops without logic.
    reg         pin_valid;
    reg [8:0]   pin_id;
    reg [255:0] pin_data;
    reg         skid_valid;
    reg [8:0]   skid_id;
    reg [7:0]   skid_select;
    reg [255:0] skid_data;

    wire [7:0]   pin_select  = 8'd1 << pin_id[8:6];
    wire         head_valid  = skid_valid || pin_valid;
    wire [8:0]   head_id     = skid_valid ? skid_id : pin_id;
    wire [7:0]   head_select = skid_valid ? skid_select : pin_select;
    wire [255:0] head_data   = skid_valid ? skid_data : pin_data;
    wire [2:0]   head_port   = head_id[8:6];

    // A beat for the port served in the previous cycle waits one cycle, so
    // that no partition sees response beats in two consecutive cycles.
    reg [7:0] last_sent;

    wire spacing_hold = ((head_select & last_sent) != 8'd0);
    wire consume      = head_valid && (quiet || !spacing_hold);
    wire send         = consume && !quiet;
    wire skid_next    = skid_valid ? !consume : (pin_valid && !consume);

    always @(posedge clk) begin
        if (!rst_n) begin
            tr_rsp_ready <= 1'b0;
            pin_valid    <= 1'b0;
            skid_valid   <= 1'b0;
            last_sent    <= 8'd0;
            drop_pulse   <= 1'b0;
        end else begin
            if (tr_rsp_ready)
                pin_valid <= tr_rsp_valid;
            skid_valid   <= skid_next;
            tr_rsp_ready <= !skid_next;
            last_sent    <= send ? head_select : 8'd0;
            drop_pulse   <= consume && quiet;
        end
    end

    wire pin_clk;
    wire skid_clk;

    clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (tr_rsp_ready && tr_rsp_valid),
        .test_enable (test_enable),
        .gated_clk   (pin_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (!skid_valid && pin_valid && !consume),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
    );

    always @(posedge pin_clk) begin
        pin_id   <= tr_rsp_id;
        pin_data <= tr_rsp_data;
    end

    always @(posedge skid_clk) begin
        skid_id     <= pin_id;
        skid_select <= pin_select;
        skid_data   <= pin_data;
    end

    // ----------------------------------------------------------------------
    // Broadcast stages along the row
    // ----------------------------------------------------------------------

    // Stage k sits above partition k and drives its trsp_* pins. Beats for
    // ports 0..3 enter at stage 3 and move west, beats for ports 4..7 enter
    // at stage 4 and move east, one partition width per cycle.
    wire [7:0]       chain_valid;
    wire [8*3-1:0]   chain_port;
    wire [8*6-1:0]   chain_entry;
    wire [8*256-1:0] chain_data;

    assign chain_valid[3]          = send && !head_port[2];
    assign chain_valid[4]          = send && head_port[2];
    assign chain_port[3*3 +: 3]    = head_port;
    assign chain_port[4*3 +: 3]    = head_port;
    assign chain_entry[3*6 +: 6]   = head_id[5:0];
    assign chain_entry[4*6 +: 6]   = head_id[5:0];
    assign chain_data[3*256 +: 256] = head_data;
    assign chain_data[4*256 +: 256] = head_data;

    genvar port;

    generate
        for (port = 0; port < 8; port = port + 1) begin : stage
            localparam [2:0] PORT = port;

            wire        valid_in = chain_valid[port];
            wire [2:0]  port_in  = chain_port[port*3 +: 3];
            reg         own_q;
            reg [5:0]   entry_q;
            reg [255:0] data_q;
            wire        stage_clk;

            clock_gate u_stage_gate (
                .clk         (clk),
                .enable      (valid_in),
                .test_enable (test_enable),
                .gated_clk   (stage_clk)
            );

            always @(posedge clk) begin
                if (!rst_n)
                    own_q <= 1'b0;
                else
                    own_q <= valid_in && (port_in == PORT);
            end

            always @(posedge stage_clk) begin
                entry_q <= chain_entry[port*6 +: 6];
                data_q  <= chain_data[port*256 +: 256];
            end

            assign trsp_valid[port]           = own_q;
            assign trsp_entry[port*6 +: 6]     = entry_q;
            assign trsp_data[port*256 +: 256] = data_q;

            // forward to the next stage away from the centre
            if (port != 0 && port != 7) begin : forward
                localparam integer NEXT = (port < 4) ? (port - 1) : (port + 1);

                reg       forward_q;
                reg [2:0] port_q;

                always @(posedge clk) begin
                    if (!rst_n)
                        forward_q <= 1'b0;
                    else
                        forward_q <= valid_in && (port_in != PORT);
                end

                always @(posedge stage_clk) begin
                    port_q <= port_in;
                end

                assign chain_valid[NEXT]           = forward_q;
                assign chain_port[NEXT*3 +: 3]     = port_q;
                assign chain_entry[NEXT*6 +: 6]    = entry_q;
                assign chain_data[NEXT*256 +: 256] = data_q;
            end
        end
    endgenerate

endmodule
