// RGMII PHY and host: register requests, ARP and forwarded frames on the gigabit port

`timescale 1ns/1ps

module rgmii_host (
  output logic rgmii_rx_clk,
  output logic rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input wire rgmii_tx_clk,
  input wire rgmii_tx_ctl,
  input wire [3:0] rgmii_txd,
  input wire port_rst_n,
  input wire rx_rst_n
);
  import log_pkg::*;

  typedef byte unsigned bytes_t[$];

  // Names the frame builders expect
  localparam logic [31:0] ID_VALUE = 32'h4B44_4151;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [31:0] STATUS_VALUE = 32'h0003_FF1E;
  localparam logic [15:0] PORT_MAC_HI = 16'h0180;
  localparam logic [15:0] PORT_MAC_LO = 16'h0181;
  localparam logic [15:0] PORT_IP = 16'h0182;
  localparam logic [15:0] PORT_UDP = 16'h0183;
  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_TRACE = 8'h03;
  localparam logic [7:0] DONE = 8'h80;
  localparam logic [7:0] BUSY = 8'h40;
  localparam logic [7:0] UNKNOWN = 8'h20;

`include "frames.svh"
`include "phy_transmit.svh"

  // Hooks of the unit testbench's request model, which this host does not use
  function automatic void expect_bus_operation();
  endfunction

  function automatic operation_t trace_answer(input operation_t operation);
    operation_t answer = operation;
    answer.code = operation.code | DONE;
    return answer;
  endfunction

  host_t host = '{mac: 48'h0200_00C0_FFEE, ip: 32'hC0A8_0A01, port: 16'hD431};

  initial registers_reset();

  // Receive clock of the PHY, its own crystal and an arbitrary phase
  real rx_ppm = -180.0;
  real rx_phase_ns = 3.3;

  // Line symbols are {last byte of a frame, RX_ER, RX_DV, data}
  logic [10:0] line[$];
  logic [10:0] line_symbol = 11'd0;
  longint frame_end_ps = 0;
  int frames_ended = 0;

  initial begin
    realtime next_edge;
    real quarter;
    rgmii_rx_clk = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'd0;
    void'($value$plusargs("rx_ppm=%f", rx_ppm));
    // A scenario sets the phase at time 0, so it is read a picosecond later
    #0.001;
    #(rx_phase_ns - 0.001);
    next_edge = $realtime;
    forever begin
      quarter = 2.0 / (1.0 + rx_ppm * 1.0e-6);
      rgmii_rx_clk = 1'b1;
      next_edge += quarter;
      #(next_edge - $realtime);
      rgmii_rx_ctl = line_symbol[8] ^ line_symbol[9];
      rgmii_rxd = line_symbol[7:4];
      next_edge += quarter;
      #(next_edge - $realtime);
      rgmii_rx_clk = 1'b0;
      next_edge += quarter;
      #(next_edge - $realtime);
      line_symbol = (line.size() > 0) ? line.pop_front() : 11'd0;
      if (line_symbol[10]) begin
        frame_end_ps = ps_of($realtime);
        frames_ended++;
      end
      rgmii_rx_ctl = line_symbol[8];
      rgmii_rxd = line_symbol[3:0];
      next_edge += quarter;
      #(next_edge - $realtime);
    end
  end

  // Preamble, SFD, the frame as given with its FCS, and a 12-byte gap. RX_ER is set
  // on byte error_at of the frame.
  function automatic void line_queue(bytes_t data, int error_at = -1);
    repeat (7) line.push_back({3'b001, 8'h55});
    line.push_back({3'b001, 8'hD5});
    foreach (data[i]) line.push_back({i == data.size() - 1, i == error_at, 1'b1, data[i]});
    repeat (12) line.push_back(11'd0);
  endfunction

  // A good frame, padded to 60 bytes or to length with the FCS
  function automatic void line_send(bytes_t frame, int length = 0);
    line_queue(with_fcs(padded(frame, length > 64 ? length - 4 : 60)));
    frames_sent++;
  endfunction

  function automatic longint ps_of(realtime value);
    return longint'(value * 1000.0);
  endfunction

  function automatic string hex_of(bytes_t data);
    string text = "";
    foreach (data[i]) text = {text, $sformatf("%02h", data[i])};
    return text;
  endfunction

  // Frames from the port, sorted by kind and logged
  received_t replies[$];
  received_t arp_replies[$];
  int forwarded = 0;
  int forwarded_since_reset = 0;
  int other_frames = 0;
  int bad_seen = 0;
  int bad_allowed = 0;

  initial begin
    forever begin
      @(negedge rgmii_tx_clk);
      #3;
      while (received.size() > 0) begin
        received_t frame;
        string kind;
        frame = received.pop_front();
        if (frame.data.size() >= 42 && get16(frame.data, 12) == 16'h0806) begin
          kind = "arp";
          arp_replies.push_back(frame);
        end else if (frame.data.size() >= 50 && get16(frame.data, 12) == 16'h0800 &&
                     frame.data[23] == 8'd17 && get16(frame.data, 34) == port_udp()) begin
          kind = "reply";
          replies.push_back(frame);
        end else if (frame.data.size() >= 42 && get16(frame.data, 12) == 16'h0800 &&
                     frame.data[23] == 8'd136) begin
          kind = "forward";
          forwarded++;
          forwarded_since_reset++;
        end else begin
          kind = "other";
          other_frames++;
        end
        $fdisplay(gigabit_fd, "%0d %0d %s %s", ps_of(frame.start), ps_of(frame.stop), kind,
                  hex_of(frame.data));
      end
      while (bad_frames.size() > bad_seen) begin
        $fdisplay(gigabit_fd, "%0d %0d bad %s", ps_of(phy_start), ps_of(phy_last_stop),
                  bad_frames[bad_seen]);
        event_line($sformatf("gigabit_bad_frame %s", bad_frames[bad_seen]));
        bad_seen++;
      end
    end
  end

  // Reply identification counts from 0 after a port reset
  logic [15:0] next_identification = 16'd0;
  logic [15:0] next_tag = 16'h0100;
  bit request_busy = 0;
  int requests_answered = 0;

  // Counts since the last port reset, against the port's own counters
  int port_resets = 0;
  int frames_sent = 0;
  int arp_answered = 0;
  int replies_since_reset = 0;
  int fcs_errors_sent = 0;
  int drops_sent = 0;
  int request_errors_sent = 0;

  always @(negedge port_rst_n) begin
    if ($realtime > 10_000.0) port_resets++;
    next_identification = 16'd0;
    forwarded_since_reset = 0;
    frames_sent = 0;
    arp_answered = 0;
    replies_since_reset = 0;
    fcs_errors_sent = 0;
    drops_sent = 0;
    request_errors_sent = 0;
  end

  function automatic operations_t reply_operations(bytes_t data);
    operations_t answers;
    int count = int'(get16(data, 48));
    for (int i = 0; i < count && 58 + 8 * i <= data.size(); i++) begin
      operation_t op;
      op.code = data[50 + 8 * i];
      op.address = get16(data, 52 + 8 * i);
      op.data = get32(data, 54 + 8 * i);
      answers.push_back(op);
    end
    return answers;
  endfunction

  function automatic string first_difference(bytes_t actual, bytes_t wanted);
    for (int i = 0; i < actual.size() && i < wanted.size(); i++)
      if (actual[i] != wanted[i])
        return $sformatf("byte %0d (%s) is %02h, expected %02h", i, field_name(wanted, i),
                         actual[i], wanted[i]);
    return $sformatf("%0d bytes, expected %0d", actual.size(), wanted.size());
  endfunction

  // One request on the line and its reply. The reply must match the request in
  // every byte but the op code bits and the data, which go back to the caller.
  // With at_release set, the preamble starts in the first receive cycle after
  // the port reset ends. A nonzero length pads the request frame to that many bytes.
  task automatic transact(input operations_t operations, output operations_t answers,
                          output bit answered, input string name, input real timeout_us = 3000.0,
                          input bit expect_answer = 1, input bit at_release = 0,
                          input int length = 0);
    logic [15:0] tag;
    bytes_t frame;
    realtime deadline;
    wait (!request_busy);
    request_busy = 1;
    tag = next_tag;
    next_tag++;
    frame = request_frame(host, tag, operations);
    answers = {};
    answered = 0;

    if (at_release) begin
      @(posedge rx_rst_n);
      event_line($sformatf("host_request_at_release %04h", tag));
    end
    line_send(frame, length);
    event_line($sformatf("host_request %04h %s %0d ops", tag, name, operations.size()));

    deadline = $realtime + timeout_us * 1000.0;
    while (!answered && $realtime < deadline) begin
      foreach (replies[i])
        if (get16(replies[i].data, 46) == tag) begin
          received_t reply = replies[i];
          operations_t echoed;
          bytes_t expected;
          replies.delete(i);
          answered = 1;
          answers = reply_operations(reply.data);
          check(answers.size() == operations.size(),
                $sformatf("%s: reply holds %0d operations, request %0d", name, answers.size(),
                          operations.size()));
          foreach (operations[k]) begin
            operation_t op = operations[k];
            if (k < answers.size()) begin
              op.code = answers[k].code;
              op.data = answers[k].data;
            end
            echoed.push_back(op);
          end
          expected = padded(reply_frame(host, tag, echoed, next_identification));
          check(reply.data == expected, $sformatf("%s: reply %s", name,
                                                  first_difference(reply.data, expected)));
          next_identification = get16(reply.data, 18) + 16'd1;
          requests_answered++;
          replies_since_reset++;
          event_line($sformatf("host_reply %04h %0d", tag, ps_of(reply.stop)));
          break;
        end
      if (!answered) #100;
    end
    if (expect_answer)
      check(answered, $sformatf("%s: no reply to request %04h within %0.0f us", name, tag,
                                timeout_us));
    request_busy = 0;
  endtask

  // Single accesses
  task automatic read(input logic [15:0] address, output logic [31:0] data, output bit busy,
                      input string name = "host read");
    operations_t operations, answers;
    bit answered;
    operations.push_back(read_op(address));
    transact(operations, answers, answered, name);
    data = (answered && answers.size() > 0) ? answers[0].data : 32'd0;
    busy = answered && answers.size() > 0 && answers[0].code[6];
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value, output bit busy,
                       input string name = "host write");
    operations_t operations, answers;
    bit answered;
    operations.push_back(write_op(address, value));
    transact(operations, answers, answered, name);
    busy = answered && answers.size() > 0 && answers[0].code[6];
    if (answered && !busy) model_write(address, value);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    bit busy;
    read(address, data, busy);
    check(!busy && (data & mask) == (expected & mask),
          $sformatf("host read %04h gave %08h busy %0d, expected %08h under mask %08h", address,
                    data, busy, expected, mask));
  endtask

  task automatic arp(input string name);
    bytes_t expected;
    realtime deadline;
    bit answered = 0;
    line_send(arp_frame(48'hFFFF_FFFF_FFFF, host.mac, host.ip, 48'd0, port_ip(), 16'h0001));
    event_line("host_arp_request");
    expected = padded(arp_frame(host.mac, port_mac(), port_ip(), host.mac, host.ip, 16'h0002));
    deadline = $realtime + 500_000.0;
    while (!answered && $realtime < deadline) begin
      if (arp_replies.size() > 0) begin
        received_t reply = arp_replies.pop_front();
        answered = 1;
        arp_answered++;
        check(reply.data == expected, $sformatf("%s: ARP reply %s", name,
                                                first_difference(reply.data, expected)));
      end else #100;
    end
    check(answered, $sformatf("%s: no ARP reply within 500 us", name));
  endtask

  // Operations queued by the testbench, which cannot name this module's types
  operations_t pending;
  operations_t last_answers;

  function automatic void add(input logic [7:0] code, input logic [15:0] address,
                              input logic [31:0] value = 32'd0);
    pending.push_back(other_op(code, address, value));
  endfunction

  task automatic run(input string name, output bit answered, input real timeout_us = 3000.0,
                     input bit expect_answer = 1, input bit at_release = 0, input int length = 0);
    operations_t operations = pending;
    pending = {};
    transact(operations, last_answers, answered, name, timeout_us, expect_answer, at_release,
             length);
  endtask

  function automatic int answer_count();
    return last_answers.size();
  endfunction

  function automatic logic [7:0] answer_code(input int i);
    return last_answers[i].code;
  endfunction

  function automatic logic [31:0] answer_data(input int i);
    return last_answers[i].data;
  endfunction

  // Faulty frames. Each carries a well-formed write of value to address, or is an ARP
  // request, so a frame the port wrongly takes shows as a write or an answer. The
  // counts are what RX_FRAMES, RX_FCS_ERRORS, RX_DROPS and REQUEST_ERRORS must add.
  function automatic void send_faulty(input string kind, input int variant,
                                      input logic [15:0] address, input logic [31:0] value);
    operations_t operations;
    bytes_t frame, payload;
    logic [15:0] tag = next_tag;
    next_tag++;
    operations.push_back(write_op(address, value));
    payload = protocol_payload(tag, operations);
    frame = request_frame(host, tag, operations);

    case (kind)
      "fcs": begin
        line_queue(with_fcs(padded(frame), 32'h1 << (8 * variant + 3)));
        fcs_errors_sent++;
      end
      "rx_er": begin
        line_queue(with_fcs(padded(frame)), 20 + 20 * variant);
        fcs_errors_sent++;
      end

      // An ARP request of 46 bytes, or a request cut to 63
      "runt": begin
        if (variant == 1)
          line_queue(with_fcs(frame[0:58]));
        else
          line_queue(with_fcs(arp_frame(48'hFFFF_FFFF_FFFF, host.mac, host.ip, 48'd0, port_ip(),
                                        16'h0001)));
        drops_sent++;
      end

      // Padding after the IPv4 total length, which a request may carry
      "oversize": begin
        line_queue(with_fcs(padded(frame, (variant == 0 ? 1523 : variant == 1 ? 1600 : 2000) - 4)));
        drops_sent++;
      end

      "wrong_mac": begin
        line_send(udp_frame(port_mac() ^ 48'h1, host.mac, host.ip, port_ip(), host.port,
                            port_udp(), 16'(tag * 3), 16'h0000, payload));
      end
      "wrong_ip": begin
        line_send(udp_frame(port_mac(), host.mac, host.ip, port_ip() ^ 32'h1, host.port,
                            port_udp(), 16'(tag * 3), 16'h0000, payload));
      end
      "wrong_port": begin
        line_send(udp_frame(port_mac(), host.mac, host.ip, port_ip(), host.port,
                            port_udp() ^ 16'h1, 16'(tag * 3), 16'h0000, payload));
      end

      // Magic 0x4B52, a count of two with one operation, or version 2
      "malformed": begin
        if (variant == 0) payload[1] = 8'h52;
        else if (variant == 1) set16(payload, 6, 16'd2);
        else payload[2] = 8'h02;
        line_send(udp_frame(port_mac(), host.mac, host.ip, port_ip(), host.port, port_udp(),
                            16'(tag * 3), 16'h0000, payload));
        request_errors_sent++;
      end

      default: $fatal(1, "unknown faulty frame %s", kind);
    endcase
    event_line($sformatf("host_faulty %s %0d %04h", kind, variant, tag));
  endfunction

  // Line checks of the whole run
  task automatic final_checks();
    check(bad_frames.size() <= bad_allowed,
          $sformatf("%0d bad frames on the RGMII line, %0d allowed by port resets",
                    bad_frames.size(), bad_allowed));
    check(gap_violations == 0, $sformatf("%0d RGMII inter-frame gaps under 12 bytes",
                                         gap_violations));
    check(tx_error_cycles == 0, $sformatf("TX_ER set in %0d cycles", tx_error_cycles));
    check(starts_in_reset == 0, $sformatf("%0d frames started in port reset", starts_in_reset));
    check(replies.size() == 0 && arp_replies.size() == 0,
          $sformatf("%0d replies and %0d ARP replies nobody asked for", replies.size(),
                    arp_replies.size()));
    check(other_frames == 0, $sformatf("%0d frames of unknown kind from the port", other_frames));
    check(!phy_in_frame, "a frame is still on the RGMII line at the end");
  endtask

endmodule
