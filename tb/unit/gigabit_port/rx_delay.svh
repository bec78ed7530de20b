// Receive delay: RX_DELAY, the five DELAYF cells and the receive eye

    localparam logic [15:0] RX_DELAY = 16'h0193;

    localparam int DELAY_RESET_TAPS = 64;
    localparam int STEP_CYCLES      = 4;

    // Taps of the DELAYF models, lanes 0 to 3 on RXD and lane 4 on RX_CTL
    function automatic int cell_tap(input int lane);
        case (lane)
            0: return dut.pins.rx_delay[0].delay.tap;
            1: return dut.pins.rx_delay[1].delay.tap;
            2: return dut.pins.rx_delay[2].delay.tap;
            3: return dut.pins.rx_delay[3].delay.tap;
            default: return dut.pins.rx_delay[4].delay.tap;
        endcase
    endfunction

    function automatic bit cells_at(input int taps);
        for (int lane = 0; lane < 5; lane++)
            if (cell_tap(lane) != taps)
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic string cell_taps();
        return $sformatf("%0d %0d %0d %0d %0d", cell_tap(0), cell_tap(1), cell_tap(2), cell_tap(3), cell_tap(4));
    endfunction

    // RX_DELAY as it must read with the cells at taps
    function automatic logic [31:0] delay_value(input int target, input int taps);
        return {15'd0, taps != target, 1'b0, 7'(taps), 1'b0, 7'(target)};
    endfunction

    // Waits up to 2,000 cycles for the cells to pass a tap on their way
    // up or down
    task automatic wait_cells(input int tap, input bit up, input string name);
        int cycles = 0;
        while ((up ? cell_tap(0) < tap : cell_tap(0) > tap) && cycles < 2000) begin
            @(posedge core_clk);
            cycles++;
        end
        check(up ? cell_tap(0) >= tap : cell_tap(0) <= tap,
              $sformatf("%s: cells pass %0d taps within 2,000 cycles (at %0d)", name, tap, cell_tap(0)));
    endtask

    // Cell monitor
    //
    // It numbers the core cycles on its own and notes each change of the
    // cells, every cycle in which the five disagree, and each RX_DELAY access
    // at the window with the tap the cells had in that cycle. A change is
    // seen at the edge after the MOVE pulse.
    int delay_cycle = 0;
    int cell_last = DELAY_RESET_TAPS;
    int step_cycles[$];
    int step_taps[$];
    int cells_apart = 0;
    int delay_write_cycle = -1;
    int delay_read_cycle = -1;
    int delay_read_tap = -1;

    always @(posedge core_clk) begin
        int tap;
        tap = cell_tap(0);
        if (!cells_at(tap)) begin
            cells_apart++;
            if (cells_apart <= 5)
                $display("DELAYF cells apart (%s) in cycle %0d", cell_taps(), delay_cycle);
        end
        if (tap != cell_last) begin
            step_cycles.push_back(delay_cycle);
            step_taps.push_back(tap);
        end
        cell_last = tap;
        if (reg_req && reg_addr == RX_DELAY[6:0]) begin
            if (reg_we)
                delay_write_cycle = delay_cycle;
            else begin
                delay_read_cycle = delay_cycle;
                delay_read_tap = tap;
            end
        end
        delay_cycle++;
    end

    // Polls RX_DELAY until bit 16 clears. Each read must hold the target,
    // the taps the cells had when it reached the port and bit 16 set exactly
    // while they differ. Two reads in one move must be as many steps apart as
    // the four-cycle rate gives for the cycles between them.
    task automatic delay_follow(input int target, input string name);
        logic [31:0] value;
        int reads = 0;
        int faults = 0;
        int rate_faults = 0;
        int previous_cycle = -1;
        int previous_taps = 0;
        bit moving_seen = 1'b0;
        do begin
            bus_read(RX_DELAY, value);
            reads++;
            moving_seen |= value[16];
            if (value != delay_value(target, delay_read_tap)) begin
                faults++;
                if (faults <= 3)
                    $display("%s: RX_DELAY read 0x%08h in cycle %0d with the cells at %0d, expected 0x%08h", name,
                             value, delay_read_cycle, delay_read_tap, delay_value(target, delay_read_tap));
            end
            if (previous_cycle >= 0 && value[16]) begin
                int span = delay_read_cycle - previous_cycle;
                int moved = (target > previous_taps) ? int'(value[14:8]) - previous_taps
                                                     : previous_taps - int'(value[14:8]);
                if (moved < span / STEP_CYCLES || moved > (span + STEP_CYCLES - 1) / STEP_CYCLES) begin
                    rate_faults++;
                    if (rate_faults <= 3)
                        $display("%s: taps field moved %0d toward %0d in %0d cycles", name, moved, target, span);
                end
            end
            previous_cycle = delay_read_cycle;
            previous_taps = value[14:8];
        end while (value[16] && reads < 300);
        check(faults == 0, $sformatf("%s: %0d of %0d RX_DELAY reads show target %0d, the cells' taps and bit 16 set while they differ",
                                     name, reads - faults, reads, target));
        check(rate_faults == 0, $sformatf("%s: taps field walks one tap per %0d cycles between reads (%0d faults)",
                                          name, STEP_CYCLES, rate_faults));
        check(!value[16] && value[14:8] == 7'(target),
              $sformatf("%s: move ends, RX_DELAY 0x%08h", name, value));
        check(cells_at(target), $sformatf("%s: all five cells at %0d (%s)", name, target, cell_taps()));
    endtask

    // Steps of the cells from index first up to last (all when last is -1).
    // Every step is one tap toward target, except one already under way in
    // the cycle of the write, and steps follow each other every four cycles.
    int move_start_tap = DELAY_RESET_TAPS;

    function automatic void check_steps(input int first, input int last, input int target, input int write_cycle,
                                        input string name);
        int wrong_way = 0;
        int bad_intervals = 0;
        if (last < 0)
            last = step_taps.size();
        for (int i = first; i < last; i++) begin
            int  from_tap = (i > 0) ? step_taps[i - 1] : move_start_tap;
            int  toward = (from_tap < target) ? from_tap + 1 : from_tap - 1;
            bit  one_tap = step_taps[i] == from_tap + 1 || step_taps[i] == from_tap - 1;
            if (step_taps[i] != toward && !(one_tap && step_cycles[i] <= write_cycle + 1)) begin
                wrong_way++;
                if (wrong_way <= 3)
                    $display("%s: cells went from %0d to %0d in cycle %0d, target %0d written in cycle %0d",
                             name, from_tap, step_taps[i], step_cycles[i], target, write_cycle);
            end
            if (i > first && step_cycles[i] - step_cycles[i - 1] != STEP_CYCLES) begin
                bad_intervals++;
                if (bad_intervals <= 3)
                    $display("%s: step to %0d came %0d cycles after the one before", name, step_taps[i],
                             step_cycles[i] - step_cycles[i - 1]);
            end
        end
        check(wrong_way == 0, $sformatf("%s: every step one tap toward %0d (%0d not)", name, target, wrong_way));
        check(bad_intervals == 0, $sformatf("%s: steps %0d cycles apart (%0d not)", name, STEP_CYCLES, bad_intervals));
    endfunction

    // A move from rest, with its time from the write at the port to the
    // last step. The first step may wait up to one step period.
    task automatic delay_move(input int target, input string name, input logic [31:0] upper = 32'd0,
                              input int aimed_cycle = -1);
        int from = cell_tap(0);
        int distance = (target > from) ? target - from : from - target;
        int took;
        step_cycles.delete();
        step_taps.delete();
        move_start_tap = from;
        if (aimed_cycle >= 0)
            bus_access_at(1'b1, RX_DELAY, upper | 32'(target), aimed_cycle, name);
        else
            bus_write(RX_DELAY, upper | 32'(target));
        delay_follow(target, name);
        repeat (2 * STEP_CYCLES) @(posedge core_clk);
        check_steps(0, -1, target, delay_write_cycle, name);
        check(step_taps.size() == distance,
              $sformatf("%s: %0d steps from %0d to %0d", name, step_taps.size(), from, target));
        took = (step_cycles.size() > 0) ? step_cycles[$] - delay_write_cycle : 0;
        if (distance > 0)
            check(took > STEP_CYCLES * (distance - 1) && took <= STEP_CYCLES * distance + 1,
                  $sformatf("%s: %0d taps in %0d cycles from the write, expected %0d to %0d", name, distance, took,
                            STEP_CYCLES * (distance - 1) + 1, STEP_CYCLES * distance + 1));
    endtask

    // Cases

    task automatic case_rx_delay_power_on();
        logic [31:0] value;
        case_start();
        bus_read(RX_DELAY, value);
        check(value == 32'h0000_4040, $sformatf("RX_DELAY 0x%08h after the cfg reset, expected 0x00004040", value));
        check(delay_read_tap == DELAY_RESET_TAPS && cells_at(DELAY_RESET_TAPS),
              $sformatf("DELAYF cells at %0d taps after the cfg reset (%s)", DELAY_RESET_TAPS, cell_taps()));
        check(step_cycles.size() == 0 && cells_apart == 0, "DELAYF cells still since the cfg reset");
        case_end("rx delay power-on");
    endtask

    task automatic case_rx_delay_moves();
        int write_cycle;
        int first;
        case_start();
        check(step_taps.size() == 0 && cells_at(DELAY_RESET_TAPS),
              $sformatf("DELAYF cells at %0d through the port's other cases (%0d steps)", DELAY_RESET_TAPS,
                        step_taps.size()));

        // Up, down to 0, up to 127 with every other bit of the write set, back
        delay_move(100, "RX_DELAY 64 to 100");
        delay_move(0, "RX_DELAY 100 to 0");
        delay_move(127, "RX_DELAY 0 to 127, upper bits set", 32'hFFFF_FF80);
        delay_move(64, "RX_DELAY 127 to 64");
        delay_move(64, "RX_DELAY 64 written again");

        // Short moves each way, with the write at each of four consecutive
        // cycles modulo the step period
        for (int i = 0; i < 8; i++) begin
            int phase = i % 4;
            int target = (i < 4) ? 61 - 3 * i : 52 + 3 * (i - 3);
            string way = "down";
            int aim = core_cycle + 20;
            aim += ((phase - aim) % STEP_CYCLES + STEP_CYCLES) % STEP_CYCLES;
            if (i >= 4)
                way = "up";
            delay_move(target, $sformatf("RX_DELAY %s 3 taps to %0d, write in cycle 4k+%0d", way, target, phase),
                       32'd0, aim);
        end

        // A write that turns a move round
        step_cycles.delete();
        step_taps.delete();
        move_start_tap = cell_tap(0);
        bus_write(RX_DELAY, 32'd120);
        wait_cells(85, 1'b1, "RX_DELAY 120 then 20");
        first = step_taps.size();
        bus_write(RX_DELAY, 32'd20);
        write_cycle = delay_write_cycle;
        check(cell_tap(0) < 120, $sformatf("RX_DELAY 120 then 20: second write reached the port at %0d taps",
                                           cell_tap(0)));
        delay_follow(20, "RX_DELAY 120 then 20 during the move");
        repeat (2 * STEP_CYCLES) @(posedge core_clk);
        check_steps(0, first, 120, -1, "RX_DELAY 120 then 20, before the second write");
        check_steps(first, -1, 20, write_cycle, "RX_DELAY 120 then 20, from the second write on");

        // and one that takes it further the same way
        step_cycles.delete();
        step_taps.delete();
        move_start_tap = cell_tap(0);
        bus_write(RX_DELAY, 32'd60);
        wait_cells(40, 1'b1, "RX_DELAY 60 then 110");
        first = step_taps.size();
        bus_write(RX_DELAY, 32'd110);
        write_cycle = delay_write_cycle;
        delay_follow(110, "RX_DELAY 60 then 110 during the move");
        repeat (2 * STEP_CYCLES) @(posedge core_clk);
        check_steps(0, -1, 110, write_cycle, "RX_DELAY 60 then 110");
        check(step_taps.size() == 90, $sformatf("RX_DELAY 60 then 110: %0d steps from 20, expected 90",
                                                step_taps.size()));
        check(cells_apart == 0, $sformatf("five DELAYF cells equal in every cycle (%0d cycles not)", cells_apart));
        case_end("rx delay moves");
    endtask

    task automatic case_rx_delay_port_reset();
        logic [31:0] value;
        int          took;
        case_start();
        counters_sync();

        // At rest
        step_cycles.delete();
        step_taps.delete();
        port_reset(20);
        bus_read(RX_DELAY, value);
        check(value == delay_value(110, 110), $sformatf("RX_DELAY 0x%08h after a port reset, 110 before", value));
        check(cells_at(110) && step_taps.size() == 0, $sformatf("cells kept at 110 through a port reset (%s)", cell_taps()));

        // In a move, which runs on at its rate
        step_cycles.delete();
        step_taps.delete();
        move_start_tap = 110;
        bus_write(RX_DELAY, 32'd70);
        wait_cells(95, 1'b0, "port reset during a move from 110 to 70");
        port_reset(20);
        delay_follow(70, "port reset during a move from 110 to 70");
        repeat (2 * STEP_CYCLES) @(posedge core_clk);
        check_steps(0, -1, 70, delay_write_cycle, "port reset during a move from 110 to 70");
        took = (step_cycles.size() > 0) ? step_cycles[$] - delay_write_cycle : 0;
        check(step_taps.size() == 40 && took > STEP_CYCLES * 39 && took <= STEP_CYCLES * 40 + 1,
              $sformatf("port reset during a move: 40 taps in %0d steps and %0d cycles", step_taps.size(), took));

        // Write in the first core cycle after a port reset. The bus puts the
        // SPI request on the window three edges after the toggle.
        step_cycles.delete();
        step_taps.delete();
        move_start_tap = 70;
        first_cycle_requests = 0;
        @(posedge core_clk);
        #1;
        port_rst_n = 1'b0;
        repeat (10) @(posedge core_clk);
        #1;
        spi_request_write = 1'b1;
        spi_request_address = RX_DELAY;
        spi_request_wdata = 32'd40;
        spi_request_toggle = ~spi_request_toggle;
        repeat (3) @(posedge core_clk);
        #1;
        port_rst_n = 1'b1;
        counters_clear();
        identification = 16'd0;
        repeat (12) @(posedge core_clk);
        check(first_cycle_requests == 1, "RX_DELAY write lands in the first core cycle after the port reset");
        delay_follow(40, "RX_DELAY written in the first cycle after a port reset");
        repeat (2 * STEP_CYCLES) @(posedge core_clk);
        check_steps(0, -1, 40, delay_write_cycle, "RX_DELAY written in the first cycle after a port reset");
        check_counters("port resets with RX_DELAY");
        case_end("rx delay port reset");
    endtask

    // The testbench's PHY changes RXD and RX_CTL 2 ns before each RX_CLK
    // edge and the DELAYF model adds 25 ps a tap, so frames are taken up to
    // 79 taps and the border lies at 80. The points stay well clear of it.
    task automatic case_rx_delay_sweep();
        operations_t one = {read_op(16'h0000)};
        operations_t reads;
        int          good[] = '{0, 40, 70};
        int          bad[] = '{90, 120};
        logic [31:0] value;
        case_start();
        counters_sync();

        for (int i = 0; i < 128; i++)
            reads.push_back(read_op((i % 2 == 0) ? 16'h0001 : PORT_IP));

        foreach (good[i]) begin
            delay_move(good[i], $sformatf("RX_DELAY to %0d for frames", good[i]));
            request(host_a, 16'h0D00 + 16'(good[i]), one, $sformatf("request at %0d taps", good[i]));
            request(host_b, 16'h0D80 + 16'(good[i]), reads, $sformatf("request of 128 reads at %0d taps", good[i]));
            line_send(arp_frame(48'hFFFF_FFFF_FFFF, host_a.mac, host_a.ip, 48'd0, port_ip(), 16'd1));
            expect_frame(padded(arp_frame(host_a.mac, port_mac(), port_ip(), host_a.mac, host_a.ip, 16'd2)),
                         $sformatf("ARP reply at %0d taps", good[i]));
            counters[RX_FRAMES]++;
            counters[ARP_REPLIES]++;
            check_transmit($sformatf("frames at %0d taps", good[i]));
            check_counters($sformatf("frames at %0d taps, RX_FRAMES counts and RX_FCS_ERRORS does not", good[i]));
        end

        // Past the border every sample takes the half-cycle before it, so
        // no frame may be taken. Where it is counted instead is not
        // specified, and the counts are only shown.
        foreach (bad[i]) begin
            logic [31:0] errors_before;
            logic [31:0] drops_before;
            delay_move(bad[i], $sformatf("RX_DELAY to %0d for frames", bad[i]));
            counters_sync();
            errors_before = counters[RX_FCS_ERRORS];
            drops_before = counters[RX_DROPS];
            line_send(request_frame(host_a, 16'h0E00 + 16'(bad[i]), one));
            line_send(request_frame(host_b, 16'h0E80 + 16'(bad[i]), reads));
            line_send(arp_frame(48'hFFFF_FFFF_FFFF, host_a.mac, host_a.ip, 48'd0, port_ip(), 16'd1));
            check_transmit($sformatf("no answer at %0d taps", bad[i]));
            bus_read(RX_FRAMES, value);
            check(value == counters[RX_FRAMES], $sformatf("RX_FRAMES %0d after 3 frames at %0d taps, %0d before", value,
                                                          bad[i], counters[RX_FRAMES]));
            bus_read(REQUESTS, value);
            check(value == counters[REQUESTS], $sformatf("REQUESTS %0d after 2 requests at %0d taps, %0d before", value,
                                                         bad[i], counters[REQUESTS]));
            counters_sync();
            $display("frames at %0d taps: RX_FCS_ERRORS %0d more, RX_DROPS %0d more", bad[i],
                     counters[RX_FCS_ERRORS] - errors_before, counters[RX_DROPS] - drops_before);
        end

        // Across the border in mid-frame. The frame starts at 70 taps and
        // the cells pass 80 about 10 steps after the write.
        delay_move(70, "RX_DELAY back to 70");
        counters_sync();
        line_send(request_frame(host_a, 16'h0F00, reads));
        wait (line_symbol[8]);
        #1000;
        bus_write(RX_DELAY, 32'd90);
        check(line.size() > 200, $sformatf("move to 90 started with %0d bytes of the frame still to come", line.size()));
        counters[RX_FCS_ERRORS]++;
        check_transmit("frame across the border of the eye");
        check_counters("frame across the border of the eye, RX_FCS_ERRORS counts");

        delay_move(64, "RX_DELAY back to 64");
        request(host_a, 16'h0F01, one, "request at 64 taps after the sweep");
        check_transmit("request at 64 taps after the sweep");
        check_counters("request at 64 taps after the sweep");
        case_end("rx delay sweep");
    endtask

    // Cfg reset in mid-move. The SPI target is reset with it, so its
    // request toggle starts from zero again.
    task automatic case_rx_delay_cfg_reset();
        logic [31:0] value;
        case_start();
        counters_sync();

        delay_move(30, "RX_DELAY to 30 before the cfg reset");
        bus_write(RX_DELAY, 32'd10);
        wait_cells(20, 1'b0, "cfg reset during a move from 30 to 10");
        #($urandom_range(19000, 1) / 1000.0);
        cfg_rst_n = 1'b0;
        spi_request_toggle = 1'b0;
        registers_reset();
        #1;
        check(cells_at(DELAY_RESET_TAPS), $sformatf("DELAYF cells at %0d as the cfg reset is asserted (%s)",
                                                    DELAY_RESET_TAPS, cell_taps()));
        repeat (10) @(posedge core_clk);
        #1;
        step_cycles.delete();
        step_taps.delete();
        cfg_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);

        bus_read(RX_DELAY, value);
        check(value == 32'h0000_4040, $sformatf("RX_DELAY 0x%08h after a cfg reset in a move, expected 0x00004040",
                                                value));
        repeat (10 * STEP_CYCLES) @(posedge core_clk);
        check(cells_at(DELAY_RESET_TAPS) && step_taps.size() == 0,
              $sformatf("DELAYF cells held at %0d after the cfg reset (%s, %0d steps)", DELAY_RESET_TAPS, cell_taps(),
                        step_taps.size()));
        request(host_a, 16'h0F02, {read_op(PORT_UDP), read_op(16'h0009)}, "request after the cfg reset");
        check_transmit("request after the cfg reset");
        check_counters("request after the cfg reset, settings at their defaults");
        case_end("rx delay cfg reset");
    endtask

    task automatic case_rx_delay();
        case_rx_delay_moves();
        case_rx_delay_port_reset();
        case_rx_delay_sweep();
        case_rx_delay_cfg_reset();
    endtask
