// Lockstep comparison of the SDRAM controller with its reference version
// (tb/lockstep/Makefile): same random requests, read data and resets, every
// output compared at every falling edge.
`timescale 1ns/1ps
module tb_lockstep_sdram;
  logic clk = 0, rst_n = 0, power_rst_n = 0;
  always #4 clk = ~clk;
  logic write_request, read_request, write_mask;
  logic [20:0] write_block, read_block;
  logic [31:0] write_data, dq_in;
  wire [127:0] out_new, out_old;
  sdram_controller dut_new (.clk(clk), .pin_clk(clk), .rst_n(rst_n), .power_rst_n(power_rst_n),
    .ready(out_new[0]), .write_request(write_request), .write_block(write_block), .write_start(out_new[1]),
    .write_data(write_data), .write_mask(write_mask), .read_request(read_request), .read_block(read_block),
    .read_start(out_new[2]), .read_valid(out_new[3]), .read_data(out_new[35:4]), .sdram_clk(out_new[36]),
    .sdram_cke(out_new[37]), .sdram_cs_n(out_new[38]), .sdram_ras_n(out_new[39]), .sdram_cas_n(out_new[40]),
    .sdram_we_n(out_new[41]), .sdram_ba(out_new[43:42]), .sdram_a(out_new[56:44]), .sdram_dqm(out_new[60:57]),
    .sdram_dq_out(out_new[92:61]), .sdram_dq_oe(out_new[93]), .sdram_dq_in(dq_in));
  sdram_controller_reference dut_old (.clk(clk), .pin_clk(clk), .rst_n(rst_n), .power_rst_n(power_rst_n),
    .ready(out_old[0]), .write_request(write_request), .write_block(write_block), .write_start(out_old[1]),
    .write_data(write_data), .write_mask(write_mask), .read_request(read_request), .read_block(read_block),
    .read_start(out_old[2]), .read_valid(out_old[3]), .read_data(out_old[35:4]), .sdram_clk(out_old[36]),
    .sdram_cke(out_old[37]), .sdram_cs_n(out_old[38]), .sdram_ras_n(out_old[39]), .sdram_cas_n(out_old[40]),
    .sdram_we_n(out_old[41]), .sdram_ba(out_old[43:42]), .sdram_a(out_old[56:44]), .sdram_dqm(out_old[60:57]),
    .sdram_dq_out(out_old[92:61]), .sdram_dq_oe(out_old[93]), .sdram_dq_in(dq_in));
  assign out_new[127:94] = 0;
  assign out_old[127:94] = 0;
  longint cycles = 0, commands = 0, mismatches = 0, reads = 0, writes = 0, activates = 0, precharges = 0, refreshes = 0;
  int hold;
  initial begin
    write_request = 0; read_request = 0; write_mask = 0; write_block = 0; read_block = 0;
    write_data = 0; dq_in = 0; hold = 0;
    repeat (5) @(posedge clk);
    power_rst_n <= 1; rst_n <= 1;
    repeat (3000000) begin
      @(posedge clk);
      cycles++;
      // requests held for a while, blocks from a few rows so both hits and misses occur
      if (hold == 0) begin
        hold = $urandom_range(0, 30);
        read_request <= ($urandom_range(0, 3) == 0);
        write_request <= ($urandom_range(0, 1) == 0);
        read_block <= {$urandom_range(0, 3) == 0 ? 2'($urandom) : 2'd1, 13'($urandom_range(0, 2)), 6'($urandom)};
        write_block <= {$urandom_range(0, 3) == 0 ? 2'($urandom) : 2'd1, 13'($urandom_range(0, 2)), 6'($urandom)};
      end else hold--;
      write_data <= $urandom; dq_in <= $urandom; write_mask <= ($urandom_range(0, 7) == 0);
      if ($urandom_range(0, 200000) == 0) rst_n <= 0; else rst_n <= 1;
      if ($urandom_range(0, 1000000) == 0) power_rst_n <= 0; else power_rst_n <= 1;
    end
    $display("sdram lockstep: %0d cycles, %0d READ, %0d WRITE, %0d ACTIVE, %0d PRECHARGE, %0d REFRESH, %0d mismatches", cycles, reads, writes, activates, precharges, refreshes, mismatches);
    $finish;
  end
  always @(negedge clk) begin
    if (out_new !== out_old) begin
      mismatches++;
      if (mismatches < 10) $display("mismatch at %0t: %h vs %h", $time, out_new, out_old);
    end
    case ({out_new[38], out_new[39], out_new[40], out_new[41]})
      4'b0101: reads++;
      4'b0100: writes++;
      4'b0011: activates++;
      4'b0010: precharges++;
      4'b0001: refreshes++;
      default: ;
    endcase
  end
endmodule
