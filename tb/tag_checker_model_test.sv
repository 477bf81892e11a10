// ==========================================================================
// tag_checker_model_test.sv
// Hand-worked cases for the reference model
// ==========================================================================

`timescale 1ns/1ps

module tag_checker_model_test;

    import tag_checker_model_pkg::*;

    tag_checker_model model;
    int               errors = 0;
    int               checks = 0;

    // ======================================================================
    // Helpers
    // ======================================================================

    function automatic beat_t make_beat(logic [31:0] fill, logic [31:0] keep, logic last);
        beat_t b;
        b.data = {8{fill}};
        b.keep = keep;
        b.last = last;
        return b;
    endfunction

    function automatic void send(int port, logic [47:0] addr, logic [3:0] tag, int len, logic [15:0] id);
        descriptor_t d;
        d.addr = addr;
        d.tag  = tag;
        d.len  = 24'(len);
        d.ctx  = 4'(id % 16);
        d.port = 3'(port);
        d.id   = id;
        void'(model.take_descriptor(pack_descriptor(d, 32'hA5A5_5A5A)));
    endfunction

    function automatic void beats(int port, int count, int last_at, logic [31:0] keep = '1);
        for (int i = 0; i < count; i++)
            model.take_beat(port, make_beat(32'h100 + i, keep, i == last_at), 0);
    endfunction

    function automatic void expect_beat(int port, beat_t b, string what);
        expected_beat_t e;
        checks++;
        if (model.ports[port].out_q.size() == 0) begin
            errors++;
            $display("MODEL ERROR: %s: no beat", what);
            return;
        end
        e = model.ports[port].out_q.pop_front();
        model.ports[port].out_taken++;
        if (e.beat !== b) begin
            errors++;
            $display("MODEL ERROR: %s: %s, worked %s", what, beat_text(e.beat), beat_text(b));
        end
    endfunction

    function automatic void expect_cpl(int port, logic [15:0] id, logic [2:0] status,
                                       logic [19:0] offset, logic [3:0] tag, string what);
        expected_cpl_t e;
        completion_t   c;
        checks++;
        if (model.ports[port].cpl_q.size() == 0) begin
            errors++;
            $display("MODEL ERROR: %s: no completion", what);
            return;
        end
        e = model.ports[port].cpl_q.pop_front();
        c = '{id: id, port: 3'(port), status: status, offset: offset, tag: tag};
        if (e.cpl !== c) begin
            errors++;
            $display("MODEL ERROR: %s: %s, worked %s", what, completion_text(e.cpl), completion_text(c));
        end
        if (e.out_end != model.ports[port].out_taken) begin
            errors++;
            $display("MODEL ERROR: %s: completion after %0d beats, worked %0d", what, e.out_end,
                     model.ports[port].out_taken);
        end
        model.completion_left(e.cpl);
    endfunction

    function automatic void expect_empty(int port, string what);
        checks++;
        if (model.ports[port].out_q.size() != 0 || model.ports[port].cpl_q.size() != 0) begin
            errors++;
            $display("MODEL ERROR: %s: %0d beats and %0d completions left", what,
                     model.ports[port].out_q.size(), model.ports[port].cpl_q.size());
        end
    endfunction

    function automatic void expect_read(logic [11:0] addr, logic [31:0] value, bit error, string what);
        logic [31:0] data;
        logic [31:0] care;
        bit          read_error;
        checks++;
        model.read(addr, data, care, read_error);
        if (read_error != error || (data & care) !== (value & care)) begin
            errors++;
            $display("MODEL ERROR: %s: read %h error %0b, worked %h error %0b", what, data, read_error, value, error);
        end
    endfunction

    // ======================================================================
    // Cases
    // ======================================================================

    localparam logic [47:0] BASE = 48'h0000_1234_5000;

    initial begin
        model = new(7);

        // memory: tag 5 over 4 KB, one granule (beat 1, granule 1) tagged 9
        model.tags.set_range(BASE, 4096, 4'h5);
        model.tags.set_granule((BASE + 48) >> 4, 4'h9);

        // clean three-beat packet
        send(0, BASE + 64, 4'h5, 96, 16'h0001);
        beats(0, 3, 2);
        expect_beat(0, make_beat(32'h100, '1, 0), "ok beat 0");
        expect_beat(0, make_beat(32'h101, '1, 0), "ok beat 1");
        expect_beat(0, make_beat(32'h102, '1, 1), "ok beat 2");
        expect_cpl(0, 16'h0001, STATUS_OK, 0, 0, "ok completion");

        // fault at beat 1 granule 1: offset 3, tag 9, beat 2 dropped
        send(1, BASE, 4'h5, 96, 16'h0002);
        beats(1, 3, 2);
        expect_beat(1, make_beat(32'h100, '1, 0), "fault beat 0");
        expect_beat(1, NULL_BEAT, "fault null beat");
        expect_cpl(1, 16'h0002, STATUS_TAG_FAULT, 20'd3, 4'h9, "fault completion");
        expect_empty(1, "fault");

        // the same granule without tkeep is not checked
        send(1, BASE, 4'h5, 96, 16'h0003);
        beats(1, 3, 2, 32'h0000_FFFF);
        expect_beat(1, make_beat(32'h100, 32'h0000_FFFF, 0), "keep beat 0");
        expect_beat(1, make_beat(32'h101, 32'h0000_FFFF, 0), "keep beat 1");
        expect_beat(1, make_beat(32'h102, 32'h0000_FFFF, 1), "keep beat 2");
        expect_cpl(1, 16'h0003, STATUS_OK, 0, 0, "keep completion");

        // length 128 (four beats), tlast on beat 1
        send(2, BASE + 256, 4'h5, 128, 16'h0004);
        beats(2, 2, 1);
        expect_beat(2, make_beat(32'h100, '1, 0), "short beat 0");
        expect_beat(2, make_beat(32'h101, '1, 1), "short beat 1");
        expect_cpl(2, 16'h0004, STATUS_LENGTH_SHORT, 0, 0, "short completion");

        // length 40 (two beats), four beats sent: beat 2 null, beat 3 dropped
        send(2, BASE + 256, 4'h5, 40, 16'h0005);
        beats(2, 4, 3);
        expect_beat(2, make_beat(32'h100, '1, 0), "long beat 0");
        expect_beat(2, make_beat(32'h101, '1, 0), "long beat 1");
        expect_beat(2, NULL_BEAT, "long null beat");
        expect_cpl(2, 16'h0005, STATUS_LENGTH_LONG, 0, 0, "long completion");

        // a fault before the first extra beat wins
        send(2, BASE + 32, 4'h5, 32, 16'h0006);
        beats(2, 3, 2);
        expect_beat(2, NULL_BEAT, "long fault null beat");
        expect_cpl(2, 16'h0006, STATUS_TAG_FAULT, 20'd1, 4'h9, "long fault completion");

        // length 0: the first beat is extra
        send(3, BASE, 4'h5, 0, 16'h0007);
        beats(3, 2, 1);
        expect_beat(3, NULL_BEAT, "zero null beat");
        expect_cpl(3, 16'h0007, STATUS_LENGTH_LONG, 0, 0, "zero completion");
        expect_empty(3, "zero");

        // misaligned pointer
        send(3, BASE + 16, 4'h5, 96, 16'h0008);
        beats(3, 3, 2);
        expect_beat(3, NULL_BEAT, "misaligned null beat");
        expect_cpl(3, 16'h0008, STATUS_MISALIGNED, 0, 0, "misaligned completion");
        expect_empty(3, "misaligned");

        // beats before their descriptor, then the descriptor
        beats(4, 2, 1);
        expect_empty(4, "early beats");
        send(4, BASE + 1024, 4'h5, 64, 16'h0009);
        expect_beat(4, make_beat(32'h100, '1, 0), "early beat 0");
        expect_beat(4, make_beat(32'h101, '1, 1), "early beat 1");
        expect_cpl(4, 16'h0009, STATUS_OK, 0, 0, "early completion");

        // check disabled on port 5 and tag 5 masked on port 6, sampled at the descriptor
        model.write(REG_CHECK_EN, 32'h0000_00DF);
        model.write(REG_TAG_MASK + 12'h18, 32'h0000_0020);
        send(5, BASE, 4'h5, 96, 16'h000A);
        send(6, BASE, 4'h5, 96, 16'h000B);
        send(6, BASE, 4'h6, 32, 16'h000C);
        model.write(REG_CHECK_EN, 32'h0000_00FF);
        beats(5, 3, 2);
        beats(6, 3, 2);
        beats(6, 1, 0);
        expect_beat(5, make_beat(32'h100, '1, 0), "disabled beat 0");
        expect_beat(5, make_beat(32'h101, '1, 0), "disabled beat 1");
        expect_beat(5, make_beat(32'h102, '1, 1), "disabled beat 2");
        expect_cpl(5, 16'h000A, STATUS_OK, 0, 0, "disabled completion");
        expect_beat(6, make_beat(32'h100, '1, 0), "masked beat 0");
        expect_beat(6, make_beat(32'h101, '1, 0), "masked beat 1");
        expect_beat(6, make_beat(32'h102, '1, 1), "masked beat 2");
        expect_cpl(6, 16'h000B, STATUS_OK, 0, 0, "masked completion");
        expect_beat(6, NULL_BEAT, "unmasked null beat");
        expect_cpl(6, 16'h000C, STATUS_TAG_FAULT, 20'd0, 4'h5, "unmasked completion");

        // tag-read response beats: granule 64h + j of the line in bits 4j+3:4j
        begin
            logic [255:0] half;
            checks++;
            half = model.tags.half_line(BASE[47:11], 0);
            if (half[4*3 +: 4] !== 4'h9 || half[4*2 +: 4] !== 4'h5 || half[4*5 +: 4] !== 4'h5) begin
                errors++;
                $display("MODEL ERROR: response beat %h", half[63:0]);
            end
        end

        // fault log: seven records so far, oldest first
        expect_read(REG_FAULT_COUNT, 32'h0000_0007, 0, "count of seven");
        expect_read(REG_FAULT_DATA0, {10'(20'd3), 3'd1, 3'd1, 16'h0002}, 0, "oldest record, low word");
        expect_read(REG_FAULT_DATA1, {16'h0, 2'b00, 4'h9, 10'(20'd3 >> 10)}, 0, "oldest record, high word");
        for (int n = 0; n < 14; n++)
            model.completion_left('{id: 16'(n), port: 3'd7, status: STATUS_LENGTH_LONG, offset: 0, tag: 0});
        expect_read(REG_FAULT_COUNT, 32'h0000_0110, 0, "full log with overflow");
        for (int n = 0; n < 15; n++)
            model.write(REG_FAULT_POP, 32'h0);
        expect_read(REG_FAULT_COUNT, 32'h0000_0101, 0, "one record, overflow kept");
        model.write(REG_FAULT_POP, 32'h0);
        expect_read(REG_FAULT_COUNT, 32'h0000_0000, 0, "empty log clears overflow");
        expect_read(REG_FAULT_DATA0, 32'h0, 0, "empty record");

        // other registers
        expect_read(REG_ID, 32'h5447_4301, 0, "ID");
        expect_read(REG_TAG_MASK + 12'h18, 32'h0000_0020, 0, "TAG_MASK_6");
        expect_read(12'h014, 32'h0, 1, "unmapped 0x014");
        expect_read(12'h060, 32'h0, 1, "unmapped 0x060");
        model.count_dropped(70000);
        expect_read(REG_DROPPED_RSP, 32'h0000_FFFF, 0, "DROPPED_RSP saturates");
        model.write(REG_DROPPED_RSP, 32'h1234);
        expect_read(REG_DROPPED_RSP, 32'h0, 0, "DROPPED_RSP write clears");

        if (errors == 0)
            $display("MODEL TEST PASS (%0d checks)", checks);
        else
            $display("MODEL TEST FAIL (%0d of %0d checks)", errors, checks);
        $finish;
    end

endmodule
