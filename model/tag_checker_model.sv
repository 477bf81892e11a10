// ==========================================================================
// tag_checker_model.sv
// Transaction-level reference model of the tag checker
// ==========================================================================

package tag_checker_model_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // ======================================================================
    // Constants and types
    // ======================================================================

    localparam int          PORTS          = 8;
    localparam int          BEAT_BYTES     = 32;
    localparam int          LOG_DEPTH      = 16;
    localparam logic [31:0] ID_VALUE       = 32'h5447_4301;
    localparam logic [31:0] CHECK_EN_RESET = 32'h0000_00FF;

    localparam logic [2:0]  STATUS_OK           = 3'd0;
    localparam logic [2:0]  STATUS_TAG_FAULT    = 3'd1;
    localparam logic [2:0]  STATUS_MISALIGNED   = 3'd2;
    localparam logic [2:0]  STATUS_LENGTH_SHORT = 3'd3;
    localparam logic [2:0]  STATUS_LENGTH_LONG  = 3'd4;

    // register map
    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_CHECK_EN    = 12'h004;
    localparam logic [11:0] REG_DISCARD     = 12'h008;
    localparam logic [11:0] REG_STATUS      = 12'h00C;
    localparam logic [11:0] REG_DROPPED_RSP = 12'h010;
    localparam logic [11:0] REG_TAG_MASK    = 12'h020;
    localparam logic [11:0] REG_FAULT_COUNT = 12'h040;
    localparam logic [11:0] REG_FAULT_DATA0 = 12'h044;
    localparam logic [11:0] REG_FAULT_DATA1 = 12'h048;
    localparam logic [11:0] REG_FAULT_POP   = 12'h04C;

    typedef struct packed {
        logic [255:0] data;
        logic [31:0]  keep;
        logic         last;
    } beat_t;

    localparam beat_t NULL_BEAT = '{data: '0, keep: '0, last: 1'b1};

    typedef struct packed {
        logic [47:0] addr;
        logic [3:0]  tag;
        logic [23:0] len;
        logic [3:0]  ctx;
        logic [2:0]  port;
        logic [15:0] id;
    } descriptor_t;

    typedef struct packed {
        logic [15:0] id;
        logic [2:0]  port;
        logic [2:0]  status;
        logic [19:0] offset;
        logic [3:0]  tag;
    } completion_t;

    // output beat expected at m{k}_axis, with what the bench needs to time it
    typedef struct {
        beat_t   beat;
        longint  in_cycle;
        bit      resident;
        int      serial;
        int      index;
    } expected_beat_t;

    // completion expected at cpl_*; out_end is the port's output count
    // that must have been delivered before it may leave
    typedef struct {
        completion_t cpl;
        longint      out_end;
        int          serial;
    } expected_cpl_t;

    // ======================================================================
    // Field packing
    // ======================================================================

    // Ignored bits are filled from noise to show that they are ignored.
    function automatic logic [127:0] pack_descriptor(descriptor_t d, logic [31:0] noise);
        logic [127:0] raw;
        raw           = '0;
        raw[47:0]     = d.addr;
        raw[55:48]    = noise[7:0];
        raw[59:56]    = d.tag;
        raw[63:60]    = noise[11:8];
        raw[87:64]    = d.len;
        raw[91:88]    = d.ctx;
        raw[94:92]    = d.port;
        raw[95]       = noise[12];
        raw[111:96]   = d.id;
        raw[127:112]  = noise[31:16];
        return raw;
    endfunction

    function automatic descriptor_t unpack_descriptor(logic [127:0] raw);
        descriptor_t d;
        d.addr = raw[47:0];
        d.tag  = raw[59:56];
        d.len  = raw[87:64];
        d.ctx  = raw[91:88];
        d.port = raw[94:92];
        d.id   = raw[111:96];
        return d;
    endfunction

    function automatic logic [47:0] pack_completion(completion_t c);
        return {2'b00, c.tag, c.offset, c.status, c.port, c.id};
    endfunction

    function automatic completion_t unpack_completion(logic [47:0] raw);
        completion_t c;
        c.id     = raw[15:0];
        c.port   = raw[18:16];
        c.status = raw[21:19];
        c.offset = raw[41:22];
        c.tag    = raw[45:42];
        return c;
    endfunction

    function automatic string completion_text(completion_t c);
        return $sformatf("id=%0d port=%0d status=%0d offset=%0d tag=%0d",
                         c.id, c.port, c.status, c.offset, c.tag);
    endfunction

    function automatic string beat_text(beat_t b);
        return $sformatf("keep=%08h last=%0b data=%016h..%016h", b.keep, b.last,
                         b.data[255:192], b.data[63:0]);
    endfunction

    // ======================================================================
    // Allocation-tag memory
    // ======================================================================

    class tag_memory;
        int unsigned   seed;
        logic [3:0]    granule_tag [longint unsigned];

        function new(int unsigned seed = 1);
            this.seed = seed;
        endfunction

        // background tags differ granule by granule
        function logic [3:0] background(longint unsigned granule);
            longint unsigned x;
            x = granule * 64'h9E37_79B9_7F4A_7C15 + {32'h0, seed} * 64'hBF58_476D_1CE4_E5B9;
            x = x ^ (x >> 31);
            x = x * 64'h94D0_49BB_1331_11EB;
            x = x ^ (x >> 29);
            return x[3:0];
        endfunction

        function logic [3:0] tag_of(longint unsigned granule);
            if (granule_tag.exists(granule))
                return granule_tag[granule];
            return background(granule);
        endfunction

        function void set_range(logic [47:0] addr, longint unsigned bytes, logic [3:0] tag);
            longint unsigned first;
            longint unsigned last;
            if (bytes == 0)
                return;
            first = addr >> 4;
            last  = (longint'(addr) + bytes - 1) >> 4;
            for (longint unsigned g = first; g <= last; g++)
                granule_tag[g] = tag;
        endfunction

        function void set_granule(longint unsigned granule, logic [3:0] tag);
            granule_tag[granule] = tag;
        endfunction

        // drop every explicit tag and move the background
        function void retag_all(int unsigned new_seed);
            granule_tag.delete();
            seed = new_seed;
        endfunction

        // one response beat: tags of granules 64h .. 64h+63 of the line
        function logic [255:0] half_line(logic [36:0] line, int half);
            logic [255:0] data;
            longint unsigned base;
            base = ({27'h0, line} << 7) + 64 * half;
            for (int j = 0; j < 64; j++)
                data[4*j +: 4] = tag_of(base + j);
            return data;
        endfunction
    endclass

    // ======================================================================
    // Tag-line residency seen at the tag-read pins
    // ======================================================================

    // A half-line counts as resident once its response beat was accepted at
    // least margin cycles before the data beat, and after the port's latest
    // request for that line.
    class line_residency;
        int      margin;
        longint  requested [logic [39:0]];
        longint  delivered [logic [40:0]];

        function new(int margin = 16);
            this.margin = margin;
        endfunction

        function void record_request(int port, logic [36:0] line, longint cycle);
            requested[{port[2:0], line}] = cycle;
        endfunction

        function void record_delivery(int port, logic [36:0] line, int half, longint cycle);
            delivered[{port[2:0], line, half[0]}] = cycle;
        endfunction

        function bit resident(int port, logic [36:0] line, int half, longint cycle);
            logic [39:0] line_key;
            logic [40:0] half_key;
            line_key = {port[2:0], line};
            half_key = {port[2:0], line, half[0]};
            if (!requested.exists(line_key) || !delivered.exists(half_key))
                return 0;
            if (delivered[half_key] < requested[line_key])
                return 0;
            return cycle - delivered[half_key] >= margin;
        endfunction

        function bit requested_since(int port, logic [36:0] line, longint cycle);
            logic [39:0] line_key;
            line_key = {port[2:0], line};
            return requested.exists(line_key) && requested[line_key] >= cycle;
        endfunction

        function void clear();
            requested.delete();
            delivered.delete();
        endfunction
    endclass

    // ======================================================================
    // One port (the behaviour of one partition)
    // ======================================================================

    class port_model;
        int              port;
        tag_memory       tags;
        line_residency   lines;

        // descriptors taken in and not yet ended, with the configuration
        // sampled when they were taken
        descriptor_t     desc_q [$];
        bit              checked_q [$];
        int              serial_q [$];

        // input beats that wait for their descriptor
        beat_t           beat_q [$];
        longint          beat_cycle_q [$];

        expected_beat_t  out_q [$];
        expected_cpl_t   cpl_q [$];
        longint          out_pushed;
        longint          out_taken;
        int              next_serial;

        // state of the descriptor at the head of desc_q
        int              index;
        bit              decided;
        logic [2:0]      status;
        logic [19:0]     offset;
        logic [3:0]      found_tag;

        function new(int port, tag_memory tags, line_residency lines);
            this.port  = port;
            this.tags  = tags;
            this.lines = lines;
            reset();
        endfunction

        function void reset();
            desc_q.delete();
            checked_q.delete();
            serial_q.delete();
            beat_q.delete();
            beat_cycle_q.delete();
            out_q.delete();
            cpl_q.delete();
            out_pushed  = 0;
            out_taken   = 0;
            next_serial = 0;
            start_descriptor();
        endfunction

        function void start_descriptor();
            index     = 0;
            decided   = 0;
            status    = STATUS_OK;
            offset    = '0;
            found_tag = '0;
        endfunction

        function bit idle();
            return desc_q.size() == 0 && beat_q.size() == 0 && out_q.size() == 0 && cpl_q.size() == 0;
        endfunction

        function int take_descriptor(descriptor_t d, bit checked);
            int serial;
            serial = next_serial;
            next_serial++;
            desc_q.push_back(d);
            checked_q.push_back(checked);
            serial_q.push_back(serial);
            advance();
            return serial;
        endfunction

        function void take_beat(beat_t b, longint cycle);
            beat_q.push_back(b);
            beat_cycle_q.push_back(cycle);
            advance();
        endfunction

        function void push_output(beat_t b, longint cycle, bit resident);
            expected_beat_t e;
            e.beat     = b;
            e.in_cycle = cycle;
            e.resident = resident;
            e.serial   = serial_q[0];
            e.index    = index;
            out_q.push_back(e);
            out_pushed++;
        endfunction

        function void decide(logic [2:0] new_status);
            decided = 1;
            status  = new_status;
        endfunction

        // apply every beat that has its descriptor
        function void advance();
            while (beat_q.size() != 0 && desc_q.size() != 0) begin
                beat_t         b;
                longint        cycle;
                descriptor_t   d;
                longint        expected_beats;
                bit            resident;
                b     = beat_q.pop_front();
                cycle = beat_cycle_q.pop_front();
                d     = desc_q[0];
                expected_beats = (longint'(d.len) + BEAT_BYTES - 1) / BEAT_BYTES;
                resident = 0;

                if (decided) begin
                    // dropped after a fault or an error
                end else if (d.addr[4:0] != 5'd0) begin
                    push_output(NULL_BEAT, cycle, 0);
                    decide(STATUS_MISALIGNED);
                end else if (index >= expected_beats) begin
                    push_output(NULL_BEAT, cycle, 0);
                    decide(STATUS_LENGTH_LONG);
                end else begin
                    if (checked_q[0]) begin
                        resident = 1;
                        for (int g = 0; g < 2 && !decided; g++) begin
                            if (b.keep[16*g +: 16] != 16'h0) begin
                                longint unsigned granule;
                                logic [3:0]      found;
                                granule = (longint'(d.addr) + 32 * longint'(index) + 16 * g) >> 4;
                                found   = tags.tag_of(granule);
                                if (!lines.resident(port, granule[43:7], granule[6], cycle))
                                    resident = 0;
                                if (found != d.tag) begin
                                    offset    = 20'(2 * index + g);
                                    found_tag = found;
                                    decide(STATUS_TAG_FAULT);
                                end
                            end
                        end
                    end
                    if (decided) begin
                        push_output(NULL_BEAT, cycle, 0);
                    end else begin
                        push_output(b, cycle, resident);
                        if (b.last && index < expected_beats - 1)
                            decide(STATUS_LENGTH_SHORT);
                    end
                end

                if (b.last) begin
                    expected_cpl_t e;
                    e.cpl.id     = d.id;
                    e.cpl.port   = 3'(port);
                    e.cpl.status = status;
                    e.cpl.offset = (status == STATUS_TAG_FAULT) ? offset : '0;
                    e.cpl.tag    = (status == STATUS_TAG_FAULT) ? found_tag : '0;
                    e.out_end    = out_pushed;
                    e.serial     = serial_q[0];
                    cpl_q.push_back(e);
                    void'(desc_q.pop_front());
                    void'(checked_q.pop_front());
                    void'(serial_q.pop_front());
                    start_descriptor();
                end else begin
                    index++;
                end
            end
        endfunction
    endclass

    // ======================================================================
    // The top: ports, registers and fault log
    // ======================================================================

    class tag_checker_model;
        tag_memory       tags;
        line_residency   lines;
        port_model       ports [PORTS];

        logic [7:0]      check_en;
        logic [15:0]     tag_mask [PORTS];
        completion_t     fault_log [$];
        bit              overflow;
        int unsigned     dropped;

        function new(int unsigned seed = 1);
            tags  = new(seed);
            lines = new();
            foreach (ports[k])
                ports[k] = new(k, tags, lines);
            reset_registers();
        endfunction

        function void reset_registers();
            check_en = CHECK_EN_RESET[7:0];
            foreach (tag_mask[k])
                tag_mask[k] = '0;
            fault_log.delete();
            overflow = 0;
            dropped  = 0;
        endfunction

        // a core reset ends all traffic and clears the clk-domain registers
        function void core_reset();
            foreach (ports[k])
                ports[k].reset();
            lines.clear();
            reset_registers();
        endfunction

        function bit idle();
            foreach (ports[k])
                if (!ports[k].idle())
                    return 0;
            return 1;
        endfunction

        function bit port_checked(int port, logic [3:0] tag);
            return check_en[port] && !tag_mask[port][tag];
        endfunction

        // returns the descriptor's serial number within its port
        function int take_descriptor(logic [127:0] raw);
            descriptor_t d;
            d = unpack_descriptor(raw);
            return ports[d.port].take_descriptor(d, port_checked(d.port, d.tag));
        endfunction

        function void take_beat(int port, beat_t b, longint cycle);
            ports[port].take_beat(b, cycle);
        endfunction

        // every completion with a non-zero status is logged as it leaves
        function void completion_left(completion_t c);
            if (c.status == STATUS_OK)
                return;
            if (fault_log.size() < LOG_DEPTH)
                fault_log.push_back(c);
            else
                overflow = 1;
        endfunction

        function void count_dropped(int unsigned beats);
            dropped = dropped + beats;
            if (dropped > 16'hFFFF)
                dropped = 16'hFFFF;
        endfunction

        // ------------------------------------------------------------------
        // Register access
        // ------------------------------------------------------------------

        function bit mapped(logic [11:0] addr);
            if (addr[1:0] != 2'b00)
                return 0;
            case (addr)
                REG_ID, REG_CHECK_EN, REG_DISCARD, REG_STATUS, REG_DROPPED_RSP,
                REG_FAULT_COUNT, REG_FAULT_DATA0, REG_FAULT_DATA1, REG_FAULT_POP:
                    return 1;
                default:
                    return addr >= REG_TAG_MASK && addr < REG_TAG_MASK + 12'h020;
            endcase
        endfunction

        function void write(logic [11:0] addr, logic [31:0] data);
            if (!mapped(addr))
                return;
            if (addr == REG_CHECK_EN)
                check_en = data[7:0];
            else if (addr == REG_DROPPED_RSP)
                dropped = 0;
            else if (addr == REG_FAULT_POP) begin
                if (fault_log.size() != 0)
                    void'(fault_log.pop_front());
                if (fault_log.size() == 0)
                    overflow = 0;
            end else if (addr >= REG_TAG_MASK && addr < REG_TAG_MASK + 12'h020)
                tag_mask[(addr - REG_TAG_MASK) >> 2] = data[15:0];
        endfunction

        // care has a one on every bit that the model can predict
        function void read(logic [11:0] addr, output logic [31:0] data,
                           output logic [31:0] care, output bit error);
            logic [47:0] record;
            data  = '0;
            care  = '1;
            error = !mapped(addr);
            if (error)
                return;
            record = (fault_log.size() != 0) ? pack_completion(fault_log[0]) : '0;
            case (addr)
                REG_ID:          data = ID_VALUE;
                REG_CHECK_EN:    data = {24'h0, check_en};
                REG_DISCARD:     care = 32'hFFFF_FF00;
                REG_STATUS:      care = 32'hFFFF_FFFE;
                REG_DROPPED_RSP: data = {16'h0, 16'(dropped)};
                REG_FAULT_COUNT: data = {23'h0, overflow, 3'h0, 5'(fault_log.size())};
                REG_FAULT_DATA0: data = record[31:0];
                REG_FAULT_DATA1: data = {16'h0, record[47:32]};
                REG_FAULT_POP:   care = '0;
                default:         data = {16'h0, tag_mask[(addr - REG_TAG_MASK) >> 2]};
            endcase
        endfunction
    endclass

endpackage
