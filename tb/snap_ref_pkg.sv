// ============================================================================
// snap_ref_pkg.sv  transaction-level reference model
// ============================================================================

package snap_ref_pkg;

    // ========================================================================
    // Sizes, states and codes
    // ========================================================================

    localparam int LANES            = 4;
    localparam int SNAPSHOT_FLITS   = 256;
    localparam int REINJECT_CREDITS = 8;

    // Receive clock at most this far above the core clock, and the longest
    // PHY burst without an idle cycle that the receive FIFO then absorbs
    localparam int RX_FAST_PPM     = 200;
    localparam int RX_FAST_BURST   = 10000;

    localparam int STATE_RUN      = 0;
    localparam int STATE_HALT     = 1;
    localparam int STATE_CAPTURE  = 2;
    localparam int STATE_HALTED   = 3;
    localparam int STATE_RESTORE  = 4;
    localparam int STATE_RESTORED = 5;

    localparam int RING_OK            = 0;
    localparam int RING_REFUSED_RESET = 1;
    localparam int RING_REFUSED_STATE = 2;
    localparam int RING_BAD_ADDRESS   = 3;
    localparam int RING_OVERRUN       = 4;
    localparam int RING_NO_OPERATION  = 5;

    localparam int OP_NONE  = 0;
    localparam int OP_READ  = 1;
    localparam int OP_WRITE = 2;
    localparam int OP_SPARE = 3;

    localparam logic [15:0] REG_ID            = 16'h0000;
    localparam logic [15:0] REG_CTRL          = 16'h0001;
    localparam logic [15:0] REG_STATUS        = 16'h0002;
    localparam logic [15:0] REG_HALT_CYCLE    = 16'h0003;
    localparam logic [15:0] REG_PRELOAD       = 16'h0004;
    localparam logic [15:0] REG_CYCLE         = 16'h0005;
    localparam logic [15:0] REG_LATENCY       = 16'h0006;
    localparam logic [15:0] REG_DRAIN_TIME    = 16'h0007;
    localparam logic [15:0] REG_HALT_STAMP    = 16'h0008;
    localparam logic [15:0] REG_CAPTURE_COUNT = 16'h0009;
    localparam logic [15:0] REG_RESTORE_TIME  = 16'h000A;
    localparam logic [15:0] REG_RESTORE_MASK  = 16'h000B;
    localparam logic [15:0] REG_LANE_COUNTS   = 16'h0010;

    localparam logic [63:0] ID_VALUE = 64'h0000_0000_534E_4150;

    localparam logic [63:0] CTRL_ARM     = 64'h01;
    localparam logic [63:0] CTRL_DISARM  = 64'h02;
    localparam logic [63:0] CTRL_RESTORE = 64'h04;
    localparam logic [63:0] CTRL_RELEASE = 64'h08;
    localparam logic [63:0] CTRL_CLEAR   = 64'h10;

    localparam logic [63:0] HALT_REPEAT  = 64'h0001_0000_0000_0000;

    typedef logic [79:0] flit_t;

    // ========================================================================
    // Flit fields, release rule and replay distance
    // ========================================================================

    function automatic logic [15:0] stamp_of(flit_t flit);
        return flit[79:64];
    endfunction

    function automatic logic [63:0] payload_of(flit_t flit);
        return flit[63:0];
    endfunction

    // A flit is due when (view - stamp) mod 2^16 reaches the latency. The
    // rule is applied at every advancing edge to the flit at the release
    // stage, so a stamp ahead of the view is due at once, and one that the
    // view reaches before the flit is released waits for the full latency.
    function automatic bit is_due(logic [15:0] view, logic [15:0] stamp, logic [15:0] latency);
        logic [15:0] age;
        age = view - stamp;
        return age >= latency;
    endfunction

    // Every flit released at an age other than the latency is counted late,
    // a stamp ahead of the view included
    function automatic bit released_late(logic [15:0] view, logic [15:0] stamp, logic [15:0] latency);
        logic [15:0] age;
        age = view - stamp;
        return age != latency;
    endfunction

    function automatic int distance(logic [15:0] stamp, logic [15:0] halt_stamp);
        logic signed [15:0] difference;
        difference = signed'(stamp - halt_stamp);
        return int'(difference);
    endfunction

    // ========================================================================
    // Bank words
    // ========================================================================

    function automatic logic [31:0] stamp_word(flit_t flit);
        logic [31:0] word;
        word = '0;
        word[15:0] = flit[79:64];
        for (int i = 0; i < 8; i++)
            word[16 + i] = ^flit[8 * i +: 8];
        word[24] = ^flit[79:64];
        word[25] = 1'b1;
        return word;
    endfunction

    function automatic bit parity_matches(logic [31:0] word, logic [63:0] payload);
        logic [79:0] flit;
        logic [31:0] expected;
        flit = {word[15:0], payload};
        expected = stamp_word(flit);
        return expected[24:16] == word[24:16];
    endfunction

    // ========================================================================
    // Ring frames
    // ========================================================================

    // Byte k of a frame is frame[95 - 8k -: 8]
    function automatic logic [95:0] make_frame(logic [7:0] hop, bit response, logic [2:0] status,
                                               bit space, logic [1:0] operation,
                                               logic [15:0] address, logic [63:0] data);
        logic [7:0] command;
        command = {response, status, 1'b0, space, operation};
        return {hop, command, address, data};
    endfunction

    function automatic logic [7:0] frame_byte(logic [95:0] frame, int index);
        return frame[95 - 8 * index -: 8];
    endfunction

    function automatic logic [7:0] frame_hop(logic [95:0] frame);
        return frame[95:88];
    endfunction

    function automatic logic [7:0] frame_command(logic [95:0] frame);
        return frame[87:80];
    endfunction

    function automatic logic [15:0] frame_address(logic [95:0] frame);
        return frame[79:64];
    endfunction

    function automatic logic [63:0] frame_data(logic [95:0] frame);
        return frame[63:0];
    endfunction

    function automatic logic [15:0] bank_address(int lane, bit stamp_bank, int index);
        logic [15:0] address;
        address = '0;
        address[7:0] = 8'(index);
        address[9:8] = 2'(lane);
        address[10] = stamp_bank;
        return address;
    endfunction

    // ========================================================================
    // Global cycle counter and lane view
    // ========================================================================

    // count[e] is C(e), the counter after edge e; advanced[e] is set when the
    // counter took C(e-1)+1 through sync_run alone at edge e.
    class cycle_model;
        longint unsigned count[$];
        bit              advanced[$];

        function new();
            count.delete();
            advanced.delete();
        endfunction

        static function longint unsigned next_count(longint unsigned current, bit run, bit load,
                                                    longint unsigned preload);
            if (load)
                return preload & 48'hFFFF_FFFF_FFFF;
            if (run)
                return (current + 1) & 48'hFFFF_FFFF_FFFF;
            return current;
        endfunction

        function void push(longint unsigned value, bit advance);
            count.push_back(value);
            advanced.push_back(advance);
        endfunction

        function int last_edge();
            return count.size() - 1;
        endfunction

        function longint unsigned at(int e);
            if (e < 0 || e >= count.size())
                return 0;
            return count[e];
        endfunction

        // V(e) = C(e-3) mod 2^16
        function logic [15:0] view(int e);
            longint unsigned value;
            value = at(e - 3);
            return value[15:0];
        endfunction

        function bit view_advanced(int e);
            if (e - 3 < 0 || e - 3 >= advanced.size())
                return 0;
            return advanced[e - 3];
        endfunction

        // First edge in [first, last] at which the view advances and the flit is due
        function int release_edge(logic [15:0] stamp, logic [15:0] latency, int first, int last);
            for (int e = first; e <= last; e++)
                if (view_advanced(e) && is_due(view(e), stamp, latency))
                    return e;
            return -1;
        endfunction
    endclass

    // ========================================================================
    // Receive stream of one lane
    // ========================================================================

    // Every flit sent by the PHY waits here until it is delivered to the fabric
    // or restored from the snapshot. An optional flit may be missing; its tag
    // says in which case it went missing, so the counters can be compared.
    typedef struct {
        flit_t flit;
        int    send_edge;
        bit    optional;
        bit    timed;
        int    tag;
    } rx_entry_t;

    class receive_lane;
        rx_entry_t pending[$];
        int        missing[int];
        int        delivered;

        function new();
            pending.delete();
            missing.delete();
            delivered = 0;
        endfunction

        function void push(flit_t flit, int send_edge, bit optional, bit timed, int tag);
            rx_entry_t entry;
            entry.flit = flit;
            entry.send_edge = send_edge;
            entry.optional = optional;
            entry.timed = timed;
            entry.tag = tag;
            pending.push_back(entry);
        endfunction

        function int missing_count(int tag);
            if (!missing.exists(tag))
                return 0;
            return missing[tag];
        endfunction

        // Take a flit seen at the fabric. Returns an empty string or the fault.
        function string take(flit_t flit, output rx_entry_t entry);
            int found;
            string fault;
            found = -1;
            fault = "";
            entry.flit = flit;
            entry.send_edge = -1;
            entry.optional = 0;
            entry.timed = 0;
            entry.tag = 0;
            for (int i = 0; i < pending.size(); i++)
                if (pending[i].flit == flit) begin
                    found = i;
                    break;
                end
            if (found < 0) begin
                if (pending.size() == 0)
                    return $sformatf("unexpected flit %h, none expected", flit);
                return $sformatf("unexpected flit %h, next expected %h", flit, pending[0].flit);
            end
            for (int i = 0; i < found; i++) begin
                if (!pending[0].optional && fault == "")
                    fault = $sformatf("flit %h lost (sent at edge %0d), %h seen after it",
                                      pending[0].flit, pending[0].send_edge, flit);
                if (pending[0].optional)
                    missing[pending[0].tag] = missing_count(pending[0].tag) + 1;
                void'(pending.pop_front());
            end
            entry = pending.pop_front();
            delivered++;
            return fault;
        endfunction

        // Optional entries at the head that can no longer appear
        function void retire_optional(int tag_filter);
            rx_entry_t kept[$];
            kept.delete();
            foreach (pending[i])
                if (pending[i].optional && (tag_filter < 0 || pending[i].tag == tag_filter))
                    missing[pending[i].tag] = missing_count(pending[i].tag) + 1;
                else
                    kept.push_back(pending[i]);
            pending = kept;
        endfunction

        function void make_optional(int tag);
            foreach (pending[i]) begin
                pending[i].optional = 1;
                pending[i].tag = tag;
            end
        endfunction

        function int required_count();
            int total;
            total = 0;
            foreach (pending[i])
                if (!pending[i].optional)
                    total++;
            return total;
        endfunction
    endclass

    // ========================================================================
    // Replay order
    // ========================================================================

    // The replay cycle starts at the smallest distance among the lanes' first
    // flits. Every lane whose next flit is at the replay cycle pops it; the
    // cycle then advances by one, or jumps to the smallest distance among the
    // next flits when no lane matches. Credits are taken as plentiful, which
    // holds when the fabric accepts every cycle. A lane of the mask takes no
    // part, as if it had saved nothing.
    typedef struct {
        logic [15:0] stamp;
        logic [3:0]  lanes;
    } replay_group_t;

    class replay_model;
        logic [15:0]   stamps[LANES][$];
        logic [3:0]    mask;
        replay_group_t groups[$];

        function new();
            for (int lane = 0; lane < LANES; lane++)
                stamps[lane].delete();
            mask = '0;
            groups.delete();
        endfunction

        function int saved(int lane);
            return mask[lane] ? 0 : stamps[lane].size();
        endfunction

        function void build(logic [15:0] halt_stamp);
            int head[LANES];
            int replay_cycle;
            bit started;
            groups.delete();
            started = 0;
            replay_cycle = 0;
            for (int lane = 0; lane < LANES; lane++)
                head[lane] = 0;
            forever begin
                int smallest;
                bit left;
                replay_group_t group;
                left = 0;
                smallest = 1 << 20;
                for (int lane = 0; lane < LANES; lane++)
                    if (head[lane] < saved(lane)) begin
                        left = 1;
                        if (distance(stamps[lane][head[lane]], halt_stamp) < smallest)
                            smallest = distance(stamps[lane][head[lane]], halt_stamp);
                    end
                if (!left)
                    break;
                if (!started) begin
                    replay_cycle = smallest;
                    started = 1;
                end
                group.lanes = '0;
                group.stamp = '0;
                for (int lane = 0; lane < LANES; lane++)
                    if (head[lane] < saved(lane) &&
                        distance(stamps[lane][head[lane]], halt_stamp) == replay_cycle) begin
                        group.lanes[lane] = 1'b1;
                        group.stamp = stamps[lane][head[lane]];
                    end
                if (group.lanes == 0) begin
                    replay_cycle = smallest;
                    continue;
                end
                for (int lane = 0; lane < LANES; lane++)
                    if (group.lanes[lane])
                        head[lane]++;
                groups.push_back(group);
                replay_cycle++;
            end
        endfunction
    endclass

    // ========================================================================
    // Registers
    // ========================================================================

    class register_model;
        logic [47:0] halt_cycle;
        bit          halt_repeat;
        logic [47:0] preload;
        logic [15:0] latency;
        logic [15:0] drain_time;
        logic [3:0]  restore_mask;

        function new();
            reset();
        endfunction

        function void reset();
            halt_cycle = '0;
            halt_repeat = 0;
            preload = '0;
            latency = '0;
            drain_time = '0;
            restore_mask = '0;
        endfunction

        static function bit exists(logic [15:0] address);
            return address <= REG_RESTORE_MASK ||
                   (address >= REG_LANE_COUNTS && address <= REG_LANE_COUNTS + 3);
        endfunction

        function void write(logic [15:0] address, logic [63:0] data);
            case (address)
                REG_HALT_CYCLE: begin
                    halt_cycle = data[47:0];
                    halt_repeat = data[48];
                end
                REG_PRELOAD:      preload = data[47:0];
                REG_LATENCY:      latency = data[15:0];
                REG_DRAIN_TIME:   drain_time = data[15:0];
                REG_RESTORE_MASK: restore_mask = data[3:0];
                default: ;
            endcase
        endfunction

        // Value of a register that only ring writes change, else 0
        function bit stable_value(logic [15:0] address, output logic [63:0] value);
            value = '0;
            case (address)
                REG_ID:           value = ID_VALUE;
                REG_CTRL:         value = '0;
                REG_HALT_CYCLE:   value = {15'd0, halt_repeat, halt_cycle};
                REG_PRELOAD:      value = 64'(preload);
                REG_LATENCY:      value = 64'(latency);
                REG_DRAIN_TIME:   value = 64'(drain_time);
                REG_RESTORE_MASK: value = 64'(restore_mask);
                default:          return 0;
            endcase
            return 1;
        endfunction
    endclass

endpackage
