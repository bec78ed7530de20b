// Receive line, forward source, bus accesses and result bookkeeping

    // Receive line

    // Queues a frame with its FCS. error_at sets RX_ER on that byte of the
    // frame, counted from the destination MAC.
    task automatic line_send(input bytes_t frame, input int preamble = 7, input int gap = 12,
                             input int error_at = -1, input logic [31:0] fcs_flip = 32'd0,
                             input bit pad = 1'b1);
        bytes_t data = pad ? padded(frame) : frame;
        data = with_fcs(data, fcs_flip);
        repeat (preamble)
            line.push_back({2'b01, 8'h55});
        line.push_back({2'b01, 8'hD5});
        foreach (data[i])
            line.push_back({(i == error_at), 1'b1, data[i]});
        repeat (gap)
            line.push_back(10'd0);
    endtask

    task automatic wait_line();
        while (line.size() > 0 || line_symbol != 10'd0)
            @(posedge core_clk);
    endtask

    // Forward source on tx_clk, offering one whole frame at a time

    bytes_t  forward_frames[$];
    realtime forward_taken[$];
    int      forward_breaks = 0;
    int      forward_ready_in_reset = 0;
    bit      forward_busy = 1'b0;

    task automatic forward(input bytes_t frame);
        forward_frames.push_back(frame);
    endtask

    initial begin
        int  index = 0;
        bit  taking = 1'b0;
        bit  moved;
        bit  broken = 1'b0;
        forever begin
            @(negedge tx_clk);
            moved = fwd_valid && fwd_ready;
            if (!port_rst_n && fwd_ready)
                forward_ready_in_reset++;
            if (taking && !fwd_ready && port_rst_n && !broken) begin
                forward_breaks++;
                broken = 1'b1;
                $display("fwd_ready low in mid-frame at byte %0d, %0.3f us", index, $realtime / 1000.0);
            end

            @(posedge tx_clk);
            #1;
            if (!port_rst_n) begin
                // The forward path is in port reset too and drops its frame
                if (fwd_valid || taking)
                    void'(forward_frames.pop_front());
                fwd_valid = 1'b0;
                fwd_last = 1'b0;
                index = 0;
                taking = 1'b0;
                broken = 1'b0;
            end else begin
                if (moved) begin
                    if (index == 0)
                        forward_taken.push_back($realtime);
                    taking = 1'b1;
                    if (fwd_last) begin
                        void'(forward_frames.pop_front());
                        index = 0;
                        taking = 1'b0;
                        broken = 1'b0;
                    end else
                        index++;
                end
                if (forward_frames.size() > 0) begin
                    fwd_valid = 1'b1;
                    fwd_data = forward_frames[0][index];
                    fwd_last = (index == forward_frames[0].size() - 1);
                end else begin
                    fwd_valid = 1'b0;
                    fwd_last = 1'b0;
                end
            end
            forward_busy = fwd_valid || taking;
        end
    end

    // Bus accesses through the other master, as from the SPI target

    task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                              output logic [31:0] data);
        @(posedge core_clk);
        #1;
        spi_request_write = write;
        spi_request_address = address;
        spi_request_wdata = value;
        spi_request_toggle = ~spi_request_toggle;
        repeat (12) @(posedge core_clk);
        #1;
        data = spi_read_data;
        if (write)
            model_write(address, value);
    endtask

    task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
        bus_access(1'b0, address, 32'd0, data);
    endtask

    task automatic bus_write(input logic [15:0] address, input logic [31:0] value);
        logic [31:0] ignored;
        bus_access(1'b1, address, value, ignored);
    endtask

    // Expected frames and counters

    typedef struct {
        bytes_t data;
        string  name;
        bit     forwarded;
    } expected_t;

    expected_t   expected[$];
    int          expected_bad = 0;
    logic [15:0] identification = 16'd0;
    int unsigned counters[logic [15:0]];

    function automatic void counters_clear();
        for (logic [15:0] address = RX_FRAMES; address <= TX_FRAMES; address++)
            counters[address] = 0;
    endfunction

    function automatic void expect_frame(input bytes_t data, input string name, input bit forwarded = 1'b0);
        expected_t frame;
        frame.data = padded(data);
        frame.name = name;
        frame.forwarded = forwarded;
        expected.push_back(frame);
        counters[TX_FRAMES]++;
    endfunction

    // A request that must be answered, run on the model now
    task automatic request(input host_t host, input logic [15:0] tag, input operations_t operations,
                           input string name);
        bytes_t frame = request_frame(host, tag, operations);
        logic [47:0] own_mac = port_mac();
        logic [31:0] own_ip = port_ip();
        logic [15:0] own_udp = port_udp();
        operations_t answers = run_operations(operations, core_reset_model);

        // The reply comes from the address the request was sent to
        expect_frame(udp_frame(host.mac, own_mac, own_ip, host.ip, own_udp, host.port, identification,
                               16'h4000, protocol_payload(tag, answers)), name);
        identification++;
        counters[RX_FRAMES]++;
        counters[REQUESTS]++;
        line_send(frame);
    endtask

    // Waits until line, engine, bus and transmitter have been quiet for 20 us
    task automatic settle(input string name);
        int quiet = 0;
        int cycles = 0;
        while (quiet < 1000 && cycles < 200000) begin
            @(posedge core_clk);
            cycles++;
            if (line.size() > 0 || line_symbol != 10'd0 || phy_in_frame || host_req || forward_busy ||
                forward_frames.size() > 0 || trace_read_req || trace_pending)
                quiet = 0;
            else
                quiet++;
        end
        check(quiet >= 1000, {name, ": port goes quiet within 4 ms"});
    endtask

    function automatic string first_difference(input bytes_t actual, input bytes_t wanted);
        for (int i = 0; i < actual.size() && i < wanted.size(); i++)
            if (actual[i] != wanted[i])
                return $sformatf("byte %0d (%s) is 0x%02h, expected 0x%02h", i, field_name(wanted, i),
                                 actual[i], wanted[i]);
        return $sformatf("%0d bytes, expected %0d", actual.size(), wanted.size());
    endfunction

    // Compares what the PHY received and what the bus ran against the expectations
    task automatic check_transmit(input string name);
        realtime previous_stop = 0;
        int forwarded = 0;
        int waited = 0;
        settle(name);

        // The specification sets no bound on the engine's latency, so a
        // missing reply is given another 2 ms before it counts as lost
        while (received.size() < expected.size() && waited < 2000) begin
            #1000;
            waited++;
        end
        if (waited > 0) begin
            settle(name);
            $display("%s: waited %0d us more for %0d frames", name, waited, expected.size());
        end

        for (int i = 0; i < expected.size() || i < received.size(); i++) begin
            if (i >= received.size()) begin
                check(1'b0, $sformatf("%s: %s sent", name, expected[i].name));
                continue;
            end
            if (i >= expected.size()) begin
                check(1'b0, $sformatf("%s: no frame beyond %0d, got %0d bytes (%s)", name, expected.size(),
                                      received[i].data.size(),
                                      (received[i].data.size() >= 48) ?
                                      $sformatf("tag 0x%04h", get16(received[i].data, 46)) : "short"));
                continue;
            end
            check(received[i].data == expected[i].data,
                  $sformatf("%s: %s, %s", name, expected[i].name,
                            first_difference(received[i].data, expected[i].data)));
            // A forwarded frame is taken at a boundary, never earlier than
            // the last 4 bytes of the frame before it on the line
            if (expected[i].forwarded) begin
                if (forwarded < forward_taken.size())
                    check(forward_taken[forwarded] >= previous_stop - 32.0,
                          $sformatf("%s: %s started at a frame boundary", name, expected[i].name));
                forwarded++;
            end
            previous_stop = received[i].stop;
        end
        check(forwarded == forward_taken.size(),
              $sformatf("%s: %0d forwarded frames taken, %0d expected", name, forward_taken.size(), forwarded));

        for (int i = 0; i < expected_accesses.size() || i < host_log.size(); i++) begin
            if (i >= host_log.size() || i >= expected_accesses.size()) begin
                check(1'b0, $sformatf("%s: %0d bus accesses, expected %0d", name, host_log.size(),
                                      expected_accesses.size()));
                break;
            end
            check(host_log[i] == expected_accesses[i],
                  $sformatf("%s: bus access %0d is %s 0x%04h 0x%08h, expected %s 0x%04h 0x%08h", name, i,
                            host_log[i].write ? "write" : "read", host_log[i].address, host_log[i].data,
                            expected_accesses[i].write ? "write" : "read", expected_accesses[i].address,
                            expected_accesses[i].data));
        end

        check(operation_log == expected_order,
              $sformatf("%s: bus accesses and trace reads run in request order (\"%s\", expected \"%s\")",
                        name, operation_log, expected_order));
        check(trace_transfers == expected_trace_transfers && trace_unclaimed == expected_trace_unclaimed,
              $sformatf("%s: %0d trace reads taken and %0d acks left untaken, expected %0d and %0d", name,
                        trace_transfers, trace_unclaimed, expected_trace_transfers, expected_trace_unclaimed));
        check(trace_protocol_errors == 0 && trace_requests == trace_transfers + trace_unclaimed + trace_dropped,
              $sformatf("%s: trace_read_req held until its trace_read_ack (%0d dropped early, %0d requests for %0d acks and %0d dropped)",
                        name, trace_protocol_errors, trace_requests, trace_transfers + trace_unclaimed,
                        trace_dropped));
        check(trace_requests_in_reset == 0, $sformatf("%s: trace_read_req low in port reset", name));
        check(trace_busy_plan.size() == 0,
              $sformatf("%s: %0d planned trace answers not asked for", name, trace_busy_plan.size()));

        // The next reply counts on from the last one seen, so one wrong
        // identification is reported once
        foreach (received[i])
            if (received[i].data.size() >= 42 && get16(received[i].data, 12) == 16'h0800 &&
                {get16(received[i].data, 6), get32(received[i].data, 8)} == port_mac())
                identification = get16(received[i].data, 18) + 16'd1;

        check(bad_frames.size() == expected_bad,
              $sformatf("%s: %0d bad frames on the line, expected %0d", name, bad_frames.size(), expected_bad));
        check(gap_violations == 0, $sformatf("%s: inter-frame gaps of 12 bytes or more", name));
        check(tx_error_cycles == 0, $sformatf("%s: TX_ER never set", name));
        check(starts_in_reset == 0, $sformatf("%s: no frame starts in port reset", name));
        check(forward_breaks == 0, $sformatf("%s: fwd_ready high through every forwarded frame", name));
        check(forward_ready_in_reset == 0, $sformatf("%s: fwd_ready low in port reset", name));
        check(host_protocol_errors == 0, $sformatf("%s: host master holds its requests", name));
        check(window_late == 0 && window_stray == 0, $sformatf("%s: window answers within 3 cycles", name));

        expected.delete();
        received.delete();
        expected_accesses.delete();
        host_log.delete();
        forward_taken.delete();
        bad_frames.delete();
        expected_bad = 0;
        gap_violations = 0;
        tx_error_cycles = 0;
        starts_in_reset = 0;
        forward_breaks = 0;
        forward_ready_in_reset = 0;
        host_protocol_errors = 0;
        window_late = 0;
        window_stray = 0;
        trace_clear();
    endtask

    // Takes the port's counters as the model's, so a case checks its own counts
    task automatic counters_sync();
        logic [31:0] value;
        for (logic [15:0] address = RX_FRAMES; address <= TX_FRAMES; address++) begin
            bus_read(address, value);
            counters[address] = value;
        end
    endtask

    // Counters and settings read through the bus
    task automatic check_counters(input string name);
        string names[7] = '{"RX_FRAMES", "RX_FCS_ERRORS", "RX_DROPS", "REQUESTS", "REQUEST_ERRORS",
                            "ARP_REPLIES", "TX_FRAMES"};
        logic [31:0] value;
        for (int i = 0; i < 7; i++) begin
            bus_read(RX_FRAMES + 16'(i), value);
            check(value == counters[RX_FRAMES + 16'(i)],
                  $sformatf("%s: %s is %0d, expected %0d", name, names[i], value, counters[RX_FRAMES + 16'(i)]));
            // A wrong count is reported here once, the next check counts on from the port's value
            counters[RX_FRAMES + 16'(i)] = value;
        end
        for (logic [15:0] address = PORT_MAC_HI; address <= PORT_UDP; address++) begin
            bus_read(address, value);
            check(value == registers[address],
                  $sformatf("%s: setting 0x%04h is 0x%08h, expected 0x%08h", name, address, value,
                            registers[address]));
        end
    endtask
