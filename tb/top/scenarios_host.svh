// Host port scenarios

// Register bus requests and completions, in core cycles
typedef struct {
  longint cycle;
  longint time_ps;
  bit spi;
  bit write;
  logic [15:0] address;
} bus_record_t;

longint bus_cycle = 0;
longint bus_edge_ps = 0;
bit bus_watch = 0;
bus_record_t bus_rises[$];
bus_record_t bus_completions[$];
bit spi_pending_before = 0;
bit host_req_before = 0;

// Meeting cycles: both masters waiting for the grant, or one waiting while the
// other is in the access stage
int both_waiting_cycles = 0;
int spi_waiting_cycles = 0;
int host_waiting_cycles = 0;

always @(posedge `CORE_CLK) begin
  bit host_served, spi_served, host_waiting;
  bus_record_t record;
  bus_cycle++;
  bus_edge_ps = $time;
  host_served = `BUS_STAGE_VALID && !`BUS_STAGE_SPI;
  spi_served = `BUS_STAGE_VALID && `BUS_STAGE_SPI;
  host_waiting = `HOST_REQ && !`HOST_ACK && !host_served;
  if (bus_watch) begin
    record.cycle = bus_cycle;
    record.time_ps = $time;
    if (`BUS_SPI_PENDING && !spi_pending_before) begin
      record.spi = 1;
      record.write = 0;
      record.address = 16'h0000;
      bus_rises.push_back(record);
    end
    if (`HOST_REQ && !host_req_before) begin
      record.spi = 0;
      record.write = `HOST_WE;
      record.address = `HOST_ADDR;
      bus_rises.push_back(record);
    end
    if (`BUS_STAGE_DONE) begin
      record.spi = `BUS_STAGE_SPI;
      record.write = `BUS_STAGE_WRITE;
      record.address = `BUS_STAGE_ADDRESS;
      bus_completions.push_back(record);
    end
    if (`BUS_SPI_PENDING && host_waiting) both_waiting_cycles++;
    else if (`BUS_SPI_PENDING && host_served) spi_waiting_cycles++;
    else if (host_waiting && spi_served) host_waiting_cycles++;
  end
  spi_pending_before = `BUS_SPI_PENDING;
  host_req_before = `HOST_REQ;
end

function automatic int meeting_cycles();
  return both_waiting_cycles + spi_waiting_cycles + host_waiting_cycles;
endfunction

// Meetings on one address

localparam int SPI_READ_HOST_WRITE = 0;
localparam int SPI_WRITE_HOST_READ = 1;
localparam int SPI_WRITE_HOST_WRITE = 2;
localparam int COUNTER_READS = 3;
localparam longint SPI_PERIOD_PS = 50_000;
localparam longint CORE_PERIOD_PS = 20_000;

function automatic string meeting_name(input int kind);
  case (kind)
    SPI_READ_HOST_WRITE: return "spi_read_host_write";
    SPI_WRITE_HOST_READ: return "spi_write_host_read";
    SPI_WRITE_HOST_WRITE: return "spi_write_host_write";
    default: return "counter_reads";
  endcase
endfunction

// Measured before the sweep. host_req of a request's first operation is seen at
// the first core edge more than host_request_ps after the end of its frame, and
// spi_pending spi_request_lag edges after the SCLK edge of an SPI request.
longint host_request_ps = 0;
int spi_request_lag = 0;
longint host_frame_ps = 0;

int meeting_tries[4];
int meeting_same[4];
int meeting_spi_first[4];
int meeting_host_first[4];
int meeting_apart[4];
int meeting_kind_cycles[4];
int meeting_count = 0;
int meeting_late = 0;
logic [31:0] meeting_value[logic [15:0]];

function automatic int meetings_of(input int kind);
  return meeting_same[kind] + meeting_spi_first[kind] + meeting_host_first[kind];
endfunction

// A paused SPI transaction goes on in the middle of a core cycle, so that its
// request reaches the bus a fixed number of cycles later.
task automatic spi_release_mid_cycle(output longint release_cycle);
  wait (spi.paused);
  @(posedge `CORE_CLK);
  #(CORE_PERIOD_PS / 2);
  release_cycle = bus_cycle;
  spi.pause_release = 1;
endtask

function automatic bit first_rise(input bit spi_side, output bus_record_t record);
  foreach (bus_rises[i])
    if (bus_rises[i].spi == spi_side) begin
      record = bus_rises[i];
      return 1;
    end
  return 0;
endfunction

task automatic meeting_calibration();
  int lags[$];
  bit answered;
  bus_record_t rise;

  // Host: two reads per request, as in the sweep, the frames ending at every
  // phase of the core clock. The receive clock crosses into the core at one
  // edge, so the lags from the frame end to the edge that sees host_req must
  // lie within one core period.
  longint lag_min = 0, lag_max = 0;
  for (int k = 0; k < 16; k++) begin
    int ended = host.frames_ended;
    longint queued_ps, lag;
    #($urandom_range(19_999));
    bus_rises = {};
    host.add(OP_READ, ID);
    host.add(OP_READ, ID);
    queued_ps = $time;
    fork
      host.run("meeting calibration", answered);
      begin
        wait (host.frames_ended > ended);
        host_frame_ps = $time - queued_ps;
      end
    join
    if (first_rise(0, rise)) begin
      lag = rise.time_ps - host.frame_end_ps;
      if (lags.size() == 0 || lag < lag_min) lag_min = lag;
      if (lags.size() == 0 || lag > lag_max) lag_max = lag;
      lags.push_back(int'(lag));
    end
  end
  check(lags.size() == 16 && lag_max - lag_min < CORE_PERIOD_PS,
        $sformatf("host_req lag %0d to %0d ps after the frame end over %0d requests", lag_min,
                  lag_max, lags.size()));
  host_request_ps = (lag_min + lag_max - CORE_PERIOD_PS) / 2;
  event_line($sformatf("meeting_calibration host_lag_ps min %0d max %0d frame_ps %0d",
                       lag_min, lag_max, host_frame_ps));

  // SPI: reads at SCLK 24 and writes at SCLK 64, which must give the same lag
  lags = {};
  for (int k = 0; k < 4; k++) begin
    bit write = k % 2;
    logic [31:0] data;
    logic [7:0] status;
    longint release_cycle;
    bus_rises = {};
    spi.pause_release = 0;
    spi.pause_edge = write ? 64 : 24;
    fork
      if (write) spi.write(GROUP_LOCK_WAIT, meeting_value[GROUP_LOCK_WAIT], status);
      else spi.read(GROUP_LOCK_WAIT, data, status);
      spi_release_mid_cycle(release_cycle);
    join
    check(status == 8'hA5, $sformatf("calibration SPI access status %02h", status));
    if (first_rise(1, rise)) lags.push_back(int'(rise.cycle - release_cycle));
  end
  lags.sort();
  check(lags.size() == 4 && lags[0] == lags[lags.size() - 1],
        $sformatf("SPI request lag not constant over %0d calibration accesses", lags.size()));
  spi_request_lag = lags.size() > 0 ? lags[0] : 0;
  event_line($sformatf("meeting_calibration spi_lag %0d", spi_request_lag));
  check(host_request_ps > longint'(spi_request_lag + 4) * CORE_PERIOD_PS,
        $sformatf("host lag of %0d ps leaves no room to aim an SPI request (lag %0d cycles)",
                  host_request_ps, spi_request_lag));
endtask

// One SPI access and a host request of two operations on one address, the SPI
// request aimed offset cycles after the host's first operation. The second host
// operation reads the address back. Odd rounds of the sweep use a register of
// the shell window, and the counter moves to the next link every round.
task automatic meeting_try(input int kind, input int offset, input int round);
  int index = meeting_count++;
  bit shell = kind != COUNTER_READS && round % 2 == 1;
  bit spi_write = kind == SPI_WRITE_HOST_READ || kind == SPI_WRITE_HOST_WRITE;
  bit host_write = kind == SPI_READ_HOST_WRITE || kind == SPI_WRITE_HOST_WRITE;
  int pause_edge = spi_write ? 64 : 24;
  logic [15:0] address;
  logic [31:0] spi_value, host_value, spi_data, value, expected_spi, expected_host;
  logic [7:0] spi_status;
  longint send_ps;
  bit answered, late, spi_first, complete;
  int cycles_before, delta, cycles;
  bus_record_t spi_rises[$], host_rises[$], spi_done[$], host_done[$];
  string name, relation;

  address = kind == COUNTER_READS ? link_register(round % 8, LINK_FRAMES) :
            shell ? TRACE_LEVEL : GROUP_LOCK_WAIT;
  spi_value = shell ? 32'(2 * (index % 16)) : 32'h5A00_0000 | 32'(index);
  host_value = shell ? 32'(2 * (index % 16) + 1) : 32'h4800_0000 | 32'(index);
  name = $sformatf("meeting %0d %s", index, meeting_name(kind));

  bus_rises = {};
  bus_completions = {};
  cycles_before = meeting_cycles();
  late = 0;
  spi.pause_release = 0;
  spi.pause_edge = pause_edge;

  // The request frame is queued so that it ends shortly before the SPI
  // transaction reaches its pause.
  send_ps = $time + (longint'(pause_edge) * SPI_PERIOD_PS - SPI_PERIOD_PS / 2) - host_frame_ps -
            host_request_ps + longint'(spi_request_lag + 2) * CORE_PERIOD_PS + 200_000;
  fork
    if (spi_write) spi.write(address, spi_value, spi_status);
    else spi.read(address, spi_data, spi_status);
    begin
      int ended;
      longint target;
      if (send_ps > $time) #(send_ps - $time);
      if (host_write) host.add(OP_WRITE, address, host_value);
      else host.add(OP_READ, address);
      host.add(OP_READ, address);
      ended = host.frames_ended;
      fork
        host.run(name, answered);
        begin
          wait (host.frames_ended > ended);
          target = bus_cycle + (host.frame_end_ps + host_request_ps - bus_edge_ps) / CORE_PERIOD_PS +
                   1 - spi_request_lag + offset;
          wait (bus_cycle >= target);
          #(CORE_PERIOD_PS / 2);
          late = !spi.paused;
          wait (spi.paused);
          spi.pause_release = 1;
        end
      join
    end
  join
  if (late) meeting_late++;

  foreach (bus_rises[i])
    if (bus_rises[i].spi) spi_rises.push_back(bus_rises[i]);
    else host_rises.push_back(bus_rises[i]);
  foreach (bus_completions[i])
    if (bus_completions[i].spi) spi_done.push_back(bus_completions[i]);
    else host_done.push_back(bus_completions[i]);
  complete = answered && spi_rises.size() == 1 && host_rises.size() == 2 &&
             spi_done.size() == 1 && host_done.size() == 2;
  check(complete, $sformatf("%s: %0d and %0d requests, %0d and %0d completions of SPI and host",
                            name, spi_rises.size(), host_rises.size(), spi_done.size(),
                            host_done.size()));
  if (!complete) return;
  check(spi_done[0].address == address && spi_done[0].write == spi_write &&
        host_done[0].address == address && host_done[0].write == host_write &&
        host_done[1].address == address && !host_done[1].write,
        $sformatf("%s: the bus served other accesses than those asked for", name));

  // Order: the earlier request first, SPI first when both ask in one cycle
  delta = int'(spi_rises[0].cycle - host_rises[0].cycle);
  cycles = meeting_cycles() - cycles_before;
  spi_first = delta <= 0;
  check((spi_done[0].cycle < host_done[0].cycle) == spi_first,
        $sformatf("%s: SPI request %0d cycles after the host request, served %s first", name, delta,
                  spi_done[0].cycle < host_done[0].cycle ? "SPI" : "host"));
  check(host_done[1].cycle > spi_done[0].cycle,
        $sformatf("%s: the host read-back came before the SPI access", name));
  if (delta == 0) begin
    relation = "same_cycle";
    meeting_same[kind]++;
  end else if (cycles > 0) begin
    relation = spi_first ? "spi_first" : "host_first";
    if (spi_first) meeting_spi_first[kind]++;
    else meeting_host_first[kind]++;
  end else begin
    relation = "apart";
    meeting_apart[kind]++;
  end
  meeting_tries[kind]++;
  meeting_kind_cycles[kind] += cycles;

  // Answers
  check(spi_status == 8'hA5, $sformatf("%s: SPI status %02h", name, spi_status));
  check(host.answer_code(0) == (host_write ? 8'h82 : 8'h81) && host.answer_code(1) == 8'h81,
        $sformatf("%s: op codes %02h %02h", name, host.answer_code(0), host.answer_code(1)));
  check(host.replies.size() == 0, $sformatf("%s: %0d replies left over", name, host.replies.size()));

  if (kind == COUNTER_READS) begin
    logic [31:0] first, second, last;
    first = spi_first ? spi_data : host.answer_data(0);
    second = spi_first ? host.answer_data(0) : spi_data;
    last = host.answer_data(1);

    // One shadow copy every 64 link cycles holds 8 more frames
    check(first != 0 && second >= first && second - first <= 8 && last >= second &&
          last - second <= 8,
          $sformatf("%s: LINK_FRAMES read %0d then %0d, then %0d", name, first, second, last));
    event_line($sformatf("meeting %s %04h offset %0d delta %0d cycles %0d %s reads %0d %0d %0d",
                         meeting_name(kind), address, offset, delta, cycles, relation, first,
                         second, last));
    return;
  end

  value = meeting_value[address];
  expected_spi = 0;
  expected_host = 0;
  if (spi_first) begin
    if (spi_write) value = spi_value;
    else expected_spi = value;
    if (host_write) value = host_value;
    else expected_host = value;
  end else begin
    if (host_write) value = host_value;
    else expected_host = value;
    if (spi_write) value = spi_value;
    else expected_spi = value;
  end
  if (!spi_write)
    check(spi_data == expected_spi, $sformatf("%s (%s): SPI read %08h, expected %08h", name,
                                               relation, spi_data, expected_spi));
  check(host.answer_data(0) == (host_write ? host_value : expected_host),
        $sformatf("%s (%s): host operation answered %08h, expected %08h", name, relation,
                  host.answer_data(0), host_write ? host_value : expected_host));
  check(host.answer_data(1) == value, $sformatf("%s (%s): %08h left in %04h, expected %08h", name,
                                                relation, host.answer_data(1), address, value));
  meeting_value[address] = host.answer_data(1);
  event_line($sformatf("meeting %s %04h offset %0d delta %0d cycles %0d %s left %08h",
                       meeting_name(kind), address, offset, delta, cycles, relation,
                       host.answer_data(1)));
endtask

// The SPI request is swept from two cycles before to two cycles after the host's
// first operation, with the same cycle twice in every six tries, until a kind has
// 40 meetings and at least 40 tries.
localparam int MEETING_OFFSETS[6] = '{0, -2, -1, 0, 1, 2};

task automatic scenario_host_meetings();
  int spi_reads_before;
  logic [31:0] data;
  spi.write_ok(PACKET_FRAMES, 147);
  wait_locked(8'hFF, 600.0, "power-up");
  spi.read_ok(GROUP_LOCK_WAIT, data);
  meeting_value[GROUP_LOCK_WAIT] = data;
  spi.read_ok(TRACE_LEVEL, data);
  meeting_value[TRACE_LEVEL] = data;
  spi_reads_before = spi_reads_timed;

  bus_watch = 1;
  meeting_calibration();
  for (int kind = 0; kind < 4; kind++) begin
    for (int k = 0; k < 150 && (k < 40 || meetings_of(kind) < 40); k++)
      meeting_try(kind, MEETING_OFFSETS[k % 6], k / 6);
    event_line($sformatf("host_meetings %s tries %0d same_cycle %0d spi_first %0d host_first %0d apart %0d cycles %0d",
                         meeting_name(kind), meeting_tries[kind], meeting_same[kind],
                         meeting_spi_first[kind], meeting_host_first[kind], meeting_apart[kind],
                         meeting_kind_cycles[kind]));
    check(meetings_of(kind) >= 30 && meeting_kind_cycles[kind] >= 30,
          $sformatf("%s: %0d meetings in %0d cycles, 30 needed", meeting_name(kind),
                    meetings_of(kind), meeting_kind_cycles[kind]));
    check(meeting_same[kind] >= 10, $sformatf("%s: only %0d requests in the same cycle",
                                             meeting_name(kind), meeting_same[kind]));
  end
  bus_watch = 0;

  event_line($sformatf("host_meetings_total cycles %0d both_waiting %0d spi_waiting %0d host_waiting %0d late %0d spi_reads_timed %0d spi_load_max_ps %0d",
                       meeting_cycles(), both_waiting_cycles, spi_waiting_cycles,
                       host_waiting_cycles, meeting_late, spi_reads_timed - spi_reads_before,
                       spi_latency_max_ps));
  check(meeting_cycles() >= 200, $sformatf("only %0d cycles with both masters meeting",
                                           meeting_cycles()));
  check(meeting_late == 0, $sformatf("%0d SPI transactions reached their pause too late",
                                     meeting_late));

  spi.write_ok(GROUP_LOCK_WAIT, 256);
  spi.write_ok(TRACE_LEVEL, 31);
  spi.read_expect(GROUP_LOCK_WAIT, 256);
endtask

// Receive errors among good requests. Every good request reads GROUP_LOCK_WAIT,
// which must still hold the last good write, and writes a new value.

logic [31:0] rx_lock_wait;
int rx_good_count = 0;

task automatic rx_good_request(input string name, input int length = 0);
  bit answered;
  logic [31:0] value = 32'h0000_1000 + 32'(rx_good_count++);
  host.add(OP_READ, GROUP_LOCK_WAIT);
  host.add(OP_WRITE, GROUP_LOCK_WAIT, value);
  host.run(name, answered, 3000.0, 1, 0, length);
  if (answered) begin
    check(host.answer_code(0) == 8'h81 && host.answer_data(0) == rx_lock_wait,
          $sformatf("%s: GROUP_LOCK_WAIT read %02h %08h, last good write %08h", name,
                    host.answer_code(0), host.answer_data(0), rx_lock_wait));
    check(host.answer_code(1) == 8'h82, $sformatf("%s: write answered %02h", name,
                                                  host.answer_code(1)));
    rx_lock_wait = value;
  end
  check(host.replies.size() == 0 && host.arp_replies.size() == 0 && host.other_frames == 0,
        $sformatf("%s: %0d replies, %0d ARP replies and %0d other frames not asked for", name,
                  host.replies.size(), host.arp_replies.size(), host.other_frames));
endtask

task automatic rx_counters_expect(input string when);
  logic [31:0] frames, fcs_errors, drops, requests, request_errors, arp, sent;
  spi.read_ok(RX_FRAMES, frames);
  spi.read_ok(RX_FCS_ERRORS, fcs_errors);
  spi.read_ok(RX_DROPS, drops);
  spi.read_ok(REQUESTS, requests);
  spi.read_ok(REQUEST_ERRORS, request_errors);
  spi.read_ok(ARP_REPLIES, arp);
  spi.read_ok(TX_FRAMES, sent);
  event_line($sformatf("rx_counters %s frames %0d fcs_errors %0d drops %0d requests %0d request_errors %0d arp_replies %0d tx_frames %0d",
                       when, frames, fcs_errors, drops, requests, request_errors, arp, sent));
  check(frames == host.frames_sent, $sformatf("RX_FRAMES %0d %s, expected %0d", frames, when,
                                              host.frames_sent));
  check(fcs_errors == host.fcs_errors_sent, $sformatf("RX_FCS_ERRORS %0d %s, expected %0d",
                                                      fcs_errors, when, host.fcs_errors_sent));
  check(drops == host.drops_sent, $sformatf("RX_DROPS %0d %s, expected %0d", drops, when,
                                            host.drops_sent));
  check(requests == host.replies_since_reset,
        $sformatf("REQUESTS %0d %s, expected %0d", requests, when, host.replies_since_reset));
  check(request_errors == host.request_errors_sent,
        $sformatf("REQUEST_ERRORS %0d %s, expected %0d", request_errors, when,
                  host.request_errors_sent));
  check(arp == host.arp_answered, $sformatf("ARP_REPLIES %0d %s, expected %0d", arp, when,
                                            host.arp_answered));
  check(sent == host.replies_since_reset + host.arp_answered,
        $sformatf("TX_FRAMES %0d %s, expected %0d", sent, when,
                  host.replies_since_reset + host.arp_answered));
endtask

function automatic string rx_fault(input int k);
  case (k)
    0: return "fcs";
    1: return "rx_er";
    2: return "runt";
    3: return "oversize";
    4: return "wrong_mac";
    5: return "wrong_ip";
    6: return "wrong_port";
    default: return "malformed";
  endcase
endfunction

// Rounds 0 and 2 put each faulty frame right before a good request, round 1
// right behind one. Each round ends with a good request of 1,522 bytes.
task automatic scenario_rx_errors();
  spi.write_ok(PACKET_FRAMES, 147);
  wait_locked(8'hFF, 600.0, "power-up");
  spi.read_ok(GROUP_LOCK_WAIT, rx_lock_wait);
  rx_good_request("first request");
  rx_counters_expect("before the faulty frames");

  for (int round = 0; round < 3; round++) begin
    for (int k = 0; k < 8; k++) begin
      logic [31:0] bad_value = 32'hBAD0_0000 | 32'(16 * round + k);
      string name = $sformatf("request by %s %0d", rx_fault(k), round);
      if (round == 1)
        fork
          rx_good_request(name);
          begin
            wait (host.request_busy);
            #1;
            host.send_faulty(rx_fault(k), round, GROUP_LOCK_WAIT, bad_value);
          end
        join
      else begin
        host.send_faulty(rx_fault(k), round, GROUP_LOCK_WAIT, bad_value);
        rx_good_request(name);
      end
    end
    rx_good_request($sformatf("request of 1522 bytes %0d", round), 1522);
    rx_counters_expect($sformatf("after round %0d", round));
  end

  spi.read_expect(GROUP_LOCK_WAIT, rx_lock_wait);
  spi.write_ok(GROUP_LOCK_WAIT, 256);
endtask

// PHY management

localparam logic [15:0] MDIO_COMMAND = 16'h0190;
localparam logic [15:0] MDIO_STATUS = 16'h0191;
localparam logic [15:0] PHY_CONTROL = 16'h0192;
localparam int MDIO_BUSY = 16;
localparam int MDIO_NO_PHY = 17;
localparam int MDIO_IGNORED = 18;
localparam int MDIO_PHY_RESET = 19;
localparam logic [4:0] ABSENT_ADDRESS = 5'd20;

// Busy from cycle 1 to cycle 1,560 of a command, 65 MDC periods of 24 core cycles
localparam int MDIO_BUSY_CYCLES = 1560;

// Taps of the shell window, each defined here unless dut_paths.svh has it
`ifndef PORT_CFG_RST_N
`define PORT_CFG_RST_N `TOP_PATH.shell_cfg_rst_n
`endif
`ifndef SHELL_REQ
`define SHELL_REQ `TOP_PATH.shell_req
`endif
`ifndef SHELL_WE
`define SHELL_WE `TOP_PATH.shell_we
`endif
`ifndef SHELL_ADDR
`define SHELL_ADDR `TOP_PATH.shell_addr
`endif
`ifndef SHELL_WDATA
`define SHELL_WDATA `TOP_PATH.shell_wdata
`endif
`ifndef MDIO_MASTER_BUSY
`define MDIO_MASTER_BUSY `TOP_PATH.port.mdio_busy
`endif

// Own counts, because the rest of the testbench checks meanwhile too
int phy_checks_passed = 0;
int phy_checks_failed = 0;

function automatic void phy_check(input bit condition, input string what);
  if (condition) phy_checks_passed++;
  else phy_checks_failed++;
  check(condition, what);
endfunction

// PHY_RESET_N, port writes and the master's busy flag, counted in core edges from
// power-on. A write sampled at edge k reaches the port in the cycle that edge k ends.
typedef struct {
  longint edge_index;
  longint time_ps;
  bit level;
} pin_edge_t;

typedef struct {
  longint first;
  int length;
} busy_run_t;

longint phy_edge = 0;
longint phy_cfg_release_edge = -1;
longint cfg_release_ps = 0;
bit phy_reset_at_start;
bit cfg_reset_at_start;
pin_edge_t phy_reset_edges[$];
longint phy_control_writes[$];
longint mdio_command_writes[$];
busy_run_t mdio_busy_runs[$];
busy_run_t mdio_busy_now = busy_run_t'{0, 0};

initial begin
  #1;
  phy_reset_at_start = phy_reset_n;
  cfg_reset_at_start = `PORT_CFG_RST_N;
end

always @(posedge `CORE_CLK) begin
  phy_edge++;
  if (`SHELL_REQ && `SHELL_WE && `SHELL_ADDR == PHY_CONTROL[7:0] && `SHELL_WDATA[0])
    phy_control_writes.push_back(phy_edge);
  if (`SHELL_REQ && `SHELL_WE && `SHELL_ADDR == MDIO_COMMAND[7:0])
    mdio_command_writes.push_back(phy_edge);
  if (`MDIO_MASTER_BUSY) begin
    if (mdio_busy_now.length == 0) mdio_busy_now.first = phy_edge;
    mdio_busy_now.length++;
  end else if (mdio_busy_now.length > 0) begin
    mdio_busy_runs.push_back(mdio_busy_now);
    mdio_busy_now.length = 0;
  end
end

always @(posedge `PORT_CFG_RST_N)
  if (phy_cfg_release_edge < 0) begin
    phy_cfg_release_edge = phy_edge;
    cfg_release_ps = $time;
  end

always @(phy_reset_n)
  if ($time > 0) begin
    phy_reset_edges.push_back(pin_edge_t'{phy_edge, $time, phy_reset_n});
    event_line($sformatf("phy_reset_n %0d edge %0d", phy_reset_n, phy_edge));
  end

task automatic phy_read_expect(input logic [15:0] address, input logic [31:0] expected);
  logic [31:0] data;
  spi.read_ok(address, data);
  phy_check(data == expected, $sformatf("SPI read of %04h gave %08h, expected %08h", address, data,
                                        expected));
endtask

function automatic logic [31:0] mdio_read_command(input logic [4:0] address,
                                                  input logic [4:0] index);
  return {5'd0, 1'b1, address, index, 16'd0};
endfunction

function automatic logic [31:0] mdio_write_command(input logic [4:0] address,
                                                   input logic [4:0] index,
                                                   input logic [15:0] data);
  return {5'd0, 1'b0, address, index, data};
endfunction

task automatic mdio_command_write(input bit host_side, input logic [31:0] command);
  if (host_side) host_write_ok(MDIO_COMMAND, command);
  else spi.write_ok(MDIO_COMMAND, command);
endtask

task automatic mdio_status_read(input bit host_side, output logic [31:0] status);
  if (host_side) begin
    bit busy;
    host.read(MDIO_STATUS, status, busy, "host read of MDIO_STATUS");
    phy_check(!busy, "host read of MDIO_STATUS answered busy");
  end else
    spi.read_ok(MDIO_STATUS, status);
endtask

// The master's busy run that follows a command written at edge command_edge
function automatic void check_busy_run(input int run, input longint command_edge,
                                       input string name);
  if (run >= mdio_busy_runs.size()) begin
    phy_check(0, $sformatf("%s: the MDIO master never went busy", name));
    return;
  end
  phy_check(mdio_busy_runs[run].first - command_edge == 1 &&
        mdio_busy_runs[run].length == MDIO_BUSY_CYCLES,
        $sformatf("%s: busy from cycle %0d for %0d cycles, expected 1 and %0d", name,
                  mdio_busy_runs[run].first - command_edge, mdio_busy_runs[run].length,
                  MDIO_BUSY_CYCLES));
endfunction

// The frame the PHY model took last, against the command and the data read back
function automatic void check_phy_frame(input logic [31:0] command, input logic [15:0] data,
                                        input string name);
  bit read = command[26];
  bit answered = read && command[25:21] == PHY_ADDRESS;
  phy_check(phy.last_op == (read ? 2'b10 : 2'b01) && phy.last_phy == command[25:21] &&
        phy.last_register == command[20:16] &&
        phy.last_turnaround == (read && !answered ? 2'b11 : 2'b10) &&
        phy.last_data == (read ? data : command[15:0]),
        $sformatf("%s: PHY saw OP %b PHYAD %0d REGAD %0d TA %b data %04h", name, phy.last_op,
                  phy.last_phy, phy.last_register, phy.last_turnaround, phy.last_data));
endfunction

// One access the way software makes it, through SPI or the host: the command, then
// MDIO_STATUS until busy clears. phy_frames is what the model must count (0 while in
// reset).
int mdio_accesses = 0;
int mdio_polls = 0;

task automatic mdio_access(input bit host_side, input logic [31:0] command, input string name,
                           output logic [31:0] status, input int phy_frames = 1);
  int frames_before = phy.frames;
  int runs_before = mdio_busy_runs.size();
  int commands_before = mdio_command_writes.size();
  int polls = 0;
  longint deadline;
  string master = "spi";
  if (host_side) master = "host";
  mdio_command_write(host_side, command);
  deadline = $time + 100 * US;
  do begin
    mdio_status_read(host_side, status);
    polls++;
    if (polls == 1)
      phy_check(status[MDIO_BUSY], $sformatf("%s: MDIO_STATUS %08h after the command", name, status));
    phy_check(!status[MDIO_IGNORED], $sformatf("%s: ignored flag in MDIO_STATUS %08h", name, status));
  end while (status[MDIO_BUSY] && $time < deadline);
  phy_check(!status[MDIO_BUSY], $sformatf("%s: still busy 100 us after the command", name));
  mdio_accesses++;
  mdio_polls += polls;

  phy_check(mdio_command_writes.size() == commands_before + 1,
        $sformatf("%s: %0d MDIO_COMMAND writes reached the port", name,
                  mdio_command_writes.size() - commands_before));
  if (mdio_command_writes.size() > commands_before)
    check_busy_run(runs_before, mdio_command_writes[commands_before], name);
  phy_check(phy.frames == frames_before + phy_frames,
        $sformatf("%s: the PHY took %0d frames, expected %0d", name, phy.frames - frames_before,
                  phy_frames));
  if (phy_frames > 0) check_phy_frame(command, status[15:0], name);
  event_line($sformatf("mdio_access %s %s command %08h status %08h polls %0d", master, name,
                       command, status, polls));
endtask

task automatic mdio_access_expect(input bit host_side, input logic [31:0] command,
                                  input logic [31:0] expected, input string name);
  logic [31:0] status;
  mdio_access(host_side, command, name, status);
  phy_check(status == expected, $sformatf("%s: MDIO_STATUS %08h, expected %08h", name, status,
                                      expected));
endtask

// Register 1 read twice, the second read giving the present link state
task automatic phy_link_status(output bit first, output bit link, input string name);
  logic [31:0] status;
  logic [15:0] fixed = phy.STATUS_FIXED;
  for (int k = 0; k < 2; k++) begin
    mdio_access(0, 32'h0400_0000 | (32'(PHY_ADDRESS) << 21) | (32'd1 << 16),
                $sformatf("%s, read %0d", name, k + 1), status);
    phy_check(!status[MDIO_NO_PHY] && (status[15:0] & ~16'h0004) == fixed,
          $sformatf("%s: register 1 read %08h", name, status));
    if (k == 0) first = status[2];
  end
  link = status[2];
  event_line($sformatf("phy_link_status %s first %0d second %0d", name, first, link));
endtask

// PHY_RESET_N low from power-on, rising exactly PHY_RESET_CYCLES edges after the cfg release
task automatic phy_power_on_reset();
  phy_check(!cfg_reset_at_start && !phy_reset_at_start,
        $sformatf("cfg reset %b and PHY_RESET_N %b at power-on", cfg_reset_at_start,
                  phy_reset_at_start));
  phy_check(phy_cfg_release_edge >= 0, "the cfg reset was never released");
  phy_check(phy_reset_edges.size() == 1 && phy_reset_edges[0].level,
        $sformatf("PHY_RESET_N changed %0d times before the first PHY_CONTROL write",
                  phy_reset_edges.size()));
  if (phy_reset_edges.size() > 0 && phy_cfg_release_edge >= 0) begin
    pin_edge_t rise = phy_reset_edges[0];
    phy_check(rise.edge_index - phy_cfg_release_edge == PHY_RESET_CYCLES,
          $sformatf("PHY_RESET_N rose %0d core edges after the cfg reset release, expected %0d",
                    rise.edge_index - phy_cfg_release_edge, PHY_RESET_CYCLES));
    event_line($sformatf("phy_reset_power_on cycles %0d time_ps %0d", rise.edge_index -
                         phy_cfg_release_edge, rise.time_ps - cfg_release_ps));
    $display("tb_top phy_management: PHY_RESET_N high %0d core cycles (%0.4f us) after the cfg reset release",
             rise.edge_index - phy_cfg_release_edge, real'(rise.time_ps - cfg_release_ps) / real'(US));
  end
endtask

// PHY_CONTROL pulse through SPI, with a read of the PHY while it is held in reset,
// which the port refuses
task automatic phy_control_pulse();
  int edges_before = phy_reset_edges.size();
  int writes_before = phy_control_writes.size();
  int frames_before = phy.frames;
  int runs_before = mdio_busy_runs.size();
  int low_reads = 0;
  logic [31:0] status, control, last_status;

  spi.read_ok(MDIO_STATUS, last_status);
  spi.write_ok(PHY_CONTROL, 32'h1);
  spi.write_ok(MDIO_COMMAND, mdio_read_command(PHY_ADDRESS, 0));
  spi.read_ok(MDIO_STATUS, status);
  phy_check(status == (last_status | 32'h000D_0000),
        $sformatf("command in PHY reset: MDIO_STATUS %08h, expected busy, ignored and bit 19 over %08h",
                  status, last_status));

  // A read counts only if the pin was still low when it ended
  while (phy_reset_n === 1'b0) begin
    spi.read_ok(MDIO_STATUS, status);
    if (phy_reset_n === 1'b0) begin
      phy_check(status[MDIO_PHY_RESET], $sformatf("MDIO_STATUS %08h in PHY reset", status));
      low_reads++;
    end
    spi.read_ok(PHY_CONTROL, control);
    if (phy_reset_n === 1'b0) begin
      phy_check(control == 32'h1, $sformatf("PHY_CONTROL %08h in PHY reset", control));
      low_reads++;
    end
  end
  phy_check(low_reads >= 10, $sformatf("only %0d reads in PHY reset", low_reads));
  phy_read_expect(MDIO_STATUS, 32'h0001_0000 | last_status);
  phy_read_expect(PHY_CONTROL, 32'h0);
  phy_check(phy.frames == frames_before && mdio_busy_runs.size() == runs_before,
        $sformatf("%0d frames and %0d busy runs from the command in PHY reset",
                  phy.frames - frames_before, mdio_busy_runs.size() - runs_before));

  // Commands are refused until PHY_WAIT_CYCLES after the rise
  do spi.read_ok(MDIO_STATUS, status);
  while (status[MDIO_BUSY] && phy_reset_edges.size() == edges_before + 2 &&
         phy_edge - phy_reset_edges[edges_before + 1].edge_index < PHY_WAIT_CYCLES + 100);
  phy_check(status == last_status, $sformatf("MDIO_STATUS %08h after the wait, expected %08h", status,
                                           last_status));
  if (phy_reset_edges.size() == edges_before + 2)
    phy_check(phy_edge - phy_reset_edges[edges_before + 1].edge_index >= PHY_WAIT_CYCLES,
          $sformatf("MDIO_STATUS busy clear %0d core edges after PHY_RESET_N rose, expected %0d or more",
                    phy_edge - phy_reset_edges[edges_before + 1].edge_index, PHY_WAIT_CYCLES));

  phy_check(phy_control_writes.size() == writes_before + 1,
        $sformatf("%0d PHY_CONTROL writes reached the port", phy_control_writes.size() -
                                                              writes_before));
  phy_check(phy_reset_edges.size() == edges_before + 2,
        $sformatf("PHY_RESET_N changed %0d times after the PHY_CONTROL write",
                  phy_reset_edges.size() - edges_before));
  if (phy_reset_edges.size() == edges_before + 2 && phy_control_writes.size() > writes_before) begin
    pin_edge_t fall = phy_reset_edges[edges_before];
    pin_edge_t rise = phy_reset_edges[edges_before + 1];
    longint write_edge = phy_control_writes[writes_before];
    phy_check(!fall.level && rise.level && fall.edge_index == write_edge,
          $sformatf("PHY_RESET_N fell at edge %0d, the port took the write at edge %0d",
                    fall.edge_index, write_edge));
    phy_check(rise.edge_index - fall.edge_index == PHY_RESET_CYCLES,
          $sformatf("PHY_RESET_N low for %0d core cycles after a PHY_CONTROL write, expected %0d",
                    rise.edge_index - fall.edge_index, PHY_RESET_CYCLES));
    event_line($sformatf("phy_reset_pulse cycles %0d time_ps %0d low_reads %0d",
                         rise.edge_index - fall.edge_index, rise.time_ps - fall.time_ps,
                         low_reads));
    $display("tb_top phy_management: PHY_CONTROL pulse held PHY_RESET_N low %0d core cycles (%0.4f us)",
             rise.edge_index - fall.edge_index, real'(rise.time_ps - fall.time_ps) / real'(US));
  end
endtask

task automatic scenario_phy_management();
  logic [31:0] status;
  bit first, link;
  int frames_before, writes_before, runs_before, commands_before;

  spi.write_ok(PACKET_FRAMES, 147);
  wait_locked(8'hFF, 600.0, "power-up");
  phy_power_on_reset();
  phy_read_expect(MDIO_STATUS, 32'h0);
  phy_read_expect(PHY_CONTROL, 32'h0);

  // Write and read back through both masters, each reading what the other wrote
  mdio_access_expect(0, 32'h0020_1340, 32'h0, "SPI write of BMCR");
  phy_check(phy.registers[0] == 16'h1340, $sformatf("BMCR %04h after the SPI write", phy.registers[0]));
  mdio_access_expect(0, mdio_read_command(PHY_ADDRESS, 0), 32'h1340, "SPI read of BMCR");
  mdio_access_expect(1, mdio_write_command(PHY_ADDRESS, 4, 16'h0DE1), 32'h1340,
                     "host write of register 4");
  phy_check(phy.registers[4] == 16'h0DE1, $sformatf("register 4 %04h after the host write",
                                               phy.registers[4]));
  mdio_access_expect(1, mdio_read_command(PHY_ADDRESS, 4), 32'h0DE1, "host read of register 4");
  mdio_access_expect(1, mdio_read_command(PHY_ADDRESS, 0), 32'h1340, "host read of BMCR");
  mdio_access_expect(0, mdio_read_command(PHY_ADDRESS, 4), 32'h0DE1, "SPI read of register 4");

  // Link down, then up again. The first read after the loss still gives 0.
  phy.link_up = 0;
  phy_link_status(first, link, "link down");
  phy_check(!first && !link, $sformatf("link down read as %0d then %0d", first, link));
  phy.link_up = 1;
  phy_link_status(first, link, "link up");
  phy_check(!first && link, $sformatf("link up after a loss read as %0d then %0d", first, link));

  // Absent PHY. A write frame leaves the no-PHY bit and the data alone.
  writes_before = phy.writes;
  mdio_access_expect(0, mdio_read_command(ABSENT_ADDRESS, 1), 32'h0002_FFFF, "read of PHYAD 20");
  mdio_access_expect(0, mdio_write_command(ABSENT_ADDRESS, 0, 16'h1234), 32'h0002_FFFF,
                     "write to PHYAD 20");
  phy_check(phy.writes == writes_before && phy.registers[0] == 16'h1340,
        $sformatf("write to PHYAD 20 taken by PHYAD 1 (BMCR %04h)", phy.registers[0]));

  // SPI command running, host command ignored. The host's status read clears the flag.
  frames_before = phy.frames;
  runs_before = mdio_busy_runs.size();
  commands_before = mdio_command_writes.size();
  spi.write_ok(MDIO_COMMAND, mdio_read_command(PHY_ADDRESS, 0));
  host_write_ok(MDIO_COMMAND, mdio_write_command(PHY_ADDRESS, 0, 16'hBEEF));
  mdio_status_read(1, status);
  phy_check(status == 32'h0007_FFFF, $sformatf("host read MDIO_STATUS %08h after its ignored command",
                                          status));
  do begin
    spi.read_ok(MDIO_STATUS, status);
    phy_check(!status[MDIO_IGNORED], $sformatf("SPI read MDIO_STATUS %08h after the host read",
                                           status));
  end while (status[MDIO_BUSY]);
  phy_check(status == 32'h0000_1340, $sformatf("SPI read of BMCR with a host command ignored: %08h",
                                          status));
  phy_check(phy.frames == frames_before + 1 && phy.registers[0] == 16'h1340,
        $sformatf("%0d frames and BMCR %04h after a command ignored", phy.frames - frames_before,
                  phy.registers[0]));
  phy_check(mdio_command_writes.size() == commands_before + 2 &&
        mdio_busy_runs.size() == runs_before + 1,
        $sformatf("%0d MDIO_COMMAND writes and %0d busy runs, expected 2 and 1",
                  mdio_command_writes.size() - commands_before,
                  mdio_busy_runs.size() - runs_before));
  if (mdio_command_writes.size() > commands_before)
    check_busy_run(runs_before, mdio_command_writes[commands_before], "SPI command, host ignored");
  check_phy_frame(mdio_read_command(PHY_ADDRESS, 0), status[15:0], "SPI command, host ignored");

  // Host command running, SPI command ignored
  frames_before = phy.frames;
  runs_before = mdio_busy_runs.size();
  commands_before = mdio_command_writes.size();
  host_write_ok(MDIO_COMMAND, mdio_read_command(PHY_ADDRESS, 4));
  spi.write_ok(MDIO_COMMAND, mdio_write_command(PHY_ADDRESS, 4, 16'h0000));
  phy_read_expect(MDIO_STATUS, 32'h0005_1340);
  phy_read_expect(MDIO_STATUS, 32'h0001_1340);
  do begin
    mdio_status_read(1, status);
    phy_check(!status[MDIO_IGNORED], $sformatf("host read MDIO_STATUS %08h after the SPI read",
                                           status));
  end while (status[MDIO_BUSY]);
  phy_check(status == 32'h0000_0DE1, $sformatf("host read of register 4 with an SPI command ignored: %08h",
                                          status));
  phy_check(phy.frames == frames_before + 1 && phy.registers[4] == 16'h0DE1,
        $sformatf("%0d frames and register 4 %04h after a command ignored",
                  phy.frames - frames_before, phy.registers[4]));
  phy_check(mdio_command_writes.size() == commands_before + 2 &&
        mdio_busy_runs.size() == runs_before + 1,
        $sformatf("%0d MDIO_COMMAND writes and %0d busy runs, expected 2 and 1",
                  mdio_command_writes.size() - commands_before,
                  mdio_busy_runs.size() - runs_before));
  if (mdio_command_writes.size() > commands_before)
    check_busy_run(runs_before, mdio_command_writes[commands_before], "host command, SPI ignored");
  check_phy_frame(mdio_read_command(PHY_ADDRESS, 4), status[15:0], "host command, SPI ignored");

  // The pulse resets the PHY's registers, and its link status latches low again
  phy_control_pulse();
  mdio_access_expect(0, mdio_read_command(PHY_ADDRESS, 0), 32'(phy.default_value(0)),
                     "read of BMCR after the PHY reset");
  phy_link_status(first, link, "after the PHY reset");
  phy_check(!first && link, $sformatf("link after the PHY reset read as %0d then %0d", first, link));

  event_line($sformatf("phy_management accesses %0d polls %0d frames %0d reads %0d writes %0d cut %0d errors %0d",
                       mdio_accesses, mdio_polls, phy.frames, phy.reads, phy.writes,
                       phy.cut_frames, phy.errors));
  phy_check(phy.errors == 0, $sformatf("the PHY model counted %0d errors", phy.errors));
  phy_check(phy.cut_frames == 0, $sformatf("the PHY model saw %0d cut frames", phy.cut_frames));
  $display("tb_top phy_management: %0d PHY management checks passed, %0d failed, %0d frames",
           phy_checks_passed, phy_checks_failed, phy.frames);
endtask

// Trace reads cut by a port reset before their reply has left the port. TRACE_READ must
// go back to the word the request's first trace read returned, so the next request
// reads on from there.
int trace_read_acks = 0;

always @(posedge `CORE_CLK)
  if (`TRACE_READ_REQ && `TRACE_READ_ACK) trace_read_acks++;

task automatic trace_words(input int count, input string name, output logic [31:0] words[$]);
  bit answered;
  words = {};
  repeat (count) host.add(OP_TRACE, 16'h0000);
  host.run(name, answered);
  for (int i = 0; answered && i < host.answer_count(); i++) begin
    check(host.answer_code(i) == 8'h83, $sformatf("%s: trace read %0d answered with op code %02h", name, i,
                                                  host.answer_code(i)));
    words.push_back(host.answer_data(i));
  end
  check(words.size() == count, $sformatf("%s: %0d of %0d trace words", name, words.size(), count));
endtask

// The reset is released after some trace reads have been answered, or once the reply has
// been on the line for a while
task automatic trace_read_cut(input logic [31:0] start, input int acks, input real on_line_us,
                              input logic [31:0] reference[$], input string name);
  logic [31:0] words[$];
  logic [31:0] pointer;
  int acks_before;
  bit answered;

  spi.write_ok(TRACE_READ, start);
  acks_before = trace_read_acks;
  spi.pause_release = 0;
  spi.pause_edge = 64;
  fork
    begin
      wait (spi.paused);
      if (on_line_us > 0.0) begin
        wait (host.phy_in_frame);
        wait_us(on_line_us);
        check(host.phy_in_frame, $sformatf("%s: reply ended before the port reset", name));
        host.bad_allowed++;
      end else begin
        wait (trace_read_acks >= acks_before + acks);
        check(!host.phy_in_frame, $sformatf("%s: a frame is on the line at the port reset", name));
      end
      event_line($sformatf("trace_read_cut %s acks %0d", name, trace_read_acks - acks_before));
      spi.pause_release = 1;
    end
    begin
      event_line($sformatf("port_reset_request %s", name));
      spi.write_ok(CONTROL, PORT_RESET);
    end
    begin
      wait (spi.paused);
      repeat (128) host.add(OP_TRACE, 16'h0000);
      host.run(name, answered, 100.0, 0);
      check(!answered, $sformatf("%s: the reply of the cut request arrived whole", name));
    end
  join
  wait (`PORT_RST_N === 1'b1);

  spi.read_ok(TRACE_READ, pointer);
  check(pointer == start, $sformatf("%s: TRACE_READ %0d after the port reset, the cut request started at %0d",
                                    name, pointer, start));
  trace_words(8, {name, ", next request"}, words);
  for (int i = 0; i < words.size(); i++)
    check(words[i] == reference[i], $sformatf("%s: next request word %0d is %08h, expected %08h (word %0d)",
                                              name, i, words[i], reference[i], start + i));
  spi.read_expect(TRACE_READ, start + 8);
endtask

task automatic scenario_trace_port_reset();
  logic [31:0] trigger_at, start, pointer;
  logic [31:0] reference[$];
  logic [31:0] words[$];

  spi.write_ok(PACKET_FRAMES, 147);
  wait_locked(8'hFF, 600.0, "power-up");
  wait_sdram_ready(100.0, "power-up");
  trace_arm(ALL_RECORDS, 4'b0001, 200);
  wait_us(20.0);
  spi.write_ok(TRACE_CONTROL, 32'h2);
  wait_trace_state(TRACE_FROZEN, 100.0, "a software trigger");
  trace_frozen_registers(200, trigger_at);

  // Reference words of the frozen store, which no later read changes
  start = 2 * (trigger_at - 63);
  spi.write_ok(TRACE_READ, start);
  trace_words(128, "reference words", reference);
  spi.read_expect(TRACE_READ, start + 128);
  trace_words(8, "reference words again", words);
  spi.write_ok(TRACE_READ, start);
  trace_words(8, "reference words repeated", words);
  for (int i = 0; i < words.size(); i++)
    check(words[i] == reference[i], $sformatf("repeated read word %0d is %08h, first read %08h", i, words[i],
                                              reference[i]));

  trace_read_cut(start, 1, 0.0, reference, "port reset after the first trace read");
  trace_read_cut(start, 40, 0.0, reference, "port reset among the trace reads");
  trace_read_cut(start, 0, 3.0, reference, "port reset while the reply is on the line");

  // A reply that has left whole keeps its reads
  spi.write_ok(TRACE_READ, start);
  trace_words(16, "request answered before a port reset", words);
  event_line("port_reset_request after a whole reply");
  spi.write_ok(CONTROL, PORT_RESET);
  wait (`PORT_RST_N === 1'b1);
  spi.read_ok(TRACE_READ, pointer);
  check(pointer == start + 16, $sformatf("TRACE_READ %0d after a port reset that followed a whole reply, expected %0d",
                                         pointer, start + 16));
endtask

// Hard core resets aimed at a long request of ID reads and TRACE_LEVEL writes, placed
// the way the meeting tries place their first operation. The CONTROL write waits at
// SCLK 64 until the request frame has ended, and goes on when the first operation's
// cycle is known, so that the reset is released offset + 1 edges before the grant of
// the second operation. The first operation falls in the reset.
localparam int HARD_RELEASE_EDGES = 20;
int aim_read_period = 0;
int aim_spi_grant_lag = 0;

task automatic host_aim_calibration();
  int first;
  bit answered;
  logic [7:0] status;
  logic [31:0] data;
  longint release_cycle;

  bus_watch = 1;
  meeting_value[GROUP_LOCK_WAIT] = 256;
  meeting_calibration();

  first = host_grant_edges.size();
  host.add(OP_READ, ID);
  host.add(OP_WRITE, TRACE_LEVEL, 31);
  host.run("aim calibration", answered);
  check(answered && host_grant_edges.size() == first + 2, "aim calibration request not served");
  if (host_grant_edges.size() >= first + 2)
    aim_read_period = int'(host_grant_edges[first + 1] - host_grant_edges[first]);

  spi.pause_release = 0;
  spi.pause_edge = 24;
  fork
    spi.read(ID, data, status);
    spi_release_mid_cycle(release_cycle);
  join
  wait_us(0.2);
  aim_spi_grant_lag = int'(spi_grant_edge - release_cycle);
  bus_watch = 0;
  bus_rises = {};
  bus_completions = {};
  event_line($sformatf("host_aim_calibration read_period %0d spi_grant_lag %0d host_request_ps %0d",
                       aim_read_period, aim_spi_grant_lag, host_request_ps));
  check(aim_read_period > 0 && aim_spi_grant_lag > 0,
        $sformatf("aim calibration: read period %0d, SPI grant lag %0d", aim_read_period,
                  aim_spi_grant_lag));
endtask

task automatic aimed_hard_reset(input int offset, input string name, output int release_distance);
  int first = host_grant_edges.size();
  int ended;
  longint predicted_first, predicted_control, release_cycle;
  bit late = 0;
  release_distance = -1;

  fork
    begin
      event_line("core_reset_request hard");
      spi.write_ok(CONTROL, HARD_CORE_RESET);
    end
    begin
      wait (spi.paused);
      ended = host.frames_ended;
      fork
        long_request_over_reset(name, release_distance);
        begin
          wait (host.frames_ended > ended);
          predicted_first = bus_cycle + (host.frame_end_ps + host_request_ps - bus_edge_ps) /
                            CORE_PERIOD_PS + 1;
          predicted_control = predicted_first + aim_read_period - HARD_RELEASE_EDGES - 1 - offset;
          release_cycle = predicted_control - aim_spi_grant_lag;
          wait (bus_cycle >= release_cycle);
          #(CORE_PERIOD_PS / 2);
          late = !spi.paused || bus_cycle != release_cycle;
          spi.pause_release = 1;
        end
      join
    end
  join

  // The CONTROL write, the release and both operations where they were aimed
  begin
    longint first_grant = host_grant_edges.size() > first ? host_grant_edges[first] : -1;
    longint second_grant = host_grant_edges.size() > first + 1 ? host_grant_edges[first + 1] : -1;
    longint index = second_grant - release_edge[CORE];
    event_line($sformatf("host_aim %s offset %0d predicted_first %0d first_grant %0d control_predicted %0d control_grant %0d release_edge %0d second_grant %0d index %0d late %0d",
                         name, offset, predicted_first, first_grant, predicted_control,
                         control_grant_edge, release_edge[CORE], second_grant, index, late));
    check(!late && first_grant == predicted_first && control_grant_edge == predicted_control &&
          release_edge[CORE] - control_grant_edge == HARD_RELEASE_EDGES &&
          second_grant == predicted_first + aim_read_period && index == offset + 1,
          $sformatf("%s: second operation granted %0d edges after the release, aimed %0d (first %0d, predicted %0d, CONTROL %0d, predicted %0d, late %0d)",
                    name, index, offset + 1, first_grant, predicted_first, control_grant_edge,
                    predicted_control, late));

    // The reset state counts at the grant, so the first operation is busy and the second
    // only when granted at the last edge in reset
    if (host.answer_count() >= 2)
      check(host.answer_code(0) == 8'hC1 && host.answer_code(1) == (offset < 0 ? 8'hC2 : 8'h82),
            $sformatf("%s: first two operations answered %02h %02h", name, host.answer_code(0),
                      host.answer_code(1)));
    else check(0, $sformatf("%s: request not answered", name));
  end
endtask

task automatic run_host_scenario(input string name, output bit known);
  known = 1;
  case (name)
    "host_meetings": scenario_host_meetings();
    "rx_errors": scenario_rx_errors();
    "phy_management": scenario_phy_management();
    "trace_port_reset": scenario_trace_port_reset();
    default: known = 0;
  endcase
endtask
