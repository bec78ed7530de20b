// MAC client port monitor: protocol checks and uplink.log

`timescale 1ps/1ps

module mac_monitor (
  input wire clk,
  input wire core_rst_n,
  input wire hard_reset_pending,
  input wire mac_valid,
  input wire mac_ready,
  input wire [255:0] mac_data,
  input wire mac_start,
  input wire mac_end,
  input wire [4:0] mac_empty,
  input wire mac_error
);
  import log_pkg::*;

  longint cycle = 0;
  bit in_packet = 0;
  longint start_ps, start_cycle;
  string packet_hex;
  int beats;

  // Counts since the last core reset, compared with UPLINK_PACKETS and UPLINK_STALLS
  int packets = 0;
  int stall_cycles = 0;
  int aborted = 0;
  int packets_total = 0;
  int starts = 0;

  logic held_valid = 0;
  logic [255:0] held_data;
  logic held_start, held_end, held_error;
  logic [4:0] held_empty;
  logic ready_before = 1;

  function automatic string beat_hex(logic [255:0] data, int bytes);
    string text;
    text = $sformatf("%064h", data);
    return text.substr(0, 2 * bytes - 1);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Outputs hold while stalled
    if (held_valid)
      check(mac_valid && mac_data == held_data && mac_start == held_start &&
            mac_end == held_end && mac_empty == held_empty && mac_error == held_error,
            "MAC outputs changed while valid was high and ready low");
    held_valid <= mac_valid && !mac_ready;
    held_data <= mac_data;
    held_start <= mac_start;
    held_end <= mac_end;
    held_empty <= mac_empty;
    held_error <= mac_error;

    if (mac_ready != ready_before)
      event_line($sformatf("mac_ready %0d", mac_ready));
    ready_before <= mac_ready;

    if (!core_rst_n) begin
      check(!mac_valid, "mac_valid high while the core is in reset");
      packets <= 0;
      stall_cycles <= 0;
    end else if (mac_valid && !mac_ready) begin
      stall_cycles <= stall_cycles + 1;
    end

    // Valid dropped inside a packet
    if (in_packet && !mac_valid) begin
      check(hard_reset_pending && !core_rst_n,
            "mac_valid dropped inside a packet without a hard core reset");
      $fdisplay(uplink_fd, "%0d %0d %0d %0d 0 aborted %s", start_ps, $time, start_cycle, cycle,
                packet_hex);
      in_packet <= 0;
      aborted <= aborted + 1;
    end

    if (mac_valid && mac_ready) begin
      if (mac_start) begin
        check(!in_packet, "start beat inside a packet");
        check(core_rst_n, "packet started while the core is in reset");
        start_ps = $time;
        start_cycle = cycle;
        starts++;
        packet_hex = "";
        beats = 0;
      end else begin
        check(in_packet, "beat outside a packet");
      end

      if (!mac_end)
        check(mac_empty == 0 && !mac_error, "mac_empty or mac_error set before the last beat");
      packet_hex = {packet_hex, beat_hex(mac_data, mac_end ? 32 - int'(mac_empty) : 32)};
      beats++;

      if (mac_end) begin
        $fdisplay(uplink_fd, "%0d %0d %0d %0d %0d ok %s", start_ps, $time, start_cycle, cycle,
                  mac_error, packet_hex);
        in_packet <= 0;
        packets <= packets + 1;
        packets_total <= packets_total + 1;
      end else begin
        in_packet <= 1;
      end
    end
  end

endmodule
