// Lockstep comparison of the forward path with its reference version
// (tb/lockstep/Makefile): same random packets, checker results, register
// writes, port readiness and resets, every output compared at every falling
// edge of the transmit clock.
`timescale 1ns/1ps
module tb_lockstep_forward;
  logic core_clk = 0, tx_clk = 0, cfg_rst_n = 0, port_rst_n = 0;
  always #10 core_clk = ~core_clk;
  always #4 tx_clk = ~tx_clk;
  logic tap_valid, tap_start, tap_end, result_valid, result_good, reg_req, reg_we, fwd_ready;
  logic [255:0] tap_data;
  logic [4:0] tap_empty, reg_addr;
  logic [15:0] udp_base;
  logic [31:0] reg_wdata;
  wire reg_ack_n, reg_ack_o, valid_n, valid_o, last_n, last_o;
  wire [31:0] rdata_n, rdata_o;
  wire [7:0] data_n, data_o;
  forward_path dut_new (.core_clk(core_clk), .cfg_rst_n(cfg_rst_n), .port_rst_n(port_rst_n), .tx_clk(tx_clk),
    .tap_valid(tap_valid), .tap_data(tap_data), .tap_start(tap_start), .tap_end(tap_end), .tap_empty(tap_empty),
    .cfg_udp_base_port(udp_base), .result_valid(result_valid), .result_good(result_good), .reg_req(reg_req),
    .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack_n), .reg_rdata(rdata_n),
    .fwd_valid(valid_n), .fwd_data(data_n), .fwd_last(last_n), .fwd_ready(fwd_ready));
  forward_path_reference dut_old (.core_clk(core_clk), .cfg_rst_n(cfg_rst_n), .port_rst_n(port_rst_n), .tx_clk(tx_clk),
    .tap_valid(tap_valid), .tap_data(tap_data), .tap_start(tap_start), .tap_end(tap_end), .tap_empty(tap_empty),
    .cfg_udp_base_port(udp_base), .result_valid(result_valid), .result_good(result_good), .reg_req(reg_req),
    .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack_o), .reg_rdata(rdata_o),
    .fwd_valid(valid_o), .fwd_data(data_o), .fwd_last(last_o), .fwd_ready(fwd_ready));
  longint mismatches = 0, bytes = 0, lasts = 0, above_release_1 = 0, sent_above = 0, frame_bytes = 0;
  int beat = 0, length = 0, quiet = 0;
  bit next_large = 0;
  initial begin
    tap_valid = 0; tap_start = 0; tap_end = 0; tap_empty = 0; tap_data = 0; result_valid = 0; result_good = 0;
    reg_req = 0; reg_we = 0; reg_addr = 0; reg_wdata = 0; udp_base = 16'h0FA0;
    repeat (5) @(posedge core_clk);
    cfg_rst_n <= 1; port_rst_n <= 1;
    repeat (40) @(posedge core_clk);
    reg_req <= 1; reg_we <= 1; reg_addr <= 0; reg_wdata <= 32'h0FF;
    @(posedge core_clk);
    // FORWARD settings: every packet, all links (write a few registers at random later)
    repeat (1500000) begin
      @(posedge core_clk);
      // packets of random length, beats with gaps, as the MAC client port gives them
      tap_valid <= 0; tap_start <= 0; tap_end <= 0; result_valid <= 0; reg_req <= 0;
      if (beat == 0 && quiet > 0)
        quiet--;
      else if ($urandom_range(0, 3) != 0) begin
        tap_valid <= 1;
        tap_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        if (beat == 0) begin
          logic [255:0] first;
          tap_start <= 1;
          // About one packet in 256 is longer than the release-1 limit of 9,002
          // bytes and at most the 9,014 bytes of 320 words behind the 54-byte
          // header, which both versions take alike. The input pauses 160 us
          // before it, so that the FIFO has room.
          length = next_large ? 282 : $urandom_range(2, $urandom_range(0, 3) == 0 ? 40 : 6);
          first = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          first[127:112] = 16'(length * 32 - 14 - $urandom_range(0, 31));
          if (next_large) begin
            first[127:112] = 16'($urandom_range(8989, 9000));
            above_release_1++;
          end
          tap_data <= first;
        end
        if (beat == 1) begin
          logic [255:0] second;
          second = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          second[239:224] = udp_base + 16'($urandom_range(0, 8));
          tap_data <= second;
        end
        if (beat == length - 1) begin
          tap_end <= 1; tap_empty <= 5'($urandom); beat = 0;
          next_large = $urandom_range(0, 255) == 0;
          if (next_large) quiet = 8000;
        end else beat++;
      end
      if ($urandom_range(0, 20) == 0) begin result_valid <= 1; result_good <= ($urandom_range(0, 3) != 0); end
      if ($urandom_range(0, 200) == 0) begin
        reg_req <= 1; reg_we <= $urandom_range(0, 1); reg_addr <= 5'($urandom_range(0, 3));
        reg_wdata <= $urandom_range(0, 1) == 0 ? 32'h0FF : 32'($urandom_range(0, 1023));
        if ($urandom_range(0, 1) == 0) reg_addr <= 0;
      end
      if ($urandom_range(0, 300000) == 0) port_rst_n <= 0; else port_rst_n <= 1;
      if ($urandom_range(0, 900000) == 0) cfg_rst_n <= 0; else cfg_rst_n <= 1;
    end
    $display("forward lockstep: %0d bytes, %0d packets sent, %0d started and %0d sent above 9,002 bytes, %0d mismatches",
             bytes, lasts, above_release_1, sent_above, mismatches);
    $finish;
  end
  always @(posedge tx_clk) fwd_ready <= ($urandom_range(0, 15) != 0);
  always @(negedge tx_clk) begin
    if ({reg_ack_n, rdata_n, valid_n, data_n, last_n} !== {reg_ack_o, rdata_o, valid_o, data_o, last_o}) begin
      mismatches++;
      if (mismatches < 10) $display("mismatch at %0t", $time);
    end
    if (valid_n && fwd_ready) begin
      bytes++;
      frame_bytes++;
      if (last_n) begin
        lasts++;
        if (frame_bytes > 9002) sent_above++;
        frame_bytes = 0;
      end
    end
    if (!port_rst_n) frame_bytes = 0;
  end
endmodule
