// Link error and clock-stop scenarios

  // Uncorrectable frames per block of 64, bit p for frame p of the block
  localparam logic [63:0] SPREAD_GAPS = 64'h0040_2010_0804_0201;
  localparam logic [63:0] BUNCHED_GAPS = 64'h0000_0000_0000_007F;
  localparam logic [63:0] ONE_GAP = 64'h0000_0000_0000_0001;
  localparam logic [63:0] TWO_GAPS = 64'h0000_0001_0000_0001;

  // The gap scenarios run with every link in phase from the first frame, as full147 does.
  // The emulators read in_phase 1 ps into the run, before any scenario task starts.
  initial begin
    string name;
    if ($value$plusargs("scenario=%s", name) && name.len() > 4 && name.substr(0, 3) == "gap_") begin
      emulator_a.in_phase = 1;
      emulator_b.in_phase = 1;
    end
  end

  task automatic set_link_gaps(int link, logic [63:0] pattern);
    if (link < 4) emulator_a.set_gap_pattern(link, pattern);
    else emulator_b.set_gap_pattern(link, pattern);
    if (pattern != 0) event_line($sformatf("gap_pattern %0d %016h", link, pattern));
    else event_line($sformatf("gap_pattern_end %0d", link));
  endtask

  function automatic int link_gaps_sent(int link);
    return link < 4 ? emulator_a.gaps_sent[link] : emulator_b.gaps_sent[link - 4];
  endfunction

  task automatic wait_uplink_idle(real idle_us, real timeout_us);
    int seen;
    longint start_ps, deadline;
    start_ps = $time;
    deadline = $time + longint'(timeout_us * real'(US));
    do begin
      seen = monitor.packets_total;
      wait_us(idle_us);
    end while (monitor.packets_total != seen && $time < deadline);
    check(monitor.packets_total == seen,
          $sformatf("uplink still busy %0.0f us after the links went quiet", timeout_us));
    event_line($sformatf("uplink_idle %0.1f us after quiet", real'($time - start_ps) / real'(US)));
  endtask

  // Uncorrectable frames on the links in gap_links, every other link at full rate.
  // With overload set those links may drop frames, and their losses are only accounted for.
  task automatic gap_traffic(int n, logic [7:0] gap_links, logic [63:0] pattern, bit overload,
                             real traffic_us);
    logic [31:0] data;
    spi.write_ok(PACKET_FRAMES, n);
    wait_locked(8'hFF, 600.0, "power-up");

    if (overload) event_line($sformatf("overload %02h", gap_links));
    for (int l = 0; l < 8; l++)
      if (gap_links[l]) set_link_gaps(l, pattern);
    wait_us(traffic_us);
    for (int l = 0; l < 8; l++)
      if (gap_links[l]) set_link_gaps(l, 64'h0);

    // An overloaded FIFO holds up to 512 one-frame packets, so draining can take 400 us
    set_quiet(1);
    wait_uplink_idle(20.0, 1000.0);

    // Seven in 64 keeps frame lock, and every injected frame is counted
    for (int l = 0; l < 8; l++) begin
      spi.read_ok(link_register(l, LINK_LOCK_LOSSES), data);
      check(data == 0, $sformatf("LINK_LOCK_LOSSES of link %0d is %0d", l, data));
      spi.read_ok(link_register(l, LINK_UNCORRECTABLE), data);
      check(data == link_gaps_sent(l),
            $sformatf("LINK_UNCORRECTABLE of link %0d is %0d, %0d frames sent uncorrectable", l,
                      data, link_gaps_sent(l)));
    end
  endtask

  // Link 0 FIFO writes and group A link clock edges. A write is the FIFO's own strobe
  // seen at the rising edge that takes it, and its write count must step at that edge.
  longint group_a_rises = 0;
  longint group_a_falls = 0;
  longint link0_write_rise = -1;
  longint link0_write_ps = 0;
  logic [31:0] link0_written_counter = '0;
  logic [9:0] link0_count_next = '0;
  bit link0_count_due = 0;
  int link0_tap_errors = 0;

`ifdef LINK0_FIFO_WRITE
  always @(posedge `GROUP_A_LINK_CLK) begin
    group_a_rises++;
    if (link0_count_due && `LINK0_FIFO_WRITE_COUNT !== link0_count_next) link0_tap_errors++;
    link0_count_due = 0;
    if (`LINK0_FIFO_WRITE === 1'b1) begin
      link0_write_rise = group_a_rises;
      link0_write_ps = $time;
      link0_written_counter = `LINK0_FIFO_PAYLOAD[223:192];
      if (`LINK0_FIFO_PAYLOAD !== pattern_payload(0, `LINK0_FIFO_PAYLOAD[223:192]))
        link0_tap_errors++;
      link0_count_next = `LINK0_FIFO_WRITE_COUNT + 10'd1;
      link0_count_due = 1;
    end
  end

  always @(negedge `GROUP_A_LINK_CLK) group_a_falls++;
`endif

  // Stops group A's forwarded clock k link cycles after a link 0 FIFO write. Writes come
  // every 8 link cycles, so the stop is requested 8 + k edges after the write before.
  // The request takes effect at the emulator's next rising edge.
  task automatic stop_at_write_phase(int k, real stop_us);
    longint seen, write_rise, rises_at_stop, falls_at_stop, rises_at_restart, falls_at_restart;
    longint stop_ps, restart_ps;
    seen = link0_write_rise;
    wait (link0_write_rise != seen);
    write_rise = link0_write_rise + 8;
    repeat (8 + k) @(posedge `GROUP_A_LINK_CLK);

    fork
      clock_stop(0, stop_us);
      begin
        wait (emulator_a.clock_stopped);
        stop_ps = $time;
        rises_at_stop = group_a_rises;
        falls_at_stop = group_a_falls;
        wait (!emulator_a.clock_stopped);
        restart_ps = $time;
        rises_at_restart = group_a_rises;
        falls_at_restart = group_a_falls;
      end
    join

    // Stop phase and the link clock edges around it
    event_line({$sformatf("stop_phase %0d links 0-3 stop_ps %0d restart_ps %0d ", k, stop_ps,
                          restart_ps),
                $sformatf("rises_after_write %0d rises_after_stop %0d falls_after_stop %0d ",
                          rises_at_stop - write_rise, rises_at_restart - rises_at_stop,
                          falls_at_restart - falls_at_stop),
                $sformatf("last_written %08h last_write_ps %0d", link0_written_counter,
                          link0_write_ps)});
  endtask

  // Rows of a FIFO written just before a link clock stops must still leave in time.
  // Each stop is longer than the latency bound, so a row held until the clock returns
  // fails the scoreboard's latency check.
  task automatic scenario_stranded_rows();
`ifdef LINK0_FIFO_WRITE
    spi.write_ok(PACKET_FRAMES, 147);
    wait_locked(8'hFF, 600.0, "power-up");
    spi.write_ok(GROUP_LOCK_WAIT, 32);
    for (int k = -1; k <= 8; k++) begin
      stop_at_write_phase(k, 140.0);
      wait_us(5.0);
      wait_locked(8'h0F, 600.0, $sformatf("clock stop %0d", k));
      wait_us(20.0);
    end
    check(link0_tap_errors == 0, $sformatf("%0d link 0 FIFO writes not seen as the FIFO took them",
                                           link0_tap_errors));
    spi.write_ok(GROUP_LOCK_WAIT, 256);
`else
    check(0, "stranded_rows needs the link 0 FIFO taps, which this build does not define");
`endif
  endtask

  task automatic run_link_error_scenario(input string name, output bit known);
    known = 1;
    case (name)
      "gap_one_spread_147": gap_traffic(147, 8'h20, SPREAD_GAPS, 0, 1500.0);
      "gap_one_spread_320": gap_traffic(320, 8'h20, SPREAD_GAPS, 0, 1500.0);
      "gap_one_bunched_147": gap_traffic(147, 8'h20, BUNCHED_GAPS, 0, 1500.0);
      "gap_one_bunched_320": gap_traffic(320, 8'h20, BUNCHED_GAPS, 0, 1500.0);
      "gap_all_147": gap_traffic(147, 8'hFF, SPREAD_GAPS, 1, 1500.0);
      "gap_all_320": gap_traffic(320, 8'hFF, SPREAD_GAPS, 1, 1500.0);
      "gap_half_147": gap_traffic(147, 8'h33, SPREAD_GAPS, 1, 1500.0);
      "gap_half_320": gap_traffic(320, 8'h33, SPREAD_GAPS, 1, 1500.0);
      "gap_rate1_147": gap_traffic(147, 8'h20, ONE_GAP, 0, 1500.0);
      "gap_rate1_320": gap_traffic(320, 8'h20, ONE_GAP, 0, 1500.0);
      "gap_rate2_147": gap_traffic(147, 8'h20, TWO_GAPS, 0, 1500.0);
      "gap_rate2_320": gap_traffic(320, 8'h20, TWO_GAPS, 0, 1500.0);
      "stranded_rows": scenario_stranded_rows();
      default: known = 0;
    endcase
  endtask
