// Slice header scenarios: idle slots, counter clears, stale rows, counts and the crossing trigger

  // Errors that the decoder corrects: one bit, and a 7-bit burst over two symbols
  line_t ONE_SYMBOL;
  line_t TWO_SYMBOLS;

  initial begin
    ONE_SYMBOL = emulator_a.burst_mask(1, 13, 1);
    TWO_SYMBOLS = emulator_a.burst_mask(2, 20, 7);
  end

  task automatic link_mask(int link, line_t mask);
    if (link < 4) emulator_a.request_mask(link, mask);
    else emulator_b.request_mask(link, mask);
  endtask

  function automatic int link_frames_sent(int link);
    return link < 4 ? emulator_a.frames_sent[link] : emulator_b.frames_sent[link - 4];
  endfunction

  // Mask applied to the next frame of the link, and that frame sent
  task automatic link_mask_sent(int link, line_t mask);
    int sent = link_frames_sent(link);
    link_mask(link, mask);
    while (link_frames_sent(link) == sent) #20_000;
  endtask

  task automatic link_occupancy(int link, int data_frames, int idle_frames);
    if (link < 4) emulator_a.set_occupancy(link, data_frames, idle_frames);
    else emulator_b.set_occupancy(link, data_frames, idle_frames);
    event_line($sformatf("occupancy %0d %0d %0d", link, data_frames, idle_frames));
  endtask

  function automatic bit link_in_idle_run(int link);
    if (link < 4) return emulator_a.run_position[link] > emulator_a.data_run[link];
    return emulator_b.run_position[link - 4] > emulator_b.data_run[link - 4];
  endfunction

  task automatic wait_idle_run(int link, bit idle);
    while (link_in_idle_run(link) != idle) #20_000;
  endtask

  task automatic link_quiet(int link, bit quiet);
    if (link < 4) emulator_a.quiet[link] = quiet;
    else emulator_b.quiet[link - 4] = quiet;
    event_line($sformatf("link_quiet %0d %0d", link, quiet));
  endtask

  // BX_COUNT polled until the counter has run for 4,096 periods since its last restart
  task automatic wait_bx_count(logic [31:0] least);
    logic [31:0] count;
    do begin
      spi.read_ok(BX_COUNT, count);
      if (count < least) wait_us(real'(least - count) * 0.16);
    end while (count < least);
  endtask

  // Links 2, 5 and 7 partly occupied, the others at full rate
  task automatic scenario_t1_idle_frames();
    spi.write_ok(PACKET_FRAMES, 147);
    wait_locked(8'hFF, 600.0, "power-up");
    link_occupancy(2, 50, 1000);
    link_occupancy(5, 200, 37);
    link_occupancy(7, 1, 3);
    wait_us(1200.0);
    for (int l = 0; l < 8; l++) link_occupancy(l, 0, 0);
    wait_us(20.0);
  endtask

  // Clears at full rate, one of them written twice while it waits
  task automatic scenario_t2_clear_full_rate();
    emulator_a.in_phase = 1;
    emulator_b.in_phase = 1;
    set_error_rate(1.0e-4);
    spi.write_ok(PACKET_FRAMES, 147);
    wait_locked(8'hFF, 600.0, "power-up");
    wait_us(50.0);
    bx_clear("full rate");
    wait_us(40.0);
    fork
      bx_clear("full rate, written twice");
      begin
        wait_us(3.0);
        spi.write_ok(BX_CONTROL, 32'h1);
      end
    join
    wait_us(100.0);
  endtask

  // A clear lands 20 us into a 60 us stall, so rows of both numberings wait in the FIFOs
  task automatic scenario_t2_clear_stall();
    spi.write_ok(PACKET_FRAMES, 320);
    wait_locked(8'hFF, 600.0, "power-up");
    wait_bx_count(4200);
    long_stall(16'd3000);
    wait (!`MAC_READY);
    wait_us(20.0);
    bx_clear("in a stall");
    wait_us(40.0);
    end_long_stall();
    wait_us(150.0);
  endtask

  // Ready held low for 2 ms, longer than the stamp's 1.31 ms range
  task automatic scenario_t3_stale();
    logic [31:0] stale;
    spi.write_ok(PACKET_FRAMES, 320);
    wait_locked(8'hFF, 600.0, "power-up");
    wait_us(50.0);
    spi.write_ok(BRIDGE_STALL, {16'h0000, 16'hFFFF});
    event_line("long_stall_start held");
    wait_us(2000.0);
    spi.read_ok(STALE_ROWS, stale);
    check(stale > 0, "STALE_ROWS is 0 after a 2 ms stall");
    end_long_stall();
    wait_us(250.0);
  endtask

  // Corrected and uncorrectable idle frames while link 3 waits for its flush, and errors
  // in data frames of links 1 and 6 while the MAC stalls
  task automatic scenario_t5_counts();
    set_error_rate(1.0e-4);
    spi.write_ok(PACKET_FRAMES, 320);
    wait_locked(8'hFF, 600.0, "power-up");
    link_occupancy(3, 30, 600);

    for (int round = 0; round < 4; round++) begin
      wait_idle_run(3, 0);
      wait_idle_run(3, 1);
      event_line($sformatf("flush_wait_errors 3 round %0d", round));
      wait_us(5.0);
      link_mask_sent(3, ONE_SYMBOL);
      link_mask_sent(3, TWO_SYMBOLS);
      wait_us(2.0);
      repeat (round + 1) link_mask_sent(3, THREE_SYMBOLS);
      link_mask_sent(3, ONE_SYMBOL);

      // Errors in the data frames of the next run too
      wait_idle_run(3, 0);
      link_mask_sent(3, TWO_SYMBOLS);
      link_mask_sent(3, ONE_SYMBOL);
    end

    long_stall(16'd3000);
    wait (!`MAC_READY);
    event_line("stall_errors 1 6");
    for (int k = 0; k < 12; k++) begin
      link_mask_sent(1, k % 3 == 0 ? TWO_SYMBOLS : ONE_SYMBOL);
      link_mask_sent(6, k % 4 == 3 ? THREE_SYMBOLS : ONE_SYMBOL);
      wait_us(3.0);
    end
    wait_us(10.0);
    end_long_stall();
    link_occupancy(3, 0, 0);
    wait_us(150.0);
  endtask

  // TRACE_BX armed with its case name, a trigger on crossing records alone
  localparam logic [15:0] CROSSING_RECORDS = 16'h00F0;

  task automatic trace_bx_capture(input logic [31:0] trigger_bx, input string name);
    spi.write_ok(TRACE_BX, trigger_bx);
    event_line($sformatf("trace_bx %s %0d", name, trigger_bx));
    trace_arm(CROSSING_RECORDS, 5'h10, 16);
  endtask

  // The records after the trigger come from every link, so a capture with few links sending
  // freezes in good time
  task automatic trace_bx_readback(input string name, input int earlier, input real timeout_us);
    logic [31:0] trigger_at, status;
    longint deadline = $time + longint'(timeout_us * real'(US));
    do begin
      spi.read_ok(TRACE_STATUS, status);
      if (status[1:0] == TRACE_ARMED) wait_us(2.0);
    end while (status[1:0] == TRACE_ARMED && $time < deadline);
    check(status[1:0] != TRACE_ARMED, $sformatf("no trigger %0.0f us after TRACE_BX %s",
                                                timeout_us, name));
    for (int l = 0; l < 8; l++) link_quiet(l, 0);
    wait_trace_state(TRACE_FROZEN, 100.0, $sformatf("TRACE_BX %s", name));
    trace_frozen_registers(16, trigger_at);
    trace_readback(longint'(trigger_at) > earlier ? longint'(trigger_at) - earlier : 0,
                   (longint'(trigger_at) > earlier ? earlier : int'(trigger_at)) + 17,
                   $sformatf("crossing trigger %s", name));
  endtask

  task automatic scenario_t8_trace_bx();
    logic [31:0] count;
    spi.write_ok(PACKET_FRAMES, 147);
    wait_locked(8'hFF, 600.0, "power-up");
    wait_sdram_ready(100.0, "power-up");

    // Across a clear: only the new numbering reaches TRACE_BX. Links 0 and 4 alone keep
    // the readback short.
    for (int l = 0; l < 8; l++)
      if (l != 0 && l != 4) link_quiet(l, 1);
    spi.read_ok(BX_COUNT, count);
    count = count < 4096 ? 32'd4400 : count + 300;
    trace_bx_capture(count, "across_clear");
    bx_clear("trace trigger");
    trace_bx_readback("across_clear", 300, 2500.0);

    // In a packet's tail, all links at full rate
    for (int l = 0; l < 8; l++) link_quiet(l, 0);
    wait_us(30.0);
    spi.read_ok(BX_COUNT, count);
    trace_bx_capture(count + 600, "tail");
    trace_bx_readback("tail", 47, 400.0);

    // In the idle stretch between two packets of link 2, the only link sending
    for (int l = 0; l < 8; l++)
      if (l != 2) link_quiet(l, 1);
    link_occupancy(2, 50, 1000);
    wait_idle_run(2, 1);
    wait_us(10.0);
    spi.read_ok(BX_COUNT, count);
    trace_bx_capture(count + 300, "gap");
    trace_bx_readback("gap", 15, 400.0);
    link_occupancy(2, 0, 0);
    wait_us(20.0);
  endtask

  task automatic run_release2_scenario(input string name, output bit known);
    known = 1;
    case (name)
      "t1_idle_frames": scenario_t1_idle_frames();
      "t2_clear_full_rate": scenario_t2_clear_full_rate();
      "t2_clear_stall": scenario_t2_clear_stall();
      "t3_stale": scenario_t3_stale();
      "t5_counts": scenario_t5_counts();
      "t8_trace_bx": scenario_t8_trace_bx();
      default: known = 0;
    endcase
  endtask
