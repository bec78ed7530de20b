// Reset-edge scenarios

  // Core-clock domains with their own reset nets
  localparam int CORE = 0;
  localparam int CHECKER = 1;
  localparam int PORT = 2;
  localparam int TRACE = 3;

  localparam logic [7:0] OP_UNKNOWN = 8'h04;
  localparam int LEAD_READS = 40;
  localparam int STALL_LOW = 1000;

  function automatic string domain_name(input int domain);
    case (domain)
      CORE: return "core";
      CHECKER: return "checker";
      PORT: return "port";
      default: return "trace";
    endcase
  endfunction

  // Core edges, numbered from the start of the run, and the period over the last 256
  longint edge_count = 0;
  longint edge_time_ps = 0;
  longint edge_times[256];
  real edge_period_ps = 20000.0;

  function automatic longint edge_ps(input longint number);
    return edge_time_ps + longint'(real'(number - edge_count) * edge_period_ps);
  endfunction

  // Release and assertion edges of each reset net. A reset released after edge R lets
  // its logic work from edge R + 1, the first edge out of reset.
  longint release_edge[4] = '{default: 0};
  longint assert_edge[4] = '{default: 0};
  longint release_offset[4] = '{default: -1};

  always @(posedge `CORE_RST_N) release_edge[CORE] = edge_count;
  always @(negedge `CORE_RST_N) assert_edge[CORE] = edge_count;
  always @(posedge `CHECKER_RST_N) release_edge[CHECKER] = edge_count;
  always @(negedge `CHECKER_RST_N) assert_edge[CHECKER] = edge_count;
  always @(posedge `PORT_RST_N) release_edge[PORT] = edge_count;
  always @(negedge `PORT_RST_N) assert_edge[PORT] = edge_count;
  always @(posedge `TRACE_RST_N) release_edge[TRACE] = edge_count;
  always @(negedge `TRACE_RST_N) assert_edge[TRACE] = edge_count;

  // Accesses as the core edges take them, values before the edge
  longint spi_grant_edge = -1;
  int spi_done_packets = 0;
  logic [15:0] spi_grant_address;
  longint host_grant_edges[$];
  logic [15:0] host_grant_addresses[$];
  longint control_grant_edge = -1;
  longint strobe_edge = -1;
  logic [15:0] strobe_address;
  longint trace_request_edge = -1;
  int trace_requests = 0;
  bit trace_request_before = 0;

  // Uplink: ready edges and the beats of the packet in flight
  longint ready_fall_edge = -1;
  longint ready_return_edge = -1;
  bit ready_before = 1;
  int packet_beats = 0;
  int beats_taken = 0;
  bit beat_in_packet = 0;

  function automatic int beats_of(input logic [255:0] start_beat);
    return (14 + int'(start_beat[127:112]) + 31) / 32;
  endfunction

  // Link groups that must keep running, counted in core cycles
  bit watch_running[2] = '{default: 0};
  int running_drops[2] = '{default: 0};

  always @(posedge `CORE_CLK) begin
    edge_count++;
    edge_time_ps = $time;
    edge_times[edge_count % 256] = $time;
    if (edge_count > 256)
      edge_period_ps = real'($time - edge_times[(edge_count + 1) % 256]) / 255.0;

    if (`BUS_STAGE_DONE && `BUS_STAGE_SPI) spi_done_packets = monitor.packets;
    if (`BUS_GRANT_SPI) begin
      spi_grant_edge = edge_count;
      spi_grant_address = `BUS_GRANT_ADDRESS;
    end
    if (`BUS_GRANT_HOST) begin
      host_grant_edges.push_back(edge_count);
      host_grant_addresses.push_back(`BUS_GRANT_ADDRESS);
    end
    if ((`BUS_GRANT_SPI || `BUS_GRANT_HOST) && `BUS_GRANT_WRITE && `BUS_GRANT_ADDRESS == CONTROL)
      control_grant_edge = edge_count;
    if (`SHELL_REQ) begin
      strobe_edge = edge_count;
      strobe_address = {8'h01, `SHELL_ADDR};
    end
    if (`TRACE_READ_REQ && !trace_request_before) begin
      trace_request_edge = edge_count;
      trace_requests++;
    end
    trace_request_before = `TRACE_READ_REQ && !`TRACE_READ_ACK;

    if (!`MAC_READY && ready_before) ready_fall_edge = edge_count;
    if (`MAC_READY && !ready_before) ready_return_edge = edge_count;
    ready_before = `MAC_READY;
    if (`MAC_VALID && `MAC_READY) begin
      if (`MAC_START) begin
        packet_beats = beats_of(`MAC_DATA);
        beats_taken = 0;
      end
      beats_taken++;
      beat_in_packet = !`MAC_END;
    end
    if (!`CORE_RST_N) beat_in_packet = 0;

    for (int g = 0; g < 2; g++)
      if (watch_running[g] && !`GROUP_RUNNING[g]) running_drops[g]++;
  end

  // One process each runs the SPI transactions, host requests and counter checks of
  // these scenarios. Verilator inlines a task at every call, and the master tasks are
  // large, so the calls below only hand their arguments over and wait.
  int spi_job = 0;
  logic [15:0] spi_job_address;
  logic [31:0] spi_job_value;
  logic [31:0] spi_job_data;
  logic [7:0] spi_job_status;

  initial forever begin
    wait (spi_job != 0);
    if (spi_job == 2) spi.write(spi_job_address, spi_job_value, spi_job_status);
    else spi.read(spi_job_address, spi_job_data, spi_job_status);
    spi_job = 0;
  end

  task automatic spi_do(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output logic [7:0] status, output logic [31:0] data);
    wait (spi_job == 0);
    spi_job_address = address;
    spi_job_value = value;
    spi_job = write ? 2 : 1;
    wait (spi_job == 0);
    status = spi_job_status;
    data = write ? 32'd0 : spi_job_data;
  endtask

  task automatic edge_read(input logic [15:0] address, output logic [31:0] data,
                           output logic [7:0] status);
    spi_do(0, address, 0, status, data);
  endtask

  task automatic edge_write(input logic [15:0] address, input logic [31:0] value,
                            output logic [7:0] status);
    logic [31:0] unused;
    spi_do(1, address, value, status, unused);
  endtask

  task automatic edge_read_ok(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    spi_do(0, address, 0, status, data);
    check(status == 8'hA5, $sformatf("SPI read %04h status %02h", address, status));
  endtask

  task automatic edge_read_expect(input logic [15:0] address, input logic [31:0] expected,
                                  input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    edge_read_ok(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("register %04h read %08h, expected %08h under mask %08h", address, data,
                    expected, mask));
  endtask

  task automatic edge_write_ok(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] status;
    edge_write(address, value, status);
    check(status == 8'hA5, $sformatf("SPI write %04h status %02h", address, status));
  endtask

  // Host requests, with the operations queued by host.add beforehand
  int host_job = 0;
  string host_job_name;
  real host_job_timeout_us;
  bit host_job_expect;
  bit host_job_at_release;
  bit host_job_answered;

  initial forever begin
    wait (host_job != 0);
    host.run(host_job_name, host_job_answered, host_job_timeout_us, host_job_expect,
             host_job_at_release);
    host_job = 0;
  end

  task automatic host_start(input string name, input real timeout_us = 3000.0,
                            input bit expect_answer = 1, input bit at_release = 0);
    wait (host_job == 0);
    host_job_name = name;
    host_job_timeout_us = timeout_us;
    host_job_expect = expect_answer;
    host_job_at_release = at_release;
    host_job = 1;
  endtask

  task automatic host_finish(output bit answered);
    wait (host_job == 0);
    answered = host_job_answered;
  endtask

  task automatic host_do(input string name, output bit answered, input real timeout_us = 3000.0,
                         input bit expect_answer = 1, input bit at_release = 0);
    host_start(name, timeout_us, expect_answer, at_release);
    host_finish(answered);
  endtask

  task automatic edge_host_read_id(input string name);
    bit answered;
    host.add(OP_READ, ID);
    host_do(name, answered);
    check(answered && host.answer_code(0) == 8'h81 && host.answer_data(0) == ID_VALUE,
          $sformatf("%s: answered %0d", name, answered));
  endtask

  // Testbench steps that read or write registers, on the processes above
  task automatic edge_wait_locked(input logic [7:0] mask, input real timeout_us, input string what);
    logic [31:0] status;
    longint deadline;
    deadline = $time + longint'(timeout_us * real'(US));
    forever begin
      edge_read_ok(STATUS, status);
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

  task automatic edge_running_status();
    edge_read_expect(STATUS, 32'h0003_FF1E, 32'h0003_FF1F);
    for (int l = 0; l < 8; l++) edge_read_expect(link_register(l, LINK_STATUS), 32'h3F, 32'h3F);
  endtask

  task automatic edge_forward_settings(input logic [31:0] select, input logic [31:0] sample);
    edge_write_ok(FORWARD_SAMPLE, sample);
    edge_write_ok(FORWARD_SELECT, select);
    event_line($sformatf("forward_settings %08h %0d", select, sample));
  endtask

  task automatic edge_trace_arm(input logic [15:0] mask, input logic [3:0] trigger, input int post);
    edge_write_ok(TRACE_MASK, mask);
    edge_write_ok(TRACE_TRIGGER, trigger);
    edge_write_ok(TRACE_POST, post);
    edge_write_ok(TRACE_CONTROL, 32'h1);
    event_line($sformatf("trace_arm %04h %0h %0d", mask, trigger, post));
    edge_read_expect(TRACE_STATUS, TRACE_ARMED, 32'h3);
  endtask

  task automatic edge_wait_sdram_ready(input real timeout_us, input string what);
    logic [31:0] status;
    longint deadline;
    deadline = $time + longint'(timeout_us * real'(US));
    forever begin
      edge_read_ok(TRACE_STATUS, status);
      if (status[4]) return;
      if ($time > deadline) begin
        check(0, $sformatf("SDRAM not ready %0.0f us after %s", timeout_us, what));
        return;
      end
      wait_us(5.0);
    end
  endtask

  task automatic edge_port_cleared(input string what, input int forward_limit);
    logic [31:0] data;
    edge_read_expect(RX_FRAMES, 0);
    edge_read_expect(RX_FCS_ERRORS, 0);
    edge_read_expect(REQUESTS, 0);
    edge_read_expect(REQUEST_ERRORS, 0);
    edge_read_expect(ARP_REPLIES, 0);
    edge_read_ok(TX_FRAMES, data);
    check(data <= forward_limit, $sformatf("TX_FRAMES %0d after a port reset %s", data, what));
    edge_read_ok(FORWARD_PACKETS, data);
    check(data <= forward_limit, $sformatf("FORWARD_PACKETS %0d after a port reset %s", data,
                                           what));
    edge_read_expect(FORWARD_DROPS, 0);
    edge_read_expect(FORWARD_FILTERED, 0);
  endtask

  // SPI request toggle and the spi reset
  longint spi_toggle_ps = 0;
  longint spi_toggle_edge = 0;
  longint spi_release_ps = 0;
  bit spi_release_cs_n = 0;
  int spi_edges_since_release = 0;
  longint spi_assert_edge = 0;

  always @(`SPI_REQUEST_TOGGLE) begin
    spi_toggle_ps = $time;
    spi_toggle_edge = edge_count;
  end
  always @(posedge `SPI_RST_N) begin
    spi_release_ps = $time;
    spi_release_cs_n = spi_cs_n;
    spi_edges_since_release = 0;
  end
  always @(negedge `SPI_RST_N) spi_assert_edge = edge_count;
  always @(posedge spi_sclk) spi_edges_since_release++;

  // Receive and transmit edges of the gigabit port after its reset
  int rx_edges_out = 0;
  bit rx_ctl_in_reset = 0;
  bit rx_ctl_first = 0;

  always @(posedge rgmii_rx_clk) begin
    if (!`PORT_RX_RST_N) begin
      rx_edges_out = 0;
      rx_ctl_in_reset = rgmii_rx_ctl;
    end else begin
      rx_edges_out++;
      if (rx_edges_out == 1) rx_ctl_first = rgmii_rx_ctl;
    end
  end

  int tx_edges_out = 0;
  int tx_edges_in_reset = 0;
  int tx_enable_in_reset = 0;
  int tx_first_frame_edge = -1;
  bit tx_watch = 0;
  bit tx_ctl_before = 0;

  always @(posedge `TX_CLOCK) begin
    if (!`PORT_TX_RST_N) begin
      tx_edges_out = 0;
      tx_edges_in_reset++;
      // Two edges for the ODDRX1F and the cut frame's last byte
      if (tx_edges_in_reset > 2 && rgmii_tx_ctl) tx_enable_in_reset++;
    end else begin
      tx_edges_out++;
      tx_edges_in_reset = 0;
      if (tx_watch && tx_first_frame_edge < 0 && rgmii_tx_ctl && !tx_ctl_before)
        tx_first_frame_edge = tx_edges_out;
    end
    tx_ctl_before = rgmii_tx_ctl;
  end

  // SDRAM commands at the pins, counted in SDRAM clocks from the controller's release
  int sdram_edges_out = 0;
  int sdram_edges_in_reset = 0;
  bit sdram_watch = 0;
  int sdram_first_edge = -1;
  logic [3:0] sdram_first_command;
  bit sdram_first_all_banks = 0;
  int sdram_commands_in_reset = 0;

  always @(posedge sdram_clk) begin
    logic [3:0] command;
    command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    if (!`SDRAM_RST_N) begin
      sdram_edges_out = 0;
      sdram_first_edge = -1;
      sdram_edges_in_reset++;
      // The four-stage command pipeline can still hold a command decided before the reset
      if (sdram_watch && sdram_edges_in_reset > 5 && !command[3] && command != 4'b0111)
        sdram_commands_in_reset++;
    end else begin
      sdram_edges_out++;
      sdram_edges_in_reset = 0;
      if (sdram_watch && sdram_first_edge < 0 && !command[3] && command != 4'b0111) begin
        sdram_first_edge = sdram_edges_out;
        sdram_first_command = command;
        sdram_first_all_banks = sdram_a[10];
      end
    end
  end

  // Link clock edges after each group reset, and whether the pairs carried frames then
  int group_edges_out[2] = '{default: 0};
  longint group_first_edge_ps[2] = '{default: 0};
  bit group_first_edge_sending[2] = '{default: 0};
  longint group_assert_ps[2] = '{default: 0};

  always @(negedge `GROUP_A_RST_N) group_assert_ps[0] = $time;
  always @(negedge `GROUP_B_RST_N) group_assert_ps[1] = $time;

  function automatic bit group_sending(input int group);
    bit sending = 1;
    for (int l = 0; l < 4; l++)
      if (group == 0) sending &= !emulator_a.quiet[l] && !emulator_a.dead[l] && !emulator_a.stop_request;
      else sending &= !emulator_b.quiet[l] && !emulator_b.dead[l] && !emulator_b.stop_request;
    return sending;
  endfunction

  always @(posedge `GROUP_A_CLK) begin
    if (!`GROUP_A_RST_N) group_edges_out[0] = 0;
    else begin
      group_edges_out[0]++;
      if (group_edges_out[0] == 1) group_first_edge_ps[0] = $time;
      group_first_edge_sending[0] = group_sending(0);
    end
  end

  always @(posedge `GROUP_B_CLK) begin
    if (!`GROUP_B_RST_N) group_edges_out[1] = 0;
    else begin
      group_edges_out[1]++;
      if (group_edges_out[1] == 1) group_first_edge_ps[1] = $time;
      if (group_edges_out[1] == 1) group_first_edge_sending[1] = group_sending(1);
    end
  end

  // SPI timing, measured on a first read and write: the delay from CS_n falling to the
  // request toggle, and the core edges from the toggle to the bus grant
  int spi_sync_edges = 0;
  longint spi_read_delay_ps = 0;
  longint spi_write_delay_ps = 0;
  longint spi_late_ps = 0;
  longint access_grant_edge = -1;
  longint access_strobe_edge = -1;

  task automatic calibrate_spi();
    logic [31:0] data;
    int late;
    if ($value$plusargs("reset_edges_late_ps=%d", late)) spi_late_ps = late;

    edge_read_ok(ID, data);
    spi_read_delay_ps = spi_toggle_ps - spi.select_ps;
    spi_sync_edges = int'(spi_grant_edge - spi_toggle_edge);

    edge_write_ok(GROUP_LOCK_WAIT, 256);
    wait_us(0.2);
    spi_write_delay_ps = spi_toggle_ps - spi.select_ps;
    check(spi_grant_edge - spi_toggle_edge == spi_sync_edges,
          $sformatf("SPI write granted %0d edges after its toggle, the read %0d",
                    spi_grant_edge - spi_toggle_edge, spi_sync_edges));
    event_line($sformatf("reset_edge spi_timing read_delay_ps %0d write_delay_ps %0d sync_edges %0d late_ps %0d",
                         spi_read_delay_ps, spi_write_delay_ps, spi_sync_edges, spi_late_ps));
  endtask

  // Where the toggle of a placed SPI access falls in its core cycle, by scenario phase
  function automatic real toggle_fraction();
    case (scenario_phase)
      1: return 0.25;
      2: return 0.75;
      default: return 0.5;
    endcase
  endfunction

  // An SPI access started so that the bus grants its request at core edge target. The
  // toggle is placed in the core cycle that many edges ahead. With at_address set, a
  // write starts where a read for that edge would, so that its SCLK 24 falls there.
  task automatic spi_access_at(input longint target, input bit write, input logic [15:0] address,
                               input logic [31:0] value, output logic [7:0] status,
                               output logic [31:0] data, input bit at_address = 0);
    longint start_ps;
    start_ps = edge_ps(target - spi_sync_edges) + longint'(edge_period_ps * toggle_fraction()) -
               (write && !at_address ? spi_write_delay_ps : spi_read_delay_ps) + spi_late_ps;
    check(start_ps > $time, $sformatf("SPI access for core edge %0d cannot start in time", target));
    if (start_ps > $time) #(start_ps - $time);
    data = 32'd0;
    if (write) edge_write(address, value, status);
    else edge_read(address, data, status);
    wait_us(0.2);
    access_grant_edge = spi_grant_edge;
    access_strobe_edge = strobe_edge;
  endtask

  // The access must have reached its domain at the first edge out of reset
  function automatic void check_landing(input string name, input longint landed, input int domain,
                                        input longint wanted);
    longint index = landed - release_edge[domain];
    event_line($sformatf("reset_edge landing %s domain %s assert_edge %0d release_edge %0d landed_edge %0d index %0d",
                         name, domain_name(domain), assert_edge[domain], release_edge[domain], landed,
                         index));
    check(landed == wanted && index == 1 && assert_edge[domain] < release_edge[domain],
          $sformatf("%s: access reached the %s domain at edge %0d, %0d after its release at %0d (wanted %0d)",
                    name, domain_name(domain), landed, index, release_edge[domain], wanted));
  endfunction

  // Release edge of a reset requested by a CONTROL write, from its grant. A timed reset
  // sets or checks the offset of its domain.
  task automatic note_release(input string name, input int domain, input longint control_edge,
                              input bit timed = 1);
    longint offset = release_edge[domain] - control_edge;
    event_line($sformatf("reset_edge release %s domain %s control_edge %0d assert_edge %0d release_edge %0d offset %0d length %0d",
                         name, domain_name(domain), control_edge, assert_edge[domain],
                         release_edge[domain], offset, release_edge[domain] - assert_edge[domain]));
    if (!timed) return;
    if (release_offset[domain] < 0) release_offset[domain] = offset;
    else check(offset == release_offset[domain],
               $sformatf("%s: %s reset released %0d edges after its CONTROL write, before %0d",
                         name, domain_name(domain), offset, release_offset[domain]));
  endtask

  task automatic wait_release(input int domain, input longint after_edge);
    wait (release_edge[domain] > after_edge && assert_edge[domain] > after_edge);
  endtask

  // Host requests that write CONTROL after LEAD_READS reads of ID. The engine spaces
  // its operations evenly, so the grant edge of the CONTROL write follows from the
  // first two grants.
  bit host_request_answered = 0;
  int host_first_grant = 0;
  int host_op_period = 0;

  task automatic host_control_request(input string name, input logic [31:0] control,
                                      input int unknown_after, input bit trace_after,
                                      input bit read_after, input real timeout_us,
                                      input bit expect_answer, output longint control_edge);
    for (int k = 0; k < LEAD_READS; k++) host.add(OP_READ, ID);
    host.add(OP_WRITE, CONTROL, control);
    repeat (unknown_after) host.add(OP_UNKNOWN, ID);
    if (trace_after) host.add(OP_TRACE, 16'h0000);
    if (read_after) host.add(OP_READ, ID);
    host_first_grant = host_grant_edges.size();
    host_start(name, timeout_us, expect_answer);
    wait (host_grant_edges.size() >= host_first_grant + 2);
    host_op_period = int'(host_grant_edges[host_first_grant + 1] - host_grant_edges[host_first_grant]);
    check(host_op_period == host_read_period,
          $sformatf("%s: operations %0d cycles apart, measured %0d before", name, host_op_period,
                    host_read_period));
    control_edge = host_grant_edges[host_first_grant] + longint'(LEAD_READS * host_op_period);
  endtask

  // The leading reads and the CONTROL write of an answered request
  function automatic void check_host_control(input string name, input longint predicted);
    int index = host_first_grant + LEAD_READS;
    check(index < host_grant_edges.size() && host_grant_edges[index] == predicted &&
          host_grant_addresses[index] == CONTROL,
          $sformatf("%s: CONTROL write granted at edge %0d, predicted %0d", name,
                    index < host_grant_edges.size() ? host_grant_edges[index] : -1, predicted));
    if (!host_request_answered) return;
    for (int k = 0; k < LEAD_READS; k++)
      check(host.answer_code(k) == 8'h81 && host.answer_data(k) == ID_VALUE,
            $sformatf("%s: lead read %0d answered %02h %08h", name, k, host.answer_code(k),
                      host.answer_data(k)));
    check(host.answer_code(LEAD_READS) == 8'h82,
          $sformatf("%s: CONTROL write answered %02h", name, host.answer_code(LEAD_READS)));
  endfunction

  // Spacing of the engine's operations, measured on reads of ID around an unknown one
  int host_read_period = 0;
  int host_unknown_period = 0;

  task automatic calibrate_host();
    int first = host_grant_edges.size();
    bit answered;
    host.add(OP_READ, ID);
    host.add(OP_READ, ID);
    host.add(OP_UNKNOWN, ID);
    host.add(OP_READ, ID);
    host_do("operation spacing", answered);
    check(answered && host_grant_edges.size() == first + 3, "operation spacing request not served");
    if (host_grant_edges.size() < first + 3) return;
    host_read_period = int'(host_grant_edges[first + 1] - host_grant_edges[first]);
    host_unknown_period = int'(host_grant_edges[first + 2] - host_grant_edges[first + 1]) -
                          host_read_period;
    event_line($sformatf("reset_edge host_timing read_period %0d unknown_period %0d",
                         host_read_period, host_unknown_period));
  endtask

  // Unknown operations between the CONTROL write and the last operation, so that the
  // last one reaches its domain at the first edge out of reset
  function automatic int unknown_ops_for(input int domain);
    int gap = int'(release_offset[domain]) + 1 - host_read_period;
    check(release_offset[domain] >= 0 && host_unknown_period > 0 && gap >= 0 &&
          gap % host_unknown_period == 0,
          $sformatf("no run of unknown operations spans %0d cycles to the %s release", gap,
                    domain_name(domain)));
    return (gap >= 0 && host_unknown_period > 0) ? gap / host_unknown_period : 0;
  endfunction

  // Counters that a reset of another domain must leave alone, read by the host
  localparam int KEEPERS = 19;
  logic [31:0] keepers[2][KEEPERS];

  function automatic logic [15:0] keeper_address(input int k);
    if (k < 8) return link_register(k, LINK_FRAMES);
    if (k < 16) return link_register(k - 8, LINK_LOCK_LOSSES);
    if (k == 16) return UPLINK_PACKETS;
    if (k == 17) return CHECKER_PACKETS;
    return FORWARD_PACKETS;
  endfunction

  task automatic read_keepers(input int slot);
    bit answered;
    for (int k = 0; k < KEEPERS; k++) host.add(OP_READ, keeper_address(k));
    host_do("counters around a reset", answered);
    for (int k = 0; k < KEEPERS; k++) begin
      keepers[slot][k] = answered ? host.answer_data(k) : 32'd0;
      check(answered && host.answer_code(k) == 8'h81,
            $sformatf("counter read %04h answered %02h", keeper_address(k),
                      answered ? host.answer_code(k) : 8'h00));
    end
  endtask

  task automatic check_keepers_now(input string name, input logic [7:0] restarted, input bit core,
                                   input bit checker_reset, input bit port);
    read_keepers(1);
    for (int l = 0; l < 8; l++) begin
      check(keepers[1][l] > keepers[0][l],
            $sformatf("%s: LINK_FRAMES of link %0d went from %0d to %0d", name, l, keepers[0][l],
                      keepers[1][l]));
      if (restarted[l])
        check(keepers[1][8 + l] >= keepers[0][8 + l],
              $sformatf("%s: LINK_LOCK_LOSSES of link %0d fell from %0d to %0d", name, l,
                        keepers[0][8 + l], keepers[1][8 + l]));
      else
        check(keepers[1][8 + l] == keepers[0][8 + l],
              $sformatf("%s: LINK_LOCK_LOSSES of link %0d went from %0d to %0d", name, l,
                        keepers[0][8 + l], keepers[1][8 + l]));
    end
    if (!core)
      check(keepers[1][16] > keepers[0][16], $sformatf("%s: UPLINK_PACKETS went from %0d to %0d",
                                                      name, keepers[0][16], keepers[1][16]));
    if (!checker_reset)
      check(keepers[1][17] > keepers[0][17], $sformatf("%s: CHECKER_PACKETS went from %0d to %0d",
                                                      name, keepers[0][17], keepers[1][17]));
    if (!port)
      check(keepers[1][18] >= keepers[0][18], $sformatf("%s: FORWARD_PACKETS went from %0d to %0d",
                                                       name, keepers[0][18], keepers[1][18]));
    event_line($sformatf("reset_edge kept %s lock_losses %0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d to %0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d uplink %0d to %0d checker %0d to %0d forward %0d to %0d",
                         name, keepers[0][8], keepers[0][9], keepers[0][10], keepers[0][11],
                         keepers[0][12], keepers[0][13], keepers[0][14], keepers[0][15],
                         keepers[1][8], keepers[1][9], keepers[1][10], keepers[1][11],
                         keepers[1][12], keepers[1][13], keepers[1][14], keepers[1][15],
                         keepers[0][16], keepers[1][16], keepers[0][17], keepers[1][17],
                         keepers[0][18], keepers[1][18]));
    for (int k = 0; k < KEEPERS; k++) keepers[0][k] = keepers[1][k];
  endtask

  int keeper_job = 0;
  string keeper_name;
  logic [7:0] keeper_restarted;
  bit keeper_core, keeper_checker, keeper_port;

  initial forever begin
    wait (keeper_job != 0);
    if (keeper_job == 1) read_keepers(0);
    else check_keepers_now(keeper_name, keeper_restarted, keeper_core, keeper_checker, keeper_port);
    keeper_job = 0;
  end

  task automatic keepers_baseline();
    wait (keeper_job == 0);
    keeper_job = 1;
    wait (keeper_job == 0);
  endtask

  task automatic check_keepers(input string name, input logic [7:0] restarted, input bit core,
                               input bit checker_reset, input bit port);
    wait (keeper_job == 0);
    keeper_name = name;
    keeper_restarted = restarted;
    keeper_core = core;
    keeper_checker = checker_reset;
    keeper_port = port;
    keeper_job = 2;
    wait (keeper_job == 0);
  endtask

  // Slice state that a core reset clears or keeps, read as soon as it ends
  task automatic check_after_core_reset(input string name);
    logic [31:0] data;
    edge_read_ok(UPLINK_PACKETS, data);
    check(data == spi_done_packets, $sformatf("%s: UPLINK_PACKETS %0d after the reset, monitor %0d",
                                              name, data, spi_done_packets));
    edge_read_expect(ECC_CORRECTED, 0);
    edge_read_expect(PACKET_FRAMES, 147);
    edge_read_expect(GROUP_LOCK_WAIT, 256);
    edge_read_expect(STATUS, 32'h0003_FF1E, 32'h0003_FF1F);
  endtask

  // Common start: N = 147, every link locked, forwarding at M = 16
  task automatic reset_edges_start();
    edge_write_ok(PACKET_FRAMES, 147);
    edge_wait_locked(8'hFF, 600.0, "power-up");
    edge_running_status();
    calibrate_spi();
    calibrate_host();
    edge_forward_settings(32'hFF, 16);
    wait_us(20.0);
    watch_running = '{1, 1};
    keepers_baseline();
  endtask

  task automatic reset_edges_end();
    check_write_counters("end of the scenario");
    for (int g = 0; g < 2; g++)
      check(running_drops[g] == 0, $sformatf("group %0d stopped running for %0d core cycles",
                                             g, running_drops[g]));
    edge_running_status();
    wait_us(40.0);
  endtask

  // SPI write outcomes that the status byte does not tell: writes answered 0xA5 that the
  // bus dropped in a core reset, and writes answered 0xA5 that an spi reset cut
  int writes_bus_dropped = 0;
  int writes_cut = 0;

  always @(negedge reset_button_n) begin
    writes_bus_dropped = 0;
    writes_cut = 0;
  end

  task automatic check_write_counters(input string name);
    logic [31:0] made, dropped;
    int expected_made, expected_dropped;
    edge_read_ok(SPI_WRITES, made);
    edge_read_ok(SPI_WRITES_DROPPED, dropped);
    expected_made = spi.writes_taken - writes_bus_dropped - writes_cut;
    expected_dropped = spi.writes_refused + writes_bus_dropped;
    event_line($sformatf("reset_edge spi_writes %s made %0d dropped %0d expected %0d %0d",
                         name, made, dropped, expected_made, expected_dropped));
    check(made == expected_made && dropped == expected_dropped,
          $sformatf("%s: SPI_WRITES %0d and SPI_WRITES_DROPPED %0d, expected %0d and %0d", name,
                    made, dropped, expected_made, expected_dropped));
  endtask

  // Where SCLK 24 of the last SPI transaction fell against the last core reset. The
  // target sees the core state a few SCLK periods before SCLK 24, so 1 means the state
  // seen in the three periods before it was in reset throughout, 0 out of reset
  // throughout, and -1 that the placement leaves the status open.
  localparam longint STATUS_WINDOW_PS = 150_000;

  function automatic int address_in_core_reset();
    longint at = spi.address_edge_ps;
    if (core_release_ps > core_assert_ps && at - STATUS_WINDOW_PS >= core_assert_ps &&
        at <= core_release_ps)
      return 1;
    if (at < core_assert_ps || at - STATUS_WINDOW_PS >= core_release_ps) return 0;
    return -1;
  endfunction

  // A read whose SCLK 24 falls in a core reset is answered 0x5A with zero data, and the
  // bus still makes its access
  function automatic void check_read_in_reset(input string name, input logic [7:0] status,
                                              input logic [31:0] data);
    logic [31:0] loaded = `SLICE_PATH.u_register_bus.spi_read_data;
    int placed = address_in_core_reset();
    event_line($sformatf("reset_edge status_rule %s address_edge_ps %0d core_assert_ps %0d core_release_ps %0d in_reset %0d status %02h data %08h bus_loaded %08h",
                         name, spi.address_edge_ps, core_assert_ps, core_release_ps, placed, status,
                         data, loaded));
    check(placed == 1 && status == 8'h5A && data == 0 && loaded == ID_VALUE,
          $sformatf("%s: SCLK 24 in reset %0d, status %02h, data %08h, bus loaded %08h", name,
                    placed, status, data, loaded));
  endfunction

  // A write whose SCLK 24 falls in a core reset is answered 0x5A and dropped
  function automatic void check_write_in_reset(input string name, input logic [7:0] status);
    int placed = address_in_core_reset();
    event_line($sformatf("reset_edge status_rule %s address_edge_ps %0d core_assert_ps %0d core_release_ps %0d in_reset %0d status %02h",
                         name, spi.address_edge_ps, core_assert_ps, core_release_ps, placed, status));
    check(placed == 1 && status == 8'h5A,
          $sformatf("%s: SCLK 24 in reset %0d, status %02h", name, placed, status));
  endfunction

  // A write whose SCLK 24 came before the reset is answered 0xA5
  function automatic void check_write_before_reset(input string name, input logic [7:0] status);
    int placed = address_in_core_reset();
    event_line($sformatf("reset_edge status_rule %s address_edge_ps %0d core_assert_ps %0d in_reset %0d status %02h",
                         name, spi.address_edge_ps, core_assert_ps, placed, status));
    check(placed == 0 && status == 8'hA5,
          $sformatf("%s: SCLK 24 in reset %0d, status %02h", name, placed, status));
  endfunction

  // Core, soft reset. BRIDGE_STALL holds ready low for STALL_LOW cycles, so the packet
  // in flight freezes, and the release follows from the edge at which ready fell and
  // the beats left. access: 0 none, 1 SPI read, 2 SPI write.
  longint soft_ready_offset = -1;
  longint soft_release_offset = -1;

  task automatic soft_reset_case(input string name, input int access);
    longint mark, fall, predicted;
    int remaining;
    logic [7:0] status;
    logic [31:0] data;

    mark = edge_count;
    edge_write_ok(BRIDGE_STALL, {16'hFFFF, 16'(STALL_LOW)});
    wait (ready_fall_edge > mark);
    fall = ready_fall_edge;
    wait (`MAC_VALID === 1'b1 || ready_return_edge > fall);
    check(!`MAC_READY && `MAC_VALID, $sformatf("%s: no packet frozen by the stall", name));
    remaining = beat_in_packet ? packet_beats - beats_taken : beats_of(`MAC_DATA);
    event_line($sformatf("reset_edge frozen %s in_packet %0d beats %0d taken %0d remaining %0d",
                         name, beat_in_packet, packet_beats, beats_taken, remaining));

    event_line("core_reset_request soft");
    edge_write_ok(CONTROL, SOFT_CORE_RESET);

    if (access != 0 && soft_release_offset >= 0) begin
      predicted = fall + soft_ready_offset + remaining + soft_release_offset;
      if (access == 1) begin
        spi_access_at(predicted + 1, 0, ID, 0, status, data);
        event_line($sformatf("reset_edge access %s spi_read status %02h data %08h", name, status,
                             data));
        check_read_in_reset(name, status, data);
      end else begin
        spi_access_at(predicted + 1, 1, GROUP_LOCK_WAIT, 300, status, data);
        check_write_before_reset(name, status);
        edge_read_ok(GROUP_LOCK_WAIT, data);
        event_line($sformatf("reset_edge access %s spi_write status %02h read_back %0d", name,
                             status, data));
        check(data == 300, $sformatf("%s: SPI write granted out of reset, GROUP_LOCK_WAIT reads %0d",
                                     name, data));
        check_write_counters(name);
        edge_write_ok(GROUP_LOCK_WAIT, 256);
      end
      wait_release(CORE, mark);
      check(predicted == release_edge[CORE], $sformatf("%s: release at edge %0d, predicted %0d",
                                                       name, release_edge[CORE], predicted));
      check_landing(name, access_grant_edge, CORE, predicted + 1);
    end else begin
      wait_release(CORE, mark);
      soft_ready_offset = ready_return_edge - fall;
      soft_release_offset = release_edge[CORE] - ready_return_edge - remaining;
      event_line($sformatf("reset_edge soft_timing %s ready_offset %0d release_offset %0d", name,
                           soft_ready_offset, soft_release_offset));
    end
    note_release(name, CORE, control_grant_edge, 0);

    wait_us(1.0);
    edge_write_ok(BRIDGE_STALL, 0);
    check_after_core_reset(name);
    wait_us(10.0);
    check_keepers(name, 8'h00, 1, 0, 0);
  endtask

  // Core, hard reset written over SPI and held at SCLK 64 until a packet starts
  task automatic hard_reset_mid_packet(input string name);
    longint mark = edge_count;
    int aborted = monitor.aborted;
    hard_reset_pending = 1;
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
    event_line("core_reset_request hard");
    edge_write_ok(CONTROL, HARD_CORE_RESET);
    wait_release(CORE, mark);
    note_release(name, CORE, control_grant_edge);
    wait_us(0.5);
    hard_reset_pending = 0;
    check(monitor.aborted == aborted + 1, $sformatf("%s: %0d packets aborted", name,
                                                    monitor.aborted - aborted));
    check_after_core_reset(name);
    wait_us(10.0);
    check_keepers(name, 8'h00, 1, 0, 0);
  endtask

  // Core, hard reset written by the host. access: 1 SPI read at the first edge out of
  // reset, 2 SPI write there, 3 host read there, 4 SPI write at the last edge in reset,
  // 5 SPI write whose SCLK 24 falls where the read's does.
  task automatic hard_reset_by_host(input string name, input int access);
    longint mark, control_edge, release_point;
    int unknown;
    logic [7:0] status;
    logic [31:0] data;

    mark = edge_count;
    unknown = access == 3 ? unknown_ops_for(CORE) : 0;
    hard_reset_pending = 1;
    event_line("core_reset_request hard");
    host_control_request(name, HARD_CORE_RESET, unknown, 0, access == 3, 3000.0, 1, control_edge);
    release_point = control_edge + release_offset[CORE];
    event_line($sformatf("reset_edge predicted %s control_edge %0d release_edge %0d op_period %0d",
                         name, control_edge, release_point, host_op_period));

    case (access)
      1: begin
        spi_access_at(release_point + 1, 0, ID, 0, status, data);
        event_line($sformatf("reset_edge access %s spi_read status %02h data %08h", name, status,
                             data));
        check_read_in_reset(name, status, data);
      end
      2, 4: begin
        logic [31:0] value = access == 2 ? 300 : 301;
        spi_access_at(access == 2 ? release_point + 1 : release_point, 1, GROUP_LOCK_WAIT, value, status,
                      data);
        check_write_before_reset(name, status);
        // Granted in the last cycle of the reset, the write is dropped by the bus
        if (access == 4 && status == 8'hA5) writes_bus_dropped++;
        edge_read_ok(GROUP_LOCK_WAIT, data);
        event_line($sformatf("reset_edge access %s spi_write status %02h read_back %0d", name,
                             status, data));
        check(data == (access == 2 ? 300 : 256),
              $sformatf("%s: SPI write answered %02h, GROUP_LOCK_WAIT reads %0d, expected %0d",
                        name, status, data, access == 2 ? 300 : 256));
        check_write_counters(name);
        edge_write_ok(GROUP_LOCK_WAIT, 256);
      end
      5: begin
        spi_access_at(release_point + 1, 1, GROUP_LOCK_WAIT, 302, status, data, 1);
        check_write_in_reset(name, status);
        edge_read_ok(GROUP_LOCK_WAIT, data);
        event_line($sformatf("reset_edge access %s spi_write status %02h read_back %0d", name,
                             status, data));
        check(data == 256, $sformatf("%s: write answered %02h, GROUP_LOCK_WAIT reads %0d", name,
                                     status, data));
        check_write_counters(name);
      end
      default: ;
    endcase

    host_finish(host_request_answered);
    wait_release(CORE, mark);
    note_release(name, CORE, control_grant_edge);
    check_host_control(name, control_edge);
    if (access == 1 || access == 2) check_landing(name, access_grant_edge, CORE, release_point + 1);
    if (access == 4) begin
      longint index = access_grant_edge - release_edge[CORE];
      event_line($sformatf("reset_edge landing %s domain core release_edge %0d landed_edge %0d index %0d",
                           name, release_edge[CORE], access_grant_edge, index));
      check(index == 0, $sformatf("%s: SPI write granted %0d edges after the release, wanted 0",
                                  name, index));
    end
    if (access == 3 && host_request_answered) begin
      int last = host.answer_count() - 1;
      check_landing(name, host_grant_edges[host_first_grant + LEAD_READS + 1], CORE, release_point + 1);
      event_line($sformatf("reset_edge access %s host_read code %02h data %08h", name,
                           host.answer_code(last), host.answer_data(last)));
      check(host.answer_code(last) == 8'h81 && host.answer_data(last) == ID_VALUE,
            $sformatf("%s: host read at the first edge out of reset answered %02h %08h", name,
                      host.answer_code(last), host.answer_data(last)));
      for (int k = LEAD_READS + 1; k < last; k++)
        check(host.answer_code(k) == 8'hA4 && host.answer_data(k) == 0,
              $sformatf("%s: unknown operation answered %02h %08h", name, host.answer_code(k),
                        host.answer_data(k)));
    end
    hard_reset_pending = 0;
    check_after_core_reset(name);
    wait_us(10.0);
    check_keepers(name, 8'h00, 1, 0, 0);
  endtask

  task automatic scenario_reset_edges_core();
    string soft_names[3] = '{"soft core reset alone", "SPI read at a soft core reset release",
                             "SPI write at a soft core reset release"};
    string hard_names[5] = '{"SPI read at a hard core reset release",
                             "SPI write at a hard core reset release",
                             "host read at a hard core reset release",
                             "SPI write in the last cycle of a hard core reset",
                             "SPI write with SCLK 24 in a hard core reset"};
    for (int k = 0; k < 3; k++) soft_reset_case(soft_names[k], k);
    hard_reset_mid_packet("hard core reset in a packet");
    for (int k = 0; k < 5; k++) hard_reset_by_host(hard_names[k], k + 1);
  endtask

  // Checker reset. access: 0 alone over SPI, 1 SPI read of CHECKER_PACKETS at the first
  // edge out of reset, 2 SPI write of BRIDGE_STALL there.
  task automatic checker_reset_case(input string name, input int access);
    longint mark, control_edge, release_point;
    logic [7:0] status;
    logic [31:0] data, stall;

    mark = edge_count;
    if (access == 0) begin
      event_line("checker_reset");
      edge_write_ok(CONTROL, CHECKER_RESET);
      wait_release(CHECKER, mark);
      note_release(name, CHECKER, control_grant_edge);
      edge_read_ok(CHECKER_PACKETS, data);
      check(data <= 3, $sformatf("%s: CHECKER_PACKETS %0d after the reset", name, data));
      edge_read_ok(BRIDGE_STALL, stall);
      event_line($sformatf("reset_edge checker_kept %s bridge_stall %08h", name, stall));
      check(stall == 0, $sformatf("%s: BRIDGE_STALL %08h after the checker reset", name, stall));
    end else begin
      event_line("checker_reset");
      host_control_request(name, CHECKER_RESET, 0, 0, 0, 3000.0, 1, control_edge);
      release_point = control_edge + release_offset[CHECKER];
      event_line($sformatf("reset_edge predicted %s control_edge %0d release_edge %0d op_period %0d",
                           name, control_edge, release_point, host_op_period));
      if (access == 1) begin
        spi_access_at(release_point, 0, CHECKER_PACKETS, 0, status, data);
        event_line($sformatf("reset_edge access %s spi_read status %02h data %08h", name, status,
                             data));
        check(status == 8'hA5 && data == 0,
              $sformatf("%s: CHECKER_PACKETS read status %02h data %0d", name, status, data));
      end else begin
        spi_access_at(release_point, 1, BRIDGE_STALL, 32'hFFFF_0001, status, data);
        edge_read_ok(BRIDGE_STALL, data);
        event_line($sformatf("reset_edge access %s spi_write status %02h read_back %08h", name,
                             status, data));
        check(status == 8'hA5 && data == 32'hFFFF_0001,
              $sformatf("%s: BRIDGE_STALL write status %02h, reads %08h", name, status, data));
        edge_write_ok(BRIDGE_STALL, 0);
      end
      host_finish(host_request_answered);
      wait_release(CHECKER, mark);
      note_release(name, CHECKER, control_grant_edge);
      check_host_control(name, control_edge);
      check_landing(name, access_strobe_edge, CHECKER, release_point + 1);
    end
    wait_us(10.0);
    check_keepers(name, 8'h00, 0, 1, 0);
  endtask

  // Checker counters of every link that a restarted sequence must leave clean
  task automatic check_checker_clean(input string name);
    for (int l = 0; l < 8; l++) begin
      edge_read_expect(16'h0110 + 16'(8 * l) + 16'h4, 0);
      edge_read_expect(16'h0110 + 16'(8 * l) + 16'h5, 0);
    end
  endtask

  task automatic scenario_reset_edges_checker();
    string names[3] = '{"checker reset alone", "SPI read at a checker reset release",
                        "SPI write at a checker reset release"};
    edge_write_ok(BRIDGE_STALL, {16'd2000, 16'd2});
    wait_us(10.0);
    for (int k = 0; k < 3; k++) begin
      checker_reset_case(names[k], k);
      if (k == 0) edge_write_ok(BRIDGE_STALL, 0);
    end
    wait_us(20.0);
    check_checker_clean("checker reset");
  endtask

  // Group restart. The pairs of a group are its port, and the emulator drives frames
  // on them at every link edge, the first one out of reset included.
  task automatic scenario_reset_edges_group(input int group);
    logic [7:0] mask;
    logic [31:0] status;
    string name;
    mask = group == 0 ? 8'h0F : 8'hF0;
    name = $sformatf("group %s restart", group == 0 ? "A" : "B");
    watch_running[group] = 0;

    event_line($sformatf("group_restart %0d", group));
    edge_write_ok(CONTROL, group == 0 ? GROUP_A_RESTART : GROUP_B_RESTART);
    wait_us(5.0);
    edge_read_ok(STATUS, status);
    event_line($sformatf("reset_edge group %s status_during %08h", name, status));
    check(status[2 - group] == 1 && (status[15:8] & ~mask) == ~mask && (status[15:8] & mask) == 0,
          $sformatf("%s: STATUS %08h during the restart", name, status));

    if (group == 0) wait (`GROUP_A_RST_N === 1'b1);
    else wait (`GROUP_B_RST_N === 1'b1);
    wait (group_edges_out[group] >= 1);
    event_line($sformatf("reset_edge group %s assert_ps %0d first_link_edge_ps %0d emulator_sending %0d",
                         name, group_assert_ps[group], group_first_edge_ps[group],
                         group_first_edge_sending[group]));
    check(group_first_edge_sending[group],
          $sformatf("%s: the emulator was not sending at the first link edge out of reset", name));

    edge_wait_locked(mask, 600.0, "group restart");
    wait_us(20.0);
    check_keepers(name, mask, 0, 0, 0);
    watch_running[group] = 1;
  endtask

  // spi reset. Over SPI with a write started straight after it, by the host while an SPI
  // write is at SCLK 40, and over SPI with CS_n left high until the release. After each
  // release the next transaction's SCLK 1 is the first edge of the spi domain.
  longint cfg_release_edge = 0;
  longint spi_release_edge = 0;

  always @(posedge `CFG_RST_N) cfg_release_edge = edge_count;
  always @(posedge `SPI_RST_N) spi_release_edge = edge_count;

  task automatic spi_first_transaction(input string name, input longint mark, input bit write,
                                       input logic [15:0] address, input logic [31:0] value);
    logic [7:0] status;
    logic [31:0] data;
    longint select_ps;
    wait (spi_release_edge > mark && spi_assert_edge > mark && `SPI_RST_N === 1'b1);
    #(1000 + 6000 * scenario_phase);
    check(spi_edges_since_release == 0 && spi_release_cs_n == 1'b1,
          $sformatf("%s: %0d SCLK edges before the transaction, CS_n %0d at the release", name,
                    spi_edges_since_release, spi_release_cs_n));
    if (write) edge_write(address, value, status);
    else edge_read(address, data, status);
    select_ps = spi.select_ps;
    if (write) edge_read_ok(address, data);
    event_line($sformatf("reset_edge access %s spi_%s address %04h cs_after_release_ps %0d release_edge %0d status %02h value %0d",
                         name, write ? "write" : "read", address, select_ps - spi_release_ps,
                         spi_release_edge, status, data));
    check(status == 8'hA5 && data == value,
          $sformatf("%s: first transaction after the release status %02h, register %04h %0d",
                    name, status, address, data));
  endtask

  task automatic scenario_reset_edges_spi();
    logic [7:0] status;
    longint mark, control_edge, assert_offset, start_ps;


    // Over SPI, the next write starting as the reset asserts
    mark = edge_count;
    event_line("spi_reset_request");
    edge_write_ok(CONTROL, SPI_RESET);
    edge_write(GROUP_LOCK_WAIT, 77, status);
    assert_offset = spi_assert_edge - control_grant_edge;
    event_line($sformatf("reset_edge spi_reset over SPI assert_offset %0d held_write_status %02h select_to_assert_ps %0d length %0d",
                         assert_offset, status, edge_ps(spi_assert_edge) - spi.select_ps,
                         spi_release_edge - spi_assert_edge));
    check(spi_assert_edge > mark && edge_ps(spi_assert_edge) < spi.select_ps + 25_000,
          "spi reset over SPI did not assert before SCLK 1 of the next transaction");
    check(status == 8'h00, $sformatf("write started as the spi reset asserts: status %02h", status));
    spi_first_transaction("spi reset over SPI", mark, 0, GROUP_LOCK_WAIT, 256);
    check_write_counters("write started in the spi reset");
    wait_us(5.0);
    check_keepers("spi reset over SPI", 8'h00, 0, 0, 0);

    // By the host, in the middle of a write
    mark = edge_count;
    event_line("spi_reset_request");
    host_control_request("spi reset in an SPI write", SPI_RESET, 0, 0, 0, 3000.0, 1, control_edge);
    start_ps = edge_ps(control_edge + assert_offset) - spi_write_delay_ps + 24 * 50_000 +
               13_000 * scenario_phase;
    if (start_ps > $time) #(start_ps - $time);
    spi.deselect_ps = 0;
    edge_write(GROUP_LOCK_WAIT, 150, status);
    spi.deselect_ps = 50_000;
    event_line($sformatf("reset_edge spi_reset by the host cut_write_status %02h select_to_assert_ps %0d",
                         status, edge_ps(spi_assert_edge) - spi.select_ps));
    check(spi_assert_edge > mark && spi.select_ps < edge_ps(spi_assert_edge) &&
          edge_ps(spi_assert_edge) < spi.select_ps + 63 * 50_000 &&
          edge_ps(spi_assert_edge) > spi.address_edge_ps + 8 * 50_000,
          "spi reset requested by the host did not land between SCLK 32 and SCLK 64 of the SPI write");
    // The status byte left before the cut, so a write answered 0xA5 counts in neither counter
    check(status == 8'hA5, $sformatf("write cut by the spi reset: status %02h", status));
    if (status == 8'hA5) writes_cut++;
    spi_first_transaction("spi reset in an SPI write", mark, 0, GROUP_LOCK_WAIT, 256);
    check_write_counters("write cut by an spi reset");
    host_finish(host_request_answered);
    check_host_control("spi reset in an SPI write", control_edge);
    wait_us(5.0);
    check_keepers("spi reset in an SPI write", 8'h00, 0, 0, 0);

    // Over SPI, then a write as the first transaction
    mark = edge_count;
    edge_write_ok(CONTROL, SPI_RESET);
    spi_first_transaction("write after a spi reset", mark, 1, GROUP_LOCK_WAIT, 300);
    check_write_counters("write after a spi reset");
    edge_write_ok(GROUP_LOCK_WAIT, 256);
    wait_us(5.0);
    check_keepers("write after a spi reset", 8'h00, 0, 0, 0);
  endtask

  // Port reset. First over SPI while a request arrives and a forwarded frame leaves,
  // then by the host with a request whose preamble starts in the first receive cycle
  // after the release and an SPI read of REQUESTS at the first core edge.
  task automatic check_port_settings(input string name);
    edge_read_expect(PORT_MAC_HI, 32'h0002);
    edge_read_expect(PORT_MAC_LO, 32'h0000_0010);
    edge_read_expect(PORT_IP, 32'hC0A8_0A10);
    edge_read_expect(PORT_UDP, 32'h0000_4B51);
    edge_read_expect(FORWARD_SELECT, 32'hFF);
    edge_read_expect(FORWARD_SAMPLE, 16);
  endtask

  bit port_request_answered = 0;

  task automatic scenario_reset_edges_port();
    longint mark, control_edge, release_point;
    logic [7:0] status;
    logic [31:0] data;
    bit answered;


    // Both lines busy
    mark = edge_count;
    spi.pause_release = 0;
    spi.pause_edge = 64;
    fork
      begin
        event_line("port_reset_request with a request and a forwarded frame on the lines");
        edge_write_ok(CONTROL, PORT_RESET);
      end
      begin
        wait (spi.paused);
        wait (!host.phy_in_frame);
        wait (host.phy_in_frame);
        repeat (128) host.add(OP_READ, VERSION);
        host_start("request cut by a port reset", 30.0, 0);
        wait (host.line.size() > 0);
        wait (host.line.size() < 600);
        check(host.phy_in_frame, "the forwarded frame ended before the port reset");
        event_line($sformatf("reset_edge port_lines rx_symbols_left %0d tx_in_frame %0d",
                             host.line.size(), host.phy_in_frame));
        spi.pause_release = 1;
      end
    join
    host.bad_allowed++;
    tx_watch = 1;
    tx_first_frame_edge = -1;
    wait_release(PORT, mark);
    note_release("port reset with both lines busy", PORT, control_grant_edge);
    edge_port_cleared("with both lines busy", 1);
    host_finish(port_request_answered);
    check(!port_request_answered, "a request cut by a port reset was answered");
    check_port_settings("port reset with both lines busy");
    edge_host_read_id("ID read after a port reset");
    event_line($sformatf("reset_edge tx port reset with both lines busy first_frame_edge %0d enable_in_reset %0d",
                         tx_first_frame_edge, tx_enable_in_reset));
    wait_us(10.0);
    check_keepers("port reset with both lines busy", 8'h00, 0, 0, 1);

    // First cycles after the release
    mark = edge_count;
    event_line("port_reset_request for accesses at the release");
    host_control_request("port reset by the host", PORT_RESET, 0, 0, 0, 0.3, 0, control_edge);
    release_point = control_edge + release_offset[PORT];
    event_line($sformatf("reset_edge predicted port reset by the host control_edge %0d release_edge %0d",
                         control_edge, release_point));
    host_finish(host_request_answered);
    host.add(OP_READ, ID);
    host.add(OP_READ, PACKET_FRAMES);
    host_start("request at port reset release", 500.0, 1, 1);
    fork
      begin
        wait (!`PORT_RST_N);
        if (host.phy_in_frame) host.bad_allowed++;
        tx_first_frame_edge = -1;
      end
    join_none
    spi_access_at(release_point, 0, REQUESTS, 0, status, data);
    event_line($sformatf("reset_edge access port reset by the host spi_read REQUESTS status %02h data %0d",
                         status, data));
    check(status == 8'hA5 && data == 0,
          $sformatf("REQUESTS read at the port release status %02h data %0d", status, data));
    wait_release(PORT, mark);
    note_release("port reset by the host", PORT, control_grant_edge);
    check_landing("SPI read at a port reset release", access_strobe_edge, PORT, release_point + 1);
    check(!host_request_answered, "the request that reset the port was answered");

    host_finish(port_request_answered);
    event_line($sformatf("reset_edge rx request at port reset release ctl_last_in_reset %0d ctl_first %0d",
                         rx_ctl_in_reset, rx_ctl_first));
    check(!rx_ctl_in_reset && rx_ctl_first,
          $sformatf("the request's preamble was not in the first receive cycle (RX_CTL %0d in reset, %0d after)",
                    rx_ctl_in_reset, rx_ctl_first));
    if (port_request_answered)
      check(host.answer_data(0) == ID_VALUE && host.answer_data(1) == 147,
            $sformatf("request at port reset release read %08h %08h", host.answer_data(0),
                      host.answer_data(1)));
    event_line($sformatf("reset_edge tx port reset by the host first_frame_edge %0d enable_in_reset %0d",
                         tx_first_frame_edge, tx_enable_in_reset));
    check(tx_enable_in_reset == 0, $sformatf("TX_EN high in %0d transmit cycles of port reset",
                                             tx_enable_in_reset));
    edge_read_expect(REQUESTS, 1);
    check_port_settings("port reset by the host");
    wait_us(10.0);
    check_keepers("port reset by the host", 8'h00, 0, 0, 1);
  endtask

  // Trace reset. First over SPI during a capture with host trace reads running, then by
  // the host with a trace read and an SPI read of TRACE_STATUS at the first edge.
  task automatic check_trace_cleared(input string name);
    edge_read_expect(TRACE_STATUS, 0, 32'h13);
    edge_read_expect(TRACE_STORED, 0);
    edge_read_expect(TRACE_WRITE, 0);
    edge_read_expect(TRACE_FIFO_LOST, 0);
    edge_read_expect(TRACE_FIFO_PEAK, 0);
    edge_read_expect(TRACE_MASK, 16'h803E);
    edge_read_expect(TRACE_TRIGGER, 0);
    edge_read_expect(TRACE_POST, 4096);
    edge_read_expect(TRACE_LEVEL, 31);
    edge_read_expect(TRACE_BASE, 0);
    edge_read_expect(TRACE_SIZE, 32'h0080_0000);
  endtask

  task automatic check_sdram_restart(input string name);
    event_line($sformatf("reset_edge sdram %s first_command %04b all_banks %0d at_edge %0d commands_in_reset %0d",
                         name, sdram_first_command, sdram_first_all_banks, sdram_first_edge,
                         sdram_commands_in_reset));
    check(sdram_first_command == 4'b0010 && sdram_first_all_banks,
          $sformatf("%s: first SDRAM command after the reset %04b, A10 %0d", name,
                    sdram_first_command, sdram_first_all_banks));
    check(sdram_commands_in_reset == 0,
          $sformatf("%s: %0d SDRAM commands while the controller was in reset", name,
                    sdram_commands_in_reset));
  endtask

  task automatic scenario_reset_edges_trace();
    longint mark, control_edge, release_point;
    logic [7:0] status;
    logic [31:0] data;
    int served, busy, order_faults, unknown;
    bit answered;

    edge_wait_sdram_ready(100.0, "power-up");
    edge_trace_arm(16'h803E, 4'b0000, 4096);
    wait_us(20.0);

    // Capture and trace reads running
    mark = edge_count;
    sdram_watch = 1;
    sdram_commands_in_reset = 0;
    spi.pause_release = 0;
    spi.pause_edge = 64;
    fork
      begin
        event_line("trace_reset_request");
        edge_write_ok(CONTROL, TRACE_RESET);
      end
      begin
        int seen;
        wait (spi.paused);
        seen = trace_requests;
        host.add(OP_WRITE, TRACE_READ, 0);
        repeat (64) host.add(OP_TRACE, 16'h0000);
        host_start("trace reads over a trace reset");
        wait (trace_requests >= seen + 8);
        spi.pause_release = 1;
      end
    join
    wait_release(TRACE, mark);
    note_release("trace reset in a capture", TRACE, control_grant_edge);
    host_finish(port_request_answered);
    served = 0;
    busy = 0;
    order_faults = 0;
    for (int k = 1; port_request_answered && k < host.answer_count(); k++) begin
      logic [7:0] code = host.answer_code(k);
      if (code == 8'h83 && busy == 0) served++;
      else if (code == 8'hC3 && host.answer_data(k) == 0) busy++;
      else order_faults++;
    end
    event_line($sformatf("reset_edge trace_reads served %0d busy %0d faults %0d", served, busy,
                         order_faults));
    check(served >= 1 && busy >= 1 && order_faults == 0,
          $sformatf("trace reads over a trace reset: %0d served, %0d busy, %0d out of order",
                    served, busy, order_faults));
    edge_read_expect(TRACE_READ, served);
    check_trace_cleared("trace reset in a capture");
    check(sdram.memory.power_up_sequences == 1, "SDRAM power-up began before the 200 us wait");
    edge_wait_sdram_ready(300.0, "the trace reset");
    check_sdram_restart("trace reset in a capture");
    check(sdram.memory.power_up_sequences == 2,
          $sformatf("SDRAM saw %0d power-up sequences, expected 2", sdram.memory.power_up_sequences));
    check_keepers("trace reset in a capture", 8'h00, 0, 0, 0);

    // First edge after the release
    mark = edge_count;
    sdram_commands_in_reset = 0;
    unknown = unknown_ops_for(TRACE);
    event_line("trace_reset_request");
    host_control_request("trace read at a trace reset release", TRACE_RESET, unknown, 1, 0, 3000.0,
                         1, control_edge);
    release_point = control_edge + release_offset[TRACE];
    spi_access_at(release_point, 0, TRACE_STATUS, 0, status, data);
    event_line($sformatf("reset_edge access SPI read at a trace reset release status %02h data %08h",
                         status, data));
    check(status == 8'hA5 && (data & 32'h13) == 0,
          $sformatf("TRACE_STATUS at the trace release status %02h data %08h", status, data));
    host_finish(host_request_answered);
    wait_release(TRACE, mark);
    note_release("trace read at a trace reset release", TRACE, control_grant_edge);
    check_host_control("trace read at a trace reset release", control_edge);
    check_landing("SPI read at a trace reset release", access_strobe_edge, TRACE, release_point + 1);
    check_landing("trace read at a trace reset release", trace_request_edge, TRACE, release_point + 1);
    if (host_request_answered) begin
      int last = host.answer_count() - 1;
      event_line($sformatf("reset_edge access trace read at a trace reset release code %02h data %08h",
                           host.answer_code(last), host.answer_data(last)));
      check(host.answer_code(last) == 8'hC3 && host.answer_data(last) == 0,
            $sformatf("trace read at the trace release answered %02h %08h",
                      host.answer_code(last), host.answer_data(last)));
    end
    edge_read_expect(TRACE_READ, served);
    edge_wait_sdram_ready(300.0, "the second trace reset");
    check_sdram_restart("trace read at a trace reset release");
    check(sdram.memory.power_up_sequences == 3,
          $sformatf("SDRAM saw %0d power-up sequences, expected 3", sdram.memory.power_up_sequences));
    check_keepers("trace read at a trace reset release", 8'h00, 0, 0, 0);
  endtask

  // Power-on reset from the pin, with an SPI read, a request and a forwarded frame in
  // progress. The first transaction after the spi reset releases writes N again, and a
  // request starts in the first receive cycle.
  task automatic scenario_reset_edges_power_on();
    logic [7:0] status;
    logic [31:0] data;
    bit answered;
    longint button_ps;

    edge_wait_sdram_ready(100.0, "power-up");
    edge_trace_arm(16'h803E, 4'b0000, 4096);
    edge_write_ok(GROUP_LOCK_WAIT, 300);
    edge_write_ok(TRACE_LEVEL, 20);
    edge_write_ok(BRIDGE_STALL, {16'd4000, 16'd2});
    wait_us(20.0);
    sdram_watch = 1;
    sdram_commands_in_reset = 0;
    watch_running = '{0, 0};

    wait (!host.phy_in_frame);
    wait (host.phy_in_frame);
    fork
      begin
        logic [7:0] cut_status;
        logic [31:0] cut_data;
        edge_read(ID, cut_data, cut_status);
        event_line($sformatf("reset_edge power_on cut_spi_read status %02h data %08h", cut_status,
                             cut_data));
        check(cut_status == 8'h00 && cut_data == 0,
              $sformatf("SPI read cut by the power-on reset returned status %02h data %08h",
                        cut_status, cut_data));
      end
      begin
        repeat (16) host.add(OP_READ, VERSION);
        host_do("request cut by the power-on reset", answered, 1.6, 0);
        check(!answered, "a request cut by the power-on reset was answered");
        host.add(OP_READ, ID);
        host.add(OP_READ, STATUS);
        host_start("request at the power-on release", 500.0, 1, 1);
      end
      begin
        #(1_000_000 + 7_300 * scenario_phase);
        event_line($sformatf("reset_edge power_on lines rx_symbols_left %0d tx_in_frame %0d",
                             host.line.size(), host.phy_in_frame));
        check(host.line.size() > 0 && host.phy_in_frame,
              "the power-on reset found a line idle");
        hard_reset_pending = 1;
        if (host.phy_in_frame) host.bad_allowed++;
        event_line("power_on_reset assert");
        event_line("group_restart 0");
        event_line("group_restart 1");
        reset_button_n = 0;
        button_ps = $time;
        wait_us(1.0);
        reset_button_n = 1;
        event_line("power_on_release");
      end
    join_any

    // First transaction of the spi domain after its release
    spi_first_transaction_por();
    wait_us(0.5);
    hard_reset_pending = 0;
    host_finish(port_request_answered);
    event_line($sformatf("reset_edge rx request at the power-on release ctl_last_in_reset %0d ctl_first %0d",
                         rx_ctl_in_reset, rx_ctl_first));
    check(!rx_ctl_in_reset && rx_ctl_first,
          "the request after the power-on reset did not start in the first receive cycle");
    if (port_request_answered) begin
      data = host.answer_data(1);
      check(host.answer_code(0) == 8'h81 && host.answer_data(0) == ID_VALUE && !data[0],
            $sformatf("request at the power-on release read %08h %08h", host.answer_data(0), data));
    end

    // Every setting and counter back at its reset value, the SPI write counters with the
    // one write since the release
    check_write_counters("after the power-on reset");
    check(spi.writes_taken == 1 && spi.writes_refused == 0,
          $sformatf("power-on: %0d writes answered 0xA5 and %0d answered 0x5A since the release",
                    spi.writes_taken, spi.writes_refused));
    edge_read_expect(GROUP_LOCK_WAIT, 256);
    edge_read_expect(TRACE_LEVEL, 31);
    edge_read_expect(TRACE_MASK, 0);
    edge_read_expect(TRACE_STATUS, 0, 32'h13);
    edge_read_expect(TRACE_STORED, 0);
    edge_read_expect(BRIDGE_STALL, 0);
    edge_read_expect(FORWARD_SELECT, 0);
    edge_read_expect(FORWARD_SAMPLE, 1);
    edge_read_expect(FORWARD_PACKETS, 0);
    edge_read_expect(UPLINK_PACKETS, 0);
    edge_read_expect(CHECKER_PACKETS, 0);
    edge_read_expect(STATUS, 32'h0000_0000, 32'h0000_0007);
    for (int l = 0; l < 8; l++) begin
      edge_read_expect(link_register(l, LINK_FRAMES), 0);
      edge_read_expect(link_register(l, LINK_LOCK_LOSSES), 0);
    end
    edge_forward_settings(32'hFF, 16);

    edge_wait_locked(8'hFF, 800.0, "the power-on reset");
    watch_running = '{1, 1};
    edge_wait_sdram_ready(300.0, "the power-on reset");
    check_sdram_restart("power-on reset");
    check(sdram.memory.power_up_sequences == 2,
          $sformatf("SDRAM saw %0d power-up sequences, expected 2", sdram.memory.power_up_sequences));
    wait_us(20.0);
    keepers_baseline();
    wait_us(10.0);
    check_keepers("after the power-on reset", 8'h00, 0, 0, 0);
  endtask

  task automatic spi_first_transaction_por();
    logic [7:0] status;
    logic [31:0] data;
    longint grant, select_ps;
    wait (`SPI_RST_N === 1'b0);
    wait (spi_release_edge > spi_assert_edge && `SPI_RST_N === 1'b1);
    #(1000 + 6000 * scenario_phase);
    check(spi_edges_since_release == 0 && spi_release_cs_n == 1'b1,
          $sformatf("power-on: %0d SCLK edges before the first transaction, CS_n %0d at the release",
                    spi_edges_since_release, spi_release_cs_n));
    edge_write(PACKET_FRAMES, 147, status);
    select_ps = spi.select_ps;
    wait_us(0.2);
    grant = spi_grant_edge;
    edge_read_ok(PACKET_FRAMES, data);
    event_line($sformatf("reset_edge access power-on spi_write cs_after_release_ps %0d cfg_release_edge %0d spi_release_edge %0d write_grant_edge %0d status %02h value %0d",
                         select_ps - spi_release_ps, cfg_release_edge, spi_release_edge, grant,
                         status, data));
    check(status == 8'hA5 && data == 147,
          $sformatf("first transaction after the power-on reset: status %02h, PACKET_FRAMES %0d",
                    status, data));
  endtask

  task automatic run_reset_edge_scenario(input string name, output bit known);
    known = name.len() > 12 && name.substr(0, 11) == "reset_edges_";
    if (!known) return;
    reset_edges_start();
    event_line($sformatf("reset_edge phase %0d toggle_fraction %0.2f", scenario_phase,
                         toggle_fraction()));
    case (scenario_base)
      "reset_edges_core": scenario_reset_edges_core();
      "reset_edges_checker": scenario_reset_edges_checker();
      "reset_edges_group_a": scenario_reset_edges_group(0);
      "reset_edges_group_b": scenario_reset_edges_group(1);
      "reset_edges_spi": scenario_reset_edges_spi();
      "reset_edges_port": scenario_reset_edges_port();
      "reset_edges_trace": scenario_reset_edges_trace();
      "reset_edges_power_on": scenario_reset_edges_power_on();
      default: known = 0;
    endcase
    if (known) reset_edges_end();
  endtask
