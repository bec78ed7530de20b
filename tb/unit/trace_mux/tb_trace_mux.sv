// Unit testbench of trace_mux
`timescale 1ns / 1ps
`default_nettype none

module tb_trace_mux;

    localparam longint HISTORY = 4096;
    localparam int UNKNOWN = -99;

    // Model slots in priority order below the lost record. Header and
    // crossing records share the packet slot, a queue kept in the order made,
    // and the packet and corrections slots take turns.
    localparam int SLOTS = 6;
    localparam int TIME_SLOT = 0, GRANTS_SLOT = 1, PACKET_SLOT = 2, CORRECTIONS_SLOT = 3,
                   CLEAR_SLOT = 4, LEVELS_SLOT = 5;
    localparam int PACKET_DEPTH = 32;

    // Timing choices that the specification leaves open, learned per run
    localparam int P_LATENCY          = 0;   // one per slot, cycles from timestamp to the port when idle
    localparam int P_CROSSING_LATENCY = 6;   // the same for crossing records, from the cycle they are made
    localparam int P_REFILL           = 7;   // one per slot, a record arriving as its slot is sent is kept
    localparam int P_QUEUE_LAG        = 13;  // packet records sent in the last 0 to 3 cycles still fill the queue
    localparam int P_FIRST_TURN       = 14;  // after a core reset, 0 for packets first and 1 for corrections
    localparam int P_LEVELS_RELEASE   = 15;  // a levels sample in the last cycle of a core reset is recorded
    localparam int PARAMS             = 16;

    // Cycles after a record is made or stamped by which it surely waits at
    // the port, at every latency that the model allows
    localparam longint READY_BOUND = 4;

    // Counter copies, and the largest steps between two of them
    localparam int     SYMBOL_STEP = 16;
    localparam int     FRAME_STEP = 8;
    localparam longint STROBE_SPACING = 60;
    localparam longint SERVICE_BOUND  = 64;

    // The service bound holds at the specified source rates only. Scenarios
    // that overload the port clear it and still check the sums.
    bit bound_applies = 1'b1;
    localparam longint SERVICE_LATE   = SERVICE_BOUND + 64;

    function automatic string slot_name(input int slot);
        case (slot)
            TIME_SLOT:        return "time";
            GRANTS_SLOT:      return "grants";
            PACKET_SLOT:      return "packet";
            CORRECTIONS_SLOT: return "corrections";
            CLEAR_SLOT:       return "clear";
            default:          return "levels";
        endcase
    endfunction

    function automatic logic [3:0] slot_type(input int slot);
        case (slot)
            TIME_SLOT:        return 4'd5;
            GRANTS_SLOT:      return 4'd1;
            PACKET_SLOT:      return 4'd4;
            CORRECTIONS_SLOT: return 4'd3;
            CLEAR_SLOT:       return 4'd7;
            default:          return 4'd2;
        endcase
    endfunction

    function automatic int slot_of(input logic [3:0] kind);
        case (kind)
            4'd5:       return TIME_SLOT;
            4'd1:       return GRANTS_SLOT;
            4'd4, 4'd6: return PACKET_SLOT;
            4'd3:       return CORRECTIONS_SLOT;
            4'd7:       return CLEAR_SLOT;
            4'd2:       return LEVELS_SLOT;
            default:    return -1;
        endcase
    endfunction

    function automatic logic [63:0] make_record(input logic [3:0] kind, input longint stamp, input logic [39:0] body);
        return {kind, stamp[19:0], body};
    endfunction

    function automatic logic [15:0] saturate16(input logic [31:0] value);
        return (value > 32'd65535) ? 16'hFFFF : value[15:0];
    endfunction

    // Count between two counter copies, from their bits 7:0
    function automatic logic [15:0] count8(input logic [31:0] later, input logic [31:0] earlier);
        return {8'd0, later[7:0] - earlier[7:0]};
    endfunction

    function automatic string show(input logic [63:0] record);
        return $sformatf("%h_%h_%h", record[63:60], record[59:40], record[39:0]);
    endfunction

    // Clock, count and DUT

    logic clk = 1'b0;
    always #10 clk = ~clk;

    logic         count_rst_n = 1'b0;
    logic         rst_n = 1'b0;
    logic         grant_valid = 1'b0;
    logic [2:0]   grant_link = '0;
    logic [79:0]  fifo_level = '0;
    logic [7:0]   counter_update = '0;
    logic [255:0] corrected = '0;
    logic [255:0] uncorrectable = '0;
    logic         header_valid = 1'b0;
    logic [2:0]   header_link = '0;
    logic [15:0]  header_sequence = '0;
    logic [15:0]  header_length = '0;
    logic         crossing_valid = 1'b0;
    logic [2:0]   crossing_link = '0;
    logic [31:0]  crossing_first = '0;
    logic [15:0]  crossing_span = '0;
    logic         bx_cleared = 1'b0;
    logic [31:0]  bx_before_clear = '0;
    wire          trace_valid;
    wire  [63:0]  trace_record;
    wire  [31:0]  mux_lost;

    trace_mux dut (
        .clk             (clk),
        .count_rst_n     (count_rst_n),
        .rst_n           (rst_n),
        .grant_valid     (grant_valid),
        .grant_link      (grant_link),
        .fifo_level      (fifo_level),
        .counter_update  (counter_update),
        .corrected       (corrected),
        .uncorrectable   (uncorrectable),
        .header_valid    (header_valid),
        .header_link     (header_link),
        .header_sequence (header_sequence),
        .header_length   (header_length),
        .crossing_valid  (crossing_valid),
        .crossing_link   (crossing_link),
        .crossing_first  (crossing_first),
        .crossing_span   (crossing_span),
        .clear_valid     (bx_cleared),
        .clear_before    (bx_before_clear),
        .trace_valid     (trace_valid),
        .trace_record    (trace_record),
        .mux_lost        (mux_lost)
    );

    // The bench's own cycle count, cleared like the specification's
    longint cycle = 0;
    always @(posedge clk or negedge count_rst_n)
        if (!count_rst_n)
            cycle <= 0;
        else
            cycle <= cycle + 1;

    // Input and port history, by cycle

    bit          reset_seen[HISTORY];
    logic [3:0]  grant_code[HISTORY];
    logic [79:0] level_seen[HISTORY];
    bit          port_valid[HISTORY];
    logic [31:0] lost_seen_at[HISTORY];
    logic [3:0]  port_kind[HISTORY];

    logic [31:0] copy_symbols[8][HISTORY];
    logic [31:0] copy_frames[8][HISTORY];

    // Current cycle, read by the model
    longint      now;
    bit          now_header;
    logic [39:0] now_header_body;
    bit          now_crossing;
    logic [63:0] now_crossing_record;
    bit          now_clear;
    logic [39:0] now_clear_body;
    logic [7:0]  now_update;
    bit          now_valid;
    logic [63:0] now_record;

    function automatic bit was_reset(input longint when);
        return (when < 0) ? 1'b1 : reset_seen[when % HISTORY];
    endfunction

    function automatic bit was_sent(input longint when);
        return (when < 0) ? 1'b0 : port_valid[when % HISTORY];
    endfunction

    function automatic logic [39:0] levels_body(input longint when);
        logic [39:0] body = '0;
        for (int l = 0; l < 8; l++) begin
            logic [9:0] level = level_seen[when % HISTORY][10 * l +: 10];
            body[5 * l +: 5] = (level >= 10'd31) ? 5'd31 : level[4:0];
        end
        return body;
    endfunction

    // One reading of the record mux. The bench runs several at once where the
    // specification leaves a latency open, and drops a reading as soon as it
    // disagrees with the port more often than the best one.
    class Reading;
        int          choice[PARAMS];
        int          asked;
        int          ask_low;
        int          ask_high;

        bit          in_reset = 1'b1;
        longint      release_cycle;

        bit          slot_valid[SLOTS];
        logic [63:0] slot_record[SLOTS];
        bit          arrived[SLOTS];
        logic [63:0] arriving[SLOTS];
        longint      flight_time[$];
        int          flight_slot[$];
        logic [63:0] flight_record[$];

        // Packet source: records on their way in the order made, the queue,
        // and the cycles in which its head was sent lately
        longint      packet_ready[$];
        logic [63:0] packet_flight[$];
        logic [63:0] packet_queue[$];
        longint      packet_sends[$];

        // A lost header record takes the next crossing record with it
        bit          crossing_orphaned;
        int          orphans_dropped = 0;
        int          orphans_with_room = 0;

        // Turns of the packet and corrections slots: the one sent last, and
        // the packet records sent since the last corrections record
        int          last_turn;
        bit          corrections_seen;
        longint      packets_since_corrections[$];
        int          turns_taken = 0;
        int          first_turns[2] = '{0, 0};

        // Corrections source, per link
        bit          reference_valid[8];
        longint      reference_when[8];
        logic [31:0] reference_symbols[8];
        logic [31:0] reference_frames[8];
        longint      last_read[8];
        longint      unserved[8][$];
        bit          unserved_late[8];
        int          low_byte_wraps = 0;
        longint      service_peak = 0;
        longint      scenario_service_peak = 0;
        int          services = 0;

        longint      loss_time[$];
        logic [31:0] losses;
        longint      last_loss;
        bit          lost_seen;
        longint      last_lost_stamp;

        // Lost record latencies 1 to 3 and windows -1 to 2 still in agreement with the port
        logic [3:1]  lost_latencies = 3'b111;
        logic [3:0]  lost_windows = 4'b1111;

        int          errors;
        int          scenario_errors;
        string       notes[$];

        function new();
            foreach (choice[i])
                choice[i] = UNKNOWN;
            clear();
        endfunction

        function Reading copy();
            Reading twin = new this;
            return twin;
        endfunction

        function void clear();
            foreach (slot_valid[s])
                slot_valid[s] = 1'b0;
            flight_time.delete();
            flight_slot.delete();
            flight_record.delete();
            packet_ready.delete();
            packet_flight.delete();
            packet_queue.delete();
            packet_sends.delete();
            crossing_orphaned = 1'b0;
            last_turn = -1;
            corrections_seen = 1'b0;
            packets_since_corrections.delete();
            foreach (reference_valid[l]) begin
                reference_valid[l] = 1'b0;
                last_read[l] = -1;
                unserved[l].delete();
                unserved_late[l] = 1'b0;
            end
            loss_time.delete();
            losses = 0;
            last_loss = -100;
            lost_seen = 1'b0;
        endfunction

        function void error(input string text);
            errors++;
            scenario_errors++;
            if (notes.size() < 12)
                notes.push_back($sformatf("cycle %0d: %s", now, text));
        endfunction

        // Returns 1 when a choice is needed first, with its range in ask_low and ask_high
        function bit ask(input int index, input int low, input int high);
            if (choice[index] != UNKNOWN)
                return 1'b0;
            asked = index;
            ask_low = low;
            ask_high = high;
            return 1'b1;
        endfunction

        function void launch(input int slot, input longint stamp_cycle, input logic [39:0] body);
            launch_record(slot, stamp_cycle, make_record(slot_type(slot), stamp_cycle, body));
        endfunction

        function void launch_record(input int slot, input longint made, input logic [63:0] record);
            flight_time.push_back(made + longint'(choice[P_LATENCY + slot]));
            flight_slot.push_back(slot);
            flight_record.push_back(record);
        endfunction

        function void lose(input longint when);
            losses++;
            loss_time.push_back(when);
            last_loss = when;
        endfunction

        // The difference is kept to 20 bits, as a cast would widen it first
        function longint full_stamp(input logic [19:0] stamp);
            logic [19:0] behind = 20'(now) - stamp;
            return now - longint'(behind);
        endfunction

        // A lost record on the port, checked against the losses so far
        function bit take_lost(input logic [63:0] record);
            longint stamp = full_stamp(record[59:40]);
            logic [3:1] latencies = '0;
            logic [3:0] windows = '0;
            int         included = 0;
            int         counted[4];
            for (int latency = 1; latency <= 3; latency++) begin
                bit fits = stamp + latency <= now;
                for (longint c = stamp + latency; c < now; c++)
                    fits &= !was_sent(c) && was_sent(c - 1);
                latencies[latency] = fits && lost_latencies[latency];
            end
            if (latencies == 0)
                error($sformatf("lost record %s came early or waited behind other records or an idle port",
                                show(record)));
            else
                lost_latencies = latencies;
            if (stamp % 1024 != 512)
                error($sformatf("lost record %s stamped at %0d modulo 1,024, not 512", show(record), stamp % 1024));
            if (stamp < release_cycle)
                error($sformatf("lost record %s is older than the core reset", show(record)));
            if (lost_seen && stamp < last_lost_stamp + 1024)
                error($sformatf("lost record %s only %0d cycles after the last one",
                                show(record), stamp - last_lost_stamp));
            for (int w = 0; w < 4; w++) begin
                counted[w] = 0;
                foreach (loss_time[i])
                    counted[w] += (loss_time[i] <= stamp + w - 1);
                windows[w] = lost_windows[w] && counted[w] > 0 &&
                             record === make_record(4'd15, stamp, {24'd0, saturate16(32'(counted[w]))});
            end
            for (int w = 3; w >= 0; w--)
                if (lost_windows[w])
                    included = counted[w];
            if (windows == 0) begin
                if (included == 0)
                    error($sformatf("lost record %s when none were lost", show(record)));
                else
                    error($sformatf("lost record %s, expected a count of %0d", show(record), included));
            end else begin
                lost_windows = windows;
                for (int w = 3; w >= 0; w--)
                    if (windows[w])
                        included = counted[w];
            end
            repeat (included)
                void'(loss_time.pop_front());
            lost_seen = 1'b1;
            last_lost_stamp = stamp;
            return 1'b0;
        endfunction

        function logic [31:0] grant_codes(input longint last);
            logic [31:0] codes = '0;
            for (int k = 0; k < 8; k++)
                if (last - k >= release_cycle)
                    codes[4 * k +: 4] = grant_code[(last - k) % HISTORY];
            return codes;
        endfunction

        // A counter copy update. The first one after a core reset is the
        // reference, later ones with new counts in bits 7:0 wait for their record.
        function void take_update(input int link);
            logic [31:0] symbols = copy_symbols[link][now % HISTORY];
            logic [31:0] frames = copy_frames[link][now % HISTORY];
            if (!reference_valid[link]) begin
                reference_valid[link] = 1'b1;
                reference_when[link] = now;
                reference_symbols[link] = symbols;
                reference_frames[link] = frames;
            end else if (symbols[7:0] != reference_symbols[link][7:0] || frames[7:0] != reference_frames[link][7:0])
                unserved[link].push_back(now);
        endfunction

        // Cycles at which the copy would have given this record, as a hint for the notes
        function string near_reads(input int link, input logic [31:0] body_symbols, input logic [31:0] body_frames);
            string found = "";
            for (longint c = now; c > now - 128 && c >= release_cycle; c--)
                if (count8(copy_symbols[link][c % HISTORY], reference_symbols[link]) == body_symbols[15:0] &&
                    count8(copy_frames[link][c % HISTORY], reference_frames[link]) == body_frames[15:0]) begin
                    found = $sformatf(", its counts match the copy at cycle %0d", c);
                    break;
                end
            return found;
        endfunction

        // A corrections record carries bits 7:0 of the copy read one cycle
        // before its stamp, less those of the copy read at the last record of
        // its link, modulo 256
        function bit take_corrections(input logic [63:0] record);
            longint      stamp = full_stamp(record[59:40]);
            longint      read = stamp - 1;
            longint      arrival;
            int          link = record[39:37];
            logic [15:0] symbols, frames;
            logic [63:0] expected;
            if (ask(P_LATENCY + CORRECTIONS_SLOT, 1, 4))
                return 1'b1;
            arrival = stamp + longint'(choice[P_LATENCY + CORRECTIONS_SLOT]);
            if (read < release_cycle || now - read >= HISTORY) begin
                error($sformatf("corrections record %s read before the core reset", show(record)));
                return 1'b0;
            end
            if (!reference_valid[link] || read < reference_when[link]) begin
                error($sformatf("corrections record %s before the reference copy of link %0d", show(record), link));
                return 1'b0;
            end
            if (read <= last_read[link])
                error($sformatf("corrections record %s read no later than the last one of link %0d at %0d",
                                show(record), link, last_read[link]));

            symbols = count8(copy_symbols[link][read % HISTORY], reference_symbols[link]);
            frames = count8(copy_frames[link][read % HISTORY], reference_frames[link]);
            if (symbols == 0 && frames == 0) begin
                error($sformatf("corrections record %s for a link without new counts%s", show(record),
                                near_reads(link, 32'(record[31:16]), 32'(record[15:0]))));
                return 1'b0;
            end
            expected = make_record(4'd3, stamp, {3'(link), 5'd0, symbols, frames});
            if (record !== expected)
                error($sformatf("record %s, expected %s from the copy at cycle %0d%s", show(record), show(expected),
                                read, near_reads(link, 32'(record[31:16]), 32'(record[15:0]))));
            if (copy_symbols[link][read % HISTORY][7:0] < reference_symbols[link][7:0] ||
                copy_frames[link][read % HISTORY][7:0] < reference_frames[link][7:0])
                low_byte_wraps++;

            // Service time of every update that this read covers
            if (unserved[link].size() == 0 || unserved[link][0] > read)
                error($sformatf("corrections record %s without an update of link %0d before its read",
                                show(record), link));
            while (unserved[link].size() > 0 && unserved[link][0] <= read) begin
                longint waited = read - unserved[link].pop_front();
                services++;
                if (waited > service_peak)
                    service_peak = waited;
                if (waited > scenario_service_peak)
                    scenario_service_peak = waited;
                if (bound_applies && waited > SERVICE_BOUND)
                    error($sformatf("corrections record %s read %0d cycles after the update of link %0d",
                                    show(record), waited, link));
            end
            unserved_late[link] = 1'b0;
            reference_symbols[link] = copy_symbols[link][read % HISTORY];
            reference_frames[link] = copy_frames[link][read % HISTORY];
            last_read[link] = read;

            // Updates after the read that add nothing to the new reference need no record
            for (int i = unserved[link].size() - 1; i >= 0; i--)
                if (copy_symbols[link][unserved[link][i] % HISTORY][7:0] == reference_symbols[link][7:0] &&
                    copy_frames[link][unserved[link][i] % HISTORY][7:0] == reference_frames[link][7:0])
                    unserved[link].delete(i);

            if (arrival > now)
                error($sformatf("corrections record %s is on the port before its time", show(record)));
            for (longint c = arrival; c < now; c++)
                if (was_sent(c) ? (port_kind[c % HISTORY] == 4'd7 || port_kind[c % HISTORY] == 4'd2)
                                : !was_sent(c - 1)) begin
                    error($sformatf("corrections record %s waited behind a clear or levels record or an idle port",
                                    show(record)));
                    break;
                end
            return 1'b0;
        endfunction

        // Turns of a corrections record on the port. While it waited, a
        // packet record could only go if a corrections record was the last of
        // the two sent, and it can only go ahead of a waiting packet record
        // if a packet record was.
        function bit take_turn(input logic [63:0] record);
            longint arrival = full_stamp(record[59:40]) + longint'(choice[P_LATENCY + CORRECTIONS_SLOT]);
            int     out_of_turn = 0;
            bit     corrections_due;
            foreach (packets_since_corrections[i])
                if (packets_since_corrections[i] >= arrival) begin
                    if (i > 0)
                        out_of_turn++;
                    else if (!corrections_seen) begin
                        if (ask(P_FIRST_TURN, 0, 1))
                            return 1'b1;
                        out_of_turn += (choice[P_FIRST_TURN] != 0);
                        first_turns[0]++;
                    end else
                        turns_taken++;
                end
            if (out_of_turn > 0)
                error($sformatf("corrections record %s waited behind %0d packet records sent out of turn",
                                show(record), out_of_turn));

            if (slot_valid[PACKET_SLOT]) begin
                corrections_due = (last_turn == PACKET_SLOT);
                if (last_turn < 0) begin
                    if (ask(P_FIRST_TURN, 0, 1))
                        return 1'b1;
                    corrections_due = (choice[P_FIRST_TURN] == 1);
                    first_turns[1]++;
                end
                if (corrections_due)
                    turns_taken++;
                else
                    error($sformatf("corrections record %s sent out of turn while packet record %s waits",
                                    show(record), show(slot_record[PACKET_SLOT])));
            end
            last_turn = CORRECTIONS_SLOT;
            corrections_seen = 1'b1;
            packets_since_corrections.delete();
            return 1'b0;
        endfunction

        // Packet records sent at cycles after limit, up to now
        function int packet_sends_after(input longint limit);
            int total = 0;
            foreach (packet_sends[i])
                total += (packet_sends[i] > limit);
            return total;
        endfunction

        // One cycle of the port; returns 1 when a choice is needed first
        function bit step();
            bit          allowed;
            int          pick = -1;
            int          sent = -1;
            int          skipped = 0;
            int          first_new;

            if (was_reset(now)) begin
                clear();
                in_reset = 1'b1;
                return 1'b0;
            end
            if (in_reset) begin
                in_reset = 1'b0;
                release_cycle = now;
                if ((now - 1) % 1024 == 0) begin
                    if (ask(P_LATENCY + LEVELS_SLOT, 1, 4) || ask(P_LEVELS_RELEASE, 0, 1))
                        return 1'b1;
                    if (choice[P_LEVELS_RELEASE] == 1)
                        launch(LEVELS_SLOT, now - 1, levels_body(now - 1));
                end
            end

            // Sources of this cycle. A header record is stamped when it is
            // made, a crossing record has no timestamp and its link takes bits 59:57.
            if (now_header) begin
                if (ask(P_LATENCY + PACKET_SLOT, 1, 4))
                    return 1'b1;
                packet_ready.push_back(now + longint'(choice[P_LATENCY + PACKET_SLOT]));
                packet_flight.push_back(make_record(4'd4, now, now_header_body));
            end

            if (now_crossing) begin
                if (ask(P_CROSSING_LATENCY, 1, 4))
                    return 1'b1;
                packet_ready.push_back(now + longint'(choice[P_CROSSING_LATENCY]));
                packet_flight.push_back(now_crossing_record);
            end

            if (now_clear) begin
                if (ask(P_LATENCY + CLEAR_SLOT, 1, 4))
                    return 1'b1;
                launch(CLEAR_SLOT, now, now_clear_body);
            end

            if (now % 8 == 7 && grant_codes(now) != 0) begin
                if (ask(P_LATENCY + GRANTS_SLOT, 1, 4))
                    return 1'b1;
                launch(GRANTS_SLOT, now, {8'd0, grant_codes(now)});
            end

            if (now % 1024 == 0) begin
                if (ask(P_LATENCY + LEVELS_SLOT, 1, 4))
                    return 1'b1;
                launch(LEVELS_SLOT, now, levels_body(now));
            end

            if (now[19:0] == 20'd0) begin
                if (ask(P_LATENCY + TIME_SLOT, 1, 4))
                    return 1'b1;
                launch(TIME_SLOT, now, {12'd0, now[47:20]});
            end

            for (int l = 0; l < 8; l++)
                if (now_update[l])
                    take_update(l);

            // Records reaching their slots
            foreach (arrived[s])
                arrived[s] = 1'b0;
            for (int i = flight_time.size() - 1; i >= 0; i--)
                if (flight_time[i] <= now) begin
                    int s = flight_slot[i];
                    if (!slot_valid[s]) begin
                        slot_valid[s] = 1'b1;
                        slot_record[s] = flight_record[i];
                    end else begin
                        arrived[s] = 1'b1;
                        arriving[s] = flight_record[i];
                    end
                    flight_time.delete(i);
                    flight_slot.delete(i);
                    flight_record.delete(i);
                end

            // Packet records reach the queue in the order they were made. Whether
            // the queue has room is settled after the port, as a record sent
            // this cycle may make it.
            first_new = packet_queue.size();
            while (packet_ready.size() > 0 && packet_ready[0] <= now) begin
                void'(packet_ready.pop_front());
                packet_queue.push_back(packet_flight.pop_front());
            end
            slot_valid[PACKET_SLOT] = packet_queue.size() > 0;
            slot_record[PACKET_SLOT] = slot_valid[PACKET_SLOT] ? packet_queue[0] : 'x;

            // Port
            allowed = !was_sent(now - 1);
            for (int s = SLOTS - 1; s >= 0; s--)
                if (slot_valid[s])
                    pick = s;

            if (now_valid && now_record[63:60] == 4'd15) begin
                if (take_lost(now_record))
                    return 1'b1;
            end else if (now_valid && now_record[63:60] == 4'd3) begin
                if (take_corrections(now_record) || take_turn(now_record))
                    return 1'b1;
                if (pick >= 0 && pick < PACKET_SLOT)
                    error($sformatf("corrections record %s sent while %s record %s waits", show(now_record),
                                    slot_name(pick), show(slot_record[pick])));
            end else if (now_valid) begin
                if (!allowed)
                    error($sformatf("record %s in the cycle after a record", show(now_record)));
                if (pick >= 0 && now_record === slot_record[pick])
                    sent = pick;
                else begin
                    int same = -1;
                    int kind = -1;
                    int queued = -1;
                    for (int s = 0; s < SLOTS; s++) begin
                        if (slot_valid[s] && now_record === slot_record[s])
                            same = s;
                        if (slot_valid[s] && slot_of(now_record[63:60]) == s)
                            kind = s;
                    end
                    for (int i = 1; i < packet_queue.size(); i++)
                        if (queued < 0 && now_record === packet_queue[i])
                            queued = i;
                    if (same >= 0) begin
                        error($sformatf("%s record %s sent while a %s record waits",
                                        slot_name(same), show(now_record), slot_name(pick)));
                        sent = same;
                    end else if (queued > 0) begin
                        // Skip to it, so that one record out of order costs one error
                        error($sformatf("packet record %s sent ahead of %0d made before it, the first %s",
                                        show(now_record), queued, show(packet_queue[0])));
                        sent = PACKET_SLOT;
                        skipped = queued;
                    end else if (kind >= 0) begin
                        error($sformatf("record %s, expected %s", show(now_record), show(slot_record[kind])));
                        sent = kind;
                    end else if (pick >= 0)
                        error($sformatf("record %s, expected %s", show(now_record), show(slot_record[pick])));
                    else
                        error($sformatf("record %s where none was due", show(now_record)));
                end
            end else if (allowed && pick >= 0)
                error($sformatf("port idle while %s record %s waits", slot_name(pick), show(slot_record[pick])));

            // A record arriving at a busy slot is lost, unless the slot is being sent now
            for (int s = 0; s < SLOTS; s++)
                if (arrived[s]) begin
                    if (sent == s && ask(P_REFILL + s, 0, 1))
                        return 1'b1;
                    if (sent == s && choice[P_REFILL + s] == 1) begin
                        sent = -2;
                        slot_record[s] = arriving[s];
                    end else
                        lose(now);
                end
            if (sent == PACKET_SLOT) begin
                repeat (skipped + 1)
                    void'(packet_queue.pop_front());
                first_new -= skipped + 1;
                packet_sends.push_back(now);
                packets_since_corrections.push_back(now);
                last_turn = PACKET_SLOT;
            end else if (sent >= 0)
                slot_valid[sent] = 1'b0;
            while (packet_sends.size() > 0 && packet_sends[0] <= now - 4)
                void'(packet_sends.pop_front());

            // A packet record that finds 32 ahead of it is lost. Records sent
            // in the last few cycles may still hold their places, and how many
            // cycles is learned. The crossing record of a lost header record
            // is dropped even where it finds room.
            if (first_new < 0)
                first_new = 0;
            for (int i = first_new; i < packet_queue.size(); ) begin
                int  ahead = i;
                bit  crossing = packet_queue[i][63:60] == 4'd6;
                bit  full;
                if (crossing && crossing_orphaned) begin
                    orphans_dropped++;
                    if (choice[P_QUEUE_LAG] != UNKNOWN &&
                            ahead + packet_sends_after(now - choice[P_QUEUE_LAG]) < PACKET_DEPTH)
                        orphans_with_room++;
                    crossing_orphaned = 1'b0;
                    packet_queue.delete(i);
                    lose(now);
                    continue;
                end
                if (ahead + packet_sends_after(now - 3) >= PACKET_DEPTH && ahead < PACKET_DEPTH)
                    if (ask(P_QUEUE_LAG, 0, 3))
                        return 1'b1;
                full = ahead >= PACKET_DEPTH ||
                       ahead + packet_sends_after(now - choice[P_QUEUE_LAG]) >= PACKET_DEPTH;
                if (!crossing)
                    crossing_orphaned = full;
                if (full) begin
                    packet_queue.delete(i);
                    lose(now);
                end else
                    i++;
            end

            // The lost record falls due at 512 modulo 1,024 and has three cycles to leave
            if ((now - 4) % 1024 == 512 && now - 4 >= release_cycle &&
                loss_time.size() > 0 && loss_time[0] <= now - 6)
                error($sformatf("loss at cycle %0d not in a lost record stamped %0d", loss_time[0], now - 4));

            for (int l = 0; l < 8; l++)
                if (bound_applies && unserved[l].size() > 0 && !unserved_late[l]
                        && now > unserved[l][0] + SERVICE_LATE) begin
                    error($sformatf("update of link %0d at cycle %0d with new counts has no record", l,
                                    unserved[l][0]));
                    unserved_late[l] = 1'b1;
                end

            // mux_lost may move a few cycles either side of the port-side loss, so it is
            // compared eight cycles back and only away from losses
            if (now - last_loss > 16 && now - 8 >= release_cycle + 2 &&
                lost_seen_at[(now - 8) % HISTORY] !== losses)
                error($sformatf("mux_lost %0d, expected %0d", lost_seen_at[(now - 8) % HISTORY], losses));
            return 1'b0;
        endfunction
    endclass

    // Readings alive, pruned to those with the fewest errors

    Reading readings[$];
    int     readings_peak = 1;

    task automatic advance();
        Reading next[$];
        Reading work[$];
        int     best = -1;
        work = readings;
        while (work.size() > 0) begin
            Reading base = work.pop_front();
            Reading trial = base.copy();
            if (!trial.step())
                next.push_back(trial);
            else
                for (int v = trial.ask_low; v <= trial.ask_high; v++) begin
                    Reading branch = base.copy();
                    branch.choice[trial.asked] = v;
                    work.push_back(branch);
                end
        end
        foreach (next[i])
            if (best < 0 || next[i].errors < best)
                best = next[i].errors;
        readings.delete();
        foreach (next[i])
            if (next[i].errors == best && readings.size() < 64) begin
                bit twin = 1'b0;
                foreach (readings[j])
                    twin |= readings[j].choice == next[i].choice;
                if (!twin)
                    readings.push_back(next[i]);
            end
        if (readings.size() > readings_peak)
            readings_peak = readings.size();
    endtask

    // Results

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string name);
        if (condition)
            passed++;
        else begin
            failed++;
            $display("FAIL %s (cycle %0d)", name, cycle);
        end
    endtask

    // Port invariants, counted per scenario

    int back_to_back = 0;
    int valid_in_reset = 0;
    int lost_in_reset = 0;
    int bad_format = 0;

    function automatic bit well_formed(input logic [63:0] record);
        case (record[63:60])
            4'd1:  return record[39:32] == 0;
            4'd2:  return 1'b1;
            4'd3:  return record[36:32] == 0 && record[31:24] == 0 && record[15:8] == 0;
            4'd4:  return record[36:32] == 0;
            4'd5:  return record[59:40] == 0 && record[39:28] == 0;
            4'd6:  return record[56:48] == 0;
            4'd7:  return record[39:32] == 0;
            4'd15: return record[39:16] == 0;
            default: return 1'b0;
        endcase
    endfunction

    // Records seen in the current scenario
    longint      seen_when[$];
    logic [63:0] seen_record[$];
    longint      releases[$];

    // Header and crossing records as made, and grant windows with a grant,
    // in the current scenario
    longint      made_when[$];
    logic [63:0] made_record[$];
    longint      grant_windows[$];
    bit          window_granted = 1'b0;

    // Input rule of the packet source, asserted on the bench's own stimulus
    int packet_inputs_together = 0;

    // Monitor, mid-cycle
    bit monitor_on = 1'b0;
    longint slot;
    always @(negedge clk) if (count_rst_n) begin
        slot = cycle % HISTORY;
        now = cycle;
        lost_seen_at[slot] = mux_lost;
        reset_seen[slot] = !rst_n;
        grant_code[slot] = (rst_n && grant_valid) ? {1'b1, grant_link} : 4'd0;
        level_seen[slot] = fifo_level;
        port_valid[slot] = trace_valid;
        port_kind[slot] = trace_record[63:60];
        now_header = rst_n && header_valid;
        now_header_body = {header_link, 5'd0, header_sequence, header_length};
        now_crossing = rst_n && crossing_valid;
        now_crossing_record = {4'd6, crossing_link, 9'd0, crossing_span, crossing_first};
        now_clear = rst_n && bx_cleared;
        now_clear_body = {8'd0, bx_before_clear};
        now_update = rst_n ? counter_update : 8'd0;
        for (int l = 0; l < 8; l++) begin
            copy_symbols[l][slot] = corrected[32 * l +: 32];
            copy_frames[l][slot] = uncorrectable[32 * l +: 32];
        end
        now_valid = trace_valid;
        now_record = trace_record;

        if (trace_valid && was_sent(cycle - 1))
            back_to_back++;
        if (!rst_n && trace_valid !== 1'b0)
            valid_in_reset++;
        if (!rst_n && was_reset(cycle - 1) && mux_lost !== 32'd0)
            lost_in_reset++;
        if (trace_valid && !well_formed(trace_record))
            bad_format++;
        if (trace_valid) begin
            seen_when.push_back(cycle);
            seen_record.push_back(trace_record);
        end
        if (rst_n && was_reset(cycle - 1))
            releases.push_back(cycle);
        if (header_valid && crossing_valid) begin
            if (packet_inputs_together < 3)
                $display("stimulus: header_valid and crossing_valid both high at cycle %0d", cycle);
            packet_inputs_together++;
        end
        if (now_header) begin
            made_when.push_back(cycle);
            made_record.push_back(make_record(4'd4, cycle, now_header_body));
        end
        if (now_crossing) begin
            made_when.push_back(cycle);
            made_record.push_back(now_crossing_record);
        end
        window_granted = rst_n && (window_granted || grant_valid);
        if (cycle % 8 == 7) begin
            if (window_granted)
                grant_windows.push_back(cycle);
            window_granted = 1'b0;
        end
        advance();
    end

    // Scenario close: the best reading's disagreements and the port invariants

    task automatic close(input string name);
        Reading best = readings[0];
        check(best.scenario_errors == 0, {name, ": every record as specified"});
        foreach (best.notes[i])
            $display("  %s", best.notes[i]);
        $display("%s: %0d records, longest corrections service %0d cycles", name, seen_record.size(),
                 best.scenario_service_peak);
        check(!bound_applies || best.scenario_service_peak <= SERVICE_BOUND,
              $sformatf("%s: links served within %0d cycles of their update (longest %0d)",
                        name, SERVICE_BOUND, best.scenario_service_peak));
        check(back_to_back == 0, {name, ": trace_valid never in two cycles running"});
        check(valid_in_reset == 0, {name, ": trace_valid low in core reset"});
        check(lost_in_reset == 0, {name, ": mux_lost zero in core reset"});
        check(bad_format == 0, {name, ": known record types, unnamed bits zero, counts below 256"});
        check(packet_inputs_together == 0, {name, ": stimulus never has header_valid and crossing_valid together"});
        foreach (readings[i]) begin
            readings[i].scenario_errors = 0;
            readings[i].scenario_service_peak = 0;
            readings[i].notes.delete();
        end
        back_to_back = 0;
        valid_in_reset = 0;
        lost_in_reset = 0;
        bad_format = 0;
        packet_inputs_together = 0;
    endtask

    function automatic string kinds_seen();
        string order = "";
        foreach (seen_record[i])
            order = {order, $sformatf("%h", seen_record[i][63:60])};
        return order;
    endfunction

    function automatic int count_type(input logic [3:0] kind);
        int total = 0;
        foreach (seen_record[i])
            total += (seen_record[i][63:60] == kind);
        return total;
    endfunction

    function automatic void forget();
        seen_when.delete();
        seen_record.delete();
        releases.delete();
        made_when.delete();
        made_record.delete();
        grant_windows.delete();
    endfunction

    // Header and crossing records on the port, matched in order to those
    // made. A record that is not found further on is out of order.
    longint packet_sent_at[$];
    longint seen_made[$];
    int     packets_out_of_order;
    int     packets_lost;

    function automatic void match_packets();
        int next = 0;
        packet_sent_at.delete();
        seen_made.delete();
        foreach (made_record[i])
            packet_sent_at.push_back(-1);
        packets_out_of_order = 0;
        foreach (seen_record[i]) begin
            seen_made.push_back(-1);
            if (seen_record[i][63:60] == 4'd4 || seen_record[i][63:60] == 4'd6) begin
                int found = -1;
                for (int j = next; j < made_record.size() && found < 0; j++)
                    if (made_record[j] === seen_record[i])
                        found = j;
                if (found < 0)
                    packets_out_of_order++;
                else begin
                    packet_sent_at[found] = seen_when[i];
                    seen_made[i] = made_when[found];
                    next = found + 1;
                end
            end
        end
        packets_lost = 0;
        foreach (packet_sent_at[i])
            packets_lost += (packet_sent_at[i] < 0);
    endfunction

    // Header and crossing records made before this one, not lost, and not yet
    // on the port when it was made. The queue holds no more than this when
    // it takes the record, and at most two fewer, because a record reaches
    // the queue within four cycles and the port sends every second cycle.
    function automatic int waiting_ahead(input int index);
        int ahead = 0;
        for (int j = 0; j < index; j++)
            ahead += (packet_sent_at[j] > made_when[index]);
        return ahead;
    endfunction

    // Crossing records to which the host would give another packet's time,
    // as the latest header record of their link before them on the port is
    // not the one made at their own start beat
    function automatic int crossings_misplaced();
        int misplaced = 0;
        foreach (seen_record[i])
            if (seen_record[i][63:60] == 4'd6) begin
                logic [2:0]  link = seen_record[i][59:57];
                logic [63:0] own = 'x;
                logic [63:0] latest = 'x;
                int          made_at = -1;
                foreach (made_record[j])
                    if (made_at < 0 && made_record[j] === seen_record[i])
                        made_at = j;
                for (int j = made_at - 1; j >= 0; j--)
                    if (made_record[j][63:60] == 4'd4 && made_record[j][39:37] == link) begin
                        own = made_record[j];
                        break;
                    end
                for (int k = i - 1; k >= 0; k--)
                    if (seen_record[k][63:60] == 4'd4 && seen_record[k][39:37] == link) begin
                        latest = seen_record[k];
                        break;
                    end
                misplaced += (made_at < 0 || own === 'x || own !== latest);
            end
        return misplaced;
    endfunction

    // Crossing records made after a header record of their link that was
    // lost, those sent anyway and those dropped with it. Call match_packets
    // first.
    int orphan_crossings_sent;
    int orphan_crossings_dropped;

    function automatic bit orphaned(input int index);
        if (made_record[index][63:60] != 4'd6)
            return 1'b0;
        for (int h = index - 1; h >= 0; h--)
            if (made_record[h][63:60] == 4'd4 && made_record[h][39:37] == made_record[index][59:57])
                return packet_sent_at[h] < 0;
        return 1'b0;
    endfunction

    function automatic void count_orphans();
        orphan_crossings_sent = 0;
        orphan_crossings_dropped = 0;
        foreach (made_record[i])
            if (orphaned(i)) begin
                orphan_crossings_sent += (packet_sent_at[i] >= 0);
                orphan_crossings_dropped += (packet_sent_at[i] < 0);
            end
    endfunction

    function automatic longint stamped_at(input int index);
        logic [19:0] behind = 20'(seen_when[index]) - seen_record[index][59:40];
        return seen_when[index] - longint'(behind);
    endfunction

    function automatic int lost_reported();
        int total = 0;
        foreach (seen_record[i])
            if (seen_record[i][63:60] == 4'd15)
                total += seen_record[i][15:0];
        return total;
    endfunction

    // Corrections records sent while a grant record still waited. Only the
    // next grant record can have waited, as the source keeps one.
    function automatic int grants_overtaken();
        int overtaken = 0;
        foreach (seen_record[i])
            if (seen_record[i][63:60] == 4'd3)
                for (int k = i + 1; k < seen_record.size(); k++)
                    if (seen_record[k][63:60] == 4'd1) begin
                        overtaken += (stamped_at(k) + READY_BOUND <= seen_when[i]);
                        break;
                    end
        return overtaken;
    endfunction

    // Packet and corrections records on the port in order, each with the
    // cycle from which it surely waited. That is READY_BOUND after it was
    // made or stamped, and for a packet record not before the packet record
    // ahead of it left. Call match_packets first.
    longint turn_when[$];
    bit     turn_packet[$];
    longint turn_ready[$];

    function automatic void list_turns();
        longint last_packet = -1;
        turn_when.delete();
        turn_packet.delete();
        turn_ready.delete();
        foreach (seen_record[i])
            if (seen_record[i][63:60] == 4'd3) begin
                turn_when.push_back(seen_when[i]);
                turn_packet.push_back(1'b0);
                turn_ready.push_back(stamped_at(i) + READY_BOUND);
            end else if (seen_record[i][63:60] == 4'd4 || seen_record[i][63:60] == 4'd6) begin
                longint ready = (seen_made[i] < 0) ? seen_when[i] : seen_made[i] + READY_BOUND;
                if (ready <= last_packet)
                    ready = last_packet + 1;
                turn_when.push_back(seen_when[i]);
                turn_packet.push_back(1'b1);
                turn_ready.push_back(ready);
                last_packet = seen_when[i];
            end
    endfunction

    function automatic bit released_between(input longint first, input longint last);
        foreach (releases[i])
            if (releases[i] > first && releases[i] <= last)
                return 1'b1;
        return 1'b0;
    endfunction

    // Sends of one kind right after one of the same kind while a record of
    // the other kind waited. The next record of the other kind is the only
    // one that can have waited then. Call list_turns first.
    function automatic int turns_broken();
        int broken = 0;
        for (int i = 1; i < turn_when.size(); i++)
            if (turn_packet[i] == turn_packet[i - 1] && !released_between(turn_when[i - 1], turn_when[i]))
                for (int k = i + 1; k < turn_when.size(); k++)
                    if (turn_packet[k] != turn_packet[i]) begin
                        broken += (turn_ready[k] <= turn_when[i]);
                        break;
                    end
        return broken;
    endfunction

    // Most records of the other kind sent while one record waited, for a
    // corrections record and for a packet record. Call list_turns first.
    int most_packets_ahead;
    int most_corrections_ahead;
    longint longest_corrections_wait;

    function automatic void measure_turns();
        most_packets_ahead = 0;
        most_corrections_ahead = 0;
        longest_corrections_wait = 0;
        foreach (turn_when[i]) begin
            int ahead = 0;
            for (int k = i - 1; k >= 0 && turn_when[k] >= turn_ready[i]; k--)
                ahead += (turn_packet[k] != turn_packet[i]);
            if (turn_packet[i] && ahead > most_corrections_ahead)
                most_corrections_ahead = ahead;
            if (!turn_packet[i] && ahead > most_packets_ahead)
                most_packets_ahead = ahead;
            if (!turn_packet[i] && turn_when[i] - turn_ready[i] > longest_corrections_wait)
                longest_corrections_wait = turn_when[i] - turn_ready[i];
        end
    endfunction

    // The turn checks of one scenario
    task automatic check_turns(input string name);
        int broken;
        match_packets();
        list_turns();
        measure_turns();
        broken = turns_broken();
        check(grants_overtaken() == 0, {name, ": no corrections record sent while a grant record waits"});
        check(broken == 0, $sformatf("%s: packet and corrections records alternate while both wait (%0d out of turn)",
                                     name, broken));
        check(most_packets_ahead <= 1,
              $sformatf("%s: a corrections record waits behind at most one packet record (%0d)",
                        name, most_packets_ahead));
        check(most_corrections_ahead <= 1,
              $sformatf("%s: a packet record waits behind at most one corrections record (%0d)",
                        name, most_corrections_ahead));
    endtask

    function automatic int grant_windows_missing();
        int missing = 0;
        foreach (grant_windows[i]) begin
            bit found = 1'b0;
            foreach (seen_record[j])
                found |= seen_record[j][63:60] == 4'd1 && seen_record[j][59:40] == 20'(grant_windows[i]);
            missing += !found;
        end
        return missing;
    endfunction

    // Stimulus, driven just after the clock edge

    int          grant_percent = 0;
    int          header_percent = 0;
    int          header_period = 0;
    int          header_countdown = 0;
    int          zero_step_percent = 20;
    int          largest_step_percent = 20;
    int          level_limit = 40;
    bit          level_walk = 1'b0;

    logic [31:0] symbols[8];
    logic [31:0] frames[8];
    logic [15:0] sequence_number[8];

    // Each header brings a crossing when the beat after the start beat is
    // taken, one cycle later or, with a stall, two or three. A packet has at
    // least three beats, so the next start comes three cycles after the
    // last and two after its crossing. Clears come every clear_period cycles
    // when it is set.
    int          crossing_wait = 0;
    int          crossing_link_due = 0;
    int          start_wait = 0;
    int          stall_percent = 0;
    bit          starts_held = 1'b0;
    int          clear_period = 0;
    int          clear_countdown = 0;
    logic [63:0] last_crossing;
    longint      last_clear_cycle;

    // Counter copy strobes. Random strobes may come in any cycle once their
    // link may strobe again. Periodic strobes follow the slice, where the four
    // links of a group share one link clock and copy every 64 link cycles.
    int          update_percent = 0;
    int          updates_made = 0;
    bit          update_periodic = 1'b0;
    bit          update_held[8];
    longint      last_strobe[8];
    real         link_period[8];
    real         next_edge[8];
    longint      next_strobe[8];

    function automatic logic [31:0] counter_step(input int largest);
        int pick = $urandom_range(99);
        if (pick < zero_step_percent)
            return 32'd0;
        pick -= zero_step_percent;
        if (pick < largest_step_percent)
            return 32'(largest);
        return 32'($urandom_range(largest, 1));
    endfunction

    function automatic bit may_strobe(input int link);
        return cycle - last_strobe[link] >= STROBE_SPACING;
    endfunction

    function automatic bit all_may_strobe();
        bit ready = 1'b1;
        for (int l = 0; l < 8; l++)
            ready &= may_strobe(l);
        return ready;
    endfunction

    task automatic update_link(input int link);
        if (!may_strobe(link))
            $fatal(1, "stimulus: link %0d strobed %0d cycles after its last update", link,
                   cycle - last_strobe[link]);
        symbols[link] += counter_step(SYMBOL_STEP);
        frames[link] += counter_step(FRAME_STEP);
        counter_update[link] = 1'b1;
        updates_made++;
        corrected[32 * link +: 32] = symbols[link];
        uncorrectable[32 * link +: 32] = frames[link];
        last_strobe[link] = cycle;
    endtask

    // Each group's link clock some hundred ppm off the core, either way
    function automatic void start_periodic();
        for (int group = 0; group < 2; group++) begin
            real    offset = real'($urandom_range(400, 100)) * 1.0e-6;
            real    period = 64.0 / (1.0 + ($urandom_range(1) ? offset : -offset));
            longint phase = $urandom_range(63);
            for (int l = 4 * group; l < 4 * group + 4; l++) begin
                link_period[l] = period;
                next_edge[l] = real'(cycle + STROBE_SPACING + phase);
                next_strobe[l] = longint'(next_edge[l]) + $urandom_range(1);
            end
        end
        update_periodic = 1'b1;
    endfunction

    function automatic bit may_start();
        return start_wait == 0 && !header_valid && !crossing_valid;
    endfunction

    // A start asked for in a cycle that already has one takes its place
    task automatic header_now(input int link = -1);
        int chosen = (link < 0) ? $urandom_range(7) : link;
        int delay = ($urandom_range(99) < stall_percent) ? $urandom_range(3, 2) : 1;
        if (!header_valid && !may_start())
            $fatal(1, "stimulus: packet start at cycle %0d breaks the port's beat order", cycle);
        header_valid = 1'b1;
        header_link = 3'(chosen);
        header_sequence = sequence_number[chosen];
        header_length = 16'($urandom_range(9000, 4156));
        sequence_number[chosen]++;
        crossing_wait = delay;
        crossing_link_due = chosen;
        start_wait = (delay + 2 > 3) ? delay + 2 : 3;
    endtask

    task automatic crossing_now(input int link);
        crossing_valid = 1'b1;
        crossing_link = 3'(link);
        crossing_first = $urandom;
        crossing_span = 16'($urandom_range(700, 146));
        last_crossing = {4'd6, 3'(link), 9'd0, crossing_span, crossing_first};
    endtask

    task automatic clear_now();
        bx_cleared = 1'b1;
        bx_before_clear = $urandom;
        last_clear_cycle = cycle;
    endtask

    task automatic drive();
        header_valid = 1'b0;
        counter_update = '0;
        crossing_valid = 1'b0;
        bx_cleared = 1'b0;
        if (start_wait > 0)
            start_wait--;
        if (crossing_wait > 0) begin
            crossing_wait--;
            if (crossing_wait == 0)
                crossing_now(crossing_link_due);
        end
        if (clear_period > 0) begin
            if (clear_countdown <= 0) begin
                clear_now();
                clear_countdown = clear_period;
            end
            clear_countdown--;
        end
        grant_valid = ($urandom_range(99) < grant_percent);
        grant_link = 3'($urandom_range(7));

        if (header_period > 0) begin
            if (header_countdown <= 0 && may_start() && !starts_held) begin
                header_now();
                header_countdown = $urandom_range(header_period + 10, header_period - 10);
            end
            header_countdown--;
        end else if ($urandom_range(99) < header_percent && may_start() && !starts_held)
            header_now();

        // Each periodic strobe may come a cycle late, as through the synchronizer
        for (int l = 0; l < 8; l++)
            if (update_held[l])
                continue;
            else if (update_periodic) begin
                if (cycle >= next_strobe[l] && may_strobe(l)) begin
                    update_link(l);
                    next_edge[l] += link_period[l];
                    next_strobe[l] = longint'(next_edge[l]) + $urandom_range(1);
                end
            end else if (update_percent > 0 && may_strobe(l) && $urandom_range(99) < update_percent)
                update_link(l);

        for (int l = 0; l < 8; l++)
            if (level_walk) begin
                int level = int'(fifo_level[10 * l +: 10]) + $urandom_range(2) - 1;
                fifo_level[10 * l +: 10] = 10'((level < 0) ? 0 : (level > 1023) ? 1023 : level);
            end else
                fifo_level[10 * l +: 10] = 10'($urandom_range(level_limit));
    endtask

    function automatic void quiet();
        grant_percent = 0;
        header_percent = 0;
        header_period = 0;
        update_percent = 0;
        update_periodic = 1'b0;
        clear_period = 0;
        stall_percent = 0;
    endfunction

    function automatic void full_load();
        grant_percent = 88;
        header_percent = 0;
        header_period = 150;
        update_percent = 0;
        // A clear at most every 4,096 frame periods
        clear_period = 32768;
        clear_countdown = 4000;
        start_periodic();
        zero_step_percent = 30;
        largest_step_percent = 20;
    endfunction

    task automatic cycles(input int count);
        repeat (count) begin
            @(posedge clk);
            #1;
            drive();
        end
    endtask

    task automatic settle_links();
        while (!all_may_strobe())
            cycles(1);
    endtask

    // Packets started back to back at the port's fastest rate
    task automatic packet_burst(input int packets);
        repeat (packets) begin
            while (!may_start())
                cycles(1);
            header_now();
            cycles(1);
        end
    endtask

    // One cycle with extra events on top of the running stimulus
    task automatic cycle_with(input bit header, input logic [7:0] updates);
        @(posedge clk);
        #1;
        drive();
        if (header)
            header_now();
        for (int l = 0; l < 8; l++)
            if (updates[l])
                update_link(l);
    endtask

    task automatic core_reset(input int length);
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        drive();
        cycles(length - 1);
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        drive();
    endtask

    // The links given are held for a strobe spacing before the release, so
    // that their copies can be updated in its first cycle. Packet starts
    // stop five cycles before the reset, so that a header made in that
    // first cycle meets no crossing.
    task automatic core_reset_with_updates(input int length, input logic [7:0] links);
        for (int l = 0; l < 8; l++)
            update_held[l] = links[l];
        cycles(int'(STROBE_SPACING) - length - 5);
        starts_held = 1'b1;
        cycles(5);
        core_reset(length);
        for (int l = 0; l < 8; l++)
            if (links[l])
                update_link(l);
        for (int l = 0; l < 8; l++)
            update_held[l] = 1'b0;
        starts_held = 1'b0;
    endtask

    // Sums of the corrections records of each link against the counters
    logic [31:0] reported_symbols[8];
    logic [31:0] reported_frames[8];
    int          largest_symbols;
    int          largest_frames;

    function automatic void sum_corrections();
        foreach (reported_symbols[l]) begin
            reported_symbols[l] = 0;
            reported_frames[l] = 0;
        end
        largest_symbols = 0;
        largest_frames = 0;
        foreach (seen_record[i])
            if (seen_record[i][63:60] == 4'd3) begin
                int link = seen_record[i][39:37];
                reported_symbols[link] += seen_record[i][31:16];
                reported_frames[link] += seen_record[i][15:0];
                largest_symbols += (seen_record[i][31:16] == 16'(SYMBOL_STEP));
                largest_frames += (seen_record[i][15:0] == 16'(FRAME_STEP));
            end
    endfunction

    logic [31:0] start_symbols[8];
    logic [31:0] start_frames[8];

    function automatic void mark_counters();
        start_symbols = symbols;
        start_frames = frames;
    endfunction

    function automatic bit all_wrapped();
        bit wrapped = 1'b1;
        foreach (symbols[l])
            wrapped &= symbols[l] < start_symbols[l] && frames[l] < start_frames[l];
        return wrapped;
    endfunction

    function automatic bit sums_match();
        bit same = 1'b1;
        sum_corrections();
        foreach (symbols[l])
            same &= (reported_symbols[l] == symbols[l] - start_symbols[l]) &&
                    (reported_frames[l] == frames[l] - start_frames[l]);
        return same;
    endfunction

    // Scenarios

    logic [31:0] lost_before;
    int          orphans_before;
    int          first_turns_before[2];
    string       first_turn;
    int          updates_before;
    int          header_stamp;
    int          wraps_before;

    initial begin
        Reading first = new;
        readings.push_back(first);
        foreach (symbols[l]) begin
            symbols[l] = $urandom;
            frames[l] = $urandom;
            sequence_number[l] = 16'($urandom);
            update_held[l] = 1'b0;
            last_strobe[l] = -STROBE_SPACING;
        end

        // Power-on, with activity on every input while both resets are low
        quiet();
        grant_percent = 50;
        header_percent = 30;
        update_percent = 30;
        repeat (6) begin
            @(posedge clk);
            #1;
            drive();
        end
        count_rst_n = 1'b1;
        cycles(20);
        quiet();
        cycles(4);
        forget();
        core_reset(1);
        check(count_type(4'd4) == 0 && count_type(4'd1) == 0, "power-on: no record from inputs seen in reset");
        header_now(3);
        header_stamp = int'(cycle);
        cycles(30);
        begin
            int headers = 0;
            foreach (seen_record[i])
                headers += (seen_record[i][63:60] == 4'd4 && seen_record[i][59:40] == 20'(header_stamp));
            check(headers == 1 && count_type(4'd4) == 1, "first cycle after reset: header taken, stamped with the count");
        end

        // Isolated sources: the first copies are references, then single counts
        settle_links();
        for (int l = 0; l < 8; l++)
            cycle_with(1'b0, 8'd1 << l);
        cycles(70);
        check(count_type(4'd3) == 0, "first counter copy after reset gives no record");
        mark_counters();
        cycle_with(1'b0, 8'h04);
        cycles(40);
        grant_percent = 40;
        cycles(12);
        quiet();
        cycles(1100);
        check(count_type(4'd2) >= 1, "levels record within 1,100 cycles");
        check(sums_match(), "isolated corrections carry the counter steps");
        close("isolated sources");
        forget();

        // Crossing and clear records alone. The crossing record carries the
        // link, span and first crossing and no time, the clear record the
        // counter's last value and the time of the clear.
        @(posedge clk);
        #1;
        drive();
        header_now(5);
        cycles(20);
        begin
            int crossings = 0;
            foreach (seen_record[i])
                crossings += (seen_record[i] === last_crossing);
            check(crossings == 1 && count_type(4'd6) == 1 && count_type(4'd4) == 1,
                  "one crossing record with its link, span and first crossing");
        end
        @(posedge clk);
        #1;
        drive();
        clear_now();
        cycles(20);
        begin
            int clears = 0;
            foreach (seen_record[i])
                clears += (seen_record[i] === make_record(4'd7, last_clear_cycle, {8'd0, bx_before_clear}));
            check(clears == 1 && count_type(4'd7) == 1, "one clear record with BX_BEFORE_CLEAR and its time");
        end
        close("crossing and clear records");
        forget();

        // Every source at once. Eight corrections first, then a grant record,
        // a header and a clear in one cycle and the crossing one cycle later.
        // The grant record leaves first, the header and crossing take turns
        // with the corrections, and the clear waits for both.
        settle_links();
        cycle_with(1'b0, 8'hFF);
        cycles(150);
        while (cycle % 1024 < 200 || cycle % 1024 > 400 || cycle % 8 != 3)
            cycles(1);
        forget();
        grant_percent = 100;
        @(posedge clk);
        #1;
        drive();
        for (int l = 0; l < 8; l++)
            update_link(l);
        cycles(1);
        grant_percent = 0;
        cycles(2);
        header_now(2);
        clear_now();
        cycles(60);
        check_turns("priority");
        begin
            int first_crossing = -1, first_clear = -1, last_correction = -1, last_grant = -1, header_at = -1;
            foreach (seen_record[i]) begin
                case (seen_record[i][63:60])
                    4'd6: if (first_crossing < 0) first_crossing = i;
                    4'd7: if (first_clear < 0) first_clear = i;
                    4'd3: last_correction = i;
                    4'd1: last_grant = i;
                    4'd4: if (header_at < 0) header_at = i;
                    default: ;
                endcase
            end
            check(header_at >= 0 && first_crossing > header_at && first_clear > first_crossing &&
                  last_grant >= 0 && header_at > last_grant && last_correction > first_crossing,
                  $sformatf("priority: crossing after the header and the header after the waiting grant record, corrections and clear after the crossing (header %0d, grants to %0d, crossing %0d, clear %0d, corrections to %0d)",
                            header_at, last_grant, first_crossing, first_clear, last_correction));
            $display("priority: order %s", kinds_seen());
        end
        close("priority");
        forget();

        // Grant records
        grant_percent = 100;
        cycles(200);
        grant_percent = 30;
        cycles(400);
        grant_percent = 3;
        cycles(600);
        quiet();
        cycles(20);
        check(count_type(4'd1) > 0, "grant records seen");
        close("grants");
        forget();

        // Corrections in turn, late but never lost. Every link strobes again
        // soon after it may, so all eight wait at once.
        mark_counters();
        cycle_with(1'b0, 8'hFF);
        cycles(2);
        update_percent = 60;
        zero_step_percent = 10;
        largest_step_percent = 30;
        cycles(300);
        quiet();
        cycles(150);
        check(sums_match(), "corrections: counts since the last record add up to the counter steps");
        forget();

        // Largest steps only, so bits 7:0 of the copies wrap every 16 or 32 updates
        mark_counters();
        wraps_before = readings[0].low_byte_wraps;
        update_percent = 30;
        zero_step_percent = 0;
        largest_step_percent = 100;
        cycles(3000);
        quiet();
        cycles(150);
        sum_corrections();
        check(largest_symbols > 0 && largest_frames > 0,
              $sformatf("corrections: records of %0d symbols and %0d frames seen", SYMBOL_STEP, FRAME_STEP));
        check(readings[0].low_byte_wraps > wraps_before, "corrections: counts taken across a wrap of bits 7:0");
        check(sums_match(), "corrections: largest steps add up to the counter steps");
        forget();

        // The counters jump close to the 2^32 wrap during a core reset. The
        // first copies after it are only references, so the jump is in no record.
        settle_links();
        core_reset(2);
        foreach (symbols[l]) begin
            symbols[l] = 32'hFFFF_FFFF - 32'(SYMBOL_STEP) - 32'($urandom_range(100));
            frames[l] = 32'hFFFF_FFFF - 32'(FRAME_STEP) - 32'($urandom_range(50));
        end
        for (int l = 0; l < 8; l++)
            cycle_with(1'b0, 8'd1 << l);
        cycles(100);
        check(count_type(4'd3) == 0, "corrections: counters set during a core reset give no record");
        forget();
        mark_counters();
        zero_step_percent = 10;
        largest_step_percent = 50;
        update_percent = 20;
        cycles(2000);
        quiet();
        cycles(150);
        check(all_wrapped(), "corrections: every link's counters wrapped at 2^32");
        check(sums_match(), "corrections: counts across the 2^32 wrap");
        close("corrections");
        forget();

        // Full load at the rates of the specification loses nothing
        lost_before = mux_lost;
        mark_counters();
        full_load();
        level_walk = 1'b1;
        cycles(30000);
        quiet();
        cycles(150);
        check(mux_lost == lost_before && count_type(4'd15) == 0,
              $sformatf("full load: no record lost (%0d lost, %0d grant records sent)",
                        mux_lost - lost_before, count_type(4'd1)));
        check(count_type(4'd1) > 3000 && count_type(4'd3) > 1500 && count_type(4'd4) > 150 &&
              count_type(4'd2) >= 28 && count_type(4'd7) >= 1, "full load: every source seen");
        check(count_type(4'd6) == count_type(4'd4), "full load: a crossing record for every header record");
        match_packets();
        check(packets_lost == 0 && packets_out_of_order == 0 && crossings_misplaced() == 0,
              "full load: records leave in the order made, each crossing after its header");
        check_turns("full load");
        check(sums_match(), "full load: corrections add up to the counter steps");
        close("full load");
        forget();

        // The largest burst that the buffer holds: its 16 packets and five
        // popped ones started back to back, a start every three cycles, with
        // a grant record every eight. Its 42 records fit in the queue.
        level_walk = 1'b0;
        lost_before = mux_lost;
        grant_percent = 100;
        packet_burst(21);
        cycles(2);
        grant_percent = 0;
        cycles(150);
        match_packets();
        check(made_record.size() == 42 && packets_lost == 0 && mux_lost == lost_before,
              $sformatf("largest buffer burst: every header and crossing record sent (%0d made, %0d missing, %0d lost)",
                        made_record.size(), packets_lost, mux_lost - lost_before));
        check(packets_out_of_order == 0 && crossings_misplaced() == 0,
              "largest buffer burst: records leave in the order made, each crossing after its header");
        check(grant_windows_missing() == 0 && grant_windows.size() >= 7,
              $sformatf("largest buffer burst: a grant record for each of %0d windows", grant_windows.size()));
        close("largest buffer burst");
        forget();

        // The same burst with all eight links updated as it starts, so that
        // corrections take turns with it
        settle_links();
        cycles(100);
        forget();
        mark_counters();
        lost_before = mux_lost;
        zero_step_percent = 0;
        largest_step_percent = 100;
        grant_percent = 100;
        cycle_with(1'b1, 8'hFF);
        cycles(1);
        packet_burst(20);
        cycles(2);
        grant_percent = 0;
        cycles(150);
        check_turns("burst with corrections");
        check(made_record.size() == 42 && packets_lost == 0 && mux_lost == lost_before,
              $sformatf("burst with corrections: every header and crossing record sent (%0d made, %0d missing, %0d lost)",
                        made_record.size(), packets_lost, mux_lost - lost_before));
        check(count_type(4'd3) == 8 && sums_match(),
              $sformatf("burst with corrections: a record for each link, adding up to the counter steps (%0d records)",
                        count_type(4'd3)));
        close("burst with corrections");
        forget();

        // Short packets back to back for longer than the queue lasts, 120
        // records in 180 cycles against about 68 places on the port. Records
        // are lost once 32 wait and counted, the rest leave in the order
        // made, and grant records keep their windows.
        lost_before = mux_lost;
        grant_percent = 100;
        packet_burst(60);
        cycles(2);
        grant_percent = 0;
        cycles(1200);
        match_packets();
        begin
            int most_kept;
            int fewest_lost;
            int ahead;
            most_kept = -1;
            fewest_lost = -1;
            count_orphans();
            foreach (made_record[i]) begin
                ahead = waiting_ahead(i);
                if (packet_sent_at[i] >= 0 && ahead > most_kept)
                    most_kept = ahead;
                if (packet_sent_at[i] < 0 && !orphaned(i) && (fewest_lost < 0 || ahead < fewest_lost))
                    fewest_lost = ahead;
            end
            $display("packet flood: %0d header and crossing records made, %0d lost, kept with up to %0d waiting ahead, lost with %0d or more, %0d crossings dropped with their header",
                     made_record.size(), packets_lost, most_kept, fewest_lost, orphan_crossings_dropped);
            check(mux_lost - lost_before >= 5, "packet flood: records lost and counted in mux_lost");
            check(count_type(4'd15) >= 1, "packet flood: lost record sent");
            check(packets_lost > 0 && mux_lost - lost_before == packets_lost,
                  $sformatf("packet flood: each lost header and crossing record counted (%0d lost, %0d counted)",
                            packets_lost, mux_lost - lost_before));
            check(fewest_lost >= PACKET_DEPTH,
                  $sformatf("packet flood: no record lost with fewer than %0d waiting ahead of it (lost with %0d)",
                            PACKET_DEPTH, fewest_lost));
            check(most_kept >= PACKET_DEPTH - 1 && most_kept <= PACKET_DEPTH + 1,
                  $sformatf("packet flood: the queue holds %0d records (kept with up to %0d waiting ahead)",
                            PACKET_DEPTH, most_kept));
            check(packets_out_of_order == 0, "packet flood: records leave in the order made");
            check(orphan_crossings_sent == 0 && crossings_misplaced() == 0,
                  $sformatf("packet flood: each crossing record follows the header record of its own packet (%0d sent after a lost header)",
                            orphan_crossings_sent));
            check(grant_windows_missing() == 0 && grant_windows.size() >= 22,
                  $sformatf("packet flood: a grant record for each of %0d windows, %0d missing",
                            grant_windows.size(), grant_windows_missing()));
        end
        close("packet flood");
        forget();

        // Overflow with its lost records in view. The burst starts just after
        // a lost record falls due and the scenario ends after the next one, so
        // its lost records carry exactly its own losses.
        while (cycle % 1024 != 520)
            cycles(1);
        forget();
        lost_before = mux_lost;
        orphans_before = readings[0].orphans_with_room;
        grant_percent = 100;
        packet_burst(50);
        cycles(2);
        grant_percent = 0;
        while (cycle % 1024 != 600)
            cycles(1);
        match_packets();
        count_orphans();
        $display("queue overflow: %0d header and crossing records made, %0d lost, %0d crossings dropped with their header, %0d of them with room in the queue",
                 made_record.size(), packets_lost, orphan_crossings_dropped,
                 readings[0].orphans_with_room - orphans_before);
        check(orphan_crossings_sent == 0,
              $sformatf("queue overflow: no crossing record sent whose own header record was lost (%0d)",
                        orphan_crossings_sent));
        check(orphan_crossings_dropped > 0 && readings[0].orphans_with_room > orphans_before,
              "queue overflow: crossing records dropped with their header records, some with room in the queue");
        check(packets_lost > 0 && mux_lost - lost_before == packets_lost && lost_reported() == packets_lost,
              $sformatf("queue overflow: each lost header and dropped crossing record counted (%0d missing, %0d in mux_lost, %0d in lost records)",
                        packets_lost, mux_lost - lost_before, lost_reported()));
        check(crossings_misplaced() == 0 && packets_out_of_order == 0,
              "queue overflow: records leave in the order made, each crossing after the header of its own packet");
        close("queue overflow");
        forget();

        // Corrections at their full rate under a run of short packets far
        // longer than the queue. With turns every link is still served within
        // the bound. A link held back for the whole run would move its
        // corrected count by 256 or more and wrap its 8-bit difference.
        settle_links();
        cycles(150);
        forget();
        mark_counters();
        lost_before = mux_lost;
        updates_before = updates_made;
        start_periodic();
        zero_step_percent = 0;
        largest_step_percent = 100;
        grant_percent = 100;
        packet_burst(400);
        cycles(2);
        quiet();
        cycles(1200);
        check_turns("corrections under packets");
        $display("corrections under packets: %0d corrections records for %0d updates, longest wait at the port %0d cycles, %0d packet records lost",
                 count_type(4'd3), updates_made - updates_before, longest_corrections_wait, packets_lost);
        // One record in progress, then one grant, one lost and one packet
        // record can go first, which takes a waiting corrections record to 7
        // cycles. Grant records come only every 8 cycles.
        check(longest_corrections_wait <= 7,
              $sformatf("corrections under packets: a corrections record waits at most 7 cycles at the port (%0d)",
                        longest_corrections_wait));
        check(sums_match(), "corrections under packets: counts add up to the counter steps");
        check(packets_lost > 0 && mux_lost - lost_before == packets_lost,
              $sformatf("corrections under packets: packet records lost and counted (%0d lost, %0d counted)",
                        packets_lost, mux_lost - lost_before));
        close("corrections under packets");
        forget();

        // Packet bursts and every source at once, far above the specified
        // rates. The longer bursts overflow the queue, corrections still take
        // turns with the packets, and their counts add up.
        bound_applies = 1'b0;
        mark_counters();
        grant_percent = 70;
        header_percent = 6;
        stall_percent = 20;
        update_percent = 15;
        zero_step_percent = 10;
        largest_step_percent = 30;
        for (int burst = 0; burst < 20; burst++) begin
            packet_burst($urandom_range(80, 40));
            cycles($urandom_range(1500, 300));
        end
        quiet();
        cycles(1200);
        match_packets();
        check(count_type(4'd15) >= 5, "overload: lost records sent");
        check(packets_lost > 0 && packets_out_of_order == 0,
              $sformatf("overload: header and crossing records lost (%0d), the rest in the order made", packets_lost));
        count_orphans();
        check(orphan_crossings_sent == 0 && crossings_misplaced() == 0,
              "overload: each crossing record follows the header record of its own packet");
        check_turns("overload");
        check(sums_match(), "overload: corrections add up to the counter steps");
        close("overload");
        bound_applies = 1'b1;
        forget();

        // A clear pulse inside a core reset makes no record, one in the first
        // cycle after it does
        settle_links();
        forget();
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        drive();
        clear_now();
        cycles(3);
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        drive();
        cycles(30);
        check(count_type(4'd7) == 0, "no clear record from a core reset");
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        drive();
        cycles(2);
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        drive();
        clear_now();
        cycles(30);
        check(count_type(4'd7) == 1, "clear in the first cycle after a core reset recorded");
        close("clear and core reset");
        forget();

        // After a core reset neither packets nor corrections were sent last.
        // Before each reset a lone header or corrections record leaves, so
        // that a turn kept from before the reset would show. After it, link
        // 0's reference copy is taken in the first cycle, and then the copy is
        // updated again and a packet started from 4 cycles before to 16
        // cycles after that. A corrections record reaches the port a few
        // cycles later than a header record made with its update, so at one
        // of the offsets both wait before either is sent.
        zero_step_percent = 0;
        largest_step_percent = 100;
        first_turns_before = readings[0].first_turns;
        for (int trial = 0; trial < 42; trial++) begin
            int offset;
            offset = trial / 2 - 4;
            settle_links();
            if (trial % 2 == 0) begin
                cycle_with(1'b1, 8'h00);
                cycles(20);
            end else begin
                cycle_with(1'b0, 8'h01);
                cycles(40);
            end
            settle_links();
            core_reset(2);
            update_link(0);
            cycles(int'(STROBE_SPACING));
            for (int c = (offset < 0) ? offset : 0; c <= ((offset > 0) ? offset : 0); c++)
                cycle_with(c == offset, (c == 0) ? 8'h01 : 8'h00);
            cycles(40);
        end
        check_turns("first turn");
        begin
            int packets_first;
            int corrections_first;
            packets_first = readings[0].first_turns[0] - first_turns_before[0];
            corrections_first = readings[0].first_turns[1] - first_turns_before[1];
            check(packets_first + corrections_first >= 2 && (packets_first == 0 || corrections_first == 0),
                  $sformatf("first turn: the same one goes first after every core reset (packets %0d, corrections %0d times)",
                            packets_first, corrections_first));
        end
        close("first turn");
        forget();

        // Core resets in mid-traffic, with events in the first cycle after
        // each. Headers come at the full-load rate, where the service bound
        // holds.
        for (int i = 0; i < 12; i++) begin
            logic [7:0] first_updates;
            first_updates = 8'($urandom) | (8'd1 << (i % 8));
            full_load();
            update_periodic = 1'b0;
            grant_percent = 60 + 5 * i;
            update_percent = 10;
            cycles($urandom_range(3000, 50));
            core_reset_with_updates($urandom_range(4, 1), first_updates);
            check(mux_lost == 32'd0, "reset: mux_lost cleared");
            header_now();
        end
        quiet();
        cycles(1200);
        check_turns("core resets");
        close("core resets");
        forget();

        // Time records at 2^20 and 2^21, in full-load traffic. Links without a
        // strobe since the last reset get their reference first.
        settle_links();
        cycle_with(1'b0, 8'hFF);
        cycles(150);
        forget();
        mark_counters();
        full_load();
        level_walk = 1'b1;
        while (cycle < 64'h20_0000 + 100)
            cycles(1000);
        quiet();
        cycles(150);
        begin
            int times = 0;
            bit right = 1'b1;
            foreach (seen_record[i])
                if (seen_record[i][63:60] == 4'd5) begin
                    times++;
                    right &= seen_record[i] == make_record(4'd5, 0, 40'(times));
                end
            check(times == 2 && right, "time records at 2^20 and 2^21 carry bits 47:20 of the count");
        end
        check(count_type(4'd15) == 0, $sformatf("time records at full load: no record lost (%0d lost records)",
                                                count_type(4'd15)));
        check(sums_match(), "time records: corrections add up to the counter steps");
        close("time records");

        $display("%0d readings at most alive, choices of the best:", readings_peak);
        $display("  latency time %0d grants %0d header %0d crossing %0d corrections %0d clear %0d levels %0d, lost latencies %b",
                 readings[0].choice[P_LATENCY + TIME_SLOT], readings[0].choice[P_LATENCY + GRANTS_SLOT],
                 readings[0].choice[P_LATENCY + PACKET_SLOT], readings[0].choice[P_CROSSING_LATENCY],
                 readings[0].choice[P_LATENCY + CORRECTIONS_SLOT], readings[0].choice[P_LATENCY + CLEAR_SLOT],
                 readings[0].choice[P_LATENCY + LEVELS_SLOT], readings[0].lost_latencies);
        $display("  slot refill grants %0d levels %0d, packet sends still holding places %0d cycles, lost windows %b",
                 readings[0].choice[P_REFILL + GRANTS_SLOT], readings[0].choice[P_REFILL + LEVELS_SLOT],
                 readings[0].choice[P_QUEUE_LAG], readings[0].lost_windows);
        $display("  levels sample in the last cycle of a core reset recorded %0d", readings[0].choice[P_LEVELS_RELEASE]);
        $display("  corrections: %0d updates served, longest %0d cycles from update to read",
                 readings[0].services, readings[0].service_peak);
        case (readings[0].choice[P_FIRST_TURN])
            0:       first_turn = "packets";
            1:       first_turn = "corrections";
            default: first_turn = "not seen which";
        endcase
        $display("  turns: %s first after a core reset, %0d records sent on their turn while the other waited",
                 first_turn, readings[0].turns_taken);
        $display("  crossing records dropped with their header %0d, %0d of them with room in the queue",
                 readings[0].orphans_dropped, readings[0].orphans_with_room);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
