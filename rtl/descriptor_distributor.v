// ==========================================================================
// descriptor_distributor.v
// Descriptor register, credits and broadcast bus
// ==========================================================================

module descriptor_distributor (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire            test_mode,

    input  wire            desc_valid,
    input  wire [127:0]    desc_data,
    output reg             desc_ready,

    output wire [7:0]      part_desc_valid,
    output wire [8*48-1:0] part_desc_addr,
    output wire [8*4-1:0]  part_desc_tag,
    output wire [8*24-1:0] part_desc_len,
    output wire [8*4-1:0]  part_desc_ctx,
    output wire [8*16-1:0] part_desc_id,
    input  wire [7:0]      part_desc_credit
);

    // fields kept: {id, ctx, len, tag, addr}
    localparam FIELD_WIDTH = 96;

    wire test_enable = scan_en || test_mode;

    wire [2:0]             pin_port_in   = desc_data[94:92];
    wire [FIELD_WIDTH-1:0] pin_fields_in = {desc_data[111:96], desc_data[91:88], desc_data[87:64],
                                            desc_data[59:56], desc_data[47:0]};
    wire                   unused_desc_bits = ^{desc_data[127:112], desc_data[95], desc_data[63:60],
                                                desc_data[55:48]};

    // ----------------------------------------------------------------------
    // Pin register and skid
    // ----------------------------------------------------------------------

    // The port is also kept one-hot, so that the credit check is a
    // plain AND-OR of flops.
    reg                   pin_valid;
    reg [2:0]             pin_port;
    reg [7:0]             pin_select;
    reg [FIELD_WIDTH-1:0] pin_fields;
    reg                   skid_valid;
    reg [2:0]             skid_port;
    reg [7:0]             skid_select;
    reg [FIELD_WIDTH-1:0] skid_fields;

    wire                   head_valid  = skid_valid || pin_valid;
    wire [2:0]             head_port   = skid_valid ? skid_port : pin_port;
    wire [7:0]             head_select = skid_valid ? skid_select : pin_select;
    wire [FIELD_WIDTH-1:0] head_fields = skid_valid ? skid_fields : pin_fields;

    // ----------------------------------------------------------------------
    // Credits, eight per port
    // ----------------------------------------------------------------------

    wire [7:0] credit_available;
    wire [7:0] credit_returned;
    wire [7:0] send_port = head_valid ? (head_select & credit_available) : 8'd0;
    wire       send      = (send_port != 8'd0);
    wire       skid_next = skid_valid ? !send : (pin_valid && !send);

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_ready <= 1'b0;
            pin_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (desc_ready)
                pin_valid <= desc_valid;
            skid_valid <= skid_next;
            desc_ready <= !skid_next;
        end
    end

    wire pin_clk;
    wire skid_clk;

    clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (desc_ready && desc_valid),
        .test_enable (test_enable),
        .gated_clk   (pin_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (!skid_valid && pin_valid && !send),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
    );

    always @(posedge pin_clk) begin
        pin_port   <= pin_port_in;
        pin_select <= 8'd1 << pin_port_in;
        pin_fields <= pin_fields_in;
    end

    always @(posedge skid_clk) begin
        skid_port   <= pin_port;
        skid_select <= pin_select;
        skid_fields <= pin_fields;
    end

    genvar port;

    generate
        for (port = 0; port < 8; port = port + 1) begin : credit
            reg [3:0] count_q;
            reg       available_q;

            wire several = (count_q[3:1] != 3'd0);
            wire one     = (count_q == 4'd1);

            always @(posedge clk) begin
                if (!rst_n) begin
                    count_q     <= 4'd8;
                    available_q <= 1'b1;
                end else begin
                    count_q     <= count_q - {3'b000, send_port[port]} + {3'b000, credit_returned[port]};
                    available_q <= several || credit_returned[port] || (one && !send_port[port]);
                end
            end

            assign credit_available[port] = available_q;
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Broadcast stages along the row
    // ----------------------------------------------------------------------

    // Stage k sits above partition k and drives its desc_* pins.
    wire [7:0]             chain_valid;
    wire [8*3-1:0]         chain_port;
    wire [8*FIELD_WIDTH-1:0] chain_fields;

    assign chain_valid[0]               = send;
    assign chain_port[2:0]              = head_port;
    assign chain_fields[FIELD_WIDTH-1:0] = head_fields;

    // Credit returns travel west on one vector, bit k joining at stage k.
    wire [8*8-1:0] return_chain;

    assign credit_returned = return_chain[7:0];

    generate
        for (port = 0; port < 8; port = port + 1) begin : stage
            localparam [2:0] PORT = port;

            wire                   valid_in = chain_valid[port];
            wire [2:0]             port_in  = chain_port[port*3 +: 3];
            reg                    own_q;
            reg [FIELD_WIDTH-1:0]  fields_q;
            reg [7:0]              return_q;
            wire                   stage_clk;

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
                fields_q <= chain_fields[port*FIELD_WIDTH +: FIELD_WIDTH];
            end

            assign part_desc_valid[port]        = own_q;
            assign part_desc_addr[port*48 +: 48] = fields_q[47:0];
            assign part_desc_tag[port*4 +: 4]    = fields_q[51:48];
            assign part_desc_len[port*24 +: 24]  = fields_q[75:52];
            assign part_desc_ctx[port*4 +: 4]    = fields_q[79:76];
            assign part_desc_id[port*16 +: 16]   = fields_q[95:80];

            if (port != 7) begin : forward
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

                assign chain_valid[port+1]                          = forward_q;
                assign chain_port[(port+1)*3 +: 3]                  = port_q;
                assign chain_fields[(port+1)*FIELD_WIDTH +: FIELD_WIDTH] = fields_q;
            end

            // credit return toward the west end
            wire [7:0] return_in;

            if (port == 7) begin : return_end
                assign return_in = 8'd0;
            end else begin : return_link
                assign return_in = return_chain[(port+1)*8 +: 8];
            end

            always @(posedge clk) begin
                if (!rst_n)
                    return_q <= 8'd0;
                else
                    return_q <= return_in | ({7'd0, part_desc_credit[port]} << port);
            end

            assign return_chain[port*8 +: 8] = return_q;
        end
    endgenerate

endmodule
