`timescale 1ns / 1ps
`default_nettype none

// Smoke test of reset_ctrl, spi_target, register_bus and bx_counter
module tb_registers;

    integer passed = 0;
    integer failed = 0;

    reg [7:0]  spi_status;
    reg [31:0] spi_data;
    reg [31:0] host_result;

    task check;
        input        condition;
        input [511:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t ns (status %h, data %h, host %h)", name, $time / 1000, spi_status, spi_data, host_result);
            end
        end
    endtask

    // Clocks

    reg core_clk = 1'b0;
    reg [1:0] link_clk = 2'b00;
    reg [1:0] link_clock_run = 2'b11;

    always #10 core_clk = ~core_clk;
    always #10.05 if (link_clock_run[0]) link_clk[0] = ~link_clk[0];
    always #9.95  if (link_clock_run[1]) link_clk[1] = ~link_clk[1];

    reg por_n = 1'b0;
    reg [1:0] pll_lock = 2'b11;
    reg mac_in_packet = 1'b0;

    // Core time tick

    reg [3:0] prescale;
    wire cfg_rst_n;

    always @(posedge core_clk or negedge cfg_rst_n)
        if (!cfg_rst_n)
            prescale <= 4'd0;
        else
            prescale <= prescale + 4'd1;

    wire time_tick = (prescale == 4'd15);

    // Core time count, one step per frame period of 8 core cycles
    reg [2:0]  period_phase;
    reg [12:0] core_time;

    always @(posedge core_clk or negedge cfg_rst_n)
        if (!cfg_rst_n) begin
            period_phase <= 3'd0;
            core_time    <= 13'd0;
        end else begin
            period_phase <= period_phase + 3'd1;
            if (period_phase == 3'd7)
                core_time <= core_time + 13'd1;
        end

    // SPI pins

    reg  spi_sclk = 1'b0;
    reg  spi_cs_n = 1'b1;
    reg  spi_mosi = 1'b0;
    wire spi_miso;
    wire spi_miso_oe;

    // Host master

    reg         host_req = 1'b0;
    reg         host_we = 1'b0;
    reg  [15:0] host_addr = 16'd0;
    reg  [31:0] host_wdata = 32'd0;
    wire        host_ack;
    wire [31:0] host_rdata;
    wire        host_busy;

    // Shell window. Addresses 0x80 to 0xEF answer three cycles after the
    // request, the latest the bus accepts, and 0xF0 to 0xFF never answer.

    wire        shell_req;
    wire        shell_we;
    wire [7:0]  shell_addr;
    wire [31:0] shell_wdata;
    wire        shell_ack;
    wire [31:0] shell_rdata;
    reg  [31:0] shell_register = 32'd0;
    reg  [7:0]  shell_latched = 8'd0;
    reg  [2:0]  shell_pipe = 3'd0;

    always @(posedge core_clk) begin
        shell_pipe <= {shell_pipe[1:0], shell_req};
        if (shell_req)
            shell_latched <= shell_addr;
        if (shell_req && shell_we && shell_addr == 8'h00)
            shell_register <= shell_wdata;
    end

    assign shell_ack   = (shell_latched[7:4] == 4'hF) ? 1'b0 :
                         shell_latched[7] ? shell_pipe[2] : shell_pipe[0];
    assign shell_rdata = (shell_latched == 8'h00) ? shell_register : {24'h5E11, shell_latched};

    // Device under test

    wire        core_rst_n;
    wire        checker_rst_n;
    wire        port_rst_n;
    wire        trace_rst_n;
    wire [1:0]  group_rst_n;
    wire [1:0]  group_por_rst_n;
    wire        spi_rst_n;
    wire        spi_in_reset;
    wire        uplink_hold;
    wire [7:0]  write_gate;
    wire [7:0]  link_drain;
    wire        core_in_reset;
    wire [1:0]  group_running;
    wire [1:0]  group_pll_locked;
    wire [1:0]  group_clock_alive;
    wire [7:0]  control_pulse;
    wire [1:0]  ecc_inject;
    wire [8:0]  packet_frames;
    wire [11:0] flush_time;
    wire [31:0] group_lock_wait;
    wire [47:0] mac_dst;
    wire [47:0] mac_src;
    wire [31:0] ip_src;
    wire [31:0] ip_dst;
    wire [31:0] udp_ports;
    wire [7:0]  ip_ttl;
    wire [5:0]  ip_dscp;

    wire        request_toggle;
    wire        request_write;
    wire        request_drop;
    wire [15:0] request_address;
    wire [31:0] request_wdata;
    wire [31:0] spi_read_data;

    // Gate acknowledge as the link FIFO returns it, in the link domain
    reg [7:0] gate_link_stage1;
    reg [7:0] gate_link;

    always @(posedge link_clk[0]) begin
        gate_link_stage1[3:0] <= write_gate[3:0];
        gate_link[3:0]        <= gate_link_stage1[3:0];
    end

    always @(posedge link_clk[1]) begin
        gate_link_stage1[7:4] <= write_gate[7:4];
        gate_link[7:4]        <= gate_link_stage1[7:4];
    end

    reset_ctrl dut_reset (
        .core_clk              (core_clk),
        .por_n                 (por_n),
        .time_tick             (time_tick),
        .group_link_clk        (link_clk),
        .group_pll_lock        (pll_lock),
        .spi_cs_n              (spi_cs_n),
        .request_soft_core     (control_pulse[0]),
        .request_hard_core     (control_pulse[1]),
        .request_group_restart (control_pulse[3:2]),
        .request_checker       (control_pulse[4]),
        .request_spi           (control_pulse[5]),
        .request_port          (control_pulse[6]),
        .request_trace         (control_pulse[7]),
        .group_lock_wait       (group_lock_wait),
        .mac_in_packet         (mac_in_packet),
        .write_gate_ack        (gate_link),
        .cfg_rst_n             (cfg_rst_n),
        .core_rst_n            (core_rst_n),
        .checker_rst_n         (checker_rst_n),
        .port_rst_n            (port_rst_n),
        .trace_rst_n           (trace_rst_n),
        .group_rst_n           (group_rst_n),
        .group_por_rst_n       (group_por_rst_n),
        .spi_rst_n             (spi_rst_n),
        .spi_in_reset          (spi_in_reset),
        .uplink_hold           (uplink_hold),
        .write_gate            (write_gate),
        .link_drain            (link_drain),
        .core_in_reset         (core_in_reset),
        .group_running         (group_running),
        .group_pll_locked      (group_pll_locked),
        .group_clock_alive     (group_clock_alive)
    );

    spi_target dut_spi (
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .spi_miso_oe     (spi_miso_oe),
        .spi_rst_n       (spi_rst_n),
        .core_in_reset   (core_in_reset),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_drop    (request_drop),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .read_data       (spi_read_data)
    );

    // Counter inputs carry their own address, so a read shows where it came from
    wire [1279:0] link_counters;
    wire [255:0]  link_packets;
    wire [79:0]   row_peak;
    wire [47:0]   link_status = {6'b100101, 42'd0};
    wire [2:0]    link_word_select;
    wire [255:0]  link_words;

    genvar l, k;
    generate
        for (l = 0; l < 8; l = l + 1) begin : links
            for (k = 0; k < 5; k = k + 1) begin : counters
                assign link_counters[160*l + 32*k +: 32] = 32'hC000_0000 | (16'h20 + 8*l + k);
            end
            assign link_packets[32*l +: 32] = 32'hB000_0000 | (16'h25 + 8*l);
            assign row_peak[10*l +: 10]     = 10'd300 + l;

            link_register_word word_pick (
                .select   (link_word_select),
                .counters (link_counters[160*l +: 160]),
                .row_peak (row_peak[10*l +: 10]),
                .status   (link_status[6*l +: 6]),
                .packets  (link_packets[32*l +: 32]),
                .word     (link_words[32*l +: 32])
            );
        end
    endgenerate

    // Bunch-crossing counter

    wire        bx_clear_request;
    wire [31:0] bx_count;
    wire [31:0] bx_before_clear;
    wire [12:0] bx_restart_time;
    wire        bx_restart_recent;
    wire        bx_restart;
    wire        bx_cleared;
    wire        clear_waiting;
    wire [31:0] stale_rows = 32'h0005_A1E0;

    bx_counter dut_bx (
        .clk               (core_clk),
        .cfg_rst_n         (cfg_rst_n),
        .rst_n             (core_rst_n),
        .frame_tick        (period_phase == 3'd7),
        .core_time         (core_time),
        .clear_request     (bx_clear_request),
        .bx_count          (bx_count),
        .bx_before_clear   (bx_before_clear),
        .bx_restart_time   (bx_restart_time),
        .bx_restart_recent (bx_restart_recent),
        .bx_restart        (bx_restart),
        .bx_cleared        (bx_cleared),
        .clear_waiting     (clear_waiting)
    );

    register_bus dut_bus (
        .core_clk            (core_clk),
        .cfg_rst_n           (cfg_rst_n),
        .core_in_reset       (core_in_reset),
        .spi_in_reset        (spi_in_reset),
        .spi_request_toggle  (request_toggle),
        .spi_request_write   (request_write),
        .spi_request_drop    (request_drop),
        .spi_request_address (request_address),
        .spi_request_wdata   (request_wdata),
        .spi_read_data       (spi_read_data),
        .host_req            (host_req),
        .host_we             (host_we),
        .host_addr           (host_addr),
        .host_wdata          (host_wdata),
        .host_ack            (host_ack),
        .host_rdata          (host_rdata),
        .host_busy           (host_busy),
        .shell_req           (shell_req),
        .shell_we            (shell_we),
        .shell_addr          (shell_addr),
        .shell_wdata         (shell_wdata),
        .shell_ack           (shell_ack),
        .shell_rdata         (shell_rdata),
        .control_pulse       (control_pulse),
        .ecc_inject          (ecc_inject),
        .packet_frames       (packet_frames),
        .flush_time          (flush_time),
        .group_lock_wait     (group_lock_wait),
        .mac_dst             (mac_dst),
        .mac_src             (mac_src),
        .ip_src              (ip_src),
        .ip_dst              (ip_dst),
        .udp_ports           (udp_ports),
        .ip_ttl              (ip_ttl),
        .ip_dscp             (ip_dscp),
        .group_running       (group_running),
        .group_pll_locked    (group_pll_locked),
        .group_clock_alive   (group_clock_alive),
        .frame_locks         ({link_status[47], link_status[41], link_status[35], link_status[29],
                              link_status[23], link_status[17], link_status[11], link_status[5]}),
        .ecc_corrected       (32'h0000_0E11),
        .ecc_uncorrectable   (32'h0000_0E12),
        .uplink_packets      (32'h0000_0E13),
        .uplink_stalls       (32'h0000_0E14),
        .trace_mux_lost      (32'h0000_0E15),
        .link_word_select    (link_word_select),
        .link_words          (link_words),
        .bx_clear_request    (bx_clear_request),
        .bx_clear_waiting    (clear_waiting),
        .bx_count            (bx_count),
        .bx_before_clear     (bx_before_clear),
        .stale_rows          (stale_rows)
    );

    // Counter monitor. Every cycle after the cfg reset the counter is held
    // against the rules of the clock and reset plan: 0 in a core reset and
    // in the period in which it ends, one step with each step of the core
    // time count, and a clear only in the first cycle of a period at least
    // 4,096 periods after the last restart.
    integer    period_count = 0;
    integer    restart_period = 0;
    integer    clear_period = -1;
    integer    clears_seen = 0;
    integer    restarts_seen = 0;
    integer    bx_cycles = 0;
    integer    bx_failures = 0;
    reg [31:0] bx_last = 32'd0;
    reg [31:0] before_at_clear = 32'd0;
    reg [12:0] time_last = 13'd0;
    reg        reset_last = 1'b1;
    reg        restart_last = 1'b0;

    task bx_rule;
        input         condition;
        input [511:0] name;
        begin
            if (!condition) begin
                bx_failures = bx_failures + 1;
                if (bx_failures <= 20)
                    $display("FAIL %0s at %0t ns (bx_count %0d, period %0d, phase %0d)", name, $time / 1000,
                             bx_count, period_count, period_phase);
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (!cfg_rst_n) begin
            period_count   = 0;
            restart_period = 0;
            reset_last     = 1'b1;
            restart_last   = 1'b0;
            time_last      = 13'd0;
            bx_last        = 32'd0;
        end else begin
            bx_cycles = bx_cycles + 1;
            if (core_time != time_last)
                period_count = period_count + 1;
            if (!core_rst_n) begin
                if (reset_last)
                    bx_rule(bx_count == 0 && bx_before_clear == 0 && !clear_waiting,
                            "counter, BX_BEFORE_CLEAR or a waiting clear kept in a core reset");
                bx_rule(!bx_cleared, "bx_cleared in a core reset");
                reset_last = 1'b1;
                restart_last = 1'b0;
            end else begin
                if (reset_last) begin
                    bx_rule(bx_restart, "no bx_restart in the first cycle after a core reset");
                    bx_rule(bx_count == 0 && bx_before_clear == 0, "counter not 0 after a core reset");
                    bx_rule(!bx_cleared, "bx_cleared after a core reset");
                    restart_period = period_count;
                    restarts_seen  = restarts_seen + 1;
                    restart_last   = 1'b1;
                end else if (bx_cleared) begin
                    bx_rule(period_phase == 3'd0, "clear outside the first cycle of a period");
                    bx_rule(period_count - restart_period >= 4096, "clear less than 4,096 periods after a restart");
                    bx_rule(bx_count == 0 && bx_before_clear == bx_last,
                            "clear without 0 and the last value in BX_BEFORE_CLEAR");
                    bx_rule(!bx_restart, "bx_restart at a clear");
                    before_at_clear = bx_last;
                    restart_period  = period_count;
                    clear_period    = period_count;
                    clears_seen     = clears_seen + 1;
                    restart_last    = 1'b1;
                end else begin
                    bx_rule(!bx_restart, "bx_restart outside the first cycle after a core reset");
                    if (core_time != time_last)
                        bx_rule(bx_count == bx_last + 32'd1, "counter missed a step of the core time count");
                    else
                        bx_rule(bx_count == bx_last, "counter moved between steps of the core time count");
                    if (!restart_last)
                        bx_rule(bx_restart_time == restart_period[12:0],
                                "bx_restart_time is not the period of the last restart");
                    restart_last = 1'b0;
                end
                bx_rule(bx_restart_recent == (period_count - restart_period < 4096),
                        "bx_restart_recent outside the 4,096 periods after the last restart");
                reset_last = 1'b0;
            end
            time_last = core_time;
            bx_last   = bx_count;
        end
    end

    // SPI master, mode 0 at 20 MHz

    reg        miso_driven;
    time       address_time;
    time       next_edge_time;
    time       first_data_time;

    // MISO must be stable from the falling edge after SCLK 32 until SCLK 33
    reg [31:0] read_data_at_deadline;

    // Whole SPI writes by their status byte, cleared with the power-on reset
    integer writes_answered_taken = 0;
    integer writes_answered_reset = 0;

    task spi_transfer;
        input [7:0]  command;
        input [15:0] address;
        input [31:0] wdata;
        input integer stop_after;
        reg   [63:0] out_word;
        reg   [63:0] in_word;
        integer bit_index;
        begin
            out_word    = {command, address, 8'h00, wdata};
            in_word     = 64'd0;
            miso_driven = 1'b1;
            spi_cs_n    = 1'b0;
            #25;
            for (bit_index = 0; bit_index < stop_after; bit_index = bit_index + 1) begin
                spi_mosi = out_word[63 - bit_index];
                #25;
                spi_sclk = 1'b1;
                in_word[63 - bit_index] = spi_miso;
                miso_driven = miso_driven & spi_miso_oe;
                if (bit_index == 23)
                    address_time = $time;
                if (bit_index == 24)
                    next_edge_time = $time;
                #25;
                spi_sclk = 1'b0;
                if (bit_index == 31) begin
                    first_data_time = $time;
                    read_data_at_deadline = dut_bus.spi_read_data;
                end
            end
            #25;
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #100;
            spi_status = in_word[39:32];
            spi_data   = in_word[31:0];
            if (command == 8'h02 && stop_after == 64) begin
                if (spi_status == 8'hA5)
                    writes_answered_taken = writes_answered_taken + 1;
                else if (spi_status == 8'h5A)
                    writes_answered_reset = writes_answered_reset + 1;
            end
        end
    endtask

    task spi_write;
        input [15:0] address;
        input [31:0] wdata;
        begin
            spi_transfer(8'h02, address, wdata, 64);
        end
    endtask

    task spi_read;
        input [15:0] address;
        begin
            spi_transfer(8'h03, address, 32'd0, 64);
        end
    endtask

    // Host access, held until acknowledged

    reg        host_was_busy;

    task host_access;
        input        write;
        input [15:0] address;
        input [31:0] wdata;
        integer wait_cycles;
        begin
            @(negedge core_clk);
            host_req   = 1'b1;
            host_we    = write;
            host_addr  = address;
            host_wdata = wdata;
            wait_cycles = 0;
            @(posedge core_clk);
            while (!host_ack && wait_cycles < 100) begin
                @(posedge core_clk);
                wait_cycles = wait_cycles + 1;
            end
            #1;
            host_result   = host_rdata;
            host_was_busy = host_busy;
            @(negedge core_clk);
            host_req = 1'b0;
        end
    endtask

    task core_cycles;
        input integer count;
        begin
            repeat (count) @(posedge core_clk);
        end
    endtask

    // SPI write counters, read by the host so that no SPI transaction is added.
    // bus_drops counts the writes answered 0xA5 that the bus dropped in a core reset.

    reg [31:0] spi_writes_read;
    reg [31:0] spi_dropped_read;
    integer    bus_drops = 0;

    task read_write_counters;
        begin
            host_access(1'b0, 16'h0016, 32'd0);
            spi_writes_read = host_result;
            host_access(1'b0, 16'h0017, 32'd0);
            spi_dropped_read = host_result;
        end
    endtask

    task check_write_counters;
        input [511:0] name;
        begin
            read_write_counters;
            check(spi_writes_read == writes_answered_taken - bus_drops &&
                  spi_dropped_read == writes_answered_reset + bus_drops, name);
            if (spi_writes_read != writes_answered_taken - bus_drops ||
                spi_dropped_read != writes_answered_reset + bus_drops)
                $display("     SPI_WRITES %0d SPI_WRITES_DROPPED %0d, expected %0d and %0d",
                         spi_writes_read, spi_dropped_read, writes_answered_taken - bus_drops,
                         writes_answered_reset + bus_drops);
        end
    endtask

    // Reset values

    task check_reset_values;
        begin
            spi_read(16'h0000); check(spi_status == 8'hA5 && spi_data == 32'h4B444151, "ID");
            spi_read(16'h0001); check(spi_data == 32'h00020000, "VERSION");
            spi_read(16'h0002); check(spi_data == 32'd0, "CONTROL reads zero");
            spi_read(16'h0004); check(spi_data == 32'd320, "PACKET_FRAMES reset");
            spi_read(16'h0005); check(spi_data == 32'd200, "FLUSH_TIME reset");
            spi_read(16'h0006); check(spi_data == 32'd256, "GROUP_LOCK_WAIT reset");
            spi_read(16'h0008); check(spi_data == 32'h0002, "MAC_DST_HI reset");
            spi_read(16'h0009); check(spi_data == 32'h00000001, "MAC_DST_LO reset");
            spi_read(16'h000A); check(spi_data == 32'h0002, "MAC_SRC_HI reset");
            spi_read(16'h000B); check(spi_data == 32'h00000002, "MAC_SRC_LO reset");
            spi_read(16'h000C); check(spi_data == 32'hC0A80A02, "IP_SRC reset");
            spi_read(16'h000D); check(spi_data == 32'hC0A80A01, "IP_DST reset");
            spi_read(16'h000E); check(spi_data == 32'hC0000FA0, "UDP_PORTS reset");
            spi_read(16'h000F); check(spi_data == 32'h00000040, "IP_TTL_DSCP reset");
            spi_read(16'h0010); check(spi_data == 32'd0, "ECC_INJECT reads zero");
        end
    endtask

    // Bunch-crossing registers

    reg [31:0] count_low;
    reg [31:0] count_high;
    reg [31:0] first_read;
    integer    clears_before;
    integer    clear_due;
    integer    meet_phase;
    reg [7:0]  meet_phases = 8'd0;

    task wait_period;
        input integer period;
        input [2:0]   phase;
        begin
            while (period_count < period || period_phase != phase)
                @(negedge core_clk);
        end
    endtask

    task read_count;
        begin
            count_low = bx_count;
            host_access(1'b0, 16'h0019, 32'd0);
            count_high = bx_count;
        end
    endtask

    task hard_reset;
        begin
            host_access(1'b1, 16'h0002, 32'h2);
            wait (!core_rst_n);
            wait (core_rst_n);
            core_cycles(2);
        end
    endtask

    // A BX_CONTROL write over SPI met by one from the host in the same
    // cycle. The SPI transfer starts at a chosen phase of the frame period,
    // which sets the phase at which the two writes meet.
    task meet_clear;
        input [2:0] start_phase;
        integer guard;
        begin
            wait_period(restart_period + 4097, start_phase);
            clears_before = clears_seen;
            fork
                spi_write(16'h0018, 32'h1);
                begin
                    wait (dut_bus.spi_pending);
                    @(negedge core_clk);
                    meet_phase = period_phase;
                    host_req = 1'b1; host_we = 1'b1; host_addr = 16'h0018; host_wdata = 32'h1;
                    check(dut_bus.spi_pending, "host and SPI meet in one cycle on BX_CONTROL");
                    @(posedge core_clk);
                    while (!host_ack) @(posedge core_clk);
                    @(negedge core_clk) host_req = 1'b0;
                end
            join
            guard = 0;
            while (clears_seen == clears_before && guard < 40) begin
                @(posedge core_clk);
                guard = guard + 1;
            end
            core_cycles(16);
            meet_phases[meet_phase] = 1'b1;
            if (clears_seen != clears_before + 1 || clear_waiting)
                $display("     writes met at phase %0d of the period: %0d clears, clear_waiting %b",
                         meet_phase, clears_seen - clears_before, clear_waiting);
            check(clears_seen == clears_before + 1 && !clear_waiting,
                  "BX_CONTROL written by both masters in one cycle gives one clear");
        end
    endtask

    reg [31:0] before_value;
    integer    wait_count;
    integer    cycle_count;

    initial begin
`ifdef DUMP_FILE
        $dumpfile(`DUMP_FILE);
        $dumpvars(0, tb_registers);
`endif

        // Power-on
        #205 por_n = 1'b1;
        core_cycles(20);
        check(cfg_rst_n && core_rst_n && checker_rst_n && port_rst_n && spi_rst_n, "resets released after power-on");
        check(!host_busy, "host not busy after power-on");

        check_reset_values;
        check_write_counters("SPI write counters zero after power-on");

        // Status and counters
        spi_read(16'h0003);
        check(spi_data[0] == 1'b0 && spi_data[15:8] == 8'h80 && spi_data[17:16] == 2'b11, "STATUS");
        spi_read(16'h0011); check(spi_data == 32'h0E11, "ECC_CORRECTED");
        spi_read(16'h0014); check(spi_data == 32'h0E14, "UPLINK_STALLS");
        spi_read(16'h0020 + 8*3 + 1); check(spi_data == 32'hC0000039, "LINK_CORRECTED link 3");
        spi_read(16'h0020 + 8*7 + 4); check(spi_data == 32'hC000005C, "LINK_OVERFLOWS link 7");
        spi_read(16'h0020 + 8*5 + 5); check(spi_data == 32'hB000004D, "LINK_PACKETS link 5");
        spi_read(16'h0020 + 8*2 + 6); check(spi_data == 32'd302, "LINK_FIFO_PEAK link 2");
        spi_read(16'h0020 + 8*7 + 7); check(spi_data == 32'h25, "LINK_STATUS link 7");
        spi_read(16'h0060); check(spi_data == 32'd0, "unused address reads zero");
        spi_read(16'h0007); check(spi_data == 32'd0, "gap in map reads zero");

        // Read deadline margin as seen by the master
        spi_read(16'h0101);
        check(spi_data == 32'h005E1101, "shell window read over SPI");
        check(read_data_at_deadline == 32'h005E1101, "read data held before the falling edge after SCLK 32");
        check(2 * (first_data_time - address_time) == 17 * (next_edge_time - address_time),
              "SCLK 24 to the data edge is 8.5 SCLK periods");
        check(miso_driven, "MISO enabled while selected");
        check(!spi_miso_oe, "MISO released with CS_n high");

        // Writes and limits
        spi_write(16'h0004, 32'd200); spi_read(16'h0004); check(spi_data == 32'd200, "N written");
        spi_write(16'h0004, 32'd100); spi_read(16'h0004); check(spi_data == 32'd147, "N limited to 147");
        spi_write(16'h0004, 32'd146); spi_read(16'h0004); check(spi_data == 32'd147, "N 146 limited to 147");
        spi_write(16'h0004, 32'd147); spi_read(16'h0004); check(spi_data == 32'd147, "N 147 kept");
        spi_write(16'h0004, 32'd320); spi_read(16'h0004); check(spi_data == 32'd320, "N 320 kept");
        spi_write(16'h0004, 32'd321); spi_read(16'h0004); check(spi_data == 32'd320, "N 321 limited to 320");
        spi_write(16'h0004, 32'h80000093); spi_read(16'h0004); check(spi_data == 32'd320, "N large limited to 320");
        spi_write(16'h0005, 32'd0); spi_read(16'h0005); check(spi_data == 32'd1, "FLUSH_TIME limited to 1");
        spi_write(16'h0005, 32'd5000); spi_read(16'h0005); check(spi_data == 32'd234, "FLUSH_TIME limited to 234");
        spi_write(16'h0005, 32'd234); spi_read(16'h0005); check(spi_data == 32'd234, "FLUSH_TIME 234 kept");
        spi_write(16'h0005, 32'd235); spi_read(16'h0005); check(spi_data == 32'd234, "FLUSH_TIME 235 limited to 234");
        spi_write(16'h0005, 32'd1); spi_read(16'h0005); check(spi_data == 32'd1, "FLUSH_TIME 1 kept");
        spi_write(16'h0009, 32'hDEADBEEF); spi_read(16'h0009); check(spi_data == 32'hDEADBEEF, "MAC_DST_LO written");
        check(mac_dst == 48'h0002_DEADBEEF, "MAC_DST output");
        spi_write(16'h000F, 32'hFFFFFFFF); spi_read(16'h000F); check(spi_data == 32'h00003FFF, "IP_TTL_DSCP fields");
        spi_write(16'h0000, 32'h12345678); spi_read(16'h0000); check(spi_data == 32'h4B444151, "ID ignores writes");
        spi_write(16'h0100, 32'hA1B2C3D4); spi_read(16'h0100); check(spi_data == 32'hA1B2C3D4, "shell register write over SPI");
        spi_transfer(8'h07, 16'h0000, 32'd0, 64); check(spi_status == 8'h00 && spi_data == 32'd0, "unknown command returns zeros");
        check_write_counters("whole writes counted as made, reads and other commands not");

        // Writes made
        read_write_counters;
        before_value = spi_writes_read;
        wait_count = spi_dropped_read;
        spi_write(16'h000A, 32'h0000_0003);
        spi_write(16'h0000, 32'h0);
        spi_write(16'h0100, 32'h0000_0100);
        read_write_counters;
        check(spi_writes_read == before_value + 3 && spi_dropped_read == wait_count,
              "three writes made, to a register, to ID and to a shell register");
        spi_read(16'h0016); check(spi_data == spi_writes_read, "SPI_WRITES read over SPI");
        spi_read(16'h0017); check(spi_data == spi_dropped_read, "SPI_WRITES_DROPPED read over SPI");
        host_access(1'b1, 16'h0016, 32'h0);
        host_access(1'b1, 16'h0017, 32'h0);
        check_write_counters("SPI write counters read-only, host writes not counted");

        // Cut-short write is dropped
        spi_transfer(8'h02, 16'h000C, 32'h11111111, 60);
        spi_read(16'h000C); check(spi_data == 32'hC0A80A02, "cut-short write dropped");
        spi_transfer(8'h02, 16'h000C, 32'h11111111, 63);
        spi_read(16'h000C); check(spi_data == 32'hC0A80A02, "write cut at SCLK 63 dropped");
        check_write_counters("writes cut before SCLK 64 counted in neither");

        // Host access
        host_access(1'b1, 16'h000D, 32'h0A000001);
        host_access(1'b0, 16'h000D, 32'd0);
        check(host_result == 32'h0A000001 && !host_was_busy, "host write and read");
        host_access(1'b0, 16'h0101, 32'd0);
        check(host_result == 32'h005E1101, "host shell read");

        // Same-cycle access, SPI write then host write
        fork
            spi_write(16'h000E, 32'h11112222);
            begin
                wait (dut_bus.spi_pending);
                @(negedge core_clk);
                host_req = 1'b1; host_we = 1'b1; host_addr = 16'h000E; host_wdata = 32'h33334444;
                check(dut_bus.spi_pending, "host and SPI meet in one cycle (write, write)");
                @(posedge core_clk);
                while (!host_ack) @(posedge core_clk);
                @(negedge core_clk) host_req = 1'b0;
            end
        join
        spi_read(16'h000E); check(spi_data == 32'h33334444, "write meets write: host lands last");

        // SPI read meets host write
        spi_write(16'h000C, 32'h0C0C0C0C);
        fork
            spi_read(16'h000C);
            begin
                wait (dut_bus.spi_pending);
                @(negedge core_clk);
                host_req = 1'b1; host_we = 1'b1; host_addr = 16'h000C; host_wdata = 32'h5A5A5A5A;
                check(dut_bus.spi_pending, "host and SPI meet in one cycle (read, write)");
                @(posedge core_clk);
                while (!host_ack) @(posedge core_clk);
                @(negedge core_clk) host_req = 1'b0;
            end
        join
        check(spi_data == 32'h0C0C0C0C, "SPI reader gets the old value");
        spi_read(16'h000C); check(spi_data == 32'h5A5A5A5A, "host write landed");

        // SPI write meets host read
        fork
            spi_write(16'h000C, 32'h77778888);
            begin
                wait (dut_bus.spi_pending);
                @(negedge core_clk);
                host_req = 1'b1; host_we = 1'b0; host_addr = 16'h000C;
                check(dut_bus.spi_pending, "host and SPI meet in one cycle (write, read)");
                @(posedge core_clk);
                while (!host_ack) @(posedge core_clk);
                #1 host_result = host_rdata;
                @(negedge core_clk) host_req = 1'b0;
            end
        join
        check(host_result == 32'h77778888, "host reader gets the new value");

        // Worst case for the read deadline: the SPI read of a slow shell
        // register waits behind a host read of another slow one
        fork
            spi_read(16'h0181);
            begin
                wait (dut_bus.u_spi_sync.cdc_stage1 != dut_bus.spi_toggle_last);
                @(negedge core_clk);
                host_req = 1'b1; host_we = 1'b0; host_addr = 16'h0180;
                @(posedge core_clk);
                check(dut_bus.grant_host && !dut_bus.spi_pending, "host granted just before SPI is seen");
                while (!host_ack) @(posedge core_clk);
                #1 host_result = host_rdata;
                @(negedge core_clk) host_req = 1'b0;
            end
        join
        check(host_result == 32'h005E1180, "slow shell read by the host");
        check(spi_data == 32'h005E1181, "SPI read behind a slow host access");
        check(read_data_at_deadline == 32'h005E1181, "worst-case read data held before the data edge");

        // Shell window time-out
        host_access(1'b0, 16'h01F0, 32'd0);
        check(host_result == 32'd0 && !host_was_busy, "silent shell register times out with zero");
        spi_read(16'h01F1); check(spi_status == 8'hA5 && spi_data == 32'd0, "SPI read of a silent shell register");
        host_access(1'b0, 16'h0000, 32'd0);
        check(host_result == 32'h4B444151, "bus free after a shell time-out");

        // Soft core reset waits for the packet in flight
        mac_in_packet = 1'b1;
        spi_write(16'h0002, 32'h1);
        core_cycles(10);
        check(uplink_hold && core_rst_n, "soft reset holds the uplink and waits");
        core_cycles(300);
        check(uplink_hold && core_rst_n, "soft reset still waiting for mac_in_packet");
        @(negedge core_clk) mac_in_packet = 1'b0;
        cycle_count = 0;
        while (core_rst_n && cycle_count < 50) begin
            @(posedge core_clk);
            cycle_count = cycle_count + 1;
        end
        check(!core_rst_n && cycle_count <= 3, "core reset follows the end of the packet");
        core_cycles(1);
        check(host_busy, "host busy while the core is in reset");
        host_access(1'b0, 16'h0000, 32'd0);
        check(host_was_busy && host_result == 32'd0, "host read answered busy in reset");
        wait (core_rst_n);
        @(posedge core_clk);
        check(!uplink_hold, "uplink hold released");
        host_access(1'b0, 16'h0000, 32'd0);
        check(!host_was_busy && host_result == 32'h4B444151, "host access right after core reset");

        // Hard core reset does not wait
        mac_in_packet = 1'b1;
        host_access(1'b1, 16'h0002, 32'h2);
        cycle_count = 0;
        while (core_rst_n && cycle_count < 50) begin
            @(posedge core_clk);
            cycle_count = cycle_count + 1;
        end
        check(!core_rst_n && cycle_count <= 4, "hard reset asserts at once");
        wait (core_rst_n);
        mac_in_packet = 1'b0;
        host_access(1'b0, 16'h0000, 32'd0);
        check(!host_was_busy && host_result == 32'h4B444151, "host access in the first cycle after a hard core reset");

        // Status 0x5A and dropped write while the core is in reset
        fork
            spi_write(16'h000D, 32'hDEAD0001);
            begin
                wait (dut_spi.bit_count == 7'd19);
                host_access(1'b1, 16'h0002, 32'h2);
            end
        join
        check(spi_status == 8'h5A, "status 0x5A in core reset (write)");
        wait (core_rst_n);
        spi_read(16'h000D); check(spi_data == 32'h0A000001, "write dropped in core reset");
        check(writes_answered_reset == 1, "one write answered 0x5A so far");
        check_write_counters("write answered 0x5A counted as dropped after the core reset");
        fork
            spi_read(16'h0000);
            begin
                wait (dut_spi.bit_count == 7'd19);
                host_access(1'b1, 16'h0002, 32'h2);
            end
        join
        check(spi_status == 8'h5A && spi_data == 32'd0, "status 0x5A and zero data in core reset (read)");
        wait (core_rst_n);
        spi_read(16'h0000); check(spi_status == 8'hA5 && spi_data == 32'h4B444151, "SPI access after core reset");

        // Write that reaches the bus while the core is in reset is dropped there
        spi_write(16'h000D, 32'h0D0D0D0D);
        fork
            spi_write(16'h000D, 32'hDEAD0002);
            begin
                wait (dut_spi.bit_count == 7'd62);
                host_access(1'b1, 16'h0002, 32'h2);
            end
        join
        check(spi_status == 8'hA5, "write granted in core reset answered 0xA5");
        bus_drops = bus_drops + 1;
        wait (core_rst_n);
        spi_read(16'h000D); check(spi_data == 32'h0D0D0D0D, "write arriving in core reset dropped by the bus");
        check_write_counters("write granted in core reset counted as dropped");

        // Checker reset alone
        host_access(1'b1, 16'h0002, 32'h10);
        core_cycles(2);
        check(!checker_rst_n && core_rst_n, "checker reset alone");
        wait (checker_rst_n);
        check(core_rst_n && spi_rst_n && group_running == 2'b11, "checker reset leaves the others");

        // Port reset alone
        host_access(1'b1, 16'h0002, 32'h40);
        core_cycles(2);
        check(!port_rst_n && core_rst_n && checker_rst_n, "port reset alone");
        wait (port_rst_n);
        check(core_rst_n && checker_rst_n && spi_rst_n && group_running == 2'b11, "port reset leaves the others");

        // Trace reset alone
        host_access(1'b1, 16'h0002, 32'h80);
        core_cycles(2);
        check(!trace_rst_n && core_rst_n && checker_rst_n && port_rst_n && spi_rst_n,
              "trace reset alone");
        wait (trace_rst_n);

        // spi reset requested by the host, access in the first cycle after it
        host_access(1'b1, 16'h0002, 32'h20);
        core_cycles(1);
        check(!spi_rst_n && core_rst_n, "spi reset alone");
        wait (spi_rst_n);
        spi_read(16'h0000);
        check(spi_status == 8'hA5 && spi_data == 32'h4B444151, "first SPI access after spi reset is whole");

        // spi reset requested over SPI, next transaction as soon as it is released
        spi_write(16'h0002, 32'h20);
        check(!spi_rst_n, "spi reset from SPI asserted");
        wait (spi_rst_n);
        spi_write(16'h000B, 32'h0B0B0B0B);
        check(spi_status == 8'hA5, "write right after spi reset taken");
        spi_read(16'h000B);
        check(spi_data == 32'h0B0B0B0B, "write right after spi reset landed");

        // spi reset while CS_n stays low waits for CS_n high
        fork
            spi_transfer(8'h03, 16'h0000, 32'd0, 64);
            begin
                wait (dut_spi.bit_count == 7'd30);
                host_access(1'b1, 16'h0002, 32'h20);
                core_cycles(20);
                check(!spi_rst_n, "spi reset held while CS_n is low");
            end
        join
        wait (spi_rst_n);
        check(spi_cs_n, "spi reset released with CS_n high");
        spi_read(16'h0001); check(spi_data == 32'h00020000, "access after spi reset with CS_n low");
        check_write_counters("write counters kept over spi, checker, port and trace resets");

        // Group restart on request
        host_access(1'b1, 16'h0006, 32'd4);
        host_access(1'b1, 16'h0002, 32'h4);
        core_cycles(3);
        check(write_gate[3:0] == 4'h0 && write_gate[7:4] == 4'hF, "group A gates closed, B untouched");
        check(group_rst_n[0], "group A not yet in reset while gates close");
        wait (!group_rst_n[0]);
        check(gate_link[3:0] == 4'h0, "group A reset after the acknowledges");
        check(link_drain == 8'h0F, "group A links drained");
        wait (group_rst_n[0]);
        check(write_gate[3:0] == 4'hF && link_drain == 8'h00, "group A back with gates open");
        check(group_rst_n[1] && group_running == 2'b11, "group B never touched");

        // Group restart on loss of lock
        @(negedge core_clk) pll_lock[1] = 1'b0;
        wait (!group_rst_n[1]);
        core_cycles(200);
        check(!group_rst_n[1] && group_running == 2'b01, "group B held while unlocked");
        @(negedge core_clk) pll_lock[1] = 1'b1;
        cycle_count = 0;
        while (!group_rst_n[1] && cycle_count < 500) begin
            @(posedge core_clk);
            cycle_count = cycle_count + 1;
        end
        $display("group B released %0d cycles after relock", cycle_count);
        check(group_rst_n[1] && cycle_count >= 64 && cycle_count <= 90, "group B released after GROUP_LOCK_WAIT");

        // Group restart on a stopped link clock, with the 64-cycle time-out
        link_clock_run[0] = 1'b0;
        wait (!group_clock_alive[0]);
        core_cycles(2);
        check(!group_running[0], "dead link clock starts a restart");
        cycle_count = 0;
        while (link_drain[3:0] != 4'hF && cycle_count < 200) begin
            @(posedge core_clk);
            cycle_count = cycle_count + 1;
        end
        check(link_drain[3:0] == 4'hF, "group A drained after the time-out");
        spi_read(16'h0003);
        check(spi_data[1] == 1'b0 && spi_data[16] == 1'b0 && spi_data[2] == 1'b1, "STATUS shows group A down");
        link_clock_run[0] = 1'b1;
        wait (group_running[0]);
        check(group_clock_alive[0], "group A runs again with its clock");

        // BX_CONTROL after a hard core reset: the clear waits 4,096 periods,
        // and a second write or a write of zero does not change it
        hard_reset;
        host_access(1'b0, 16'h0018, 32'd0);
        check(host_result == 32'd0, "BX_CONTROL reads 0 with no clear waiting");
        wait_period(restart_period + 100, 3'd2);
        clears_before = clears_seen;
        clear_due = restart_period + 4096;
        host_access(1'b1, 16'h0018, 32'h1);
        host_access(1'b0, 16'h0018, 32'd0);
        check(host_result == 32'd1, "BX_CONTROL bit 0 reads 1 while the clear waits");
        spi_read(16'h0018); check(spi_data == 32'd1, "BX_CONTROL over SPI while the clear waits");
        core_cycles(1000);
        host_access(1'b1, 16'h0018, 32'h1);
        host_access(1'b1, 16'h0018, 32'h0);
        host_access(1'b0, 16'h0018, 32'd0);
        check(host_result == 32'd1, "a write of zero leaves the waiting clear");
        while (clears_seen == clears_before && period_count < clear_due + 10)
            @(posedge core_clk);
        check(clears_seen == clears_before + 1 && clear_period == clear_due,
              "clear in the first period 4,096 periods after the reset");
        core_cycles(4);
        check(!clear_waiting, "a second write while the clear waited left another clear");
        host_access(1'b0, 16'h0018, 32'd0);
        check(host_result == 32'd0, "BX_CONTROL reads 0 after the clear");
        host_access(1'b0, 16'h001A, 32'd0);
        check(host_result == before_at_clear && before_at_clear >= 32'd4095,
              "BX_BEFORE_CLEAR holds the last value before the clear");

        // BX_COUNT read whole, 100 steps in 800 cycles
        wait_period(period_count + 2, 3'd3);
        read_count;
        check(host_result >= count_low && host_result <= count_high, "BX_COUNT reads the counter");
        first_read = host_result;
        wait_period(period_count + 100, 3'd3);
        read_count;
        check(host_result - first_read == 32'd100, "BX_COUNT advances once per 8 core cycles");
        spi_read(16'h0019);
        check(spi_data >= first_read + 32'd100 && spi_data <= bx_count, "BX_COUNT over SPI");

        // Read-only registers and the addresses beside them
        host_access(1'b1, 16'h0019, 32'hFFFFFFFF);
        host_access(1'b1, 16'h001A, 32'h12345678);
        host_access(1'b1, 16'h001B, 32'h12345678);
        host_access(1'b1, 16'h001C, 32'h12345678);
        host_access(1'b0, 16'h001A, 32'd0);
        check(host_result == before_at_clear, "BX_BEFORE_CLEAR ignores writes");
        host_access(1'b0, 16'h001B, 32'd0);
        check(host_result == stale_rows, "STALE_ROWS");
        spi_read(16'h001B); check(spi_data == stale_rows, "STALE_ROWS over SPI");
        host_access(1'b0, 16'h001C, 32'd0); check(host_result == 32'd0, "0x001C reads zero");
        host_access(1'b0, 16'h001D, 32'd0); check(host_result == 32'd0, "0x001D reads zero");
        host_access(1'b0, 16'h001E, 32'd0); check(host_result == 32'd0, "0x001E reads zero");
        host_access(1'b0, 16'h001F, 32'd0); check(host_result == 32'd0, "0x001F reads zero");

        // A clear waits after a clear too, and a core reset drops it
        clears_before = clears_seen;
        clear_due = restart_period + 4096;
        host_access(1'b1, 16'h0018, 32'h1);
        host_access(1'b0, 16'h0018, 32'd0);
        check(host_result == 32'd1, "a clear right after a clear waits");
        wait_period(clear_due - 100, 3'd0);
        hard_reset;
        check(!clear_waiting, "a core reset kept the waiting clear");
        host_access(1'b0, 16'h0018, 32'd0); check(host_result == 32'd0, "BX_CONTROL reads 0 after a core reset");
        host_access(1'b0, 16'h001A, 32'd0); check(host_result == 32'd0, "BX_BEFORE_CLEAR reads 0 after a core reset");
        read_count;
        check(host_result >= count_low && host_result <= count_high && host_result < 32'd5,
              "BX_COUNT restarts after a core reset");
        wait_period(clear_due + 10, 3'd0);
        check(clears_seen == clears_before, "a clear dropped by a core reset took place");

        // Both masters in one cycle, at every phase of the period
        for (wait_count = 0; wait_count < 8; wait_count = wait_count + 1)
            meet_clear(wait_count);
        $display("BX_CONTROL writes met at phases %b of the frame period", meet_phases);
        check(meet_phases == 8'hFF, "the two writes met at every phase of the period");
        $display("counter checked in %0d cycles, %0d restarts, %0d clears", bx_cycles, restarts_seen, clears_seen);
        check(bx_failures == 0, "counter rules held in every cycle");
        check(bx_cycles > 300000, "counter watched over too few cycles");

        // Power-on reset clears both SPI write counters
        check_write_counters("SPI write counters before the power-on reset");
        check(spi_writes_read > 20 && spi_dropped_read == 2, "counts before the power-on reset");
        @(negedge core_clk) por_n = 1'b0;
        core_cycles(4);
        por_n = 1'b1;
        writes_answered_taken = 0;
        writes_answered_reset = 0;
        bus_drops = 0;
        core_cycles(20);
        check(cfg_rst_n && core_rst_n && spi_rst_n, "resets released after the second power-on");
        check_write_counters("SPI write counters cleared by the power-on reset");
        spi_write(16'h0006, 32'd256);
        check(spi_status == 8'hA5, "first write after the second power-on taken");
        check_write_counters("first write after the power-on reset counted");
        host_access(1'b0, 16'h001A, 32'd0); check(host_result == 32'd0, "BX_BEFORE_CLEAR cleared by the power-on reset");
        read_count;
        check(host_result >= count_low && host_result <= count_high && host_result < 32'd100,
              "BX_COUNT cleared by the power-on reset");
        check(bx_failures == 0, "counter rules held after the power-on reset");

        #1000;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #15_000_000;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
