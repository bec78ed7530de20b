// Unit testbench of trace_mux
`timescale 1ns / 1ps
`default_nettype none

module tb_trace_mux;

    localparam longint HISTORY = 4096;
    localparam int UNKNOWN = -99;

    // Model slots in priority order below the lost record
    localparam int SLOTS = 7;
    localparam int TIME_SLOT = 0, HEADER_SLOT = 1, CORRECTIONS_SLOT = 2, GRANTS_SLOT = 3,
                   CROSSING_SLOT = 4, CLEAR_SLOT = 5, LEVELS_SLOT = 6;

    // Timing choices that the specification leaves open, learned per run
    localparam int P_LATENCY      = 0;   // one per slot, cycles from timestamp to the port when idle
    localparam int P_REFILL       = 7;   // one per slot, a record arriving as its slot is sent is kept
    localparam int PARAMS         = 14;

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
            HEADER_SLOT:      return "header";
            CROSSING_SLOT:    return "crossing";
            CLEAR_SLOT:       return "clear";
            CORRECTIONS_SLOT: return "corrections";
            GRANTS_SLOT:      return "grants";
            default:          return "levels";
        endcase
    endfunction

    function automatic logic [3:0] slot_type(input int slot);
        case (slot)
            TIME_SLOT:        return 4'd5;
            HEADER_SLOT:      return 4'd4;
            CROSSING_SLOT:    return 4'd6;
            CLEAR_SLOT:       return 4'd7;
            CORRECTIONS_SLOT: return 4'd3;
            GRANTS_SLOT:      return 4'd1;
            default:          return 4'd2;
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
                if (was_sent(c) ? (port_kind[c % HISTORY] == 4'd1 || port_kind[c % HISTORY] == 4'd2)
                                : !was_sent(c - 1)) begin
                    error($sformatf("corrections record %s waited behind grants, levels or an idle port",
                                    show(record)));
                    break;
                end
            return 1'b0;
        endfunction

        // One cycle of the port; returns 1 when a choice is needed first
        function bit step();
            bit          allowed;
            int          pick = -1;
            int          sent = -1;

            if (was_reset(now)) begin
                clear();
                in_reset = 1'b1;
                return 1'b0;
            end
            if (in_reset) begin
                in_reset = 1'b0;
                release_cycle = now;
            end

            // Sources of this cycle
            if (now_header) begin
                if (ask(P_LATENCY + HEADER_SLOT, 1, 4))
                    return 1'b1;
                launch(HEADER_SLOT, now, now_header_body);
            end

            // A crossing record has no timestamp, its link takes bits 59:57
            if (now_crossing) begin
                if (ask(P_LATENCY + CROSSING_SLOT, 1, 4))
                    return 1'b1;
                launch_record(CROSSING_SLOT, now, now_crossing_record);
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

            // Port
            allowed = !was_sent(now - 1);
            for (int s = SLOTS - 1; s >= 0; s--)
                if (slot_valid[s])
                    pick = s;

            if (now_valid && now_record[63:60] == 4'd15) begin
                if (take_lost(now_record))
                    return 1'b1;
            end else if (now_valid && now_record[63:60] == 4'd3) begin
                if (take_corrections(now_record))
                    return 1'b1;
            end else if (now_valid) begin
                if (!allowed)
                    error($sformatf("record %s in the cycle after a record", show(now_record)));
                if (pick >= 0 && now_record === slot_record[pick])
                    sent = pick;
                else begin
                    int same = -1;
                    int kind = -1;
                    for (int s = 0; s < SLOTS; s++) begin
                        if (slot_valid[s] && now_record === slot_record[s])
                            same = s;
                        if (slot_valid[s] && now_record[63:60] == slot_type(s))
                            kind = s;
                    end
                    if (same >= 0) begin
                        error($sformatf("%s record %s sent while a %s record waits",
                                        slot_name(same), show(now_record), slot_name(pick)));
                        sent = same;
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
            if (sent >= 0)
                slot_valid[sent] = 1'b0;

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
        foreach (readings[i]) begin
            readings[i].scenario_errors = 0;
            readings[i].scenario_service_peak = 0;
            readings[i].notes.delete();
        end
        back_to_back = 0;
        valid_in_reset = 0;
        lost_in_reset = 0;
        bad_format = 0;
    endtask

    function automatic int count_type(input logic [3:0] kind);
        int total = 0;
        foreach (seen_record[i])
            total += (seen_record[i][63:60] == kind);
        return total;
    endfunction

    function automatic void forget();
        seen_when.delete();
        seen_record.delete();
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

    // Each header brings a crossing in the next cycle, as the beat after the
    // start beat does. Clears come every clear_period cycles when it is set.
    bit          crossing_due = 1'b0;
    int          crossing_due_link = 0;
    int          clear_period = 0;
    int          clear_countdown = 0;
    logic [63:0] last_crossing;
    longint      last_clear_cycle;

    // Counter copy strobes. Random strobes may come in any cycle once their
    // link may strobe again. Periodic strobes follow the slice, where the four
    // links of a group share one link clock and copy every 64 link cycles.
    int          update_percent = 0;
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

    task automatic header_now(input int link = -1);
        int chosen = (link < 0) ? $urandom_range(7) : link;
        header_valid = 1'b1;
        header_link = 3'(chosen);
        header_sequence = sequence_number[chosen];
        header_length = 16'($urandom_range(9000, 4156));
        sequence_number[chosen]++;
        crossing_due = 1'b1;
        crossing_due_link = chosen;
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
        if (crossing_due) begin
            crossing_now(crossing_due_link);
            crossing_due = 1'b0;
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
            if (header_countdown <= 0) begin
                header_now();
                header_countdown = $urandom_range(header_period + 10, header_period - 10);
            end
            header_countdown--;
        end else if ($urandom_range(99) < header_percent)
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
    // that their copies can be updated in its first cycle
    task automatic core_reset_with_updates(input int length, input logic [7:0] links);
        for (int l = 0; l < 8; l++)
            update_held[l] = links[l];
        cycles(int'(STROBE_SPACING) - length);
        core_reset(length);
        for (int l = 0; l < 8; l++)
            if (links[l])
                update_link(l);
        for (int l = 0; l < 8; l++)
            update_held[l] = 1'b0;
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

        // Every source at once. Eight corrections and a grant record first,
        // then a header, its crossing one cycle later and a clear. The grant
        // record waits behind the header and must still leave before the
        // crossing, which leaves before the clear.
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
                  last_grant >= 0 && first_crossing > last_grant,
                  $sformatf("crossing after the header and the waiting grant record, clear after the crossing (header %0d, grants to %0d, crossing %0d, clear %0d, corrections to %0d)",
                            header_at, last_grant, first_crossing, first_clear, last_correction));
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
        check(sums_match(), "full load: corrections add up to the counter steps");
        close("full load");
        forget();

        // Grants starved by headers on every second cycle
        level_walk = 1'b0;
        lost_before = mux_lost;
        grant_percent = 100;
        for (int i = 0; i < 60; i++) begin
            cycle_with(1'b1, 8'd0);
            cycles(1);
        end
        quiet();
        cycles(1200);
        check(mux_lost - lost_before >= 5, "starved grants: records lost and counted in mux_lost");
        check(count_type(4'd15) >= 1, "starved grants: lost record sent");
        close("starved grants");
        forget();

        // Header bursts and every source at once, far above the specified rates
        bound_applies = 1'b0;
        mark_counters();
        for (int burst = 0; burst < 40; burst++) begin
            repeat ($urandom_range(6, 2))
                cycle_with(1'b1, 8'd0);
            cycles($urandom_range(40, 1));
        end
        grant_percent = 70;
        header_percent = 25;
        update_percent = 15;
        zero_step_percent = 10;
        largest_step_percent = 30;
        cycles(20000);
        quiet();
        cycles(1200);
        check(count_type(4'd15) >= 5, "overload: lost records sent");
        check(count_type(4'd6) < count_type(4'd4), "overload: crossing records lost behind headers");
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

        // Core resets in mid-traffic, with events in the first cycle after each
        for (int i = 0; i < 12; i++) begin
            logic [7:0] first_updates = 8'($urandom) | (8'd1 << (i % 8));
            full_load();
            update_periodic = 1'b0;
            grant_percent = 60 + 5 * i;
            // Every header brings a crossing record, so 5% keeps the records
            // above corrections at the 10% of release 1
            header_percent = 5;
            header_period = 0;
            update_percent = 10;
            cycles($urandom_range(3000, 50));
            core_reset_with_updates($urandom_range(4, 1), first_updates);
            check(mux_lost == 32'd0, "reset: mux_lost cleared");
            header_now();
        end
        quiet();
        cycles(1200);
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
        $display("  latency crossing %0d clear %0d", readings[0].choice[P_LATENCY + CROSSING_SLOT],
                 readings[0].choice[P_LATENCY + CLEAR_SLOT]);
        $display("  latency time %0d header %0d corrections %0d grants %0d levels %0d, lost latencies %b",
                 readings[0].choice[P_LATENCY + TIME_SLOT], readings[0].choice[P_LATENCY + HEADER_SLOT],
                 readings[0].choice[P_LATENCY + CORRECTIONS_SLOT], readings[0].choice[P_LATENCY + GRANTS_SLOT],
                 readings[0].choice[P_LATENCY + LEVELS_SLOT], readings[0].lost_latencies);
        $display("  slot refill header %0d grants %0d levels %0d, lost windows %b",
                 readings[0].choice[P_REFILL + HEADER_SLOT], readings[0].choice[P_REFILL + GRANTS_SLOT],
                 readings[0].choice[P_REFILL + LEVELS_SLOT], readings[0].lost_windows);
        $display("  corrections: %0d updates served, longest %0d cycles from update to read",
                 readings[0].services, readings[0].service_peak);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
