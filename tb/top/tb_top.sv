// Top-level testbench of fpga_top

`timescale 1ps/1ps
`include "dut_paths.svh"

module tb_top;
  import frame_pkg::*;
  import log_pkg::*;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] VERSION = 16'h0001;
  localparam logic [15:0] CONTROL = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] PACKET_FRAMES = 16'h0004;
  localparam logic [15:0] FLUSH_TIME = 16'h0005;
  localparam logic [15:0] GROUP_LOCK_WAIT = 16'h0006;
  localparam logic [15:0] MAC_DST_HI = 16'h0008;
  localparam logic [15:0] MAC_DST_LO = 16'h0009;
  localparam logic [15:0] MAC_SRC_HI = 16'h000A;
  localparam logic [15:0] MAC_SRC_LO = 16'h000B;
  localparam logic [15:0] IP_SRC = 16'h000C;
  localparam logic [15:0] IP_DST = 16'h000D;
  localparam logic [15:0] UDP_PORTS = 16'h000E;
  localparam logic [15:0] IP_TTL_DSCP = 16'h000F;
  localparam logic [15:0] ECC_INJECT = 16'h0010;
  localparam logic [15:0] ECC_CORRECTED = 16'h0011;
  localparam logic [15:0] ECC_UNCORRECTABLE = 16'h0012;
  localparam logic [15:0] UPLINK_PACKETS = 16'h0013;
  localparam logic [15:0] UPLINK_STALLS = 16'h0014;
  localparam logic [15:0] LINK_BASE = 16'h0020;
  localparam logic [15:0] BRIDGE_STALL = 16'h0100;
  localparam logic [15:0] CHECKER_PACKETS = 16'h0101;

  // CHECK_HEADER_ERRORS, CHECK_CHECKSUM_ERR, CHECK_PAYLOAD_ERR, CHECK_ERROR_FLAG
  localparam logic [15:0] CHECKER_OFFSETS[4] = '{16'h1, 16'h2, 16'h5, 16'h6};

  localparam logic [31:0] ID_VALUE = 32'h4B444151;
  localparam logic [31:0] VERSION_VALUE = 32'h00010000;

  // Per-link registers, offsets from LINK_BASE + 8L
  localparam int LINK_FRAMES = 0;
  localparam int LINK_CORRECTED = 1;
  localparam int LINK_UNCORRECTABLE = 2;
  localparam int LINK_LOCK_LOSSES = 3;
  localparam int LINK_OVERFLOWS = 4;
  localparam int LINK_PACKETS = 5;
  localparam int LINK_FIFO_PEAK = 6;
  localparam int LINK_STATUS = 7;

  // CONTROL bits
  localparam logic [31:0] SOFT_CORE_RESET = 32'h01;
  localparam logic [31:0] HARD_CORE_RESET = 32'h02;
  localparam logic [31:0] GROUP_A_RESTART = 32'h04;
  localparam logic [31:0] GROUP_B_RESTART = 32'h08;
  localparam logic [31:0] CHECKER_RESET = 32'h10;
  localparam logic [31:0] SPI_RESET = 32'h20;

  localparam longint US = 1_000_000;

  // Board
  logic osc_25m = 0;
  logic reset_button_n = 0;
  real core_ppm_offset = 0.0;
  real core_drift_ppm = 30.0;
  real core_drift_period_ps = 500.0e6;

  wire grpa_fwd_clk, grpb_fwd_clk;
  wire [15:0] grpa_pair, grpb_pair;
  wire spi_sclk, spi_cs_n, spi_mosi, spi_miso;

  group_emulator #(.FIRST_LINK(0), .SEED(64'h0A11_CE00_5EED_0001)) emulator_a (
    .fwd_clk(grpa_fwd_clk), .pair(grpa_pair));
  group_emulator #(.FIRST_LINK(4), .SEED(64'h0B0B_0000_5EED_0002)) emulator_b (
    .fwd_clk(grpb_fwd_clk), .pair(grpb_pair));

  spi_master spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  `include "dut_instance.svh"

  bit hard_reset_pending = 0;

  mac_monitor monitor (
    .clk(`CORE_CLK),
    .core_rst_n(`CORE_RST_N),
    .hard_reset_pending(hard_reset_pending),
    .mac_valid(`MAC_VALID),
    .mac_ready(`MAC_READY),
    .mac_data(`MAC_DATA),
    .mac_start(`MAC_START),
    .mac_end(`MAC_END),
    .mac_empty(`MAC_EMPTY),
    .mac_error(`MAC_ERROR)
  );

  // Core oscillator with slow drift
  initial begin
    real edge_time, ppm;
    edge_time = 0.0;
    forever begin
      ppm = core_ppm_offset +
            core_drift_ppm * $sin(2.0 * 3.141592653589793 * edge_time / core_drift_period_ps);
      edge_time += 20000.0 / (1.0 + ppm * 1.0e-6);
      #(longint'(edge_time) - longint'($time));
      osc_25m = ~osc_25m;
    end
  end

  // Core reset edges
  longint core_release_ps = 0;
  longint core_assert_ps = 0;
  always @(`CORE_RST_N) begin
    if (`CORE_RST_N === 1'b1) begin
      core_release_ps = $time;
      event_line("core_reset release");
    end else begin
      core_assert_ps = $time;
      event_line("core_reset assert");
    end
  end

  // Unused interfaces stay quiet
  `include "idle_pins.svh"

  // Utility tasks

  task automatic wait_us(real us);
    #(longint'(us * real'(US)));
  endtask

  task automatic set_quiet(bit quiet);
    for (int l = 0; l < 4; l++) begin
      emulator_a.quiet[l] = quiet;
      emulator_b.quiet[l] = quiet;
    end
    event_line($sformatf("quiet %0d", quiet));
  endtask

  task automatic set_error_rate(real rate);
    emulator_a.error_rate = rate;
    emulator_b.error_rate = rate;
  endtask

  function automatic logic [15:0] link_register(int link, int offset);
    return LINK_BASE + 16'(8 * link + offset);
  endfunction

  // Poll STATUS until the frame lock bits of the links in mask are set
  task automatic wait_locked(logic [7:0] mask, real timeout_us, string what);
    logic [31:0] status;
    longint deadline;
    deadline = $time + longint'(timeout_us * real'(US));
    forever begin
      spi.read_ok(STATUS, status);
      if ((status[15:8] & mask) == mask) begin
        event_line($sformatf("locked %02h %s", mask, what));
        return;
      end
      if ($time > deadline) begin
        check(0, $sformatf("links %02h not in frame lock %0.0f us after %s (STATUS %08h)",
                           mask, timeout_us, what, status));
        return;
      end
      wait_us(2.0);
    end
  endtask

  task automatic check_reset_values();
    logic [31:0] data;
    spi.read_expect(ID, ID_VALUE);
    spi.read_expect(VERSION, VERSION_VALUE);
    spi.read_expect(PACKET_FRAMES, 320);
    spi.read_expect(FLUSH_TIME, 200);
    spi.read_expect(GROUP_LOCK_WAIT, 256);
    spi.read_expect(MAC_DST_HI, 32'h0002);
    spi.read_expect(MAC_DST_LO, 32'h0000_0001);
    spi.read_expect(MAC_SRC_HI, 32'h0002);
    spi.read_expect(MAC_SRC_LO, 32'h0000_0002);
    spi.read_expect(IP_SRC, 32'hC0A8_0A02);
    spi.read_expect(IP_DST, 32'hC0A8_0A01);
    spi.read_expect(UDP_PORTS, 32'hC000_0FA0);
    spi.read_expect(IP_TTL_DSCP, 32'h0000_0040);
    spi.read_expect(ECC_CORRECTED, 0);
    spi.read_expect(ECC_UNCORRECTABLE, 0);
    spi.read_expect(BRIDGE_STALL, 0);
    spi.read_expect(16'h0007, 0);
    spi.read_expect(16'h0015, 0);
    spi.read_expect(16'h00FF, 0);

    // Read-only registers ignore writes
    spi.write_ok(ID, 32'h1234_5678);
    spi.read_expect(ID, ID_VALUE);
    spi.write_ok(ECC_CORRECTED, 32'h0000_0055);
    spi.read_expect(ECC_CORRECTED, 0);
    spi.read_ok(UPLINK_PACKETS, data);
  endtask

  // Written values of N and FLUSH_TIME are limited
  task automatic check_limits();
    spi.write_ok(PACKET_FRAMES, 100);
    spi.read_expect(PACKET_FRAMES, 147);
    spi.write_ok(PACKET_FRAMES, 400);
    spi.read_expect(PACKET_FRAMES, 320);
    spi.write_ok(FLUSH_TIME, 0);
    spi.read_expect(FLUSH_TIME, 1);
    spi.write_ok(FLUSH_TIME, 5000);
    spi.read_expect(FLUSH_TIME, 234);
    spi.write_ok(FLUSH_TIME, 200);
  endtask

  // Header fields away from their reset values
  task automatic write_header_settings();
    spi.write_ok(MAC_DST_HI, 32'h0000_02AA);
    spi.write_ok(MAC_DST_LO, 32'hBBCC_DD01);
    spi.write_ok(MAC_SRC_HI, 32'h0000_02AA);
    spi.write_ok(MAC_SRC_LO, 32'hBBCC_DD00);
    spi.write_ok(IP_SRC, 32'hC0A8_0A0A);
    spi.write_ok(UDP_PORTS, 32'h7000_7100);
    spi.write_ok(IP_TTL_DSCP, 32'h0000_2E40);
    spi.read_expect(IP_TTL_DSCP, 32'h0000_2E40, 32'h0000_3FFF);
  endtask

  task automatic check_running_status();
    spi.read_expect(STATUS, 32'h0003_FF1E, 32'h0003_FF1F);
    for (int l = 0; l < 8; l++) spi.read_expect(link_register(l, LINK_STATUS), 32'h3F, 32'h3F);
  endtask

  // SPI access held at SCLK edge 24 (read) until the first core cycle after a core
  // reset ends, so its request reaches the register bus as early as SPI allows.
  logic [31:0] access_data;
  logic [7:0] access_status;
  bit access_done;

  task automatic access_after_core_reset(longint request_ps);
    longint waited;
    access_done = 0;
    spi.pause_release = 0;
    spi.pause_edge = 24;
    fork
      begin
        spi.read(ID, access_data, access_status);
        access_done = 1;
      end
    join_none

    wait (core_assert_ps > request_ps);
    wait (`CORE_RST_N === 1'b1 && core_release_ps >= core_assert_ps);
    @(posedge `CORE_CLK);
    #1000;
    spi.pause_release = 1;
    wait (access_done);
    waited = (spi.paused_edge_ps - core_release_ps) / 20000;
    event_line($sformatf("access_after_core_reset %0d cycles status %02h", waited, access_status));

    if (access_status == 8'hA5)
      check(access_data == ID_VALUE, $sformatf("read after core reset gave %08h", access_data));
    else
      check(access_status == 8'h5A && access_data == 0,
            $sformatf("read after core reset: status %02h data %08h", access_status,
                      access_data));
    spi.read_expect(ID, ID_VALUE);
  endtask

  // Soft core reset in mid-traffic. A long ready-low phase holds the packet in flight,
  // which holds the reset, so the next SPI access can wait at its address edge.
  task automatic soft_core_reset();
    longint request_ps;
    spi.write_ok(BRIDGE_STALL, {16'hFFFF, 16'd1000});
    fork
      begin : wait_stall
        wait (!`MAC_READY && monitor.in_packet);
      end
      begin
        wait_us(60.0);
      end
    join_any
    disable fork;
    check(!`MAC_READY && monitor.in_packet, "no packet in flight for the soft core reset");

    request_ps = $time;
    event_line("core_reset_request soft");
    spi.write_ok(CONTROL, SOFT_CORE_RESET);
    access_after_core_reset(request_ps);
    spi.write_ok(BRIDGE_STALL, 0);
  endtask

  task automatic hard_core_reset(bit mid_packet);
    longint request_ps;
    hard_reset_pending = 1;
    // The write is held at its last SCLK edge until a packet starts, so it lands mid-packet
    if (mid_packet) begin
      spi.pause_release = 0;
      spi.pause_edge = 64;
      fork
        begin
          int seen;
          wait (spi.paused);
          seen = monitor.starts;
          wait (monitor.starts > seen);
          spi.pause_release = 1;
        end
      join_none
    end
    request_ps = $time;
    event_line("core_reset_request hard");
    spi.write_ok(CONTROL, HARD_CORE_RESET);
    access_after_core_reset(request_ps);
    hard_reset_pending = 0;
  endtask

  task automatic group_restart(int group);
    logic [7:0] mask;
    mask = group == 0 ? 8'h0F : 8'hF0;
    event_line($sformatf("group_restart %0d", group));
    spi.write_ok(CONTROL, group == 0 ? GROUP_A_RESTART : GROUP_B_RESTART);
    wait_us(5.0);
    wait_locked(mask, 600.0, "group restart");
  endtask

  task automatic dead_link(int link, real duration_us);
    event_line($sformatf("dead_start %0d", link));
    if (link < 4) emulator_a.dead[link] = 1;
    else emulator_b.dead[link - 4] = 1;
    wait_us(duration_us);
    if (link < 4) emulator_a.dead[link] = 0;
    else emulator_b.dead[link - 4] = 0;
    event_line($sformatf("dead_end %0d", link));
  endtask

  task automatic wait_link_relock(int link, real timeout_us);
    wait_locked(8'(1 << link), timeout_us, $sformatf("link %0d", link));
  endtask

  task automatic clock_stop(int group, real duration_us);
    if (group == 0) emulator_a.stop_clock(longint'(duration_us * real'(US)));
    else emulator_b.stop_clock(longint'(duration_us * real'(US)));
  endtask

  // A long stall is outside the latency allowance, the scoreboard must know
  task automatic long_stall(logic [15:0] low_cycles);
    spi.write_ok(BRIDGE_STALL, {16'hFFFF, low_cycles});
    event_line($sformatf("long_stall_start %0d", low_cycles));
  endtask

  task automatic end_long_stall();
    spi.write_ok(BRIDGE_STALL, 0);
    event_line("long_stall_end");
  endtask

  task automatic read_link_registers(bit all_registers);
    logic [31:0] data;
    for (int l = 0; l < 8; l++)
      for (int offset = 0; offset < 8; offset++)
        if (all_registers || offset == LINK_UNCORRECTABLE || offset == LINK_OVERFLOWS ||
            offset == LINK_PACKETS || offset == LINK_FIFO_PEAK)
          spi.read_ok(link_register(l, offset), data);
  endtask

  // Bridge checker counters, compared by the scoreboard
  task automatic read_checker_registers();
    logic [31:0] data;
    spi.read_ok(CHECKER_PACKETS, data);
    for (int l = 0; l < 8; l++)
      foreach (CHECKER_OFFSETS[k]) spi.read_ok(16'h0110 + 16'(8 * l) + CHECKER_OFFSETS[k], data);
  endtask

  // Counters of the port against what the monitor saw since the last core reset
  task automatic check_uplink_counters();
    logic [31:0] data;
    spi.read_ok(UPLINK_PACKETS, data);
    check(data == monitor.packets,
          $sformatf("UPLINK_PACKETS %0d, monitor saw %0d", data, monitor.packets));
    spi.read_ok(UPLINK_STALLS, data);
    check(data == monitor.stall_cycles,
          $sformatf("UPLINK_STALLS %0d, monitor saw %0d", data, monitor.stall_cycles));
    spi.read_ok(ECC_CORRECTED, data);
    spi.read_ok(ECC_UNCORRECTABLE, data);
  endtask

  // Scenarios

  task automatic scenario_short();
    logic [31:0] data;
    set_error_rate(1.0e-4);
    write_header_settings();
    spi.write_ok(PACKET_FRAMES, 147);
    wait_locked(8'hFF, 600.0, "power-up");
    check_running_status();

    // Bursts: seven bits are corrected, 24 bits are not
    emulator_a.request_mask(1, emulator_a.burst_mask(2, 20, 7));
    event_line("burst 1 2 20 7");
    wait_us(5.0);
    emulator_b.request_mask(6, emulator_b.burst_mask(0, 10, 24));
    event_line("burst 6 0 10 24");

    // Short stall inside the allowance
    spi.write_ok(BRIDGE_STALL, {16'd50, 16'd250});
    wait_us(8.0);
    spi.write_ok(BRIDGE_STALL, 0);

    // The counters move when the injected words are read out, well after the write
    spi.write_ok(ECC_INJECT, 32'h1);
    wait_us(5.0);
    spi.write_ok(ECC_INJECT, 32'h2);
    wait_us(20.0);

    spi.write_ok(PACKET_FRAMES, 200);
    spi.read_expect(PACKET_FRAMES, 200);
    wait_us(60.0);
    spi.read_expect(ECC_CORRECTED, 1);
    spi.read_expect(ECC_UNCORRECTABLE, 1);

    soft_core_reset();
    wait_us(60.0);
    hard_core_reset(1);
    wait_us(60.0);
    group_restart(1);
    wait_us(30.0);
    spi.read_ok(STATUS, data);
  endtask

  task automatic scenario_s3_clock_stop();
    spi.write_ok(PACKET_FRAMES, 147);
    wait_locked(8'hFF, 600.0, "power-up");
    wait_us(30.0);
    event_line($sformatf("clock_stop_request 0 bit %0d", emulator_a.link_bit_index(0)));
    clock_stop(0, 10.0);
    wait_us(5.0);
    wait_locked(8'h0F, 600.0, "clock stop");
    check_running_status();
    wait_us(50.0);
  endtask

  // Symbols 33 to 35 (payload bits 25 to 8) hit, and no code word lies within two symbols
  localparam line_t THREE_SYMBOLS = 256'h2df76000000000;

  // Uncorrectable frames in a row on one link, enough to leave frame lock
  task automatic uncorrectable_run(int link, int count);
    event_line($sformatf("uncorrectable_run %0d %0d", link, count));
    for (int k = 0; k < count; k++) begin
      int sent;
      if (link < 4) begin
        sent = emulator_a.frames_sent[link];
        emulator_a.request_mask(link, THREE_SYMBOLS);
        wait (emulator_a.frames_sent[link] > sent);
      end else begin
        sent = emulator_b.frames_sent[link - 4];
        emulator_b.request_mask(link, THREE_SYMBOLS);
        wait (emulator_b.frames_sent[link - 4] > sent);
      end
    end
  endtask

  // Link 2 leaves frame lock once its FIFO is full, and relocks before ready returns
  task automatic scenario_s4_long_stall();
    logic [31:0] count_before, count_after;
    spi.write_ok(PACKET_FRAMES, 147);
    wait_locked(8'hFF, 600.0, "power-up");
    spi.read_ok(link_register(2, LINK_OVERFLOWS), count_before);
    long_stall(16'd30000);
    wait (!`MAC_READY);
    event_line("ready_low_seen");
    wait_us(100.0);
    uncorrectable_run(2, 12);
    wait_us(10.0);
    wait_link_relock(2, 400.0);
    wait_us(20.0);
    end_long_stall();
    spi.read_ok(link_register(2, LINK_OVERFLOWS), count_after);
    check(count_after > count_before,
          $sformatf("LINK_OVERFLOWS of link 2 did not grow (%0d)", count_after));
    spi.read_ok(link_register(2, LINK_LOCK_LOSSES), count_after);
    check(count_after >= 1, "LINK_LOCK_LOSSES of link 2 is zero after its lock loss");
    wait_us(60.0);
  endtask

  task automatic scenario_s5_burst();
    logic [31:0] count_before, count_after;
    spi.write_ok(PACKET_FRAMES, 147);
    wait_locked(8'hFF, 600.0, "power-up");
    spi.read_ok(link_register(3, LINK_UNCORRECTABLE), count_before);
    emulator_a.request_mask(3, THREE_SYMBOLS);
    event_line("three_symbols 3");
    wait_us(20.0);
    spi.read_ok(link_register(3, LINK_UNCORRECTABLE), count_after);
    check(count_after == count_before + 1,
          $sformatf("LINK_UNCORRECTABLE of link 3 went from %0d to %0d", count_before, count_after));
    wait_us(40.0);
  endtask

  // The next transaction starts as soon as the spi reset has been released
  task automatic spi_reset_then_access();
    spi.write_ok(CONTROL, SPI_RESET);
    event_line("spi_reset_request");
    wait (`SPI_RST_N === 1'b0);
    wait (`SPI_RST_N === 1'b1);
    event_line("spi_reset release");
  endtask

  task automatic scenario_s6_spi_reset();
    logic [31:0] data, count_before, count_after;
    wait_locked(8'hFF, 600.0, "power-up");
    spi.write_ok(FLUSH_TIME, 150);

    spi_reset_then_access();
    spi.read_expect(ID, ID_VALUE);
    spi.read_expect(FLUSH_TIME, 150);

    spi_reset_then_access();
    spi.write_ok(FLUSH_TIME, 123);
    spi.read_expect(FLUSH_TIME, 123);

    // A transaction cut short is dropped
    spi.transfer_cut({8'h02, FLUSH_TIME, 8'h00, 32'd77}, 60);
    spi.read_expect(FLUSH_TIME, 123);
    spi_reset_then_access();
    spi.transfer_cut({8'h02, FLUSH_TIME, 8'h00, 32'd77}, 20);

    // Checker reset alone, in traffic
    spi.read_ok(CHECKER_PACKETS, count_before);
    spi.write_ok(CONTROL, CHECKER_RESET);
    event_line("checker_reset");
    spi.read_ok(CHECKER_PACKETS, count_after);
    check(count_before > 3 && count_after <= 3,
          $sformatf("CHECKER_PACKETS %0d before a checker reset and %0d after", count_before,
                    count_after));

    spi.read_expect(VERSION, VERSION_VALUE);
    spi.write_ok(FLUSH_TIME, 200);
    spi.read_ok(STATUS, data);
    wait_us(20.0);
  endtask

  task automatic scenario_m1_hard_reset();
    spi.write_ok(PACKET_FRAMES, 320);
    wait_locked(8'hFF, 600.0, "power-up");
    wait_us(80.0);
    hard_core_reset(1);
    check(monitor.aborted == 1, $sformatf("%0d aborted packets after one hard reset",
                                          monitor.aborted));
    wait_us(120.0);
  endtask

  // N is lowered while packets of 320 are open, then raised while packets of 147 are open
  task automatic scenario_m2_n_change();
    spi.write_ok(PACKET_FRAMES, 320);
    wait_locked(8'hFF, 600.0, "power-up");
    wait_us(90.0);
    spi.write_ok(PACKET_FRAMES, 147);
    wait_us(100.0);
    spi.write_ok(PACKET_FRAMES, 320);
    wait_us(120.0);
  endtask

  task automatic scenario_m3_first_seq();
    spi.write_ok(PACKET_FRAMES, 147);
    wait_locked(8'hFF, 600.0, "power-up");
    wait_us(60.0);
    soft_core_reset();
    wait_us(60.0);
  endtask

  task automatic scenario_m8_group_reset();
    logic [31:0] count_before, count_after;
    spi.write_ok(PACKET_FRAMES, 147);
    wait_locked(8'hFF, 600.0, "power-up");
    wait_us(40.0);
    spi.read_ok(link_register(0, LINK_FRAMES), count_before);
    group_restart(0);
    spi.read_ok(link_register(0, LINK_FRAMES), count_after);
    check(count_after > count_before, $sformatf("LINK_FRAMES of link 0 went from %0d to %0d over a group restart",
                                    count_before, count_after));
    wait_us(60.0);
  endtask

  task automatic scenario_dead_link();
    logic [31:0] data;
    spi.write_ok(PACKET_FRAMES, 147);
    wait_locked(8'hFF, 600.0, "power-up");
    wait_us(30.0);
    dead_link(6, 20.0);
    wait_link_relock(6, 300.0);
    spi.read_ok(link_register(6, LINK_LOCK_LOSSES), data);
    check(data >= 1, "LINK_LOCK_LOSSES of link 6 is zero after a dead transmitter");
    wait_us(50.0);
  endtask

  task automatic scenario_full(int n, real traffic_us);
    emulator_a.in_phase = 1;
    emulator_b.in_phase = 1;
    spi.write_ok(PACKET_FRAMES, n);
    wait_locked(8'hFF, 600.0, "power-up");
    wait_us(traffic_us);
  endtask

  // Run

  string scenario;
  string run_dir;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "short";
    if (!$value$plusargs("run_dir=%s", run_dir)) run_dir = ".";
    sent_fd = $fopen({run_dir, "/sent.log"}, "w");
    uplink_fd = $fopen({run_dir, "/uplink.log"}, "w");
    events_fd = $fopen({run_dir, "/events.log"}, "w");
    if (sent_fd == 0 || uplink_fd == 0 || events_fd == 0)
      $fatal(1, "cannot open the logs in %s", run_dir);
    event_line($sformatf("scenario %s", scenario));

    // Full-length runs have clean links in phase
    if (scenario == "full147" || scenario == "full320") begin
      emulator_a.in_phase = 1;
      emulator_b.in_phase = 1;
    end
    emulator_a.ppm_offset = 150.0;
    emulator_a.drift_ppm = 20.0;
    emulator_a.drift_period_ps = 300.0e6;
    emulator_b.ppm_offset = -120.0;
    emulator_b.drift_ppm = 15.0;
    emulator_b.drift_period_ps = 410.0e6;

    // Power-on reset
    reset_button_n = 0;
    wait_us(2.0);
    reset_button_n = 1;
    event_line("power_on_release");
    wait_us(20.0);

    check_reset_values();
    check_limits();

    case (scenario)
      "short": scenario_short();
      "s3_clock_stop": scenario_s3_clock_stop();
      "s4_long_stall": scenario_s4_long_stall();
      "s5_burst": scenario_s5_burst();
      "s6_spi_reset": scenario_s6_spi_reset();
      "m1_hard_reset": scenario_m1_hard_reset();
      "m2_n_change": scenario_m2_n_change();
      "m3_first_seq": scenario_m3_first_seq();
      "m8_group_reset": scenario_m8_group_reset();
      "dead_link": scenario_dead_link();
      "full147": scenario_full(147, 1500.0);
      "full320": scenario_full(320, 1500.0);
      default: $fatal(1, "unknown scenario %s", scenario);
    endcase

    // Quiet links let the flush timer close every open packet
    set_quiet(1);
    wait_us(150.0);
    event_line("drained");
    check_uplink_counters();
    read_link_registers(scenario == "full147" || scenario == "full320");
    read_checker_registers();
    event_line("end");

    $display("tb_top %s: %0d checks passed, %0d failed, %0d packets, %0d aborted", scenario,
             check_passes, check_errors, monitor.packets_total, monitor.aborted);
    $fclose(sent_fd);
    $fclose(uplink_fd);
    $fclose(events_fd);
    if (check_errors != 0) $fatal(1, "testbench checks failed");
    $finish;
  end

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 4000.0;
    wait_us(limit_us);
    event_line("timeout");
    $fatal(1, "time limit of %0.0f us reached in scenario %s", limit_us, scenario);
  end

endmodule
