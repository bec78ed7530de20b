// Unit testbench of packet_buffer

`timescale 1ns/1ps

module tb_packet_buffer;

    localparam int LINKS        = 8;
    localparam int FIFO_ROWS    = 512;
    localparam int CROSSING     = 3;
    localparam int LEVEL_WINDOW = 256;

    typedef struct {
        longint       write;
        longint       visible;
        logic [27:0]  tag;
        logic [223:0] payload;
    } row_t;

    logic clk = 1'b0;

    always #10 clk = ~clk;

    // Unit inputs, register defaults of the register map

    logic               rst_n             = 1'b0;
    logic [7:0]         row_valid         = '0;
    logic [8*224-1:0]   row_payload       = '0;
    logic [8*28-1:0]    row_tag           = '0;
    logic [8*10-1:0]    row_level         = '0;
    logic [7:0]         link_drain        = '0;
    logic               uplink_hold       = 1'b0;
    logic [11:0]        core_time         = '0;
    logic [8:0]         packet_frames     = 9'd320;
    logic [11:0]        flush_time        = 12'd200;
    logic [47:0]        mac_dst           = 48'h0002_0000_0001;
    logic [47:0]        mac_src           = 48'h0002_0000_0002;
    logic [31:0]        ip_src            = 32'hC0A8_0A02;
    logic [31:0]        ip_dst            = 32'hC0A8_0A01;
    logic [15:0]        udp_base_port     = 16'hC000;
    logic [15:0]        udp_dst_port      = 16'h0FA0;
    logic [7:0]         ip_ttl            = 8'd64;
    logic [5:0]         ip_dscp           = 6'd0;
    logic               ecc_inject_single = 1'b0;
    logic               ecc_inject_double = 1'b0;
    logic               mac_ready         = 1'b1;

    wire  [7:0]         row_take;
    wire                mac_in_packet;
    wire                mac_valid;
    wire  [255:0]       mac_data;
    wire                mac_start;
    wire                mac_end;
    wire  [4:0]         mac_empty;
    wire                mac_error;
    wire  [31:0]        ecc_corrected;
    wire  [31:0]        ecc_uncorrectable;
    wire  [31:0]        uplink_packets;
    wire  [31:0]        uplink_stalls;
    wire  [8*32-1:0]    link_packets;
    wire                grant;
    wire  [2:0]         grant_link;
    wire                packet_closed;
    wire  [2:0]         closed_link;
    wire  [8:0]         closed_frames;
    wire  [15:0]        closed_sequence;

    packet_buffer dut (.*);

    // Log

    int    log_file;
    string case_name;

    function automatic void note(string text);
        $fdisplay(log_file, "%s", text);
    endfunction

    function automatic void fail(longint at, string text);
        $fdisplay(log_file, "fail %0d %s", at, text);
        $display("FAIL %s at cycle %0d: %s", case_name, at, text);
    endfunction

    // Source and sink state

    longint cycle         = 0;
    longint last_activity = 0;
    longint stalls        = 0;
    row_t   pending [LINKS][$];
    row_t   fifo    [LINKS][$];
    int     rows_made [LINKS];
    logic [3:0] sticky [LINKS];
    int     level_max [LINKS];
    int     ready_mode    = 0;
    int     ready_percent = 100;
    string  reset_kind    = "power";
    bit     was_reset     = 1'b0;
    bit     in_packet     = 1'b0;
    bit     held          = 1'b0;
    logic [262:0] held_beat;

    wire [262:0] shown_beat = {mac_data, mac_start, mac_end, mac_empty, mac_error};

    int burst_left  = 0;
    bit burst_ready = 1'b1;

    function automatic bit next_ready(longint at);
        case (ready_mode)
            0:       return 1'b1;
            1:       return at[0];
            2:       return ($urandom_range(99) < ready_percent);
            4: begin
                if (burst_left == 0) begin
                    burst_ready = !burst_ready;
                    burst_left  = $urandom_range(60, 1);
                end
                burst_left--;
                return burst_ready;
            end
            default: return 1'b0;
        endcase
    endfunction

    function automatic void check_counters_clear(longint at);
        bit clear = (ecc_corrected == 0) && (ecc_uncorrectable == 0) &&
                    (uplink_packets == 0) && (uplink_stalls == 0) && (link_packets == '0);
        if (!clear)
            fail(at, "counters not cleared by core reset");
    endfunction

    // One cycle of the sources and the sink. Everything the unit showed in
    // the cycle that ends at this edge is recorded, and the inputs of the
    // next cycle are driven with nonblocking assignments.

    always @(posedge clk) begin
        row_t row;
        int   size;

        // Rows taken
        for (int link = 0; link < LINKS; link++) begin
            if (row_take[link]) begin
                if (!rst_n) begin
                    fail(cycle, $sformatf("row_take[%0d] during reset", link));
                end else if (fifo[link].size() == 0 || !row_valid[link]) begin
                    fail(cycle, $sformatf("row_take[%0d] with no row", link));
                end else begin
                    void'(fifo[link].pop_front());
                    note($sformatf("take %0d %0d", cycle, link));
                    last_activity = cycle;
                end
            end
        end

        // Core reset
        if (!rst_n) begin
            if (!was_reset)
                note($sformatf("reset %0d %s", cycle, reset_kind));
            for (int link = 0; link < LINKS; link++)
                fifo[link].delete();
            if (mac_valid)
                fail(cycle, "mac_valid during reset");
            if (in_packet)
                note($sformatf("abort %0d", cycle));
            in_packet = 1'b0;
            held      = 1'b0;
            stalls    = 0;
        end else begin
            if (was_reset) begin
                note($sformatf("release %0d", cycle));
                check_counters_clear(cycle);
            end

            // MAC client port
            if (held && !(mac_valid && shown_beat == held_beat))
                fail(cycle, "port outputs changed while ready was low");
            if (mac_valid && !mac_end && (mac_empty != 0 || mac_error))
                fail(cycle, "mac_empty or mac_error on a beat that is not the last");
            if (in_packet && !mac_valid && mac_ready)
                fail(cycle, "mac_valid low inside a packet");
            if (mac_in_packet !== in_packet)
                fail(cycle, $sformatf("mac_in_packet is %0b, expected %0b", mac_in_packet, in_packet));
            if (mac_valid && mac_ready) begin
                if (mac_start && in_packet)
                    fail(cycle, "start beat inside a packet");
                if (!mac_start && !in_packet)
                    fail(cycle, "beat outside a packet");
                if (mac_start && uplink_hold && !(held && held_beat[6]))
                    fail(cycle, "packet started during uplink_hold");
                note($sformatf("beat %0d %0b %0b %0b %0d %064h", cycle, mac_start, mac_end,
                               mac_error, mac_empty, mac_data));
                if (mac_start)
                    in_packet = 1'b1;
                if (mac_end)
                    in_packet = 1'b0;
                last_activity = cycle;
            end
            if (mac_valid && !mac_ready)
                stalls++;
            held      = mac_valid && !mac_ready;
            held_beat = shown_beat;

            // Trace strobes
            if (packet_closed) begin
                note($sformatf("close %0d %0d %0d %0d", cycle, closed_link, closed_frames,
                               closed_sequence));
                last_activity = cycle;
            end
        end
        was_reset = !rst_n;

        // Row levels
        for (int link = 0; link < LINKS; link++)
            if (fifo[link].size() > level_max[link])
                level_max[link] = fifo[link].size();
        if (cycle % LEVEL_WINDOW == LEVEL_WINDOW - 1) begin
            note($sformatf("level %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle - LEVEL_WINDOW + 1,
                           level_max[0], level_max[1], level_max[2], level_max[3],
                           level_max[4], level_max[5], level_max[6], level_max[7]));
            for (int link = 0; link < LINKS; link++)
                level_max[link] = 0;
        end

        // Rows that become visible next cycle
        for (int link = 0; link < LINKS; link++) begin
            while (pending[link].size() != 0 && pending[link][0].visible <= cycle + 1) begin
                row = pending[link].pop_front();
                if (row.visible < cycle + 1) begin
                    fail(cycle, $sformatf("row of link %0d scheduled in the past", link));
                end else if (fifo[link].size() >= FIFO_ROWS) begin
                    sticky[link][3] = 1'b1;
                    note($sformatf("overflow %0d %0d", row.visible, link));
                end else begin
                    row.tag[3:0] = row.tag[3:0] | sticky[link];
                    sticky[link] = '0;
                    fifo[link].push_back(row);
                    note($sformatf("row %0d %0d %0d %07h %056h", row.visible, link, row.write,
                                   row.tag, row.payload));
                end
            end
        end

        for (int link = 0; link < LINKS; link++) begin
            size = fifo[link].size();
            row_valid[link]           <= (size != 0);
            row_payload[224*link +: 224] <= (size != 0) ? fifo[link][0].payload : '0;
            row_tag[28*link +: 28]    <= (size != 0) ? fifo[link][0].tag : '0;
            row_level[10*link +: 10]  <= 10'((size > 1023) ? 1023 : size);
        end
        core_time <= 12'((cycle + 1) >> 4);
        mac_ready <= next_ready(cycle + 1);
        cycle     <= cycle + 1;
    end

    // Stimulus tasks. The case program runs on the falling edge, so
    // whatever it drives counts for the cycle in progress.

    task automatic step(int count = 1);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_cycle(longint target);
        while (cycle < target)
            @(negedge clk);
    endtask

    function automatic logic [223:0] make_payload(int link);
        logic [223:0] payload;
        for (int word = 0; word < 7; word++)
            payload[32*word +: 32] = $urandom;
        payload[223:192] = {8'(link), 24'(rows_made[link])};
        rows_made[link]++;
        return payload;
    endfunction

    // Row written into the link FIFO at cycle write, visible CROSSING cycles later
    task automatic add_row(int link, longint write, logic [15:0] bits = '0, int arrival = -1);
        row_t row;
        row.write   = write;
        row.visible = write + CROSSING;
        row.tag     = {(arrival >= 0) ? 12'(arrival) : 12'(write >> 4), bits};
        row.payload = make_payload(link);
        if (row.visible <= cycle)
            fail(cycle, "testbench scheduled a row in the past");
        pending[link].push_back(row);
    endtask

    task automatic add_stream(int link, longint first, int period, int count);
        for (int index = 0; index < count; index++)
            add_row(link, first + longint'(index) * period);
    endtask

    task automatic set_frames(int frames);
        packet_frames = 9'(frames);
        note($sformatf("reg %0d frames %0d", cycle, frames));
    endtask

    task automatic set_flush(int flush);
        flush_time = 12'(flush);
        note($sformatf("reg %0d flush %0d", cycle, flush));
    endtask

    task automatic set_drain(int link, bit value);
        link_drain[link] = value;
        note($sformatf("drain %0d %0d %0d", cycle, link, value));
    endtask

    task automatic inject(bit double);
        if (double)
            ecc_inject_double = 1'b1;
        else
            ecc_inject_single = 1'b1;
        note($sformatf("inject %0d %s", cycle, double ? "double" : "single"));
        step();
        ecc_inject_single = 1'b0;
        ecc_inject_double = 1'b0;
    endtask

    task automatic expect_list(string what, int epoch, int link, int values[$]);
        string text = $sformatf("expect %s %0d %0d", what, epoch, link);
        foreach (values[index])
            text = {text, $sformatf(" %0d", values[index])};
        note(text);
    endtask

    task automatic start_case(int frames, int flush);
        set_frames(frames);
        set_flush(flush);
        note($sformatf("settings %012h %012h %08h %08h %04h %04h %02h %02h", mac_dst, mac_src,
                       ip_src, ip_dst, udp_base_port, udp_dst_port, ip_ttl, ip_dscp));
        step(8);
        rst_n = 1'b1;
    endtask

    // Core resets. The row of the first cycle after the reset goes to link 0.
    task automatic core_reset(bit hard, int length, longint wait_limit, logic [15:0] bits = '0);
        longint limit = cycle + wait_limit;
        if (!hard) begin
            uplink_hold = 1'b1;
            note($sformatf("hold %0d 1", cycle));
            step(2);
            ready_mode = 0;
            while (mac_in_packet && cycle < limit)
                step();
            if (mac_in_packet)
                fail(cycle, "mac_in_packet still high after uplink_hold");

            // Keep the hold a while before the reset, so a start beat let
            // through by the port would be seen
            step(20);
            if (in_packet)
                fail(cycle, "soft reset would cut a packet");
        end
        reset_kind = hard ? "hard" : "soft";
        rst_n = 1'b0;
        step(length - 1);
        add_row(0, cycle + 1 - CROSSING, bits);
        step();
        uplink_hold = 1'b0;
        if (!hard)
            note($sformatf("hold %0d 0", cycle));
        rst_n = 1'b1;
    endtask

    task automatic finish_case(longint limit);
        longint quiet;
        bit     busy = 1'b1;
        while (busy && cycle < limit) begin
            step();
            quiet = longint'(flush_time) * 16 + 1000;
            busy = (cycle - last_activity < quiet) || mac_valid;
            for (int link = 0; link < LINKS; link++)
                if (pending[link].size() != 0 || fifo[link].size() != 0)
                    busy = 1'b1;
        end
        if (busy)
            fail(cycle, "time limit reached with traffic left");
        note($sformatf("counters %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle,
                       ecc_corrected, ecc_uncorrectable, uplink_packets, uplink_stalls, stalls,
                       link_packets[31:0], link_packets[63:32], link_packets[95:64],
                       link_packets[127:96], link_packets[159:128], link_packets[191:160],
                       link_packets[223:192], link_packets[255:224]));
        note($sformatf("end %0d", cycle));
        $fclose(log_file);
        $finish;
    endtask

    // Cases

    task automatic case_full_rate(int frames, int packets);
        int sizes[$];
        start_case(frames, 200);
        for (int link = 0; link < LINKS; link++) begin
            add_stream(link, 200, 8, frames * packets);
            sizes.delete();
            for (int index = 0; index < packets; index++)
                sizes.push_back(frames);
            expect_list("frames", 0, link, sizes);
        end
        note("expect perf");
        note("expect latency_bound");
        finish_case(200 + 8 * frames * packets + 20000);
    endtask

    // N changes while a packet is open, upwards and downwards
    task automatic case_frames_latched(bit upwards);
        int first = upwards ? 147 : 320;
        int second = upwards ? 200 : 147;
        start_case(first, 200);

        // link 0 passes the new N before the change, link 1 is below both
        add_stream(0, 200, 8, first + second + 60);
        add_stream(1, 200 + 8 * (first - 20), 8, first + second + 30);
        wait_cycle(200 + 8 * (first - 10));
        set_frames(second);
        expect_list("frames", 0, 0, '{first, second, 60});
        expect_list("frames", 0, 1, '{first, second, 30});
        finish_case(40000);
    endtask

    // Gap tags close the packet before the row and skip one sequence number
    task automatic case_gap_sequence();
        longint at = 200;
        start_case(147, 200);
        for (int index = 0; index < 273; index++) begin
            logic [15:0] bits = '0;
            case (index)
                50:  bits = 16'h0002;
                81:  bits = 16'h000C;
                102: bits = 16'h0001;
                113: bits = 16'h0008;
                default: if (index % 7 == 3) bits = 16'(1 + index % 2) << 4;
            endcase
            add_row(2, at, bits);
            at += 8;
        end
        expect_list("frames", 0, 2, '{50, 31, 21, 11, 147, 13});
        expect_list("seq", 0, 2, '{0, 2, 4, 6, 8, 9});
        finish_case(40000);
    endtask

    // No skip for a gap on the first packet after a core reset
    task automatic case_gap_after_reset();
        start_case(147, 200);
        add_row(5, 200, 16'h0001);
        add_stream(5, 208, 8, 19);
        add_stream(0, 200, 8, 167);
        wait_cycle(5200);
        while (cycle - last_activity < 200)
            step();
        core_reset(1'b1, 6, 0, 16'h0002);
        add_stream(0, cycle + 5, 8, 29);
        add_row(0, cycle + 5 + 8 * 29, 16'h0004);
        add_stream(0, cycle + 13 + 8 * 29, 8, 9);
        expect_list("frames", 0, 0, '{147, 20});
        expect_list("seq", 0, 0, '{0, 1});
        expect_list("frames", 0, 5, '{20});
        expect_list("seq", 0, 5, '{0});
        expect_list("frames", 1, 0, '{30, 10});
        expect_list("seq", 1, 0, '{0, 2});
        finish_case(40000);
    endtask

    // Flush by arrival time with no row waiting, one packet that goes quiet
    // and a slow link whose packets are cut every FLUSH_TIME
    task automatic case_flush_idle();
        longint write;
        start_case(320, 20);
        add_stream(5, 205, 8, 10);
        write = 16 * 20 + 5;
        for (int index = 0; index < 20; index++)
            add_row(6, write + 16 * 5 * index);
        note($sformatf("expect close_window 0 5 0 %0d %0d", 16 * (12 + 20), 16 * (12 + 20) + 12));
        expect_list("frames", 0, 5, '{10});
        expect_list("frames", 0, 6, '{4, 4, 4, 4, 4});

        // A row shown in the cycle the flush age is reached joins, one
        // shown a cycle later does not
        add_row(7, 16 * 40 + 5);
        add_row(7, 16 * 60 - CROSSING);
        add_row(3, 16 * 40 + 5);
        add_row(3, 16 * 60 + 1 - CROSSING);
        expect_list("frames", 0, 7, '{2});
        expect_list("frames", 0, 3, '{1, 1});
        finish_case(20000);
    endtask

    task automatic case_flush_minimum();
        start_case(320, 1);
        add_stream(7, 200, 8, 40);
        add_stream(3, 205, 48, 10);
        expect_list("frames", 0, 3, '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1});
        finish_case(20000);
    endtask

    // The age is taken modulo 4,096 across the wrap of the core time count
    task automatic case_flush_wrap();
        longint write = 4090 * 16 + 5;
        start_case(320, 20);
        add_stream(4, write, 8, 3);
        note($sformatf("expect close_window 0 4 0 %0d %0d", 65536 + 14 * 16, 65536 + 14 * 16 + 12));
        expect_list("frames", 0, 4, '{3});
        finish_case(90000);
    endtask

    // Both slots of link 7 closed and its next row waiting in the FIFO for a
    // slot. The packet closes by the arrival time of that row.
    task automatic case_flush_waiting_row();
        longint base = 200;
        longint start;
        longint gap_row;
        start_case(320, 200);
        for (int link = 0; link < 7; link++)
            add_stream(link, base + link, 8, 4 * 320);
        add_stream(7, base + 7, 8, 320);
        start = base + 7 + 320 * 8;
        add_row(7, start);
        add_row(7, start + 50, 16'h0004);
        add_stream(7, start + 58, 8, 6);
        gap_row = start + 110;
        add_row(7, gap_row, 16'h0004);
        add_stream(7, gap_row + 8, 8, 2);
        expect_list("frames", 0, 7, '{320, 1, 7, 3});
        expect_list("seq", 0, 7, '{0, 1, 3, 5});
        note($sformatf("expect close_window 0 7 3 %0d %0d", ((gap_row >> 4) + 200) * 16,
                       ((gap_row >> 4) + 200) * 16 + 12));
        note($sformatf("expect latency 0 7 328 %0d %0d", 80 * 50, 100 * 50));
        note("expect latency_bound");
        finish_case(base + 8 * 4 * 320 + 20000);
    endtask

    // link_drain closes the open packet once the FIFO is empty
    task automatic case_link_drain();
        start_case(320, 234);
        add_stream(3, 200, 8, 20);
        for (int index = 0; index < 60; index++)
            add_row(3, 400);
        add_stream(4, 200, 8, 5);
        wait_cycle(405);
        set_drain(3, 1'b1);
        set_drain(5, 1'b1);
        wait_cycle(460);
        set_drain(4, 1'b1);
        note("expect close_window 0 4 0 460 472");
        note("expect close_after_take 0 3 0 12");
        wait_cycle(700);
        set_drain(3, 1'b0);
        set_drain(4, 1'b0);
        set_drain(5, 1'b0);
        add_stream(3, 800, 8, 12);
        expect_list("frames", 0, 3, '{80, 12});
        expect_list("frames", 0, 4, '{5});
        note("expect frames 0 5");
        finish_case(30000);
    endtask

    task automatic case_ecc(bit double);
        start_case(147, 200);
        add_stream(0, 200, 8, 3 * 147);
        add_stream(1, 204, 8, 3 * 147);
        wait_cycle(600);
        inject(double);
        wait_cycle(3000);
        inject(double);
        note($sformatf("expect counter ecc_corrected %0d", double ? 0 : 2));
        note($sformatf("expect counter ecc_uncorrectable %0d", double ? 2 : 0));
        note($sformatf("expect flagged %0d", double ? 2 : 0));
        finish_case(40000);
    endtask

    task automatic case_ready_low_long();
        start_case(147, 200);
        for (int link = 0; link < 4; link++)
            add_stream(link, 200 + 2 * link, 8, 6 * 147);
        wait_cycle(1500);
        ready_mode = 3;
        wait_cycle(4500);
        ready_mode = 0;
        wait_cycle(7000);
        ready_mode = 3;
        wait_cycle(9000);
        ready_mode = 0;
        finish_case(60000);
    endtask

    task automatic case_ready_toggle();
        start_case(147, 200);
        for (int link = 0; link < LINKS; link++)
            add_stream(link, 200, 8, 2 * 147 + 40);
        ready_mode = 1;
        wait_cycle(200 + 8 * (2 * 147 + 40) + 2000);
        ready_mode = 0;
        finish_case(60000);
    endtask

    // Random rates, gap tags and ready
    task automatic case_random_mix();
        longint at [LINKS];
        start_case(160, 30);
        ready_mode = 2;
        ready_percent = 85;
        for (int link = 0; link < LINKS; link++)
            at[link] = 200 + link;
        for (int index = 0; index < 900; index++) begin
            for (int link = 0; link < LINKS; link++) begin
                logic [15:0] bits = '0;
                int chance = $urandom_range(999);
                if (chance < 8)
                    bits = 16'(1 << $urandom_range(3));
                else if (chance < 100)
                    bits = 16'($urandom_range(2)) << 4;
                add_row(link, at[link], bits);
                at[link] += ($urandom_range(99) < 90) ? 8 + $urandom_range(8) : 200 + $urandom_range(900);
            end
        end
        finish_case(200000);
    endtask

    // Links 1 to 7 send packets of four frames, so the output FIFO nearly
    // always holds a start beat behind the beat shown. The soft reset raises
    // uplink_hold while ready is low, and that start beat must then wait.
    task automatic case_core_reset(bit hard);
        start_case(147, 200);
        for (int link = 1; link < LINKS; link++)
            for (int index = 0; index < 600; index++)
                add_row(link, 200 + 8 * index, (index % 4 == 3) ? 16'h0002 : 16'h0000);
        add_stream(0, 200, 8, 300);
        wait_cycle(3000);
        if (!hard) begin
            ready_mode = 3;
            step(30);
        end
        if (hard)
            while (!(mac_valid && mac_in_packet) && cycle < 20000)
                step();
        if (hard && !(mac_valid && mac_in_packet))
            fail(cycle, "no packet in flight for the hard reset");
        core_reset(hard, 8, 3000);
        add_stream(0, cycle + 8, 8, 200);
        finish_case(60000);
    endtask

    // One-frame packets back to back until the sequence number wraps. Rows
    // come every 10 cycles, because with a gap on every row at one row per
    // 8 cycles the link FIFO overflows.
    task automatic case_sequence_wrap();
        start_case(147, 200);
        add_stream(6, 200, 8, 148);
        for (int index = 0; index < 33000; index++)
            add_row(6, 1400 + 10 * index, 16'h0002);
        note("expect wraps 0 6");
        finish_case(400000);
    endtask

    // Slot protocol case TB-1. Single rows of link 1 are closed by a flush
    // of one unit while links 0, 2 and 3 keep the write port busy, so the
    // close is seen before the last word has its grant.
    task automatic case_close_before_last_word();
        int sizes[$];
        start_case(320, 1);
        add_stream(0, 200, 8, 2000);
        add_stream(2, 202, 8, 2000);
        add_stream(3, 205, 8, 2000);
        for (int index = 0; index < 200; index++) begin
            add_row(1, 200 + 80 * index + index % 16);
            sizes.push_back(1);
        end
        expect_list("frames", 0, 1, sizes);
        finish_case(60000);
    endtask

    // Slot protocol case TB-2. Short packets of link 0, most of them cut by
    // gap tags, are read while MAC ready comes in bursts and link 2 keeps
    // long packets in the output FIFO, so the issue stage stalls inside a
    // packet whose slot link 0 is waiting to reopen.
    task automatic case_early_free();
        longint at = 200;
        start_case(147, 30);
        ready_mode = 4;
        add_stream(2, 200, 8, 3000);
        for (int index = 0; index < 2000; index++) begin
            add_row(0, at, ($urandom_range(99) < 40) ? 16'h0004 : 16'h0000);
            at += 8 + $urandom_range(4);
        end
        finish_case(100000);
    endtask

    initial begin
        string path;
        int    seed = 1;

        if (!$value$plusargs("case=%s", case_name))
            case_name = "none";
        if (!$value$plusargs("log=%s", path))
            path = {case_name, ".log"};
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        log_file = $fopen(path, "w");
        if (log_file == 0) begin
            $display("FAIL cannot open %s", path);
            $fatal(1);
        end
        note($sformatf("case %s", case_name));
        for (int link = 0; link < LINKS; link++) begin
            rows_made[link] = 0;
            sticky[link]    = '0;
            level_max[link] = 0;
        end

        step();
        case (case_name)
            "full_rate_147":        case_full_rate(147, 12);
            "full_rate_320":        case_full_rate(320, 8);
            "frames_latched_up":    case_frames_latched(1'b1);
            "frames_latched_down":  case_frames_latched(1'b0);
            "gap_sequence":         case_gap_sequence();
            "gap_after_reset":      case_gap_after_reset();
            "flush_idle":           case_flush_idle();
            "flush_minimum":        case_flush_minimum();
            "flush_wrap":           case_flush_wrap();
            "flush_waiting_row":    case_flush_waiting_row();
            "link_drain":           case_link_drain();
            "ecc_single":           case_ecc(1'b0);
            "ecc_double":           case_ecc(1'b1);
            "ready_low_long":       case_ready_low_long();
            "ready_toggle":         case_ready_toggle();
            "random_mix":           case_random_mix();
            "soft_reset":           case_core_reset(1'b0);
            "hard_reset":           case_core_reset(1'b1);
            "sequence_wrap":        case_sequence_wrap();
            "close_before_last_word": case_close_before_last_word();
            "early_free":           case_early_free();
            default: begin
                fail(cycle, {"unknown case ", case_name});
                $fclose(log_file);
                $fatal(1);
            end
        endcase
    end

endmodule
