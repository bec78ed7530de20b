// Test cases of the gigabit port

    host_t host_a = '{mac: 48'h0200_0000_00A1, ip: 32'hC0A8_0A01, port: 16'hD001};
    host_t host_b = '{mac: 48'h0A1B_2C3D_4E5F, ip: 32'h0A00_0005, port: 16'h1234};

    // Bench arithmetic against known values
    task automatic case_self_test();
        bytes_t data;
        for (int i = 0; i < 9; i++)
            data.push_back(8'h31 + 8'(i));
        check(crc32(data) == 32'hCBF4_3926, "bench CRC-32 of \"123456789\" is 0xCBF43926");
        data = {8'h45, 8'h00, 8'h00, 8'h73, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11,
                8'h00, 8'h00, 8'hC0, 8'hA8, 8'h00, 8'h01, 8'hC0, 8'hA8, 8'h00, 8'hC7};
        check(~ones_fold(ones_add(0, data, 0, 20)) == 16'hB861, "bench IPv4 checksum example is 0xB861");
    endtask

    // ARP

    task automatic case_arp();
        line_send(arp_frame(48'hFFFF_FFFF_FFFF, host_a.mac, host_a.ip, 48'd0, port_ip(), 16'd1));
        expect_frame(padded(arp_frame(host_a.mac, port_mac(), port_ip(), host_a.mac, host_a.ip, 16'd2)),
                     "ARP reply to a broadcast request");
        line_send(arp_frame(port_mac(), host_b.mac, host_b.ip, 48'hFFFF_FFFF_FFFF, port_ip(), 16'd1));
        expect_frame(padded(arp_frame(host_b.mac, port_mac(), port_ip(), host_b.mac, host_b.ip, 16'd2)),
                     "ARP reply to a request for the port's MAC");
        counters[RX_FRAMES] += 2;
        counters[ARP_REPLIES] += 2;
        check_transmit("ARP for PORT_IP");

        // Ignored, counted in RX_FRAMES only
        line_send(arp_frame(48'hFFFF_FFFF_FFFF, host_a.mac, host_a.ip, 48'd0, port_ip() + 1, 16'd1));
        line_send(arp_frame(48'h0200_0000_0099, host_a.mac, host_a.ip, 48'd0, port_ip(), 16'd1));
        line_send(arp_frame(48'hFFFF_FFFF_FFFF, host_a.mac, host_a.ip, 48'd0, port_ip(), 16'd2));
        counters[RX_FRAMES] += 3;
        check_transmit("ARP for another address, another MAC, or an ARP reply");
        check_counters("ARP");
    endtask

    // Register requests

    task automatic case_requests();
        operations_t ops;
        logic [15:0] writable[] = '{16'h0004, 16'h0005, 16'h0006, 16'h0008, 16'h0009, 16'h000A,
                                    16'h000B, 16'h000C, 16'h000D, 16'h000E, 16'h000F};
        logic [15:0] readable[] = '{16'h0000, 16'h0001, 16'h0003, 16'h0007, 16'h0101, 16'h0150,
                                    PORT_MAC_HI, PORT_MAC_LO, PORT_IP, PORT_UDP, 16'h01F0};
        logic [15:0] old_port;
        bytes_t frame;

        counters_sync();

        ops = {read_op(16'h0000)};
        request(host_a, 16'h0001, ops, "one read of ID");
        ops = {read_op(16'h0000), read_op(16'h0001), read_op(16'h0003), read_op(16'h0007),
               read_op(16'h0150), read_op(16'h01F0)};
        request(host_a, 16'h0002, ops, "ID, VERSION, STATUS and unused addresses");
        check_transmit("reads of constants");

        ops = {write_op(16'h0008, 32'h1234_ABCD), read_op(16'h0008),
               write_op(16'h0009, 32'h89AB_CDEF), read_op(16'h0009),
               write_op(16'h000C, 32'h0A0B_0C0D), read_op(16'h000C),
               write_op(16'h000F, 32'hFFFF_FFFF), read_op(16'h000F),
               write_op(16'h0004, 32'd100), read_op(16'h0004),
               write_op(16'h0000, 32'h5555_5555), read_op(16'h0000)};
        request(host_a, 16'h0003, ops, "write then read of one address in one request");
        ops = {read_op(16'h0008), read_op(16'h0009), read_op(16'h000C), read_op(16'h000F)};
        request(host_a, 16'h0004, ops, "read back in the next request");
        check_transmit("write and read back");

        // PORT_UDP, then the old port is another port
        old_port = port_udp();
        ops = {write_op(PORT_UDP, 32'h0000_5A5A), read_op(PORT_UDP)};
        request_from_arrival(host_a, 16'h0005, ops, "write and read of PORT_UDP, reply from the old port");
        ops = {read_op(PORT_UDP), read_op(PORT_IP), read_op(PORT_MAC_HI), read_op(PORT_MAC_LO)};
        request(host_b, 16'h0006, ops, "request to the new PORT_UDP");
        frame = request_frame(host_a, 16'h0007, ops);
        set16(frame, 36, old_port);
        line_send(frame);
        counters[RX_FRAMES]++;
        check_transmit("PORT_UDP");

        // 128 operations, mixed, every eighth a write followed by a read of its address
        ops = {};
        for (int i = 0; i < 128; i++) begin
            logic [15:0] address = writable[$urandom_range(writable.size() - 1)];
            if (i % 8 == 0)
                ops.push_back(write_op(address, $urandom));
            else if (i % 8 == 1)
                ops.push_back(read_op(ops[i - 1].address));
            else if ($urandom_range(2) == 0)
                ops.push_back(write_op(address, $urandom));
            else if ($urandom_range(1) == 0)
                ops.push_back(read_op(address));
            else
                ops.push_back(read_op(readable[$urandom_range(readable.size() - 1)]));
        end
        request(host_b, 16'h0080, ops, "128 mixed operations");
        check_transmit("128 operations");

        // Unknown op codes get no access, zero data and bit 5, and 0x03 is a trace read
        ops = {read_op(16'h000D), other_op(8'h00, 16'h000D, 32'hDEAD_BEEF),
               other_op(8'h04, 16'h000D, 32'h1111_1111), write_op(16'h000D, 32'h7777_0001),
               other_op(8'h10, 16'h0009, 32'h2222_2222), other_op(8'h81, 16'h0000, 32'h3333_3333),
               other_op(8'h7F, 16'h000D, 32'h4444_4444), trace_op(16'h000D), read_op(16'h000D)};
        request(host_a, 16'h00AA, ops, "unknown op codes among reads and writes");
        settle("unknown op codes");
        begin
            bit found = 1'b0;
            foreach (received[i])
                if (received[i].data.size() >= 50 + 8 * ops.size() && get16(received[i].data, 46) == 16'h00AA) begin
                    found = 1'b1;
                    check(received[i].data[50 + 8 * 7] == (OP_TRACE | DONE),
                          $sformatf("op code 0x03 answered as 0x%02h, not as an unknown op code",
                                    received[i].data[50 + 8 * 7]));
                end
            check(found, "reply with op code 0x03 among unknown op codes received");
        end
        check_transmit("unknown op codes");

        // Tags, source ports and requesters
        ops = {read_op(16'h0001)};
        request(host_b, 16'h0000, ops, "tag 0x0000");
        request(host_b, 16'hFFFF, ops, "tag 0xFFFF");
        host_b.port = 16'h0007;
        request(host_b, 16'h8001, ops, "source port 7");
        host_b.port = 16'hFFFF;
        request(host_b, 16'h4242, ops, "source port 0xFFFF");
        host_b.port = 16'h1234;
        request(host_a, 16'h1357, ops, "the other requester");
        check_transmit("tags and source ports");

        // The request UDP checksum is not checked
        frame = request_frame(host_a, 16'h0101, ops);
        set16(frame, 40, get16(frame, 40) ^ 16'h0F0F);
        expect_frame(reply_frame(host_a, 16'h0101, run_operations(ops, 1'b0), identification),
                     "reply to a request with a wrong UDP checksum");
        identification++;
        counters[RX_FRAMES]++;
        counters[REQUESTS]++;
        line_send(frame);
        frame = request_frame(host_a, 16'h0102, ops);
        set16(frame, 40, 16'h0000);
        expect_frame(reply_frame(host_a, 16'h0102, run_operations(ops, 1'b0), identification),
                     "reply to a request without a UDP checksum");
        identification++;
        counters[RX_FRAMES]++;
        counters[REQUESTS]++;
        line_send(frame);

        // DF is not fragmentation
        frame = request_frame(host_a, 16'h0103, ops);
        frame[20] = 8'h40;
        seal_ip(frame);
        expect_frame(reply_frame(host_a, 16'h0103, run_operations(ops, 1'b0), identification),
                     "reply to a request with DF set");
        identification++;
        counters[RX_FRAMES]++;
        counters[REQUESTS]++;
        line_send(frame);
        check_transmit("request checksum and DF");

        // A tag that makes the reply's UDP sum zero, so 0xFFFF is sent
        begin
            operations_t answers;
            logic [15:0] tag;
            bytes_t reply;
            ops = {read_op(16'h0000), read_op(16'h0001)};
            answers = ops;
            foreach (answers[i]) begin
                answers[i].code |= DONE;
                answers[i].data = model_read(answers[i].address);
            end
            reply = reply_frame(host_a, 16'h0000, answers, identification);
            tag = get16(reply, 40);
            reply = reply_frame(host_a, tag, answers, identification);
            set16(reply, 40, 16'h0000);
            check(udp_sum(reply) == 16'h0000, "bench tag gives a zero UDP sum");
            request(host_a, tag, ops, "reply whose UDP checksum comes to zero");
        end
        check_transmit("UDP checksum 0xFFFF");
        check_counters("register requests");
    endtask

    // A request answered from the address it was sent to, whatever it writes
    task automatic request_from_arrival(input host_t host, input logic [15:0] tag, input operations_t operations,
                                        input string name);
        logic [31:0] arrival[logic [15:0]];
        logic [31:0] after[logic [15:0]];
        bytes_t      frame = request_frame(host, tag, operations);
        operations_t answers;
        for (logic [15:0] address = PORT_MAC_HI; address <= PORT_UDP; address++)
            arrival[address] = registers[address];
        answers = run_operations(operations, core_reset_model);
        for (logic [15:0] address = PORT_MAC_HI; address <= PORT_UDP; address++) begin
            after[address] = registers[address];
            registers[address] = arrival[address];
        end
        expect_frame(reply_frame(host, tag, answers, identification), name);
        for (logic [15:0] address = PORT_MAC_HI; address <= PORT_UDP; address++)
            registers[address] = after[address];
        identification++;
        counters[RX_FRAMES]++;
        counters[REQUESTS]++;
        line_send(frame);
    endtask

    // Reply address against PORT_* writes in the request

    task automatic case_reply_address();
        logic [31:0] saved[logic [15:0]];
        logic [31:0] old_ip;
        operations_t ops;

        counters_sync();
        for (logic [15:0] address = PORT_MAC_HI; address <= PORT_UDP; address++)
            saved[address] = registers[address];

        old_ip = port_ip();
        ops = {read_op(16'h0000), write_op(PORT_IP, 32'h0A0B_0C0D), read_op(PORT_IP)};
        request_from_arrival(host_a, 16'h0D01, ops, "PORT_IP written, reply from the old IPv4 address");
        check_transmit("PORT_IP written by a request");

        // ARP follows the settings as they are now
        line_send(arp_frame(48'hFFFF_FFFF_FFFF, host_b.mac, host_b.ip, 48'd0, old_ip, 16'd1));
        counters[RX_FRAMES]++;
        line_send(arp_frame(48'hFFFF_FFFF_FFFF, host_b.mac, host_b.ip, 48'd0, port_ip(), 16'd1));
        expect_frame(padded(arp_frame(host_b.mac, port_mac(), port_ip(), host_b.mac, host_b.ip, 16'd2)),
                     "ARP reply for the new PORT_IP");
        counters[RX_FRAMES]++;
        counters[ARP_REPLIES]++;
        check_transmit("ARP after PORT_IP written by a request");

        ops = {write_op(PORT_UDP, 32'h0000_7A7B), read_op(PORT_UDP), read_op(16'h0001)};
        request_from_arrival(host_b, 16'h0D02, ops, "PORT_UDP written, reply from the old UDP port");
        ops = {write_op(PORT_MAC_LO, 32'h3344_5566), write_op(PORT_MAC_HI, 32'h0000_0A22), read_op(PORT_MAC_HI)};
        request_from_arrival(host_a, 16'h0D03, ops, "PORT_MAC written, reply from the old MAC");
        check_transmit("PORT_UDP and PORT_MAC written by requests");

        // All four in one request, and the next request to the new address
        ops = {write_op(PORT_IP, 32'hC0A8_0B21), write_op(PORT_MAC_HI, 32'h0000_0C00),
               write_op(PORT_MAC_LO, 32'h0000_00C1), write_op(PORT_UDP, 32'h0000_5151),
               read_op(PORT_IP), read_op(PORT_UDP)};
        request_from_arrival(host_b, 16'h0D04, ops, "every PORT_* setting written, reply from the old address");
        request(host_a, 16'h0D05, {read_op(PORT_MAC_LO), read_op(16'h0000)}, "request to the new address");
        check_transmit("every setting written by a request");

        line_send(arp_frame(48'hFFFF_FFFF_FFFF, host_a.mac, host_a.ip, 48'd0, port_ip(), 16'd1));
        expect_frame(padded(arp_frame(host_a.mac, port_mac(), port_ip(), host_a.mac, host_a.ip, 16'd2)),
                     "ARP reply from the new MAC and PORT_IP");
        counters[RX_FRAMES]++;
        counters[ARP_REPLIES]++;
        check_transmit("ARP after every setting written");

        // Settings written by the other master take effect at once
        bus_write(PORT_IP, saved[PORT_IP]);
        bus_write(PORT_MAC_HI, saved[PORT_MAC_HI]);
        bus_write(PORT_MAC_LO, saved[PORT_MAC_LO]);
        bus_write(PORT_UDP, saved[PORT_UDP]);
        request(host_a, 16'h0D06, {read_op(PORT_IP)}, "request after the settings were put back");
        check_transmit("settings put back");
        check_counters("reply address");
    endtask

    // Trace reads

    task automatic case_trace_reads();
        operations_t ops;
        logic [15:0] writable[] = '{16'h0008, 16'h0009, 16'h000C, 16'h000D, 16'h000E};

        counters_sync();

        request(host_a, 16'h0901, {trace_op(16'h01A0)}, "one trace read");
        check_transmit("one trace read");

        // The address is ignored, so any value will do
        ops = {};
        for (int i = 0; i < 128; i++)
            ops.push_back(trace_op(16'($urandom)));
        request(host_b, 16'h0902, ops, "128 trace reads, 512 bytes in order");
        check_transmit("128 trace reads");

        // Every answer in the cycle after its request
        trace_delay = 1;
        ops = {};
        for (int i = 0; i < 16; i++)
            ops.push_back(trace_op(16'h0000));
        request(host_a, 16'h0903, ops, "16 trace reads answered after one cycle");
        check_transmit("trace reads answered after one cycle");
        trace_delay = 0;

        // Mixed with register accesses to the same addresses
        ops = {write_op(16'h0009, 32'h0BAD_F00D), trace_op(16'h0009), read_op(16'h0009),
               trace_op(16'h0009), trace_op(PORT_UDP), other_op(8'h04, 16'h0009, 32'h0000_0000),
               trace_op(16'h0000), write_op(16'h0009, 32'h1357_9BDF), trace_op(16'h0009),
               read_op(16'h0009)};
        while (ops.size() < 128) begin
            logic [15:0] address = writable[$urandom_range(writable.size() - 1)];
            case ($urandom_range(3))
                0: ops.push_back(write_op(address, $urandom));
                1: ops.push_back(read_op(address));
                default: ops.push_back(trace_op(address));
            endcase
        end
        request(host_b, 16'h0904, ops, "128 trace reads, register reads and writes");
        request(host_a, 16'h0905, {trace_op(16'h000C), read_op(16'h000C), trace_op(16'h000C)},
                "trace reads around a read, back to back");
        check_transmit("trace reads among register accesses");

        // A busy answer leaves the read pointer where it was
        trace_busy_mode = TRACE_BUSY_ALL;
        request(host_a, 16'h0906, {trace_op(16'h0000), trace_op(16'h0000), read_op(16'h0000), trace_op(16'h0000)},
                "trace reads answered busy");
        trace_busy_mode = TRACE_BUSY_ALTERNATE;
        ops = {};
        for (int i = 0; i < 16; i++)
            ops.push_back((i == 7) ? write_op(16'h000E, 32'hC0DE_0007) : trace_op(16'(i)));
        ops.push_back(read_op(16'h000E));
        request(host_b, 16'h0907, ops, "trace reads with every second answer busy");
        trace_busy_mode = TRACE_BUSY_NONE;
        request(host_a, 16'h0908, {trace_op(16'h0000), trace_op(16'h0000)}, "trace reads after busy answers");
        check_transmit("busy trace reads");
        check_counters("trace reads");
    endtask

    // Waits for the stand-in to see a number of trace requests
    task automatic wait_trace_requests(input int count, input string name);
        int cycles = 0;
        while (trace_requests < count && cycles < 100000) begin
            @(posedge core_clk);
            cycles++;
        end
        check(trace_requests >= count, $sformatf("%s: trace request %0d raised within 2 ms", name, count));
    endtask

    // Port reset while a trace read waits for its ack. The port's rewind
    // puts the stand-in's pointer back on the first word of the cut request.
    task automatic case_trace_port_reset();
        operations_t lost = {trace_op(16'h0000), trace_op(16'h0000), trace_op(16'h0000)};
        operations_t ops = {trace_op(16'h0000), read_op(16'h0000), trace_op(16'h0001), read_op(PORT_IP),
                            trace_op(16'h0002)};

        counters_sync();

        // The late ack would come after the reset ends, while the next request
        // is on the line. The rewind drops it and gives back the first word.
        trace_delay = 40;
        line_send(request_frame(host_a, 16'h0A01, lost));
        wait_trace_requests(2, "ack after the port reset");
        port_reset(10);
        trace_delay = 0;
        expected_order = {expected_order, "t"};
        expected_trace_transfers += 1;
        repeat (3) @(posedge rgmii_rx_clk);
        request(host_a, 16'h0A02, ops, "request received during the late trace ack");
        check_transmit("trace ack after the port reset");
        check_counters("trace ack after the port reset");

        // The late ack comes in the reset
        trace_delay = 40;
        line_send(request_frame(host_b, 16'h0A03, lost));
        wait_trace_requests(1, "ack in the port reset");
        port_reset(60);
        trace_delay = 0;
        expected_trace_unclaimed += 1;
        repeat (3) @(posedge rgmii_rx_clk);
        request(host_b, 16'h0A04, ops, "first request after a trace ack in the reset");
        request(host_a, 16'h0A05, lost, "second request after a trace ack in the reset");
        check_transmit("trace ack in the port reset");
        check_counters("trace ack in the port reset");
    endtask

    // Request errors and ignored frames

    task automatic request_error(input bytes_t frame);
        line_send(frame);
        counters[RX_FRAMES]++;
        counters[REQ_ERRORS]++;
    endtask

    task automatic ignored(input bytes_t frame);
        line_send(frame);
        counters[RX_FRAMES]++;
    endtask

    // After a missed check the port may still hold frames. We send a probe
    // request every 100 us, and if none is answered within 1 ms we reset the
    // port, so the next group starts from an idle port.
    task automatic recover(input string name);
        bit answered = 1'b0;
        for (int i = 0; i < 10 && !answered; i++) begin
            line_send(request_frame(host_a, 16'hEEEE, {read_op(16'h0000)}));
            #100_000;
            answered = received.size() > 0;
        end
        check(answered, {name, ": port answers a probe request within 1 ms"});
        if (!answered) begin
            wait_line();
            port_reset(50);
        end
        #1_000_000;
        settle(name);
        foreach (received[i])
            identification = get16(received[i].data, 18) + 16'd1;
        received.delete();
        host_log.delete();
        operation_log = "";
        bad_frames.delete();
        counters_sync();
    endtask

    task automatic case_request_errors();
        operations_t ops = {read_op(16'h0000), read_op(16'h0001)};
        operations_t many;
        bytes_t frame;
        bytes_t payload;

        counters_sync();

        // Magic, version and count 0
        frame = request_frame(host_a, 16'h0301, ops);
        set16(frame, 42, 16'h4B52);
        request_error(frame);
        frame = request_frame(host_a, 16'h0302, ops);
        frame[44] = 8'h02;
        request_error(frame);
        request_error(request_frame(host_a, 16'h0303, many));

        // UDP length not 16 + 8n
        payload = protocol_payload(16'h0305, ops);
        repeat (4) payload.push_back(8'h00);
        request_error(udp_frame(port_mac(), host_a.mac, host_a.ip, port_ip(), host_a.port, port_udp(),
                                16'h0305, 16'h0000, payload));
        frame = request_frame(host_a, 16'h0306, {ops, read_op(16'h0000)});
        set16(frame, 48, 16'd2);
        request_error(frame);
        payload = protocol_payload(16'h0307, ops);
        payload = payload[0:15];
        frame = udp_frame(port_mac(), host_a.mac, host_a.ip, port_ip(), host_a.port, port_udp(),
                          16'h0307, 16'h0000, payload);
        request_error(frame);
        payload = protocol_payload(16'h0308, ops);
        payload = payload[0:7];
        request_error(udp_frame(port_mac(), host_a.mac, host_a.ip, port_ip(), host_a.port, port_udp(),
                                16'h0308, 16'h0000, payload));
        check_transmit("short request errors");
        check_counters("short request errors");

        // A long frame that gets no reply must not hold the receive buffer
        for (int i = 0; i < 129; i++)
            many.push_back(read_op(16'h0001));
        request_error(request_frame(host_a, 16'h0304, many));
        settle("count 129");
        request(host_a, 16'h0309, ops, "request 20 us after a request error of 1,086 bytes");
        check_transmit("long request error");
        check_counters("long request error");
        recover("long request error");

        // Ignored frames (IPv4 checksum, MF, offset, MAC, broadcast, address, port, protocol, version)
        frame = request_frame(host_a, 16'h0311, ops);
        frame[25] ^= 8'h01;
        ignored(frame);
        frame = request_frame(host_a, 16'h0312, ops);
        frame[20] = 8'h20;
        seal_ip(frame);
        ignored(frame);
        frame = request_frame(host_a, 16'h0313, ops);
        frame[21] = 8'h01;
        seal_ip(frame);
        ignored(frame);
        frame = request_frame(host_a, 16'h0314, ops);
        frame[5] ^= 8'h01;
        ignored(frame);
        frame = request_frame(host_a, 16'h0315, ops);
        for (int i = 0; i < 6; i++)
            frame[i] = 8'hFF;
        ignored(frame);
        frame = request_frame(host_a, 16'h0316, ops);
        frame[33] ^= 8'h01;
        seal_ip(frame);
        ignored(frame);
        frame = request_frame(host_a, 16'h0317, ops);
        set16(frame, 36, port_udp() + 16'd1);
        ignored(frame);
        frame = request_frame(host_a, 16'h0318, ops);
        frame[23] = 8'd6;
        seal_ip(frame);
        ignored(frame);
        frame = request_frame(host_a, 16'h0319, ops);
        frame[14] = 8'h65;
        seal_ip(frame);
        ignored(frame);

        // Four bytes of options (NOP, NOP, NOP, end)
        frame = request_frame(host_a, 16'h031A, ops);
        frame.insert(34, 8'h00);
        frame.insert(34, 8'h01);
        frame.insert(34, 8'h01);
        frame.insert(34, 8'h01);
        frame[14] = 8'h46;
        set16(frame, 16, get16(frame, 16) + 16'd4);
        seal_ip(frame);
        ignored(frame);
        check_transmit("ignored frames");
        check_counters("ignored frames");

        // A long ignored frame
        frame = request_frame(host_a, 16'h031B, many[0:127]);
        set16(frame, 36, port_udp() + 16'd1);
        ignored(frame);
        settle("long ignored frame");
        request(host_a, 16'h031C, ops, "request 20 us after an ignored frame of 1,078 bytes");
        check_transmit("long ignored frame");
        check_counters("long ignored frame");
        recover("long ignored frame");
    endtask

    // Receive errors, lengths, back to back and overflow

    task automatic case_receive();
        operations_t one = {read_op(16'h0001)};
        operations_t reads;
        bytes_t frame;

        counters_sync();

        for (int i = 0; i < 128; i++)
            reads.push_back(read_op((i % 3 == 0) ? 16'h0000 : (i % 3 == 1) ? 16'h000C : PORT_IP));

        line_send(request_frame(host_a, 16'h0401, one), 7, 12, -1, 32'h0000_0100);
        line_send(request_frame(host_a, 16'h0402, reads), 7, 12, -1, 32'h8000_0000);
        line_send(request_frame(host_a, 16'h0403, one), 7, 12, 30);
        // RX_ER on the last FCS byte only
        frame = request_frame(host_a, 16'h0404, reads);
        line_send(frame, 7, 12, frame.size() + 3);
        counters[RX_FCS_ERRORS] += 4;
        check_transmit("wrong FCS and RX_ER");
        check_counters("wrong FCS and RX_ER");

        // 63 and 1,523 bytes with the FCS are dropped, 64 and 1,522 taken
        frame = padded(request_frame(host_a, 16'h0405, one), 59);
        line_send(frame, 7, 12, -1, 32'd0, 1'b0);
        frame = padded(request_frame(host_a, 16'h0406, reads), 1519);
        line_send(frame, 7, 12, -1, 32'd0, 1'b0);
        counters[RX_DROPS] += 2;
        check_transmit("63 and 1,523 bytes");
        frame = request_frame(host_a, 16'h0407, one);
        check(frame.size() == 58, "bench one-operation request is 58 bytes");
        request(host_a, 16'h0407, one, "64-byte request");
        wait_line();
        frame = padded(request_frame(host_a, 16'h0408, reads), 1518);
        expect_frame(reply_frame(host_a, 16'h0408, run_operations(reads, 1'b0), identification),
                     "1,522-byte request");
        identification++;
        counters[RX_FRAMES]++;
        counters[REQUESTS]++;
        line_send(frame, 7, 12, -1, 32'd0, 1'b0);
        check_transmit("64 and 1,522 bytes");
        check_counters("frame lengths");

        // Back to back, 12-byte gap, 7-byte preamble and then the shortest
        // one the receive rule allows (one 0x55 before the SFD)
        for (int i = 0; i < 4; i++)
            request(host_b, 16'h0410 + 16'(i), {read_op(16'h0000), read_op(16'h0009)},
                    $sformatf("back-to-back request %0d", i));
        check_transmit("back to back, 7-byte preamble");
        for (int i = 0; i < 4; i++) begin
            operations_t ops = {read_op(16'h000C), read_op(16'h0001)};
            expect_frame(reply_frame(host_b, 16'h0420 + 16'(i), run_operations(ops, 1'b0), identification),
                         $sformatf("back-to-back request %0d, short preamble", i));
            identification++;
            counters[RX_FRAMES]++;
            counters[REQUESTS]++;
            line_send(request_frame(host_b, 16'h0420 + 16'(i), ops), 1);
        end
        check_transmit("back to back, 1-byte preamble");
        check_counters("back to back");

        case_overflow(reads);
    endtask

    // Requests of 128 operations back to back outrun the engine. Whatever
    // is answered must be exact and in order, and answers plus drops must
    // equal the frames sent.
    task automatic case_overflow(input operations_t reads);
        localparam int SENT = 10;
        int answered = 0;
        int next = 0;
        logic [15:0] first_tag = 16'h0B00;

        for (int i = 0; i < SENT; i++)
            line_send(request_frame(host_a, first_tag + 16'(i), reads));
        settle("receive buffer overflow");

        foreach (received[r]) begin
            logic [15:0] tag = (received[r].data.size() >= 48) ? get16(received[r].data, 46) : 16'd0;
            while (next < SENT && first_tag + 16'(next) != tag)
                next++;
            if (next == SENT)
                break;
            expect_frame(reply_frame(host_a, tag, run_operations(reads, 1'b0), identification),
                         $sformatf("answer to burst request %0d", next));
            identification++;
            answered++;
            next++;
        end
        $display("receive buffer overflow: %0d of %0d requests answered", answered, SENT);
        check(answered > 0 && answered < SENT, "burst overflows the receive buffer and some requests are answered");
        counters[RX_FRAMES] += answered;
        counters[REQUESTS] += answered;
        counters[RX_DROPS] += SENT - answered;
        check_transmit("receive buffer overflow");
        check_counters("receive buffer overflow, answered plus dropped");
    endtask

    // Core in reset

    task automatic core_reset(input bit value);
        @(posedge core_clk);
        #1;
        core_in_reset = value;
        core_reset_model = value;
    endtask

    task automatic case_core_reset();
        operations_t ops = {read_op(16'h0000), read_op(16'h000C), write_op(16'h000C, 32'h1111_2222),
                            read_op(16'h000C), write_op(PORT_UDP, 32'h0000_6000), read_op(PORT_UDP),
                            write_op(16'h0009, 32'h3333_4444)};

        counters_sync();

        core_reset(1'b1);
        request(host_a, 16'h0501, ops, "every operation busy while the core is in reset");
        check_transmit("core in reset");
        core_reset(1'b0);
        request(host_a, 16'h0502, {read_op(16'h000C), read_op(PORT_UDP), read_op(16'h0009)},
                "writes made in core reset were dropped");
        check_transmit("after core reset");
        check_counters("core reset");
    endtask

    // Forwarded frames

    task automatic case_forward();
        int sizes[] = '{60, 61, 64, 127, 1500, 1522, 2000, 9002, 60, 333, 9014, 9014, 9003, 61};
        bytes_t frame;
        operations_t ops = {read_op(16'h0001)};
        int largest_expected;

        counters_sync();

        // The largest packet of 320 words is 9,014 bytes, 9,018 on the line with its FCS
        largest_line_frame = 0;
        foreach (sizes[i]) begin
            frame = random_bytes(sizes[i]);
            forward(frame);
            expect_frame(frame, $sformatf("forwarded frame of %0d bytes", sizes[i]), 1'b1);
        end
        check_transmit("forwarded frames");
        largest_expected = $test$plusargs("plant_release1_limit") ? 9006 : 9018;
        check(largest_line_frame == largest_expected,
              $sformatf("largest forwarded frame sent whole with its FCS: %0d bytes, expected %0d",
                        largest_line_frame, largest_expected));

        // A reply ready during a long forwarded frame goes before the next one
        frame = random_bytes(3000);
        forward(frame);
        expect_frame(frame, "forwarded frame in flight", 1'b1);
        while (forward_taken.size() == 0) @(posedge tx_clk);
        request(host_a, 16'h0601, ops, "reply waiting with a forwarded frame");
        frame = random_bytes(700);
        forward(frame);
        expect_frame(frame, "forwarded frame waiting with a reply", 1'b1);
        check_transmit("reply before forwarded frame");

        // and a forwarded frame offered while a reply is on the line follows it
        request(host_a, 16'h0602, {ops, ops, ops, ops, ops, ops, ops, ops}, "reply on the line");
        wait (phy_in_frame);
        frame = random_bytes(80);
        forward(frame);
        expect_frame(frame, "forwarded frame offered during a reply", 1'b1);
        check_transmit("forwarded frame after reply");
        check_counters("forwarded frames");
    endtask

    // Port reset alone

    bit port_reset_previous = 1'b1;
    int first_cycle_requests = 0;

    always @(posedge core_clk) begin
        if (reg_req && port_rst_n && !port_reset_previous)
            first_cycle_requests++;
        port_reset_previous <= port_rst_n;
    end

    // Asserted at any time, released just after a core clock edge
    task automatic port_reset(input int cycles);
        #($urandom_range(19000, 1) / 1000.0);
        port_rst_n = 1'b0;
        repeat (cycles) @(posedge core_clk);
        #1;
        port_rst_n = 1'b1;
        counters_clear();
        identification = 16'd0;
        forward_taken.delete();
    endtask

    // The synchronized receive reset ends at the second rgmii_rx_clk edge
    // after the release, so a symbol queued then is on the line at the third
    bit          first_rx_armed = 1'b0;
    operations_t first_rx_operations;

    initial forever begin
        wait (first_rx_armed);
        @(posedge port_rst_n);
        @(posedge rgmii_rx_clk);
        @(posedge rgmii_rx_clk);
        check(line.size() == 0 && line_symbol == 10'd0, "line idle when the receive reset ends");
        request(host_b, 16'h0702, first_rx_operations, "request in the first cycle after the reset");
        @(posedge rgmii_rx_clk);
        check(line_symbol == {2'b01, 8'h55}, "preamble on the line at the first edge after the reset ends");
        first_rx_armed = 1'b0;
    end

    task automatic case_port_reset();
        operations_t reads;
        operations_t ops = {read_op(16'h0000), read_op(PORT_IP), read_op(PORT_MAC_LO)};
        logic [31:0] value;

        counters_sync();

        for (int i = 0; i < 128; i++)
            reads.push_back(read_op(16'h0001));

        bus_write(PORT_MAC_LO, 32'h0000_0077);
        bus_write(PORT_IP, 32'hC0A8_0A77);
        request(host_a, 16'h0700, ops, "request to the new settings");
        check_transmit("settings before port reset");

        // Reset in mid receive frame. The rest of the frame after the release is not a frame.
        line_send(request_frame(host_a, 16'h0701, reads));
        #3000;
        port_reset(50);
        check_transmit("port reset in mid receive frame");
        check_counters("port reset in mid receive frame, counters clear, settings kept");

        // A request whose preamble starts in the first rgmii_rx cycle after the reset
        first_rx_operations = ops;
        first_rx_armed = 1'b1;
        port_reset(20);
        wait (!first_rx_armed);
        check_transmit("first cycle after port reset");
        check_counters("first cycle after port reset");

        // Window access in the first core cycle after the reset. The bus
        // puts the SPI request on the window three edges after the toggle.
        first_cycle_requests = 0;
        @(posedge core_clk);
        #1;
        port_rst_n = 1'b0;
        repeat (10) @(posedge core_clk);
        #1;
        spi_request_write = 1'b1;
        spi_request_address = PORT_UDP;
        spi_request_wdata = 32'h0000_4D4D;
        spi_request_toggle = ~spi_request_toggle;
        repeat (3) @(posedge core_clk);
        #1;
        port_rst_n = 1'b1;
        counters_clear();
        identification = 16'd0;
        model_write(PORT_UDP, 32'h0000_4D4D);
        repeat (12) @(posedge core_clk);
        check(first_cycle_requests == 1, "window write lands in the first core cycle after the port reset");
        bus_read(PORT_UDP, value);
        check(value == 32'h0000_4D4D, "PORT_UDP written in the first cycle after the port reset");
        request(host_a, 16'h0703, ops, "request to the PORT_UDP written after the reset");
        check_transmit("window access after port reset");

        // In mid transmit frame, forwarded and then a reply
        forward(random_bytes(3000));
        while (forward_taken.size() == 0) @(posedge tx_clk);
        #10000;
        port_reset(50);
        expected_bad++;
        begin
            bytes_t frame = random_bytes(100);
            forward(frame);
            expect_frame(frame, "forwarded frame just after the reset", 1'b1);
        end
        check_transmit("port reset in mid forwarded frame");
        check_counters("port reset in mid forwarded frame");

        void'(run_operations(reads, 1'b0));
        line_send(request_frame(host_a, 16'h0704, reads));
        wait (phy_in_frame);
        #3000;
        port_reset(50);
        expected_bad++;
        request(host_a, 16'h0705, ops, "request after a reply was cut");
        check_transmit("port reset in mid reply");
        check_counters("port reset in mid reply");
    endtask

    // PHY receive clock stops

    task automatic case_clock_stop();
        operations_t ops = {read_op(16'h0000), read_op(PORT_UDP)};
        bytes_t frame;

        counters_sync();

        request(host_a, 16'h0801, ops, "request before the clock stops");
        check_transmit("before the receive clock stops");

        @(negedge rgmii_rx_clk);
        rx_clock_run = 1'b0;
        #5000;
        check_counters("window reads while the receive clock is stopped");
        frame = random_bytes(200);
        forward(frame);
        expect_frame(frame, "forwarded frame while the receive clock is stopped", 1'b1);
        check_transmit("receive clock stopped");
        #50000;
        rx_clock_run = 1'b1;

        request(host_a, 16'h0802, ops, "first request after the clock restarts");
        request(host_b, 16'h0803, {ops, read_op(16'h000C)}, "second request after the clock restarts");
        check_transmit("after the receive clock restarts");
        check_counters("after the receive clock restarts");
    endtask

    // Sequence

    initial begin
        registers_reset();
        counters_clear();
        #95;
        cfg_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        #1;
        port_rst_n = 1'b1;
        repeat (200) @(posedge core_clk);

        // +rx_delay_only runs the receive delay cases alone
        if ($test$plusargs("rx_delay_only")) begin
            case_rx_delay_power_on();
            case_rx_delay();
            $display("%0d passed, %0d failed", passed, failed);
            $finish(0);
        end

        case_mdio_power_on();
        case_rx_delay_power_on();
        case_self_test();
        case_arp();
        case_requests();
        case_reply_address();
        case_trace_reads();
        case_request_errors();
        case_receive();
        case_core_reset();
        case_forward();
        case_port_reset();
        case_trace_port_reset();
        case_clock_stop();
        case_mdio_reset_count();
        case_mdio();
        case_rx_delay();

        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

    // Watchdog
    initial begin
        #100_000_000;
        check(1'b0, "testbench finished within 100 ms");
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end
