// SPI master, mode 0, eight-byte register transactions

`timescale 1ps/1ps

module spi_master #(
  parameter longint PERIOD_PS = 50000
) (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input wire miso
);
  import log_pkg::*;

  localparam logic [7:0] WRITE = 8'h02;
  localparam logic [7:0] READ = 8'h03;
  localparam logic [7:0] TAKEN = 8'hA5;
  localparam logic [7:0] IN_RESET = 8'h5A;

  // Hold SCLK low before rising edge pause_edge (1 to 64) until pause_release is set
  int pause_edge = 0;
  bit pause_release = 0;
  bit paused = 0;
  longint last_edge_ps = 0;
  longint paused_edge_ps = 0;
  longint address_edge_ps = 0;
  longint select_ps = 0;
  bit busy = 0;

  // CS_n high time after a transaction, which a scenario can shorten to the lag
  longint deselect_ps = PERIOD_PS;

  // Whole writes by their status byte since the last power-on, which the testbench clears
  int writes_taken = 0;
  int writes_refused = 0;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  task automatic transfer(input logic [63:0] out_bits, output logic [63:0] in_bits);
    wait (!busy);
    busy = 1;
    cs_n = 1'b0;
    select_ps = $time;
    mosi = out_bits[63];
    #(PERIOD_PS / 2);

    for (int i = 0; i < 64; i++) begin
      if (pause_edge == i + 1) begin
        paused = 1;
        wait (pause_release);
        paused = 0;
        pause_edge = 0;
        paused_edge_ps = $time;
      end
      sclk = 1'b1;
      in_bits[63 - i] = miso;
      if (i == 23) address_edge_ps = $time;
      if (i == 63) last_edge_ps = $time;
      #(PERIOD_PS / 2);
      sclk = 1'b0;
      if (i < 63) mosi = out_bits[62 - i];
      #(PERIOD_PS / 2);
    end

    cs_n = 1'b1;
    mosi = 1'b0;
    #(deselect_ps);
    busy = 0;
  endtask

  // Transaction cut short by CS_n after bit_count bits, which the target must drop
  task automatic transfer_cut(input logic [63:0] out_bits, input int bit_count);
    wait (!busy);
    busy = 1;
    cs_n = 1'b0;
    mosi = out_bits[63];
    #(PERIOD_PS / 2);
    for (int i = 0; i < bit_count; i++) begin
      sclk = 1'b1;
      #(PERIOD_PS / 2);
      sclk = 1'b0;
      if (i < 63) mosi = out_bits[62 - i];
      #(PERIOD_PS / 2);
    end
    cs_n = 1'b1;
    mosi = 1'b0;
    event_line($sformatf("spi_cut %016h %0d", out_bits, bit_count));
    #(PERIOD_PS);
    busy = 0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data,
                       output logic [7:0] status);
    logic [63:0] in_bits;
    transfer({WRITE, address, 8'h00, data}, in_bits);
    status = in_bits[39:32];
    if (status == TAKEN) writes_taken++;
    if (status == IN_RESET) writes_refused++;
    event_line($sformatf("spi_write %04h %08h %02h %0d", address, data, status, last_edge_ps));
    check(in_bits[63:40] == 0, $sformatf("SPI write %04h: MISO bytes 0 to 2 %06h", address,
                                         in_bits[63:40]));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      output logic [7:0] status);
    logic [63:0] in_bits;
    transfer({READ, address, 8'h00, 32'h0}, in_bits);
    status = in_bits[39:32];
    data = in_bits[31:0];
    event_line($sformatf("spi_read %04h %08h %02h", address, data, status));
    check(in_bits[63:40] == 0, $sformatf("SPI read %04h: MISO bytes 0 to 2 %06h", address,
                                         in_bits[63:40]));
    if (status == IN_RESET)
      check(data == 0, $sformatf("SPI read %04h in reset returned %08h", address, data));
  endtask

  // Accesses that expect the core out of reset
  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    write(address, data, status);
    check(status == TAKEN, $sformatf("SPI write %04h status %02h", address, status));
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    read(address, data, status);
    check(status == TAKEN, $sformatf("SPI read %04h status %02h", address, status));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_ok(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("register %04h read %08h, expected %08h under mask %08h", address, data,
                    expected, mask));
  endtask

endmodule
