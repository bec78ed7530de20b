// Smoke test of packet_buffer: eight links of rows, a stalling MAC, ECC injection

`timescale 1ns/1ps

module tb_packet_buffer_smoke;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #10 clk = ~clk;

    // Stimulus and expected packets from the model

    string folder;
    int    passed = 0;
    int    failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    logic [223:0] payload_queue [8][$];
    logic [27:0]  tag_queue     [8][$];
    longint       visible_queue [8][$];
    string        expected_queue [8][$];
    logic [15:0]  sequence_queue [8][$];

    logic [8:0]   packet_frames;
    logic [11:0]  flush_time;
    logic [47:0]  mac_dst;
    logic [47:0]  mac_src;
    logic [31:0]  ip_src;
    logic [31:0]  ip_dst;
    logic [15:0]  udp_base_port;
    logic [15:0]  udp_dst_port;
    logic [7:0]   ip_ttl;
    logic [5:0]   ip_dscp;
    int           expected_total = 0;

    initial begin
        int           file;
        int           link;
        longint       visible;
        logic [27:0]  tag;
        logic [223:0] payload;
        logic [15:0]  number;
        int           length;
        string        bytes;
        logic [7:0]   ttl;
        logic [7:0]   dscp;

        if (!$value$plusargs("cases=%s", folder)) begin
            $display("FAIL no +cases folder given");
            $display("0 passed, 1 failed");
            $fatal(1);
        end

        file = $fopen({folder, "/settings.txt"}, "r");
        if (file == 0 || $fscanf(file, "%h %h %h %h %h %h %h %h %h %h", packet_frames, flush_time,
                                 mac_dst, mac_src, ip_src, ip_dst, udp_base_port, udp_dst_port,
                                 ttl, dscp) != 10) begin
            $display("FAIL cannot read settings.txt");
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        ip_ttl  = ttl;
        ip_dscp = dscp[5:0];
        $fclose(file);

        file = $fopen({folder, "/rows.txt"}, "r");
        if (file == 0) begin
            $display("FAIL cannot read rows.txt");
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        while ($fscanf(file, "%d %h %h %h", link, visible, tag, payload) == 4) begin
            payload_queue[link].push_back(payload);
            tag_queue[link].push_back(tag);
            visible_queue[link].push_back(visible);
        end
        $fclose(file);

        file = $fopen({folder, "/expected.txt"}, "r");
        if (file == 0) begin
            $display("FAIL cannot read expected.txt");
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        while ($fscanf(file, "%d %h %h %s", link, number, length, bytes) == 4) begin
            expected_queue[link].push_back(bytes);
            sequence_queue[link].push_back(number);
            expected_total++;
        end
        $fclose(file);
    end

    // Unit under test

    logic [7:0]       row_valid;
    logic [8*224-1:0] row_payload;
    logic [8*28-1:0]  row_tag;
    wire  [7:0]       row_take;
    logic [8*10-1:0]  row_level;
    logic [7:0]       link_drain = 8'd0;
    logic             uplink_hold = 1'b0;
    wire              mac_in_packet;
    logic [12:0]      core_time;
    logic [31:0]      bx_count;
    wire  [31:0]      stale_rows;
    logic             inject_single = 1'b0;
    logic             inject_double = 1'b0;

    wire              mac_valid;
    logic             mac_ready = 1'b1;
    wire  [255:0]     mac_data;
    wire              mac_start;
    wire              mac_end;
    wire  [4:0]       mac_empty;
    wire              mac_error;

    wire  [31:0]      ecc_corrected;
    wire  [31:0]      ecc_uncorrectable;
    wire  [31:0]      uplink_packets;
    wire  [31:0]      uplink_stalls;
    wire  [8*32-1:0]  link_packets;

    wire              grant;
    wire  [2:0]       grant_link;
    wire              packet_closed;
    wire  [2:0]       closed_link;
    wire  [8:0]       closed_frames;
    wire  [15:0]      closed_sequence;

    packet_buffer dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .row_valid         (row_valid),
        .row_payload       (row_payload),
        .row_tag           (row_tag),
        .row_take          (row_take),
        .row_level         (row_level),
        .link_drain        (link_drain),
        .uplink_hold       (uplink_hold),
        .mac_in_packet     (mac_in_packet),
        .core_time         (core_time),
        .bx_count          (bx_count),
        .bx_before_clear   (32'd0),
        .bx_restart_time   (13'd0),
        .bx_restart_recent (1'b1),
        .bx_cleared        (1'b0),
        .mac_renumbered    (),
        .stale_rows        (stale_rows),
        .packet_frames     (packet_frames),
        .flush_time        (flush_time),
        .mac_dst           (mac_dst),
        .mac_src           (mac_src),
        .ip_src            (ip_src),
        .ip_dst            (ip_dst),
        .udp_base_port     (udp_base_port),
        .udp_dst_port      (udp_dst_port),
        .ip_ttl            (ip_ttl),
        .ip_dscp           (ip_dscp),
        .ecc_inject_single (inject_single),
        .ecc_inject_double (inject_double),
        .mac_valid         (mac_valid),
        .mac_ready         (mac_ready),
        .mac_data          (mac_data),
        .mac_start         (mac_start),
        .mac_end           (mac_end),
        .mac_empty         (mac_empty),
        .mac_error         (mac_error),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable),
        .uplink_packets    (uplink_packets),
        .uplink_stalls     (uplink_stalls),
        .link_packets      (link_packets),
        .grant             (grant),
        .grant_link        (grant_link),
        .packet_closed     (packet_closed),
        .closed_link       (closed_link),
        .closed_frames     (closed_frames),
        .closed_sequence   (closed_sequence)
    );

    // Link FIFOs
    // Rows are taken at the rising edge and the heads change at the falling
    // edge, so the unit never sees an input move at its own clock edge.

    longint cycle = 0;
    logic [7:0] taken;

    always @(posedge clk)
        taken <= row_take;

    always @(negedge clk) begin
        if (rst_n)
            cycle++;
        core_time <= 13'((cycle >> 3) & 8191);
        bx_count  <= 32'(cycle >> 3);

        for (int link = 0; link < 8; link++) begin
            if (taken[link] && rst_n) begin
                payload_queue[link].pop_front();
                tag_queue[link].pop_front();
                visible_queue[link].pop_front();
            end
            row_valid[link] <= (payload_queue[link].size() != 0) && (visible_queue[link][0] <= cycle);
            row_payload[224*link +: 224] <= (payload_queue[link].size() != 0) ? payload_queue[link][0] : 224'd0;
            row_tag[28*link +: 28] <= (tag_queue[link].size() != 0) ? tag_queue[link][0] : 28'd0;
            row_level[10*link +: 10] <= 10'(payload_queue[link].size());
        end

        // MAC ready low for 3 cycles in 16 during the burst
        mac_ready <= (cycle > 3000) || ((cycle % 16) < 13);

        inject_single <= (cycle == 6000);
        inject_double <= (cycle == 6900);
    end

    // MAC port monitor

    string   received;
    int      received_count = 0;
    int      error_packets = 0;
    int      hold_faults = 0;
    int      gap_faults = 0;
    int      flag_faults = 0;
    bit      in_packet = 1'b0;
    bit      waiting = 1'b0;
    logic [263:0] held;

    always @(posedge clk) begin
        if (rst_n) begin
            if (waiting && (!mac_valid || {mac_data, mac_start, mac_end, mac_empty, mac_error} != held))
                hold_faults++;
            waiting <= mac_valid && !mac_ready;
            held    <= {mac_data, mac_start, mac_end, mac_empty, mac_error};

            if (in_packet && !mac_valid)
                gap_faults++;

            if (mac_valid && mac_ready) begin
                if (!mac_end && (mac_empty != 5'd0 || mac_error))
                    flag_faults++;
                if (mac_start)
                    received = "";
                for (int index = 0; index < 32 - (mac_end ? int'(mac_empty) : 0); index++)
                    received = {received, $sformatf("%02x", mac_data[255 - 8*index -: 8])};
                in_packet <= !mac_end;
                if (mac_end)
                    finish_packet(mac_error);
            end
        end
    end

    task automatic finish_packet(input bit damaged);
        int    link;
        string expected;
        received_count++;
        link = received.substr(68, 71).atohex() - int'(udp_base_port);
        if (link < 0 || link > 7 || expected_queue[link].size() == 0) begin
            check(1'b0, $sformatf("packet %0d from an unknown link or one too many", received_count));
            return;
        end
        expected = expected_queue[link].pop_front();
        void'(sequence_queue[link].pop_front());
        if (damaged) begin
            error_packets++;
            check(received.len() == expected.len() && received.substr(0, 107) == expected.substr(0, 107),
                  $sformatf("link %0d packet with mac_error has a wrong header or length", link));
        end else begin
            check(received == expected, $sformatf("link %0d packet %0d differs\n  got      %s\n  expected %s",
                                                  link, received_count, received, expected));
        end
    endtask

    // Run

    initial begin
        int pending;
        repeat (5) @(posedge clk);
        rst_n = 1'b1;

        repeat (12000) @(posedge clk);

        pending = 0;
        for (int link = 0; link < 8; link++)
            pending += expected_queue[link].size();
        check(expected_total != 0, "no expected packets");
        check(pending == 0, $sformatf("%0d expected packets never arrived", pending));
        check(uplink_packets == 32'(expected_total), $sformatf("UPLINK_PACKETS %0d", uplink_packets));
        check(uplink_stalls != 0, "MAC ready never went low while valid");
        check(hold_faults == 0, $sformatf("%0d beats changed or vanished while ready was low", hold_faults));
        check(gap_faults == 0, $sformatf("%0d idle cycles inside packets", gap_faults));
        check(flag_faults == 0, $sformatf("%0d non-last beats with empty or error set", flag_faults));
        check(ecc_corrected == 32'd1, $sformatf("ECC_CORRECTED %0d", ecc_corrected));
        check(ecc_uncorrectable == 32'd1, $sformatf("ECC_UNCORRECTABLE %0d", ecc_uncorrectable));
        check(error_packets == 1, $sformatf("%0d packets with mac_error", error_packets));
        check(!mac_in_packet, "mac_in_packet still high at the end");
        check(stale_rows == 32'd0, $sformatf("STALE_ROWS %0d", stale_rows));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
