`timescale 1ps/1ps

// Unit testbench of link_fifo and cdc_handshake
module tb_link_fifo;

    // Run settings
    int unsigned seed            = 1;
    int          wr_nominal      = 20000;
    int          rd_period       = 20000;
    int          drift_ppm       = 300;
    int          traffic_cycles  = 20000;

    // Results
    int passed = 0;
    int failed = 0;
    int shown_failures = 30;

    function automatic void check(input bit condition, input string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= shown_failures)
                $display("FAIL at %0t ps: %s", $time, message);
        end
    endfunction

    // Random numbers
    longint unsigned random_state = 64'h9E3779B97F4A7C15;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[63:32];
    endfunction

    function automatic bit chance(input int percent_x10);
        return (random32() % 1000) < percent_x10;
    endfunction

    // Clocks. The link period wanders inside its ppm window. The link clock
    // stops high after a rising edge, or low after the falling edge that
    // follows, when asked to before that edge.
    logic   wr_clk = 1'b0;
    logic   rd_clk = 1'b0;
    int     wr_period;
    bit     stop_high = 1'b0;
    bit     stop_low = 1'b0;
    longint stop_length = 0;
    longint stopped_at = 0;
    longint resumed_at = -64'sd1000000000;

    initial begin
        #(random32() % 7000 + 1000);
        forever begin
            #(wr_period / 2) wr_clk = 1'b1;
            if (stop_high) begin
                stopped_at = $time;
                #(stop_length);
                resumed_at = $time;
                stop_high = 1'b0;
            end
            #(wr_period - wr_period / 2) wr_clk = 1'b0;
            if (stop_low) begin
                stopped_at = $time;
                #(stop_length);
                resumed_at = $time;
                stop_low = 1'b0;
            end
        end
    end

    initial begin
        forever begin
            #(rd_period / 2) rd_clk = 1'b1;
            #(rd_period - rd_period / 2) rd_clk = 1'b0;
        end
    end

    initial begin
        int span;
        #1;
        span = wr_nominal / 1000 * drift_ppm / 1000;
        forever begin
            repeat (500) @(posedge wr_clk);
            wr_period = wr_period + int'(random32() % 3) - 1;
            if (wr_period > wr_nominal + span) wr_period = wr_nominal + span;
            if (wr_period < wr_nominal - span) wr_period = wr_nominal - span;
        end
    end

    // DUT
    logic         wr_por_n = 1'b0;
    logic         dec_write = 1'b0;
    logic [223:0] dec_payload = '0;
    logic [1:0]   dec_corrected = '0;
    logic         dec_resync = 1'b0;
    logic         ev_uncorrectable = 1'b0;
    logic         ev_lock_loss = 1'b0;
    wire          gate_ack;
    wire  [31:0]  overflow_count;
    logic         rd_por_n = 1'b0;
    logic         rd_rst_n = 1'b0;
    logic         gate_open = 1'b1;
    logic [12:0]  core_time = '0;
    wire          row_valid;
    wire  [223:0] row_payload;
    wire  [27:0]  row_tag;
    logic         row_take = 1'b0;
    wire  [9:0]   row_level;
    wire  [9:0]   row_peak;

    link_fifo dut (
        .wr_clk           (wr_clk),
        .wr_por_n         (wr_por_n),
        .dec_write        (dec_write),
        .dec_payload      (dec_payload),
        .dec_corrected    (dec_corrected),
        .dec_resync       (dec_resync),
        .ev_uncorrectable (ev_uncorrectable),
        .ev_lock_loss     (ev_lock_loss),
        .gate_ack         (gate_ack),
        .overflow_count   (overflow_count),
        .rd_clk           (rd_clk),
        .rd_por_n         (rd_por_n),
        .rd_rst_n         (rd_rst_n),
        .gate_open        (gate_open),
        .core_time        (core_time),
        .row_valid        (row_valid),
        .row_payload      (row_payload),
        .row_tag          (row_tag),
        .row_take         (row_take),
        .row_level        (row_level),
        .row_peak         (row_peak)
    );

    // Handshakes: the overflow counter into the core, and a core counter into the link domain
    wire [31:0] overflow_shadow;
    wire        overflow_update;
    logic [31:0] core_counter = '0;
    wire  [31:0] counter_shadow;
    wire         counter_update;

    cdc_handshake #(.WIDTH(32), .PERIOD(64)) overflow_copy (
        .src_clk (wr_clk), .src_rst_n (wr_por_n), .src_data (overflow_count),
        .dst_clk (rd_clk), .dst_rst_n (rd_por_n), .dst_data (overflow_shadow),
        .dst_update (overflow_update)
    );

    cdc_handshake #(.WIDTH(32), .PERIOD(16)) counter_copy (
        .src_clk (rd_clk), .src_rst_n (rd_por_n), .src_data (core_counter),
        .dst_clk (wr_clk), .dst_rst_n (wr_por_n), .dst_data (counter_shadow),
        .dst_update (counter_update)
    );

    // Reference queue
    logic [223:0] expected[$];
    longint       expected_at[$];
    logic [12:0]  expected_time[$];
    logic [12:0]  expected_stamp[$];
    logic [14:0]  expected_tag[$];
    int           expected_slack[$];

    function automatic void drop_head();
        void'(expected.pop_front());
        void'(expected_at.pop_front());
        void'(expected_time.pop_front());
        void'(expected_stamp.pop_front());
        void'(expected_tag.pop_front());
        void'(expected_slack.pop_front());
    endfunction

    function automatic void clear_reference();
        expected.delete();
        expected_at.delete();
        expected_time.delete();
        expected_stamp.delete();
        expected_tag.delete();
        expected_slack.delete();
    endfunction
    longint pop_times[$];
    int     serial = 0;
    bit [2:0] flags_expected = 3'b000;
    int     count_expected = 0;
    bit     judging = 1'b1;
    int     accepted = 0;
    int     dropped = 0;
    int     ignored = 0;
    int     popped = 0;
    int     discarded = 0;
    int     flagged_rows = 0;
    int     latency_samples = 0;
    longint latency_max = 0;
    longint latency_min = 64'h7fffffffffffffff;

    // Write to row_valid on an empty FIFO, in core periods
    localparam int ANNOUNCE_CYCLES = 5;

    // Overflow hysteresis: after a drop, frames are dropped until the link
    // side sees a level of RESUME_LEVEL or less
    localparam int RESUME_LEVEL = 448;
    bit     dropping = 1'b0;
    int     resumes = 0;
    int     overflow_flag_rows = 0;

    // Clock stop cases
    bit     stop_recording = 1'b0;
    int     stop_rows[$];
    longint stop_written[$];
    longint head_seen_at = 0;
    logic [31:0] head_seen_serial = '0;
    bit     head_seen = 1'b0;
    int     stop_taken[$];
    longint stop_taken_seen[$];
    int     stop_cases = 0;
    longint stop_latency_max = 0;

    // Stamps. The core time count steps every 8 core cycles, and the time at
    // which each value ended is kept to measure how late a stamp is. The
    // release-1 count of 16 core cycles runs beside it.
    localparam int PERIOD_CYCLES = 8;
    longint      value_ended [8192];
    logic [11:0] units_at [8192];
    logic [11:0] release1_time = '0;
    longint      stamp_lag_max = 0;
    int          stamps_checked = 0;
    int          count_rows[$];
    logic [27:0] last_tag = '0;
    int          dropped_before_power_on = 0;

    initial begin
        value_ended[0] = 0;
        units_at[0] = '0;
    end

    function automatic longint stamp_lag_limit();
        return longint'(rd_period) + 3 * longint'(wr_period);
    endfunction

    // Link side stimulus state
    bit  link_driver_on = 1'b0;
    bit  glitching = 1'b0;
    int  write_percent_x10 = 500;
    int  event_percent_x10 = 10;
    bit  force_write = 1'b0;
    bit  force_resync = 1'b0;
    bit  force_uncorrectable = 1'b0;
    bit  pending_valid = 1'b0;
    bit  pending_write, pending_gate, pending_resync, pending_lock_loss, pending_uncorrectable;
    logic [1:0]   pending_corrected;
    logic [223:0] pending_payload;
    logic [12:0]  pending_time;
    logic [12:0]  pending_stamp;
    logic [31:0]  overflow_before;
    longint       last_edge = 0;

    // Core side state
    int  take_percent_x10 = 700;
    bit  force_take = 1'b0;
    bit  core_checks_on = 1'b0;
    bit  sampled_take = 1'b0;
    bit  sampled_valid = 1'b0;
    logic [223:0] sampled_payload;
    logic [27:0]  sampled_tag;
    logic [9:0]   peak_before = '0;
    bit  after_reset = 1'b0;
    longint reset_released_at = 0;
    longint catch_up_seen_at = -64'sd1000000000;
    bit  probe_armed = 1'b0;
    logic [31:0] probe_serial;
    longint probe_time;
    bit  first_cycle_take = 1'b0;
    int  take_budget = 0;

    always @(posedge wr_clk) last_edge = $time;

    function automatic int time_lag_limit();
        return (4 * wr_period + 3 * rd_period) / (PERIOD_CYCLES * rd_period) + 1;
    endfunction

    // How late the stamp of a write at this edge is, from the core time count
    // in force at the edge and the time its stamp's value ended
    function automatic void check_stamp_lag(input longint edge_time, input logic [12:0] stamp);
        longint lag = (stamp == core_time) ? 0 : edge_time - value_ended[stamp];
        if (edge_time - resumed_at < 4 * wr_period)
            return;
        stamps_checked++;
        if (lag > stamp_lag_max)
            stamp_lag_max = lag;
        check(lag >= 0 && lag < stamp_lag_limit(),
              $sformatf("stamp %0d at a write %0d ps after its period ended, bound %0d ps",
                        stamp, lag, stamp_lag_limit()));
        if (stamp_lag_limit() <= PERIOD_CYCLES * rd_period)
            check(lag < PERIOD_CYCLES * rd_period,
                  $sformatf("stamp %0d late by %0d ps, a frame period or more", stamp, lag));
    endfunction

    // Drop legitimacy. The link side can see as held every row not yet taken
    // and every row taken within the window, and no other. A drop needs a
    // full FIFO, or a level above RESUME_LEVEL once dropping.
    function automatic void check_drop(input longint edge_time);
        longint window = rd_period + 3 * wr_period + 1000;
        int     recent = 0;
        int     limit = dropping ? RESUME_LEVEL + 1 : 512;
        if (after_reset || !rd_rst_n || edge_time - catch_up_seen_at < window)
            return;
        foreach (pop_times[i])
            if (pop_times[i] > edge_time - window)
                recent++;
        check(expected.size() + recent >= limit,
              $sformatf("drop with only %0d rows held%s", expected.size() + recent,
                        dropping ? " while dropping" : ""));
    endfunction

    // A write taken while dropping needs RESUME_LEVEL or fewer rows held. One
    // take of the last half core cycle may not be counted yet.
    function automatic void check_resume();
        if (after_reset || !rd_rst_n)
            return;
        check(expected.size() <= RESUME_LEVEL + 1,
              $sformatf("writing resumed with %0d rows held", expected.size()));
    endfunction

    // Link side: judge each edge just after it, so a stop with the clock high
    // does not hold back the reference
    always @(posedge wr_clk) begin
        #1;
        if (pending_valid && judging) begin
            if (!pending_gate) begin
                check(overflow_count == overflow_before, "overflow counted while the gate is closed");
                if (pending_write)
                    ignored++;
            end else begin
                bit [2:0] merged;
                int       count;
                merged = flags_expected | {1'b0, pending_uncorrectable, pending_lock_loss};
                count  = count_expected + int'(pending_uncorrectable);
                if (count > 511)
                    count = 511;
                if (pending_write && overflow_count == overflow_before + 1) begin
                    dropped++;
                    flags_expected = merged | 3'b100;
                    count_expected = count;
                    check_drop(last_edge);
                    dropping = 1'b1;
                end else if (pending_write) begin
                    check(overflow_count == overflow_before, "overflow counter moved on an accepted row");
                    if (dropping) begin
                        check_resume();
                        resumes++;
                        dropping = 1'b0;
                    end
                    if (merged != 3'b000)
                        flagged_rows++;
                    if (!after_reset && rd_rst_n)
                        check(expected.size() < 512, "more than 512 rows held");
                    if (expected.size() == 0 && !row_valid && !after_reset && rd_rst_n) begin
                        probe_armed  = 1'b1;
                        probe_serial = pending_payload[31:0];
                        probe_time   = last_edge;
                    end
                    check_stamp_lag(last_edge, pending_stamp);
                    expected.push_back(pending_payload);
                    expected_at.push_back(last_edge);
                    expected_time.push_back(pending_time);
                    expected_stamp.push_back(pending_stamp);
                    expected_tag.push_back({9'(count), pending_corrected, merged, pending_resync});
                    // The link side sees the core time again only a few edges after a stop
                    expected_slack.push_back(last_edge - resumed_at < 4 * wr_period
                                             ? int'((resumed_at - stopped_at) / (PERIOD_CYCLES * rd_period)) + 2 : 0);
                    if (stop_recording) begin
                        stop_rows.push_back(pending_payload[31:0]);
                        stop_written.push_back(last_edge);
                    end
                    accepted++;
                    flags_expected = 3'b000;
                    count_expected = 0;
                end else begin
                    check(overflow_count == overflow_before, "overflow counted without a write");
                    flags_expected = merged;
                    count_expected = count;
                end
            end
        end
        overflow_before = overflow_count;
        pending_valid = 1'b0;
    end

    always @(negedge wr_clk) begin
        if (link_driver_on && !glitching) begin
            dec_write        = force_write || chance(write_percent_x10);
            dec_resync       = force_resync || chance(20);
            dec_corrected    = 2'(random32() % 3);
            ev_lock_loss     = chance(event_percent_x10);
            ev_uncorrectable = force_uncorrectable || chance(event_percent_x10);
            for (int word = 0; word < 7; word++)
                dec_payload[32*word +: 32] = random32();
            dec_payload[31:0] = serial;
            serial++;
            force_write  = 1'b0;
            force_resync = 1'b0;

            pending_valid         = 1'b1;
            pending_write         = dec_write;
            pending_gate          = gate_ack && wr_por_n;
            pending_resync        = dec_resync;
            pending_lock_loss     = ev_lock_loss;
            pending_uncorrectable = ev_uncorrectable;
            pending_corrected     = dec_corrected;
            pending_payload       = dec_payload;
            pending_time          = core_time;
            pending_stamp         = dut.arrival_time;
        end else if (!glitching) begin
            dec_write        = 1'b0;
            ev_lock_loss     = 1'b0;
            ev_uncorrectable = 1'b0;
            dec_resync       = 1'b0;
            pending_valid         = 1'b1;
            pending_write         = 1'b0;
            pending_gate          = gate_ack && wr_por_n;
            pending_lock_loss     = 1'b0;
            pending_uncorrectable = 1'b0;
        end
    end

    // Gate acknowledge follows the gate within three link edges
    longint gate_changed_at = 0;

    task automatic set_gate(input bit level);
        @(negedge rd_clk);
        gate_open = level;
        gate_changed_at = $time;
    endtask

    always @(negedge wr_clk)
        if (wr_por_n && $time - gate_changed_at > 3 * wr_period + rd_period)
            check(gate_ack == gate_open, "gate_ack does not follow gate_open");

    // Core time count
    int core_cycles = 0;
    always @(negedge rd_clk) begin
        core_cycles++;
        if (core_cycles % 16 == 0)
            release1_time = release1_time + 12'd1;
        if (core_cycles % PERIOD_CYCLES == 0) begin
            value_ended[core_time] = $time;
            core_time = core_time + 13'd1;
            units_at[core_time] = release1_time;
        end
        core_counter = core_counter + 32'd1;
    end

    // Row check
    function automatic void check_row(input logic [223:0] payload, input logic [27:0] tag);
        logic [223:0] head;
        logic [14:0]  head_tag;
        logic [12:0]  head_time;
        logic [12:0]  head_stamp;
        logic [223:0] item;
        int   lag;
        int   slack;
        if (after_reset) begin
            int position = -1;
            foreach (expected[i]) begin
                item = expected[i];
                if (position < 0 && item[31:0] == payload[31:0])
                    position = i;
            end
            check(position >= 0, $sformatf("row %0d after a core reset is not expected", payload[31:0]));
            if (position < 0)
                return;
            for (int i = 0; i < position; i++) begin
                item = expected[i];
                check(expected_at[i] < reset_released_at,
                      $sformatf("row %0d written after the core reset was lost", item[31:0]));
            end
            check(expected_at[position] > reset_released_at - 5 * rd_period - wr_period,
                  $sformatf("row %0d from before the core reset came back", payload[31:0]));
            repeat (position) begin
                drop_head();
                discarded++;
            end
            after_reset = 1'b0;
        end
        if (expected.size() == 0) begin
            check(1'b0, "row taken from an empty reference");
            return;
        end
        head      = expected[0];
        head_tag  = expected_tag[0];
        head_time = expected_time[0];
        head_stamp = expected_stamp[0];
        slack     = expected_slack[0];
        drop_head();
        check(payload == head,
              $sformatf("payload of row %0d, got row %0d", head[31:0], payload[31:0]));
        check(tag[14:0] == head_tag,
              $sformatf("tag of row %0d is %h, expected %h", head[31:0], tag[14:0], head_tag));
        check(tag[2] == (tag[14:6] != 9'd0),
              $sformatf("tag bit 2 of row %0d is %b with an uncorrectable count of %0d", head[31:0],
                        tag[2], tag[14:6]));
        check(tag[27:15] == head_stamp,
              $sformatf("stamp of row %0d is %0d, the link side held %0d", head[31:0], tag[27:15], head_stamp));
        check(tag[27:16] == units_at[tag[27:15]],
              $sformatf("bits 27:16 of row %0d are %0d, the 0.32 us count was %0d", head[31:0], tag[27:16],
                        units_at[tag[27:15]]));
        if (tag[14:6] != 9'd0)
            count_rows.push_back(int'(tag[14:6]));
        last_tag = tag;
        lag = int'(13'(head_time - tag[27:15]));
        check(lag >= 0 && lag <= time_lag_limit() + slack,
              $sformatf("arrival time of row %0d lags by %0d", head[31:0], lag));
        if (tag[3])
            overflow_flag_rows++;
        if (stop_recording) begin
            stop_taken.push_back(payload[31:0]);
            stop_taken_seen.push_back(head_seen && head_seen_serial == payload[31:0] ? head_seen_at : 0);
        end
        pop_times.push_back($time);
        while (pop_times.size() > 0 && pop_times[0] < $time - 64'd4000000)
            void'(pop_times.pop_front());
        popped++;
    endfunction

    // Core side: judge the last edge, then drive the next one
    always @(negedge rd_clk) begin
        if (sampled_take && sampled_valid)
            check_row(sampled_payload, sampled_tag);
        if (!rd_rst_n && core_checks_on)
            after_reset = 1'b1;

        if (core_checks_on) begin
            if (!rd_rst_n)
                check(!row_valid, "row_valid high in core reset");
            check(row_level <= 10'd512, $sformatf("row_level %0d", row_level));
            check(row_peak <= 10'd512, "row_peak above 512");
            if (rd_rst_n)
                check(row_peak >= peak_before, "row_peak fell outside reset");
            if (row_valid)
                check(row_level != 10'd0, "row_valid with row_level 0");
            if (dut.take_count - dut.free_count > 10'd1)
                catch_up_seen_at = $time;
        end
        peak_before = row_peak;

        if (probe_armed && row_valid && row_payload[31:0] == probe_serial) begin
            longint latency;
            latency = $time - rd_period / 2 - probe_time;
            latency_samples++;
            if (latency > latency_max) latency_max = latency;
            if (latency < latency_min) latency_min = latency;
            check(latency >= (ANNOUNCE_CYCLES - 1) * rd_period && latency <= ANNOUNCE_CYCLES * rd_period,
                  $sformatf("write to row_valid took %0d ps", latency));
            probe_armed = 1'b0;
        end
        if (!rd_rst_n || after_reset)
            probe_armed = 1'b0;

        // First core cycle of each row at the head
        if (row_valid && (!head_seen || row_payload[31:0] != head_seen_serial)) begin
            head_seen        = 1'b1;
            head_seen_serial = row_payload[31:0];
            head_seen_at     = $time - rd_period / 2;
        end
        if (!row_valid)
            head_seen = 1'b0;

        row_take = force_take || first_cycle_take || chance(take_percent_x10);
        if (take_budget > 0 && row_valid) begin
            row_take = 1'b1;
            take_budget--;
        end
        first_cycle_take = 1'b0;
        sampled_take    = row_take;
        sampled_valid   = row_valid;
        sampled_payload = row_payload;
        sampled_tag     = row_tag;
    end

    // Handshake checks
    logic [31:0] counter_last = '0;
    bit          counter_seen = 1'b0;
    int          counter_updates = 0;
    always @(negedge wr_clk) begin
        if (counter_update && wr_por_n && rd_por_n) begin
            if (counter_seen)
                check(counter_shadow - counter_last >= 32'd16 && counter_shadow - counter_last < 32'd4096,
                      $sformatf("handshake copy stepped from %0d to %0d", counter_last, counter_shadow));
            check(core_counter - counter_shadow < 32'd4096, "handshake copy ahead of its source");
            counter_last = counter_shadow;
            counter_seen = 1'b1;
            counter_updates++;
        end
    end

    logic [31:0] shadow_last = '0;
    always @(negedge rd_clk) begin
        if (overflow_update && rd_por_n) begin
            check(overflow_shadow >= shadow_last && overflow_shadow <= overflow_count,
                  $sformatf("overflow shadow %0d outside %0d to %0d", overflow_shadow, shadow_last, overflow_count));
            shadow_last = overflow_shadow;
        end
    end

    // Steps
    task automatic link_cycles(input int count);
        repeat (count) @(posedge wr_clk);
    endtask

    task automatic core_cycles_wait(input int count);
        repeat (count) @(posedge rd_clk);
    endtask

    task automatic core_reset(input int length);
        @(posedge rd_clk);
        #(random32() % (rd_period / 2 - 2) + 1);
        rd_rst_n = 1'b0;
        core_cycles_wait(length);
        #1;
        rd_rst_n = 1'b1;
        reset_released_at = $time;
        first_cycle_take = 1'b1;
    endtask

    task automatic wait_gate(input bit level);
        int guard = 0;
        while (gate_ack !== level && guard < 1000) begin
            @(posedge rd_clk);
            guard++;
        end
        check(gate_ack === level, "gate_ack never followed gate_open");
    endtask

    task automatic drain(input int limit);
        int guard = 0;
        write_percent_x10 = 0;
        event_percent_x10 = 0;
        take_percent_x10  = 1000;
        link_cycles(20);
        while ((row_level != 0 || row_valid) && guard < limit) begin
            @(posedge rd_clk);
            guard++;
        end
        core_cycles_wait(20);
        check(row_level == 0 && !row_valid, "FIFO did not drain");
    endtask

    // Decoder reset while the gate is closed: inputs change at any time
    task automatic glitch_inputs(input int duration);
        longint stop_at = $time + duration;
        glitching = 1'b1;
        while ($time < stop_at) begin
            #(random32() % 3000 + 1);
            dec_write        = 1'(random32() % 2);
            ev_lock_loss     = 1'(random32() % 2);
            ev_uncorrectable = 1'(random32() % 2);
            dec_resync       = 1'(random32() % 2);
            dec_payload[63:32] = random32();
        end
        dec_write = 1'b0;
        ev_lock_loss = 1'b0;
        ev_uncorrectable = 1'b0;
        dec_resync = 1'b0;
        @(negedge wr_clk);
        glitching = 1'b0;
    endtask

    // Drained FIFO with the reference cleared of rows a core reset discarded
    task automatic settle();
        drain(20000 + 40 * wr_period / rd_period * 600);
        if (after_reset) begin
            while (expected.size() > 0 && expected_at[0] < reset_released_at) begin
                drop_head();
                discarded++;
            end
            after_reset = 1'b0;
        end
    endtask

    // Clock stop around a write. Edge 0 writes one row, or with a burst edges
    // -3 to 3 write one row each, and the link clock stops after edge
    // stop_edge, high or low. While it is stopped, every row whose edge
    // happened must reach the head ANNOUNCE_CYCLES - 1 to ANNOUNCE_CYCLES core
    // periods after its write edge (or one core period after the row ahead of
    // it), and nothing else may show.
    task automatic clock_stop_case(input int stop_edge, input bit high, input bit burst);
        int     first_write = burst ? -3 : 0;
        int     last_write  = burst ? 3 : 0;
        int     rows_due;
        int     taken_before;
        int     failed_before = failed;
        longint deadline = 0;
        string  name;

        name = $sformatf("stop %0s after edge %0d", high ? "high" : "low", stop_edge);
        if (burst)
            name = {name, " in a burst"};
        rows_due = (stop_edge < first_write) ? 0 : ((stop_edge < last_write ? stop_edge : last_write) - first_write + 1);
        settle();
        taken_before = popped;
        stop_rows.delete();
        stop_written.delete();
        stop_taken.delete();
        stop_taken_seen.delete();
        stop_recording = 1'b1;
        stop_length = 100 * longint'(rd_period) + 10 * longint'(wr_period);

        // Each rising edge sets up the next one
        for (int edge_index = -6; edge_index <= stop_edge; edge_index++) begin
            @(posedge wr_clk);
            force_write = edge_index + 1 >= first_write && edge_index + 1 <= last_write;
            if (high && edge_index + 1 == stop_edge)
                stop_high = 1'b1;
            if (!high && edge_index == stop_edge)
                stop_low = 1'b1;
        end

        // Judged halfway through the stop
        #(stop_length / 2);

        check(stop_high || stop_low, {name, ": the clock ran again before the checks"});
        check(stop_rows.size() == rows_due,
              $sformatf("%s: %0d rows accepted, %0d write edges happened", name, stop_rows.size(), rows_due));
        foreach (stop_rows[i]) begin
            longint bound = stop_written[i] + ANNOUNCE_CYCLES * longint'(rd_period);
            if (i > 0 && deadline + rd_period > bound)
                bound = deadline + rd_period;
            deadline = bound;
            if (i >= stop_taken.size()) begin
                check(1'b0, $sformatf("%s: row %0d written at %0t ps was not delivered during the stop",
                                      name, stop_rows[i], stop_written[i]));
            end else begin
                longint seen = stop_taken_seen[i];
                check(stop_taken[i] == stop_rows[i],
                      $sformatf("%s: row %0d taken where row %0d was due", name, stop_taken[i], stop_rows[i]));
                check(seen >= stop_written[i] + (ANNOUNCE_CYCLES - 1) * longint'(rd_period) && seen <= deadline,
                      $sformatf("%s: row %0d reached the head %0d ps after its write, bound %0d ps", name,
                                stop_rows[i], seen - stop_written[i], deadline - stop_written[i]));
                if (seen - stop_written[i] > stop_latency_max)
                    stop_latency_max = seen - stop_written[i];
            end
        end
        check(popped - taken_before == rows_due,
              $sformatf("%s: %0d rows taken during the stop, %0d written", name, popped - taken_before, rows_due));
        check(expected.size() == 0 && !row_valid && row_level == 0,
              $sformatf("%s: %0d rows held, row_valid %b, row_level %0d during the stop", name,
                        expected.size(), row_valid, row_level));
        stop_recording = 1'b0;
        wait (!stop_high && !stop_low);
        link_cycles(20);
        stop_cases++;
        if (failed != failed_before)
            $display("%s: %0d checks failed", name, failed - failed_before);
    endtask

    task automatic wait_drops(input int count, input string name);
        int target = dropped + count;
        int guard = 0;
        while (dropped < target && guard < 20000) begin
            @(posedge wr_clk);
            guard++;
        end
        check(dropped >= target, $sformatf("%s: %0d of %0d drops seen", name, dropped - target + count, count));
    endtask

    task automatic free_rows(input int count);
        int guard = 0;
        take_budget = count;
        while (take_budget > 0 && guard < 100000) begin
            @(posedge rd_clk);
            guard++;
        end
        check(take_budget == 0, $sformatf("%0d rows left to free", take_budget));
        @(posedge rd_clk);
    endtask

    // Overflow hysteresis on a FIFO filled with the core stopped and written at
    // every link edge. The core then frees rows one at a time, each seen by the
    // link side before the next, or many in consecutive cycles.
    task automatic hysteresis_case(input bit slow);
        int    accepted_before;
        int    resumes_before;
        int    flagged_before;
        int    freed;
        int    resumes_then;
        int    failed_before = failed;
        string name = slow ? "hysteresis, rows freed one at a time" : "hysteresis, rows freed together";

        settle();
        accepted_before = accepted;
        resumes_before  = resumes;
        flagged_before  = overflow_flag_rows;
        take_percent_x10  = 0;
        write_percent_x10 = 1000;
        event_percent_x10 = 10;
        wait_drops(100, name);
        check(accepted - accepted_before == 512,
              $sformatf("%s: %0d rows written into an empty FIFO before the drops", name, accepted - accepted_before));

        if (slow) begin
            for (int episode = 0; episode < 2; episode++) begin
                freed = 0;
                resumes_then = resumes;
                while (resumes == resumes_then && freed < 100) begin
                    free_rows(1);
                    core_cycles_wait(3);
                    link_cycles(6);
                    freed++;
                end
                check(freed == 512 - RESUME_LEVEL,
                      $sformatf("%s: writing resumed after %0d rows were freed", name, freed));
                wait_drops(20, name);
            end
        end else begin
            resumes_then = resumes;
            free_rows(512 - RESUME_LEVEL - 1);
            core_cycles_wait(3);
            link_cycles(200);
            check(resumes == resumes_then, $sformatf("%s: writing resumed with 63 rows free", name));
            free_rows(1);
            core_cycles_wait(3);
            link_cycles(6);
            check(resumes == resumes_then + 1, $sformatf("%s: writing did not resume with 64 rows free", name));
            wait_drops(20, name);
            free_rows(200);
            core_cycles_wait(3);
            link_cycles(6);
            check(resumes >= resumes_then + 2, $sformatf("%s: writing did not resume after 200 rows were freed", name));
        end

        settle();
        check(overflow_flag_rows - flagged_before == resumes - resumes_before,
              $sformatf("%s: %0d rows carry the overflow flag after %0d resumes", name,
                        overflow_flag_rows - flagged_before, resumes - resumes_before));
        if (failed != failed_before)
            $display("%s: %0d checks failed", name, failed - failed_before);
    endtask

    function automatic bit count_seen(input int value);
        foreach (count_rows[i])
            if (count_rows[i] == value)
                return 1'b1;
        return 1'b0;
    endfunction

    // Uncorrectable count: saturation, an event in the write's own cycle and
    // events while the gate is closed
    task automatic count_case();
        int failed_before = failed;
        settle();
        count_rows.delete();
        event_percent_x10 = 0;
        link_cycles(4);

        // 600 events, the last with the write
        force_uncorrectable = 1'b1;
        link_cycles(599);
        force_write = 1'b1;
        link_cycles(1);
        force_uncorrectable = 1'b0;
        link_cycles(20);

        // 300 events, then a write with none
        force_uncorrectable = 1'b1;
        link_cycles(299);
        force_write = 1'b1;
        link_cycles(1);
        force_uncorrectable = 1'b0;
        link_cycles(4);
        force_write = 1'b1;
        link_cycles(20);

        // 5 events with the gate open, 100 with it closed
        force_uncorrectable = 1'b1;
        link_cycles(5);
        force_uncorrectable = 1'b0;
        set_gate(1'b0);
        wait_gate(1'b0);
        link_cycles(4);
        force_uncorrectable = 1'b1;
        link_cycles(100);
        force_uncorrectable = 1'b0;
        set_gate(1'b1);
        wait_gate(1'b1);
        link_cycles(4);
        force_write = 1'b1;
        link_cycles(20);

        settle();
        check(count_seen(511), "no row with the count saturated at 511");
        check(count_seen(300), "no row with a count of 300");
        check(count_rows.size() == 3 && count_rows[2] == 5,
              $sformatf("%0d rows with counts, the last %0d, expected 3 ending in 5", count_rows.size(),
                        (count_rows.size() != 0) ? count_rows[count_rows.size() - 1] : -1));
        if (failed != failed_before)
            $display("uncorrectable count: %0d checks failed", failed - failed_before);
    endtask

    // A second power-on reset with an uncorrectable count held, and a write
    // in the first link cycle after it
    task automatic power_on_case();
        int failed_before = failed;
        int accepted_before;
        int popped_before;
        settle();
        event_percent_x10 = 0;
        force_uncorrectable = 1'b1;
        link_cycles(40);
        force_uncorrectable = 1'b0;
        link_cycles(4);
        check(count_expected >= 39, $sformatf("count of %0d before the power-on reset", count_expected));

        judging = 1'b0;
        @(posedge rd_clk);
        #1;
        wr_por_n = 1'b0;
        rd_por_n = 1'b0;
        rd_rst_n = 1'b0;
        core_cycles_wait(10);
        link_cycles(10);
        clear_reference();
        flags_expected = 3'b000;
        count_expected = 0;
        dropping = 1'b0;
        dropped_before_power_on += dropped;
        dropped = 0;
        shadow_last = '0;
        counter_seen = 1'b0;
        accepted_before = accepted;

        @(posedge wr_clk);
        #1;
        wr_por_n = 1'b1;
        judging = 1'b1;
        force_write = 1'b1;
        @(posedge rd_clk);
        #1;
        rd_por_n = 1'b1;
        rd_rst_n = 1'b1;
        reset_released_at = $time;
        first_cycle_take = 1'b1;
        popped_before = popped;
        link_cycles(40);
        check(accepted == accepted_before + 1, "write in the first link cycle after the second power-on lost");
        for (int guard = 0; guard < 2000 && popped == popped_before; guard++)
            @(posedge wr_clk);
        check(expected.size() == 0 && last_tag[14:6] == 9'd0 && !last_tag[2],
              $sformatf("row after the power-on reset has tag %h", last_tag[14:0]));
        if (failed != failed_before)
            $display("power-on with a count held: %0d checks failed", failed - failed_before);
    endtask

    initial begin
        string       only;
        logic [9:0]  pointer_before;
        logic [31:0] overflow_at_close;
        logic [9:0]  level_at_close;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("wr_period=%d", wr_nominal));
        void'($value$plusargs("rd_period=%d", rd_period));
        void'($value$plusargs("drift_ppm=%d", drift_ppm));
        void'($value$plusargs("cycles=%d", traffic_cycles));
        void'($value$plusargs("show_failures=%d", shown_failures));
        only = "";
        void'($value$plusargs("only=%s", only));
        check(only == "" || only == "stop" || only == "hysteresis", {"no section named ", only});
        random_state = random_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
        repeat (4) void'(random32());
        wr_period = wr_nominal + int'(random32() % (2 * (wr_nominal / 1000 * drift_ppm / 1000) + 1))
                    - wr_nominal / 1000 * drift_ppm / 1000;
        $display("seed %0d, link period %0d ps (drift %0d ppm), core period %0d ps",
                 seed, wr_period, drift_ppm, rd_period);

        // Power-on reset, then a write and a take in the first cycle after each release
        link_driver_on = 1'b1;
        write_percent_x10 = 0;
        core_cycles_wait(10);
        link_cycles(10);
        @(posedge wr_clk);
        #1;
        wr_por_n = 1'b1;
        force_write = 1'b1;
        force_resync = 1'b1;
        @(posedge rd_clk);
        #1;
        rd_por_n = 1'b1;
        rd_rst_n = 1'b1;
        first_cycle_take = 1'b1;
        core_checks_on = 1'b1;
        link_cycles(40);
        check(accepted == 1, "write in the first link cycle after power-on reset was not taken");

        if (only == "") begin
            // Random traffic
            write_percent_x10 = 500;
            take_percent_x10  = 700;
            link_cycles(traffic_cycles / 4);
            write_percent_x10 = 900;
            take_percent_x10  = 300;
            link_cycles(traffic_cycles / 4);
            write_percent_x10 = 125;
            take_percent_x10  = 900;
            link_cycles(traffic_cycles / 4);

            // Full FIFO with drops, then drain
            take_percent_x10  = 0;
            write_percent_x10 = 1000;
            event_percent_x10 = 5;
            link_cycles(700);
            core_cycles_wait(40 + 8 * wr_period / rd_period);
            check(row_level == 10'd512, $sformatf("full FIFO shows %0d rows", row_level));
            check(row_peak == 10'd512, $sformatf("peak of a full FIFO is %0d", row_peak));
            check(dropped > 0, "no frame dropped on a full FIFO");
            take_percent_x10 = 1000;
            write_percent_x10 = 500;
            link_cycles(2000);

            // Gate closed and reopened in mid-traffic
            write_percent_x10 = 600;
            take_percent_x10  = 800;
            event_percent_x10 = 20;
            link_cycles(300);
            set_gate(1'b0);
            wait_gate(1'b0);
            link_cycles(300);
            set_gate(1'b1);
            wait_gate(1'b1);
            link_cycles(300);
            check(ignored > 0, "no write arrived while the gate was closed");

            // Group restart: gate closed, decoder reset asynchronously, gate reopened
            set_gate(1'b0);
            wait_gate(1'b0);
            link_cycles(4);
            pointer_before    = dut.write_count;
            overflow_at_close = overflow_count;
            level_at_close    = row_level;
            glitch_inputs(4000000);
            link_cycles(10);
            check(dut.write_count == pointer_before, "write pointer moved during the decoder reset");
            check(overflow_count == overflow_at_close, "overflow counter moved during the decoder reset");
            check(dut.gap_flags == flags_expected, "gap flags changed during the decoder reset");
            set_gate(1'b1);
            while (gate_ack !== 1'b1) @(posedge wr_clk);
            force_write  = 1'b1;
            force_resync = 1'b1;
            link_cycles(500);

            // Core resets in mid-traffic
            write_percent_x10 = 700;
            take_percent_x10  = 600;
            for (int round = 0; round < 6; round++) begin
                link_cycles(200 + random32() % 400);
                core_reset(1 + random32() % 40);
                link_cycles(300);
            end

            // Core reset on a full FIFO while the link keeps writing
            take_percent_x10 = 0;
            write_percent_x10 = 1000;
            link_cycles(700);
            core_reset(3);
            take_percent_x10 = 1000;
            write_percent_x10 = 800;
            link_cycles(3000);

            count_case();
            power_on_case();
        end

        // Link clock stops around a write
        if (only == "" || only == "stop")
            for (int burst = 0; burst < 2; burst++)
                for (int stop_edge = -1; stop_edge <= 3; stop_edge++)
                    for (int high = 0; high < 2; high++)
                        clock_stop_case(stop_edge, high != 0, burst != 0);

        // Overflow hysteresis
        if (only == "" || only == "hysteresis") begin
            hysteresis_case(1'b1);
            hysteresis_case(1'b0);
        end

        // More random traffic with resets and gate cycles
        if (only == "") begin
            write_percent_x10 = 500;
            take_percent_x10  = 500;
            link_cycles(traffic_cycles / 4);
        end

        // Drain and closing checks
        settle();
        check(expected.size() == 0, $sformatf("%0d written rows never came out", expected.size()));
        core_cycles_wait(400 + 200 * wr_period / rd_period);
        check(overflow_shadow == overflow_count, "overflow shadow differs from the counter at rest");
        check(overflow_count == dropped, $sformatf("overflow counter %0d, drops seen %0d", overflow_count, dropped));
        check(counter_updates > 10, "counter handshake made too few copies");

        $display("rows accepted %0d, taken %0d, discarded by core reset %0d, dropped full %0d, ignored with gate closed %0d, with gap flags %0d",
                 accepted, popped, discarded, dropped + dropped_before_power_on, ignored, flagged_rows);
        $display("stamps checked %0d, latest %0d ps after its period ended (bound %0d ps, frame period %0d ps)",
                 stamps_checked, stamp_lag_max, stamp_lag_limit(), PERIOD_CYCLES * rd_period);
        check(stamps_checked > 1000, "too few stamps checked");
        $display("write to row_valid latency over %0d idle rows: %0d to %0d ps", latency_samples, latency_min, latency_max);
        $display("clock stop cases %0d, longest write to head during a stop %0d ps", stop_cases, stop_latency_max);
        $display("hysteresis resumes %0d, rows with the overflow flag %0d", resumes, overflow_flag_rows);
        $display("counter handshake copies %0d", counter_updates);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "link_fifo testbench failed");
        $finish;
    end

    // Watchdog
    initial begin
        #(64'd20000000000);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "link_fifo testbench timed out");
    end

endmodule
