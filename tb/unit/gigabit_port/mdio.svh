// PHY management: board, PHY models, pin monitor and cases

    localparam logic [15:0] MDIO_COMMAND = 16'h0190;
    localparam logic [15:0] MDIO_STATUS  = 16'h0191;
    localparam logic [15:0] PHY_CONTROL  = 16'h0192;

    localparam int STATUS_BUSY      = 16;
    localparam int STATUS_NO_PHY    = 17;
    localparam int STATUS_IGNORED   = 18;
    localparam int STATUS_PHY_RESET = 19;

    localparam logic [4:0] PHY_A = 5'd1;
    localparam logic [4:0] PHY_B = 5'd9;

    // MDIO stays busy for this many core cycles after PHY_RESET_N rises. The
    // wake boundary is checked to within WAKE_SLACK cycles either side.
    localparam int PHY_WAKE_CYCLES = 250000;
    localparam int WAKE_SLACK      = 2;

    localparam realtime MDC_PERIOD = 480.0;
    localparam realtime MDC_HALF   = 240.0;

    // Board

    pullup (mdio);
    assign mdio = mdio_oe ? mdio_out : 1'bz;

    mdio_phy #(.ADDRESS(PHY_A)) phy_a (
        .mdc       (mdc),
        .mdio      (mdio),
        .master_oe (mdio_oe),
        .reset_n   (phy_reset_n)
    );

    mdio_phy #(.ADDRESS(PHY_B)) phy_b (
        .mdc       (mdc),
        .mdio      (mdio),
        .master_oe (mdio_oe),
        .reset_n   (phy_reset_n)
    );

    function automatic logic [31:0] read_command(input logic [4:0] phy, input logic [4:0] index);
        return (32'd1 << 26) | (32'(phy) << 21) | (32'(index) << 16);
    endfunction

    function automatic logic [31:0] write_command(input logic [4:0] phy, input logic [4:0] index,
                                                  input logic [15:0] data);
        return (32'(phy) << 21) | (32'(index) << 16) | 32'(data);
    endfunction

    // Pin monitor

    realtime mdc_rise = -1.0e9;
    realtime mdc_fall = -1.0e9;
    realtime frame_start = 0.0;
    realtime previous_last_rise = -1.0e9;
    realtime drive_start = -1.0e9;
    bit      pin_frame = 1'b0;
    int      frame_rises = 0;
    logic [1:0] pin_op = 2'b00;
    int      frame_starts = 0;
    int      pin_frames = 0;
    int      pin_cut_frames = 0;
    int      mdc_periods = 0;
    int      cut_periods = 0;
    int      changes_seen = 0;
    realtime change_offset = -1.0;
    realtime frame_lengths[$];
    int      pin_faults = 0;
    bit      oe_before = 1'b0;

    function automatic void pin_fault(input string text);
        pin_faults++;
        if (pin_faults <= 20)
            $display("MDIO pins: %s at %0.3f us", text, $realtime / 1000.0);
    endfunction

    function automatic bit near(input realtime value, input realtime target);
        return value > target - 0.01 && value < target + 0.01;
    endfunction

    // Cycle numbers of the frame against the MDIO_COMMAND write that started
    // it, which is the last one before MDIO is driven. The tb reads the
    // window before the edge, so the write's cycle began one period earlier.
    realtime command_cycle = -1.0e9;
    realtime frame_command = -1.0e9;
    int      timed_frames = 0;

    always @(posedge core_clk)
        if (reg_req && reg_we && reg_addr == 7'h10)
            command_cycle = $realtime - 20.0;

    function automatic void check_cycle(input realtime event_time, input int cycle, input string what);
        if (!near(event_time - frame_command, 20.0 * cycle))
            pin_fault($sformatf("%s in cycle %0.1f of the command, expected %0d", what,
                                (event_time - frame_command) / 20.0, cycle));
    endfunction

    always @(posedge mdc) begin
        realtime now;
        now = $realtime;
        if (!pin_frame) begin
            if (now - previous_last_rise < 2.0 * MDC_PERIOD - 0.01)
                pin_fault($sformatf("frame started %0.1f ns after the last MDC rise of the one before",
                                    now - previous_last_rise));
            if (mdio_oe && now - drive_start > MDC_HALF + 0.01)
                pin_fault($sformatf("MDIO driven %0.1f ns before the first MDC rise", now - drive_start));
            pin_frame = 1'b1;
            frame_rises = 0;
            frame_start = now;
            frame_starts++;
            check_cycle(now, 13, "first MDC rise");
        end else begin
            mdc_periods++;
            if (!near(now - mdc_rise, MDC_PERIOD) || !near(now - mdc_fall, MDC_HALF))
                pin_fault($sformatf("MDC period %0.1f ns, low %0.1f ns", now - mdc_rise, now - mdc_fall));
        end
        frame_rises++;
        mdc_rise = now;

        // The master drives up to REGAD, and through the data of a write only
        if (frame_rises == 35)
            pin_op[1] = mdio;
        if (frame_rises == 36)
            pin_op[0] = mdio;
        if (frame_rises <= 46 && !mdio_oe)
            pin_fault($sformatf("MDIO released at MDC rise %0d", frame_rises));
        if (frame_rises > 46 && mdio_oe != (pin_op == 2'b01))
            pin_fault($sformatf("MDIO %s at MDC rise %0d of OP %b", mdio_oe ? "driven" : "released",
                                frame_rises, pin_op));
        if (frame_rises == 65)
            pin_fault("more than 64 MDC periods in a frame");
    end

    always @(negedge mdc) begin
        if (pin_frame && !near($realtime - mdc_rise, MDC_HALF))
            pin_fault($sformatf("MDC high for %0.1f ns", $realtime - mdc_rise));
        if (pin_frame && frame_rises == 64) begin
            check_cycle($realtime, 1537, "last MDC fall");
            timed_frames++;
        end
        mdc_fall = $realtime;
    end

    always @(posedge mdio_oe)
        if (!pin_frame) begin
            drive_start = $realtime;
            frame_command = command_cycle;
            check_cycle(drive_start, 7, "MDIO driven");
        end

    always @(negedge mdio_oe)
        if (!pin_frame)
            pin_fault("MDIO driven and released outside a frame");
        else if (frame_rises == 46 && pin_op == 2'b10)
            check_cycle($realtime, 1111, "MDIO released in a read");
        else if (frame_rises == 64 && pin_op == 2'b01)
            check_cycle($realtime, 1543, "MDIO released after a write");

    // Every change the master makes comes the same time after MDC falls
    always @(mdio_out or mdio_oe) begin
        if (pin_frame && (mdio_oe || oe_before)) begin
            realtime offset;
            offset = $realtime - mdc_fall;
            changes_seen++;
            if (mdc || mdc_fall < mdc_rise)
                pin_fault("MDIO changed while MDC is high");
            else if (change_offset < 0.0)
                change_offset = offset;
            else if (!near(offset, change_offset))
                pin_fault($sformatf("MDIO changed %0.1f ns after MDC fell, %0.1f ns before", offset,
                                    change_offset));
        end
        oe_before = mdio_oe;
    end

    // Frame end one period after the last rise, idle levels outside frames
    always @(posedge core_clk) begin
        if (pin_frame && $realtime - mdc_rise > MDC_PERIOD + 1.0) begin
            pin_frame = 1'b0;
            previous_last_rise = mdc_rise;
            if (frame_rises == 64) begin
                pin_frames++;
                frame_lengths.push_back(mdc_rise - frame_start);
            end else begin
                pin_cut_frames++;
                cut_periods += frame_rises - 1;
            end
        end
        if (!pin_frame) begin
            if (mdc)
                pin_fault("MDC high between frames");
            if (mdio_oe && $realtime - drive_start > MDC_HALF + 1.0)
                pin_fault("MDIO driven between frames");
        end
    end

    // PHY reset output

    int      cfg_edges = 0;
    int      phy_reset_rises = 0;
    int      phy_reset_falls = 0;
    int      phy_reset_first_rise = -1;

    always @(posedge core_clk)
        if (cfg_rst_n)
            cfg_edges++;

    always @(posedge phy_reset_n) begin
        if (phy_reset_rises == 0)
            phy_reset_first_rise = cfg_edges;
        phy_reset_rises++;
    end

    realtime phy_reset_fall_time = 0.0;

    always @(negedge phy_reset_n) begin
        phy_reset_falls++;
        phy_reset_fall_time = $realtime;
    end

    // Window accesses by core cycle
    //
    // Cycle c is the one that the edge with core_cycle == c ends, so the
    // block sees the window and the pin as they were during that cycle. A
    // read of PHY_CONTROL or MDIO_STATUS must return bit 0 or bit 19 set
    // exactly when PHY_RESET_N was low in the cycle the read reached the port.
    typedef struct {
        int         cycle;
        bit         write;
        logic [6:0] address;
        bit         reset_low;
        bit         control_set;
        bit         waking;
    } window_access_t;

    int             core_cycle = 0;
    window_access_t window_accesses[$];
    int             last_access_cycle[logic [6:0]];
    int             control_write_cycle = -1;
    int             phy_reset_fall_cycle = -1;
    int             phy_reset_rise_cycle = -1;
    bit             phy_reset_was_low = 1'b1;
    bit             reset_answers[int];
    int             reset_reads = 0;
    int             reset_read_errors = 0;
    int             control_upper_bits = 0;
    bit             control_pending = 1'b0;
    logic [31:0]    status_answers[int];
    int             wake_reads = 0;
    int             wake_busy_errors = 0;

    // MDIO must read busy while PHY_RESET_N is low and for the wake after it
    function automatic bit waking_now();
        return !phy_reset_n ||
               (phy_reset_rise_cycle >= 0 && core_cycle - phy_reset_rise_cycle < PHY_WAKE_CYCLES - WAKE_SLACK);
    endfunction

    always @(posedge core_clk) begin
        if (reg_ack && window_accesses.size() > 0) begin
            window_access_t access;
            access = window_accesses.pop_front();
            if (!access.write && (access.address == 7'h11 || access.address == 7'h12)) begin
                bit value;
                bit wanted;
                value = (access.address == 7'h12) ? reg_rdata[0] : reg_rdata[STATUS_PHY_RESET];
                wanted = (access.address == 7'h12) ? access.control_set : access.reset_low;
                reset_reads++;
                reset_answers[access.cycle] = value;
                if (access.address == 7'h11) begin
                    status_answers[access.cycle] = reg_rdata;
                    if (access.waking) begin
                        wake_reads++;
                        if (!reg_rdata[STATUS_BUSY]) begin
                            wake_busy_errors++;
                            if (wake_busy_errors <= 10)
                                $display("MDIO_STATUS 0x%08h in cycle %0d, not busy in a PHY reset or its wake",
                                         reg_rdata, access.cycle);
                        end
                    end
                end
                if (value != wanted) begin
                    reset_read_errors++;
                    if (reset_read_errors <= 10)
                        $display("read of 0x%04h in cycle %0d returned 0x%08h with PHY_RESET_N %b, pulse written %b",
                                 16'h0180 | 16'(access.address), access.cycle, reg_rdata, !access.reset_low,
                                 access.control_set);
                end
                if (access.address == 7'h12 && reg_rdata[31:1] != 31'd0)
                    control_upper_bits++;
            end
        end

        if (reg_req) begin
            window_accesses.push_back('{core_cycle, reg_we, reg_addr, !phy_reset_n,
                                        !phy_reset_n || control_pending, waking_now()});
            last_access_cycle[reg_addr] = core_cycle;
            if (reg_we && reg_addr == 7'h12 && reg_wdata[0]) begin
                control_write_cycle = core_cycle;
                control_pending = 1'b1;
            end
        end
        if (!phy_reset_n)
            control_pending = 1'b0;

        if (phy_reset_n == phy_reset_was_low) begin
            if (phy_reset_n)
                phy_reset_rise_cycle = core_cycle;
            else
                phy_reset_fall_cycle = core_cycle;
        end
        phy_reset_was_low = !phy_reset_n;
        core_cycle++;
    end

    // Returns just after the edge that starts the cycle
    task automatic wait_cycle(input int cycle);
        @(posedge core_clk);
        #1;
        if (core_cycle < cycle)
            repeat (cycle - core_cycle) @(posedge core_clk);
        #1;
    endtask

    // Bus access that reaches the window in a given cycle. The bus puts an
    // SPI request on the window three edges after its toggle. The task
    // returns once that cycle is over, so the next aimed access can come
    // four cycles later. The answer is taken from the monitor above, two
    // cycles after the access.
    task automatic bus_access_at(input bit write, input logic [15:0] address, input logic [31:0] value,
                                 input int cycle, input string name);
        #1;
        check(core_cycle <= cycle - 3, $sformatf("%s: aimed at cycle %0d from cycle %0d", name, cycle,
                                                 core_cycle));
        if (core_cycle < cycle - 3)
            repeat (cycle - 3 - core_cycle) @(posedge core_clk);
        #1;
        spi_request_write = write;
        spi_request_address = address;
        spi_request_wdata = value;
        spi_request_toggle = ~spi_request_toggle;
        repeat (4) @(posedge core_clk);
        #1;
        check(last_access_cycle.exists(address[6:0]) && last_access_cycle[address[6:0]] == cycle,
              $sformatf("%s: 0x%04h reached in cycle %0d", name, address, cycle));
    endtask

    // Answer of an aimed read of PHY_CONTROL or MDIO_STATUS
    function automatic bit reset_answer(input int cycle, input bit expected);
        return reset_answers.exists(cycle) && reset_answers[cycle] == expected;
    endfunction

    // Command tasks

    int          case_passed;
    int          case_failed;
    logic [15:0] mdio_tag = 16'h0C00;

    function automatic void case_start();
        case_passed = passed;
        case_failed = failed;
    endfunction

    function automatic void case_end(input string name);
        $display("%s: %0d checks, %0d failed", name, passed - case_passed + failed - case_failed,
                 failed - case_failed);
    endfunction

    // Waits up to 200 us for the next frame to start on MDC
    task automatic wait_frame(input int starts, input string name);
        int cycles = 0;
        while (frame_starts == starts && cycles < 10000) begin
            @(posedge core_clk);
            cycles++;
        end
        check(frame_starts == starts + 1, {name, ": one frame starts on MDC"});
    endtask

    // Polls MDIO_STATUS through the bus until busy clears. Busy must cover
    // the frame and end within its idle period, allowing one poll.
    bit ignored_first = 1'b0;
    int ignored_later = 0;

    task automatic mdio_wait(input string name, output logic [31:0] status);
        int      polls = 0;
        bit      busy_seen = 1'b0;
        realtime cleared;
        realtime started;
        ignored_first = 1'b0;
        ignored_later = 0;
        do begin
            bus_read(MDIO_STATUS, status);
            polls++;
            busy_seen |= status[STATUS_BUSY];
            if (status[STATUS_IGNORED] && polls == 1)
                ignored_first = 1'b1;
            else if (status[STATUS_IGNORED])
                ignored_later++;
        end while (status[STATUS_BUSY] && polls < 1000);
        cleared = $realtime;
        started = frame_start;
        check(busy_seen, {name, ": MDIO_STATUS busy while the frame runs"});
        check(!status[STATUS_BUSY], {name, ": busy clears"});
        check(cleared - started > 63.0 * MDC_PERIOD && cleared - started < 66.0 * MDC_PERIOD,
              $sformatf("%s: busy cleared %0.3f us after the first MDC rise", name, (cleared - started) / 1000.0));
        check(status[31:20] == 12'd0 && status[STATUS_PHY_RESET] == !phy_reset_n,
              $sformatf("%s: MDIO_STATUS 0x%08h, bit 19 follows PHY_RESET_N and bits 31:20 are zero", name,
                        status));
    endtask

    // Command through the bus, as from the SPI target
    task automatic mdio_run(input logic [31:0] command, input string name, output logic [31:0] status);
        int starts = frame_starts;
        bus_write(MDIO_COMMAND, command);
        wait_frame(starts, name);
        mdio_wait(name, status);
    endtask

    // Command through a register request of the host
    task automatic mdio_host_run(input logic [31:0] command, input string name, output logic [31:0] status);
        int starts = frame_starts;
        request(host_a, mdio_tag, {write_op(MDIO_COMMAND, command)}, name);
        mdio_tag++;
        wait_frame(starts, name);
        mdio_wait(name, status);
        check_transmit(name);
    endtask

    // MDIO_STATUS read by the host after a frame, with bit 18 already cleared
    task automatic host_status(input logic [31:0] status, input string name);
        registers[MDIO_STATUS] = status & ~(32'd1 << STATUS_IGNORED);
        request(host_a, mdio_tag, {read_op(MDIO_STATUS)}, name);
        mdio_tag++;
        check_transmit(name);
    endtask

    // Last frame the PHY models decoded, and that both saw it. The frame
    // must be over on the pins first.
    task automatic check_last_frame(input int frames_before, input logic [1:0] op, input logic [4:0] phy,
                                    input logic [4:0] index, input logic [15:0] data, input string name);
        wait_pins_idle();
        check(phy_a.frames == frames_before + 1 && phy_b.frames == phy_a.frames,
              $sformatf("%s: one frame decoded (%0d and %0d after %0d)", name, phy_a.frames, phy_b.frames,
                        frames_before));
        check(phy_a.last_op == op && phy_a.last_phy == phy && phy_a.last_register == index &&
              phy_a.last_data == data,
              $sformatf("%s: frame OP %b PHY %0d register %0d data 0x%04h, expected %b %0d %0d 0x%04h", name,
                        phy_a.last_op, phy_a.last_phy, phy_a.last_register, phy_a.last_data, op, phy, index,
                        data));
    endtask

    task automatic wait_pins_idle();
        for (int i = 0; i < 100 && pin_frame; i++)
            @(posedge core_clk);
    endtask

    function automatic void check_models(input string name);
        check(phy_a.errors == 0 && phy_b.errors == 0,
              $sformatf("%s: PHY models report %0d and %0d errors", name, phy_a.errors, phy_b.errors));
        check(pin_faults == 0, $sformatf("%s: %0d faults on MDC and MDIO", name, pin_faults));
    endfunction

    // Write and read of one register, with the expected read value
    task automatic mdio_write_read(input logic [4:0] phy, input logic [4:0] index, input logic [15:0] data,
                                   input realtime delay, input bit host, input string name);
        logic [31:0] status;
        int frames = phy_a.frames;
        string label = $sformatf("%s, PHY %0d register %0d 0x%04h", name, phy, index, data);

        if (host)
            mdio_host_run(write_command(phy, index, data), {label, ", write"}, status);
        else
            mdio_run(write_command(phy, index, data), {label, ", write"}, status);
        check_last_frame(frames, 2'b01, phy, index, data, {label, ", write"});
        check(((phy == PHY_A) ? phy_a.registers[index] : phy_b.registers[index]) == data,
              {label, ": stored by the PHY"});

        phy_a.set_read_delay(delay);
        phy_b.set_read_delay(delay);
        frames = phy_a.frames;
        if (host)
            mdio_host_run(read_command(phy, index), {label, ", read"}, status);
        else
            mdio_run(read_command(phy, index), {label, ", read"}, status);
        check_last_frame(frames, 2'b10, phy, index, data, {label, ", read"});
        check(status[15:0] == data && !status[STATUS_NO_PHY],
              $sformatf("%s: read back 0x%08h with PHY delay %0.0f ns", label, status, delay));
    endtask

    // Cases

    task automatic case_mdio_power_on();
        logic [31:0] value;
        int          starts = frame_starts;
        case_start();
        check(!phy_reset_n, "PHY_RESET_N low at power-on");
        bus_read(MDIO_STATUS, value);
        check(value == ((32'd1 << STATUS_PHY_RESET) | (32'd1 << STATUS_BUSY)),
              $sformatf("MDIO_STATUS 0x%08h during the PHY reset count, bits 19 and 16 set", value));
        bus_read(PHY_CONTROL, value);
        check(value == 32'd1, $sformatf("PHY_CONTROL 0x%08h during the PHY reset count", value));
        bus_read(MDIO_COMMAND, value);
        check(value == 32'd0, $sformatf("MDIO_COMMAND reads 0x%08h", value));

        // A command in the power-on count is ignored
        bus_write(MDIO_COMMAND, read_command(PHY_A, 5'd2));
        bus_read(MDIO_STATUS, value);
        check(value == ((32'd1 << STATUS_PHY_RESET) | (32'd1 << STATUS_IGNORED) | (32'd1 << STATUS_BUSY)),
              $sformatf("command in the power-on PHY reset ignored, MDIO_STATUS 0x%08h", value));
        bus_read(MDIO_STATUS, value);
        check(value == ((32'd1 << STATUS_PHY_RESET) | (32'd1 << STATUS_BUSY)),
              $sformatf("MDIO_STATUS 0x%08h after the read that clears bit 18", value));
        #(3.0 * MDC_PERIOD);
        check(frame_starts == starts, "no management frame in the power-on PHY reset");

        // Bit 0 clear, so the count runs on undisturbed
        bus_write(PHY_CONTROL, 32'hFFFF_FFFE);
        check(!phy_reset_n && phy_reset_falls == 0, "PHY_RESET_N still low after the first register accesses");
        case_end("mdio power-on");
    endtask

    // Wake after PHY_RESET_N rises. A command in it is ignored, and busy
    // clears PHY_WAKE_CYCLES after the rise.
    task automatic check_wake_end(input string name);
        logic [31:0] value;
        int          starts;
        int          wake_end;
        bit          in_time;

        wait (phy_reset_n);
        @(posedge core_clk);
        #1;
        starts = frame_starts;
        wake_end = phy_reset_rise_cycle + PHY_WAKE_CYCLES;
        in_time = core_cycle < wake_end - WAKE_SLACK - 200;
        $display("%s: PHY_RESET_N rose in cycle %0d, wake checks from cycle %0d", name, phy_reset_rise_cycle,
                 core_cycle);
        check(in_time, $sformatf("%s: wake checks start in cycle %0d, before the wake ends in cycle %0d", name,
                                 core_cycle, wake_end));
        if (!in_time)
            return;

        bus_write(MDIO_COMMAND, read_command(PHY_A, 5'd4));
        bus_read(MDIO_STATUS, value);
        check(value[STATUS_BUSY] && value[STATUS_IGNORED] && !value[STATUS_PHY_RESET],
              $sformatf("%s: command in the wake ignored, MDIO_STATUS 0x%08h", name, value));
        bus_access_at(1'b0, MDIO_STATUS, 32'd0, wake_end - WAKE_SLACK - 1, {name, ": MDIO_STATUS late in the wake"});
        bus_access_at(1'b0, MDIO_STATUS, 32'd0, wake_end + WAKE_SLACK, {name, ": MDIO_STATUS after the wake"});
        wait_cycle(wake_end + WAKE_SLACK + 4);
        value = status_answers.exists(wake_end - WAKE_SLACK - 1) ? status_answers[wake_end - WAKE_SLACK - 1] : 32'd0;
        check(value[STATUS_BUSY],
              $sformatf("%s: MDIO_STATUS 0x%08h %0d cycles after PHY_RESET_N rose, busy expected", name, value,
                        PHY_WAKE_CYCLES - WAKE_SLACK - 1));
        value = status_answers.exists(wake_end + WAKE_SLACK) ? status_answers[wake_end + WAKE_SLACK] : 32'hFFFF_FFFF;
        check(!value[STATUS_BUSY] && !value[STATUS_IGNORED] && !value[STATUS_PHY_RESET],
              $sformatf("%s: MDIO_STATUS 0x%08h %0d cycles after PHY_RESET_N rose, idle expected", name, value,
                        PHY_WAKE_CYCLES + WAKE_SLACK));
        check(frame_starts == starts, $sformatf("%s: no management frame in the wake", name));
    endtask

    // Runs once every other case is done, so the count has seen port resets
    task automatic case_mdio_reset_count();
        logic [31:0] value;
        case_start();
        wait (phy_reset_rises > 0);
        check(phy_reset_first_rise == PHY_RESET_CYCLES,
              $sformatf("PHY_RESET_N rose at core edge %0d after the cfg reset, expected %0d",
                        phy_reset_first_rise, PHY_RESET_CYCLES));
        bus_read(PHY_CONTROL, value);
        check(value == 32'd0, $sformatf("PHY_CONTROL 0x%08h after the PHY reset count", value));
        check_wake_end("power-on");
        bus_read(MDIO_STATUS, value);
        check(value == 32'd0, $sformatf("MDIO_STATUS 0x%08h after the PHY reset count and its wake", value));
        case_end("mdio PHY reset count");
    endtask

    task automatic case_mdio_registers();
        logic [15:0] patterns[] = '{16'h0000, 16'hFFFF, 16'hA5A5, 16'h5A5A, 16'h8001, 16'h7FFE};
        realtime     delays[] = '{0.0, 300.0, 150.0, 75.0, 299.0, 1.0};
        case_start();
        counters_sync();

        // Host writes and reads, then the same through the bus
        mdio_write_read(PHY_A, 5'd4, 16'h1234, 100.0, 1'b1, "host");
        host_status(32'h0000_1234, "host reads MDIO_STATUS after the read");
        foreach (patterns[i])
            mdio_write_read(PHY_A, 5'(3 * i + 2), patterns[i], delays[i], 1'b0, "bus");
        mdio_write_read(PHY_A, 5'd31, 16'hC3E1, 300.0, 1'b0, "bus");
        mdio_write_read(PHY_B, 5'd0, 16'h0F0F, 0.0, 1'b1, "host, second PHY");
        mdio_write_read(PHY_B, 5'd4, 16'h4321, 300.0, 1'b0, "bus, second PHY");
        check(phy_a.registers[4] == 16'h1234 && phy_b.registers[4] == 16'h4321,
              "each PHY keeps its own register 4");
        check(phy_a.registers[0] == phy_a.default_value(0), "first PHY register 0 untouched");
        phy_a.set_read_delay(100.0);
        phy_b.set_read_delay(100.0);
        check_models("PHY registers");
        case_end("mdio write and read");
    endtask

    // Link status latches low until read, so software reads it twice
    task automatic case_mdio_link();
        logic [31:0] status;
        logic [15:0] expected;
        bit          plan_link[] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1};
        bit          plan_bit[]  = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1};
        case_start();
        foreach (plan_link[i]) begin
            phy_a.link_up = plan_link[i];
            expected = phy_a.STATUS_FIXED | (16'(plan_bit[i]) << 2);
            mdio_run(read_command(PHY_A, 5'd1), $sformatf("register 1 read %0d", i), status);
            check(status[15:0] == expected,
                  $sformatf("register 1 read %0d with link %s: 0x%04h, expected 0x%04h", i,
                            plan_link[i] ? "up" : "down", status[15:0], expected));
        end

        // A short drop between two reads is still seen
        phy_a.link_up = 1'b0;
        #1000;
        phy_a.link_up = 1'b1;
        mdio_run(read_command(PHY_A, 5'd1), "register 1 after a short link drop", status);
        check(status[2] == 1'b0, "link drop between reads shows once");
        mdio_run(read_command(PHY_A, 5'd1), "register 1 again", status);
        check(status[2] == 1'b1, "link up on the second read");
        check_models("link status");
        case_end("mdio link status");
    endtask

    task automatic case_mdio_absent();
        logic [31:0] status;
        logic [4:0]  absent[] = '{5'd20, 5'd0, 5'd31};
        int          frames;
        case_start();
        counters_sync();
        foreach (absent[i]) begin
            int reads_a = phy_a.reads;
            int reads_b = phy_b.reads;
            frames = phy_a.frames;
            mdio_run(read_command(absent[i], 5'd2), $sformatf("read of absent PHY %0d", absent[i]), status);
            check(status[15:0] == 16'hFFFF && status[STATUS_NO_PHY],
                  $sformatf("absent PHY %0d: MDIO_STATUS 0x%08h, expected no PHY and 0xFFFF", absent[i], status));
            check_last_frame(frames, 2'b10, absent[i], 5'd2, 16'hFFFF, $sformatf("read of absent PHY %0d", absent[i]));
            check(phy_a.reads == reads_a && phy_b.reads == reads_b, "neither PHY answered");
        end
        host_status(status, "host reads the no-PHY status");

        // A write leaves the last read's data and flag alone
        frames = phy_a.frames;
        mdio_run(write_command(5'd20, 5'd2, 16'h0101), "write to an absent PHY", status);
        check(status[15:0] == 16'hFFFF && status[STATUS_NO_PHY],
              $sformatf("MDIO_STATUS 0x%08h after a write, last read still 0xFFFF with no PHY", status));
        mdio_run(read_command(PHY_A, 5'd4), "read of a present PHY after an absent one", status);
        check(status[15:0] == phy_a.registers[4] && !status[STATUS_NO_PHY],
              $sformatf("MDIO_STATUS 0x%08h, no-PHY flag cleared by a read that is answered", status));
        check_models("absent PHY");
        case_end("mdio absent PHY");
    endtask

    // A command while a frame is in progress is dropped and flagged once
    task automatic case_mdio_busy();
        logic [31:0] status;
        logic [15:0] kept = phy_a.registers[6];
        int          frames = phy_a.frames;
        int          starts;
        case_start();
        counters_sync();

        starts = frame_starts;
        bus_write(MDIO_COMMAND, read_command(PHY_A, 5'd4));
        bus_write(MDIO_COMMAND, write_command(PHY_A, 5'd6, ~kept));
        wait_frame(starts, "command while busy, bus");
        mdio_wait("command while busy, bus", status);
        check(ignored_first && ignored_later == 0,
              $sformatf("ignored flag on the first MDIO_STATUS read only (%b, %0d later)", ignored_first, ignored_later));
        check(status[15:0] == phy_a.registers[4], "the first command ran");
        #(3.0 * MDC_PERIOD);
        check(phy_a.frames == frames + 1 && phy_a.registers[6] == kept && !pin_frame,
              "the ignored write made no frame");
        bus_read(MDIO_STATUS, status);
        check(!status[STATUS_IGNORED], "ignored flag stays clear after its read");

        // Two commands in one request, then a bus command while the host's runs
        frames = phy_a.frames;
        starts = frame_starts;
        request(host_a, mdio_tag, {write_op(MDIO_COMMAND, read_command(PHY_A, 5'd2)),
                                   write_op(MDIO_COMMAND, write_command(PHY_A, 5'd6, ~kept))},
                "two commands in one request");
        mdio_tag++;
        wait_frame(starts, "two commands in one request");
        mdio_wait("two commands in one request", status);
        check(ignored_first && ignored_later == 0,
              $sformatf("ignored flag after two commands in a request (%b, %0d later)", ignored_first, ignored_later));
        wait_pins_idle();
        check_transmit("two commands in one request");
        check(phy_a.frames == frames + 1 && phy_a.registers[6] == kept, "second command of the request dropped");

        frames = phy_a.frames;
        starts = frame_starts;
        request(host_a, mdio_tag, {write_op(MDIO_COMMAND, read_command(PHY_B, 5'd4))}, "host command");
        mdio_tag++;
        wait_frame(starts, "host command, then a bus command");
        bus_write(MDIO_COMMAND, write_command(PHY_B, 5'd4, 16'h0000));
        bus_read(MDIO_STATUS, status);
        check(status[STATUS_IGNORED] && status[STATUS_BUSY],
              $sformatf("bus command during a host command ignored, MDIO_STATUS 0x%08h", status));
        mdio_wait("host command, then a bus command", status);
        check(!ignored_first && ignored_later == 0, "ignored flag cleared by the read before");
        host_status(status, "host reads MDIO_STATUS after the ignored command");
        wait_pins_idle();
        check(phy_a.frames == frames + 1 && phy_b.registers[4] == 16'h4321, "bus command during the host's dropped");

        // Back to back as fast as the bus allows, one idle MDC period apart at least
        frames = phy_a.frames;
        for (int i = 0; i < 4; i++)
            mdio_run(read_command(PHY_A, 5'd4), $sformatf("back-to-back command %0d", i), status);
        wait_pins_idle();
        check(phy_a.frames == frames + 4, "four back-to-back commands, four frames");
        check_models("commands while busy");
        case_end("mdio command while busy");
    endtask

    task automatic case_mdio_pins();
        bit lengths_right = 1'b1;
        case_start();
        foreach (frame_lengths[i])
            lengths_right &= near(frame_lengths[i], 63.0 * MDC_PERIOD);
        $display("MDC: %0d periods in %0d frames, MDIO changes %0.1f ns after MDC falls (%0d changes)",
                 mdc_periods, pin_frames, change_offset, changes_seen);
        check(pin_frames > 40 && pin_cut_frames == 0 && mdc_periods == 63 * pin_frames + cut_periods,
              $sformatf("%0d complete and %0d cut frames, every MDC period timed", pin_frames, pin_cut_frames));
        check(lengths_right && frame_lengths.size() == pin_frames,
              "every complete frame has 64 MDC rises, 30.72 us of MDC");
        check(near(change_offset, MDC_HALF / 2.0),
              $sformatf("MDIO changes %0.1f ns after MDC falls, in the middle of the low half", change_offset));
        check(timed_frames == pin_frames, $sformatf("%0d of %0d complete frames timed against their command",
                                                    timed_frames, pin_frames));
        check(pin_faults == 0, $sformatf("MDC at core / 24, 240 ns high and low, idle levels between frames (%0d faults)",
                                        pin_faults));
        $display("PHY_CONTROL and MDIO_STATUS: %0d reads of the PHY reset bit", reset_reads);
        check(reset_reads > 1000 && reset_read_errors == 0 && control_upper_bits == 0,
              $sformatf("PHY_CONTROL bit 0 from a pulse write to the pulse end and MDIO_STATUS bit 19 with PHY_RESET_N in every read (%0d of %0d wrong)",
                        reset_read_errors, reset_reads));
        check(wake_reads > 10 && wake_busy_errors == 0,
              $sformatf("MDIO_STATUS busy in every read during a PHY reset or its wake (%0d of %0d not)",
                        wake_busy_errors, wake_reads));
        $display("PHY management cases end at %0.3f ms", $realtime / 1.0e6);
        case_end("mdio pins");
    endtask

    // PHY_RESET_N falls in the first cycle after a PHY_CONTROL write over the bus
    localparam int PHY_RESET_FALL = 1;

    // Waits up to 200 us for PHY_RESET_N to have fallen a number of times
    task automatic wait_falls(input int count, input string name);
        for (int i = 0; i < 10000 && phy_reset_falls < count; i++)
            @(posedge core_clk);
        check(phy_reset_falls == count, $sformatf("%s: PHY_RESET_N falls within 200 us", name));
    endtask

    // The reply with a tag left the port before PHY_RESET_N fell. The PHY
    // monitor stamps a frame 6 ns after the TX_CLK edge that ends its last byte.
    function automatic void check_reply_first(input logic [15:0] tag, input string name);
        bit      found = 1'b0;
        realtime last_byte = 0.0;
        foreach (received[i])
            if (received[i].data.size() >= 48 && get16(received[i].data, 46) == tag) begin
                found = 1'b1;
                last_byte = received[i].stop - 6.0;
            end
        check(found, $sformatf("%s: reply 0x%04h received whole before PHY_RESET_N fell", name, tag));
        if (found)
            check(phy_reset_fall_time >= last_byte,
                  $sformatf("%s: last reply byte at TXD until %0.3f us, PHY_RESET_N fell at %0.3f us", name,
                            last_byte / 1000.0, phy_reset_fall_time / 1000.0));
    endfunction

    task automatic case_phy_control();
        logic [31:0] status;
        logic [31:0] earlier;
        logic [31:0] kept;
        logic [31:0] value;
        int          falls = phy_reset_falls;
        int          rises = phy_reset_rises;
        int          reads = reset_reads;
        int          read_errors = reset_read_errors;
        int          busy_errors = wake_busy_errors;
        int          frames;
        int          starts;
        int          write_cycle;
        int          fall_delay;
        int          end_cycle;
        logic [15:0] tag;
        operations_t reads_64;
        case_start();
        counters_sync();

        // Two management frames and a port reset run inside the first pulse
        check(PHY_RESET_CYCLES >= 10000,
              $sformatf("PHY_RESET_CYCLES of %0d holds the accesses made in a pulse", PHY_RESET_CYCLES));

        // Registers off their defaults, so that the PHY reset shows
        mdio_run(write_command(PHY_A, 5'd4, 16'h0440), "PHY 1 register 4 before the PHY reset", status);
        mdio_run(write_command(PHY_B, 5'd4, 16'h0990), "PHY 9 register 4 before the PHY reset", status);
        check(phy_a.registers[4] == 16'h0440 && phy_b.registers[4] == 16'h0990, "both PHYs took register 4");
        bus_read(MDIO_STATUS, earlier);
        kept = earlier & ~(32'd1 << STATUS_IGNORED);

        // Pulse started through the bus, at once
        write_cycle = core_cycle + 20;
        bus_access_at(1'b1, PHY_CONTROL, 32'h0000_0001, write_cycle, "PHY_CONTROL bit 0 written");
        wait_cycle(write_cycle + 8);
        check(control_write_cycle == write_cycle && phy_reset_falls == falls + 1 && !phy_reset_n,
              "PHY_RESET_N falls after a PHY_CONTROL write with bit 0 set");
        fall_delay = phy_reset_fall_cycle - write_cycle;
        check(fall_delay == PHY_RESET_FALL,
              $sformatf("PHY_RESET_N low from cycle %0d after the PHY_CONTROL write, expected %0d", fall_delay,
                        PHY_RESET_FALL));
        end_cycle = phy_reset_fall_cycle + PHY_RESET_CYCLES;

        bus_read(MDIO_STATUS, value);
        check(value == (kept | (32'd1 << STATUS_PHY_RESET) | (32'd1 << STATUS_BUSY)),
              $sformatf("MDIO_STATUS 0x%08h in the pulse, bits 19 and 16 set and the rest kept from 0x%08h", value,
                        earlier));
        bus_read(PHY_CONTROL, value);
        check(value == 32'd1, $sformatf("PHY_CONTROL 0x%08h in the pulse", value));

        // Commands in the pulse are ignored, from either master
        frames = phy_a.frames;
        starts = frame_starts;
        bus_write(MDIO_COMMAND, read_command(PHY_A, 5'd4));
        bus_read(MDIO_STATUS, value);
        check(value == (kept | (32'd1 << STATUS_PHY_RESET) | (32'd1 << STATUS_IGNORED) | (32'd1 << STATUS_BUSY)),
              $sformatf("bus command in the PHY reset ignored, MDIO_STATUS 0x%08h", value));
        registers[MDIO_STATUS] = kept | (32'd1 << STATUS_PHY_RESET) | (32'd1 << STATUS_IGNORED) |
                                 (32'd1 << STATUS_BUSY);
        request(host_a, mdio_tag, {write_op(MDIO_COMMAND, write_command(PHY_B, 5'd5, 16'h0550)),
                                   read_op(MDIO_STATUS)}, "host command in the PHY reset");
        mdio_tag++;
        check_transmit("host command in the PHY reset");
        #(3.0 * MDC_PERIOD);
        check(frame_starts == starts && phy_a.frames == frames && phy_b.frames == frames,
              "no management frame in the PHY reset");
        bus_read(MDIO_STATUS, value);
        check(value == (kept | (32'd1 << STATUS_PHY_RESET) | (32'd1 << STATUS_BUSY)),
              $sformatf("MDIO_STATUS 0x%08h after the host's read cleared bit 18", value));

        // A port reset leaves the pulse and MDIO_STATUS alone
        bus_read(MDIO_STATUS, earlier);
        port_reset(20);
        bus_read(MDIO_STATUS, value);
        check(value == (earlier & ~(32'd1 << STATUS_IGNORED)),
              $sformatf("MDIO_STATUS 0x%08h after a port reset, 0x%08h before it", value, earlier));
        bus_read(PHY_CONTROL, value);
        check(value == 32'd1, $sformatf("PHY_CONTROL 0x%08h after a port reset", value));
        check(!phy_reset_n && phy_reset_rises == rises, "PHY_RESET_N held low through the port reset");

        // Bit 0 written as 0 does nothing
        bus_write(PHY_CONTROL, 32'h0000_0000);
        bus_write(PHY_CONTROL, 32'hFFFF_FFFE);
        check(!phy_reset_n && phy_reset_falls == falls + 1 && phy_reset_rises == rises,
              "PHY_CONTROL written with bit 0 clear leaves the pulse running");

        // Last cycle of the pulse, and four cycles after it
        bus_access_at(1'b0, PHY_CONTROL, 32'd0, end_cycle - 1, "PHY_CONTROL in the last cycle of the pulse");
        bus_access_at(1'b0, MDIO_STATUS, 32'd0, end_cycle + 3, "MDIO_STATUS after the pulse");
        wait_cycle(end_cycle + 8);
        check(phy_reset_rises == rises + 1 && phy_reset_rise_cycle - phy_reset_fall_cycle == PHY_RESET_CYCLES,
              $sformatf("PHY_RESET_N low for %0d cycles, expected %0d", phy_reset_rise_cycle - phy_reset_fall_cycle,
                        PHY_RESET_CYCLES));
        check(reset_answer(end_cycle - 1, 1'b1) && reset_answer(end_cycle + 3, 1'b0),
              "PHY_CONTROL reads 1 in the last cycle of the pulse, MDIO_STATUS bit 19 reads 0 after it");
        check(status_answers.exists(end_cycle + 3) && status_answers[end_cycle + 3][STATUS_BUSY],
              "MDIO_STATUS busy in the first cycles after the pulse");
        check_wake_end("PHY_CONTROL over the bus");

        // Both PHYs answer again, from their defaults, and took nothing in reset
        mdio_run(read_command(PHY_A, 5'd4), "PHY 1 after the PHY reset", status);
        check(status[15:0] == phy_a.default_value(4) && !status[STATUS_NO_PHY] && !status[STATUS_PHY_RESET],
              $sformatf("PHY 1 answers after its reset: 0x%08h", status));
        mdio_run(read_command(PHY_B, 5'd5), "PHY 9 after the PHY reset", status);
        check(status[15:0] == phy_b.default_value(5) && !status[STATUS_NO_PHY],
              $sformatf("PHY 9 answers after its reset: 0x%08h", status));
        check(phy_b.registers[4] == phy_b.default_value(4), "PHY 9 register 4 back at its default");

        // Pulse started by the host with every bit set. Its reply must leave
        // before PHY_RESET_N falls, and PHY_CONTROL reads 1 from the write.
        registers[PHY_CONTROL] = 32'd1;
        tag = mdio_tag;
        request(host_a, tag, {write_op(PHY_CONTROL, 32'hFFFF_FFFF), read_op(PHY_CONTROL)},
                "PHY_CONTROL written by the host");
        mdio_tag++;
        wait_falls(falls + 2, "host write");
        check_reply_first(tag, "host write");
        check_transmit("PHY_CONTROL written by the host");
        registers[PHY_CONTROL] = 32'd0;
        end_cycle = phy_reset_fall_cycle + PHY_RESET_CYCLES;

        // Written again in its last cycle, which must hold PHY_RESET_N low without a gap
        bus_access_at(1'b1, PHY_CONTROL, 32'h0000_0001, end_cycle - 1, "PHY_CONTROL written in the last cycle");
        end_cycle = end_cycle - 1 + PHY_RESET_FALL + PHY_RESET_CYCLES;
        wait_cycle(end_cycle - 8);
        check(!phy_reset_n && phy_reset_rises == rises + 1 && phy_reset_falls == falls + 2,
              "PHY_RESET_N still low, the second write restarted the count");
        bus_access_at(1'b0, MDIO_STATUS, 32'd0, end_cycle - 4, "MDIO_STATUS before the end of the restarted pulse");
        bus_access_at(1'b0, PHY_CONTROL, 32'd0, end_cycle, "PHY_CONTROL in the first cycle after it");
        wait_cycle(end_cycle + 8);
        check(phy_reset_rises == rises + 2 && phy_reset_rise_cycle == end_cycle,
              $sformatf("restarted pulse ends in cycle %0d, expected %0d", phy_reset_rise_cycle, end_cycle));
        check(reset_answer(end_cycle - 4, 1'b1) && reset_answer(end_cycle, 1'b0),
              "MDIO_STATUS bit 19 reads 1 before the end, PHY_CONTROL reads 0 in the first cycle after it");

        // Outside a pulse too
        bus_write(PHY_CONTROL, 32'h0000_0000);
        repeat (100) @(posedge core_clk);
        check(phy_reset_n && phy_reset_falls == falls + 2, "PHY_CONTROL written as 0 starts no pulse");
        bus_read(PHY_CONTROL, value);
        check(value == 32'd0, $sformatf("PHY_CONTROL reads 0x%08h after the pulses", value));

        // Written over the bus while a host request is served, so the pulse
        // waits for that request's reply
        for (int i = 0; i < 64; i++)
            reads_64.push_back(read_op(16'h0000));
        tag = mdio_tag;
        request(host_b, tag, reads_64, "request served while PHY_CONTROL is written over the bus");
        mdio_tag++;
        for (int i = 0; i < 10000 && host_log.size() < 8; i++)
            @(posedge core_clk);
        check(host_log.size() >= 8 && host_log.size() < 64, "bus write lands while the host request is served");
        bus_write(PHY_CONTROL, 32'h0000_0001);
        bus_read(PHY_CONTROL, value);
        check(value == 32'd1, $sformatf("PHY_CONTROL 0x%08h after the bus write, before or in the pulse", value));
        wait_falls(falls + 3, "bus write during a host request");
        check_reply_first(tag, "bus write during a host request");
        check_transmit("PHY_CONTROL written over the bus during a host request");
        wait (phy_reset_n);
        wait_cycle(core_cycle + 1);
        check(phy_reset_rise_cycle - phy_reset_fall_cycle == PHY_RESET_CYCLES,
              $sformatf("pulse after a served request low for %0d cycles, expected %0d",
                        phy_reset_rise_cycle - phy_reset_fall_cycle, PHY_RESET_CYCLES));
        check_wake_end("PHY_CONTROL over the bus during a host request");

        check(reset_reads - reads >= 20 && reset_read_errors == read_errors && control_upper_bits == 0,
              $sformatf("%0d reads of PHY_CONTROL and MDIO_STATUS, bit 0 set from the write to the end of the pulse and bit 19 while PHY_RESET_N was low, %0d not",
                        reset_reads - reads, reset_read_errors - read_errors));
        check(wake_busy_errors == busy_errors,
              $sformatf("MDIO_STATUS busy in every read during a pulse or its wake, %0d not", wake_busy_errors - busy_errors));
        mdio_run(read_command(PHY_A, 5'd4), "read after the PHY resets", status);
        check(status[15:0] == phy_a.default_value(4) && !status[STATUS_NO_PHY],
              $sformatf("read after the PHY resets: 0x%08h", status));

        check_models("PHY_CONTROL");
        case_end("mdio PHY_CONTROL");
    endtask

    // Port reset in mid-frame. A command ignored before the reset sets bit
    // 18, and the reset must keep it with the rest of MDIO_STATUS.
    task automatic mdio_reset_in_frame(input logic [31:0] command, input int rises, input realtime after_rise,
                                       input string name);
        logic [31:0] earlier;
        logic [31:0] during;
        logic [31:0] expected;
        logic [31:0] status;
        logic [4:0]  index = command[20:16];
        bit          read = command[26];
        logic [15:0] data = read ? phy_a.registers[index] : command[15:0];
        int          frames = phy_a.frames;
        int          model_cuts = phy_a.cut_frames + phy_b.cut_frames;
        int          whole = pin_frames;
        int          cuts = pin_cut_frames;
        int          starts = frame_starts;
        string       label = $sformatf("port reset %0.0f ns after MDC rise %0d, %s", after_rise, rises, name);

        bus_read(MDIO_STATUS, earlier);
        bus_write(MDIO_COMMAND, command);
        bus_write(MDIO_COMMAND, read_command(PHY_B, 5'd2));
        wait (frame_starts == starts + 1 && frame_rises == rises);
        #(after_rise);
        port_reset(20);

        bus_read(MDIO_STATUS, during);
        expected = {12'd0, 1'b0, 1'b1, earlier[STATUS_NO_PHY], 1'b1, earlier[15:0]};
        check(during == expected, $sformatf("%s: MDIO_STATUS 0x%08h after the reset, expected 0x%08h", label,
                                            during, expected));
        mdio_wait(label, status);
        check_last_frame(frames, read ? 2'b10 : 2'b01, PHY_A, index, data, label);
        check(pin_frames == whole + 1 && pin_cut_frames == cuts &&
              phy_a.cut_frames + phy_b.cut_frames == model_cuts && frame_starts == starts + 1,
              {label, ": one whole frame on the pins and in both PHYs"});
        if (read)
            check(status[15:0] == data && !status[STATUS_NO_PHY],
                  $sformatf("%s: read data 0x%08h", label, status));
        else
            check(status[15:0] == earlier[15:0] && status[STATUS_NO_PHY] == earlier[STATUS_NO_PHY] &&
                  phy_a.registers[index] == data,
                  $sformatf("%s: written, MDIO_STATUS 0x%08h keeps the last read", label, status));

        mdio_run(read_command(PHY_A, index), {label, ", next command"}, status);
        check(status[15:0] == data && !status[STATUS_NO_PHY],
              $sformatf("%s: next command reads 0x%08h", label, status));
    endtask

    task automatic case_mdio_port_reset();
        logic [31:0] status;
        int          starts;
        case_start();
        counters_sync();

        mdio_reset_in_frame(write_command(PHY_A, 5'd7, 16'h0770), 10, 100.0, "write, in the preamble");
        mdio_reset_in_frame(write_command(PHY_A, 5'd7, 16'h0771), 40, 300.0, "write, in PHYAD");
        mdio_reset_in_frame(write_command(PHY_A, 5'd7, 16'h0772), 52, 100.0, "write, in the data");
        mdio_reset_in_frame(write_command(PHY_A, 5'd7, 16'h0773), 63, 300.0, "write, before its last rise");
        mdio_reset_in_frame(read_command(PHY_A, 5'd7), 47, 200.0, "read, in TA");
        mdio_reset_in_frame(read_command(PHY_A, 5'd7), 56, 300.0, "read, in the data");

        // Command while the port reset is held
        starts = frame_starts;
        @(posedge core_clk);
        #1;
        port_rst_n = 1'b0;
        bus_write(MDIO_COMMAND, read_command(PHY_B, 5'd4));
        repeat (10) @(posedge core_clk);
        check(frame_starts == starts + 1 && !port_rst_n, "command taken in the port reset, frame started");
        #1;
        port_rst_n = 1'b1;
        counters_clear();
        identification = 16'd0;
        mdio_wait("command in the port reset", status);
        check(status[15:0] == phy_b.registers[4] && !status[STATUS_NO_PHY],
              $sformatf("command in the port reset reads 0x%08h", status));

        // Command in the first core cycle after the reset. The bus puts the
        // SPI request on the window three edges after the toggle.
        starts = frame_starts;
        first_cycle_requests = 0;
        @(posedge core_clk);
        #1;
        port_rst_n = 1'b0;
        repeat (10) @(posedge core_clk);
        #1;
        spi_request_write = 1'b1;
        spi_request_address = MDIO_COMMAND;
        spi_request_wdata = read_command(PHY_A, 5'd31);
        spi_request_toggle = ~spi_request_toggle;
        repeat (3) @(posedge core_clk);
        #1;
        port_rst_n = 1'b1;
        counters_clear();
        identification = 16'd0;
        repeat (12) @(posedge core_clk);
        check(first_cycle_requests == 1, "MDIO_COMMAND lands in the first core cycle after the port reset");
        wait_frame(starts, "command in the first cycle after a port reset");
        mdio_wait("command in the first cycle after a port reset", status);
        check(status[15:0] == phy_a.registers[31], $sformatf("first-cycle command reads 0x%08h", status));
        check_models("port reset in mid-frame");
        case_end("mdio port reset");
    endtask

    task automatic case_mdio();
        case_mdio_registers();
        case_mdio_link();
        case_mdio_absent();
        case_mdio_busy();
        case_phy_control();
        case_mdio_port_reset();
        case_mdio_pins();
    endtask
