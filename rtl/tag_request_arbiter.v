// ==========================================================================
// tag_request_arbiter.v
// Round-robin merge of partition tag requests
// ==========================================================================

module tag_request_arbiter (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire           test_mode,
    input  wire           quiet,

    input  wire [7:0]     treq_valid,
    input  wire [8*37-1:0] treq_line,
    input  wire [8*6-1:0] treq_entry,
    output wire [7:0]     treq_credit,

    output reg            tr_req_valid,
    output wire [47:0]    tr_req_addr,
    output wire [8:0]     tr_req_id,
    input  wire           tr_req_ready
);

    localparam REQUEST_WIDTH = 43;
    localparam LINK_WIDTH    = 44;

    wire test_enable = scan_en || test_mode;

    wire [7:0]                 fifo_valid;
    wire [8*REQUEST_WIDTH-1:0] fifo_head;
    wire [7:0]                 fifo_pop;

    genvar port;
    genvar stage;
    genvar slot;

    // ----------------------------------------------------------------------
    // Request lanes, one per partition
    // ----------------------------------------------------------------------

    // Each lane is registered above its partition and then once per
    // partition position on the way to the centre, between ports 3 and 4.
    generate
        for (port = 0; port < 8; port = port + 1) begin : lane
            localparam integer HOPS = (port < 4) ? (3 - port) : (port - 4);

            wire [LINK_WIDTH*(HOPS+2)-1:0] request_link;
            wire [HOPS+1:0]                credit_link;

            assign request_link[LINK_WIDTH-1:0] = {treq_valid[port], treq_line[port*37 +: 37], treq_entry[port*6 +: 6]};

            // transport toward the centre
            for (stage = 0; stage <= HOPS; stage = stage + 1) begin : request_hop
                reg                     valid_q;
                reg [REQUEST_WIDTH-1:0] data_q;
                wire                    valid_in = request_link[LINK_WIDTH*stage + REQUEST_WIDTH];
                wire                    hop_clk;

                clock_gate u_hop_gate (
                    .clk         (clk),
                    .enable      (valid_in),
                    .test_enable (test_enable),
                    .gated_clk   (hop_clk)
                );

                always @(posedge clk) begin
                    if (!rst_n)
                        valid_q <= 1'b0;
                    else
                        valid_q <= valid_in;
                end

                always @(posedge hop_clk) begin
                    data_q <= request_link[LINK_WIDTH*stage +: REQUEST_WIDTH];
                end

                assign request_link[LINK_WIDTH*(stage+1) +: LINK_WIDTH] = {valid_q, data_q};
            end

            // four-entry queue, matching the partition's four credits
            wire                       push      = request_link[LINK_WIDTH*(HOPS+1) + REQUEST_WIDTH];
            wire [REQUEST_WIDTH-1:0]   push_data = request_link[LINK_WIDTH*(HOPS+1) +: REQUEST_WIDTH];
            wire [4*REQUEST_WIDTH-1:0] storage;
            reg  [1:0]                 write_pointer;
            reg  [1:0]                 read_pointer;
            reg  [2:0]                 count;
            reg                        nonempty;

            // pop arrives late in the cycle, so both results are formed
            // first and pop only selects
            wire       several     = (count[2:1] != 2'd0);
            wire       one         = (count == 3'd1);
            wire [2:0] count_kept  = push ? count + 3'd1 : count;
            wire [2:0] count_taken = push ? count : count - 3'd1;

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_pointer <= 2'd0;
                    read_pointer  <= 2'd0;
                    count         <= 3'd0;
                    nonempty      <= 1'b0;
                end else begin
                    if (push)
                        write_pointer <= write_pointer + 2'd1;
                    if (fifo_pop[port])
                        read_pointer <= read_pointer + 2'd1;
                    count    <= fifo_pop[port] ? count_taken : count_kept;
                    nonempty <= several || push || (one && !fifo_pop[port]);
                end
            end

            for (slot = 0; slot < 4; slot = slot + 1) begin : entry
                localparam [1:0] INDEX = slot;

                wire slot_clk;

                clock_gate u_slot_gate (
                    .clk         (clk),
                    .enable      (push && (write_pointer == INDEX)),
                    .test_enable (test_enable),
                    .gated_clk   (slot_clk)
                );

                reg [REQUEST_WIDTH-1:0] request_q;

                always @(posedge slot_clk) begin
                    request_q <= push_data;
                end

                assign storage[slot*REQUEST_WIDTH +: REQUEST_WIDTH] = request_q;
            end

            assign fifo_valid[port] = nonempty;
            assign fifo_head[port*REQUEST_WIDTH +: REQUEST_WIDTH] =
                read_pointer[1] ? (read_pointer[0] ? storage[3*REQUEST_WIDTH +: REQUEST_WIDTH]
                                                   : storage[2*REQUEST_WIDTH +: REQUEST_WIDTH])
                                : (read_pointer[0] ? storage[1*REQUEST_WIDTH +: REQUEST_WIDTH]
                                                   : storage[0*REQUEST_WIDTH +: REQUEST_WIDTH]);

            // credit return, same number of stages back to the partition
            assign credit_link[0] = fifo_pop[port];

            for (stage = 0; stage <= HOPS; stage = stage + 1) begin : credit_hop
                reg credit_q;

                always @(posedge clk) begin
                    if (!rst_n)
                        credit_q <= 1'b0;
                    else
                        credit_q <= credit_link[stage];
                end

                assign credit_link[stage+1] = credit_q;
            end

            assign treq_credit[port] = credit_link[HOPS+1];
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Round-robin selection
    // ----------------------------------------------------------------------

    reg                     select_valid;
    reg [2:0]               select_port;
    reg [REQUEST_WIDTH-1:0] select_data;
    reg                     output_space;

    // priority_mask has a one for every port at or after the round-robin
    // pointer. Requests there win over the rest.
    reg  [7:0] priority_mask;
    wire [7:0] upper_requests = fifo_valid & priority_mask;
    wire [7:0] upper_grant    = upper_requests & ~(upper_requests - 8'd1);
    wire [7:0] lower_grant    = fifo_valid & ~(fifo_valid - 8'd1);
    wire [7:0] grant          = (upper_requests != 8'd0) ? upper_grant : lower_grant;
    wire       grant_any      = (fifo_valid != 8'd0);

    wire select_take = select_valid && output_space;
    wire select_free = !select_valid || select_take;
    wire arbitrate   = select_free && !quiet;
    wire select_load = arbitrate && grant_any;

    assign fifo_pop = arbitrate ? grant : 8'd0;

    reg [2:0]               grant_port;
    reg [REQUEST_WIDTH-1:0] grant_data;
    integer                 index;

    always @(*) begin
        grant_port = 3'd0;
        grant_data = {REQUEST_WIDTH{1'b0}};
        for (index = 0; index < 8; index = index + 1) begin
            grant_port = grant_port | ({3{grant[index]}} & index[2:0]);
            grant_data = grant_data | ({REQUEST_WIDTH{grant[index]}} & fifo_head[index*REQUEST_WIDTH +: REQUEST_WIDTH]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            select_valid  <= 1'b0;
            priority_mask <= 8'hFF;
        end else begin
            if (select_free)
                select_valid <= select_load;
            if (select_load)
                priority_mask <= ~((grant - 8'd1) | grant);
        end
    end

    wire select_clk;

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (select_load),
        .test_enable (test_enable),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk) begin
        select_port <= grant_port;
        select_data <= grant_data;
    end

    // ----------------------------------------------------------------------
    // Output register at tr_req_*
    // ----------------------------------------------------------------------

    // tr_req_ready drives the clock-gate enables of the output and backup
    // registers straight from the pin, so a request stays on the pins in
    // every cycle that ready is low. The backup register catches the
    // request that leaves the select stage in that cycle, because
    // output_space is only known a cycle late.
    reg [36:0] out_line;
    reg [8:0]  out_id;
    reg        backup_valid;
    reg [36:0] backup_line;
    reg [8:0]  backup_id;

    wire       advance   = !tr_req_valid || tr_req_ready;
    wire [8:0] select_id = {select_port, select_data[5:0]};
    wire       out_clk;
    wire       backup_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (advance && (backup_valid || select_take)),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    clock_gate u_backup_gate (
        .clk         (clk),
        .enable      (!advance && select_take),
        .test_enable (test_enable),
        .gated_clk   (backup_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            tr_req_valid <= 1'b0;
            backup_valid <= 1'b0;
            output_space <= 1'b1;
        end else if (advance) begin
            tr_req_valid <= backup_valid || select_take;
            backup_valid <= 1'b0;
            output_space <= 1'b1;
        end else if (select_take) begin
            backup_valid <= 1'b1;
            output_space <= 1'b0;
        end
    end

    always @(posedge out_clk) begin
        out_line <= backup_valid ? backup_line : select_data[42:6];
        out_id   <= backup_valid ? backup_id : select_id;
    end

    always @(posedge backup_clk) begin
        backup_line <= select_data[42:6];
        backup_id   <= select_id;
    end

    assign tr_req_addr = {out_line, 11'd0};
    assign tr_req_id   = out_id;

endmodule
