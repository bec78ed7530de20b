// SDRAM on the board: trace delays both ways and the shared DQ bus

`timescale 1ps/1ps

module sdram_board (
  input wire clk,
  input wire cke,
  input wire cs_n,
  input wire ras_n,
  input wire cas_n,
  input wire we_n,
  input wire [1:0] ba,
  input wire [12:0] a,
  input wire [3:0] dqm,
  inout wire [31:0] dq,
  input wire fpga_dq_oe
);
  import log_pkg::*;

  // Trace delays, 0.5 to 1 ns on the board
  longint to_memory_ps = 700;
  longint to_fpga_ps = 850;

  initial begin
    void'($value$plusargs("sdram_to_memory_ps=%d", to_memory_ps));
    void'($value$plusargs("sdram_to_fpga_ps=%d", to_fpga_ps));
  end

  // Pins as the memory sees them
  logic memory_clk = 0;
  logic [19:0] memory_command = {1'b0, 4'b1111, 2'b00, 13'd0};
  logic [3:0] memory_dqm_top = 4'hF;
  logic [31:0] fpga_data = '0;
  logic fpga_enable = 0;
  wire [31:0] memory_dq;

  always @(clk) memory_clk <= #(to_memory_ps) clk;
  always @(cke or cs_n or ras_n or cas_n or we_n or ba or a)
    memory_command <= #(to_memory_ps) {cke, cs_n, ras_n, cas_n, we_n, ba, a};
  always @(dqm) memory_dqm_top <= #(to_memory_ps) dqm;
  always @(dq or fpga_dq_oe) begin
    fpga_data <= #(to_memory_ps) dq;
    fpga_enable <= #(to_memory_ps) fpga_dq_oe;
  end

  assign memory_dq = fpga_enable ? fpga_data : 32'bz;

  sdram_model memory (
    .clk(memory_clk),
    .cke(memory_command[19]),
    .cs_n(memory_command[18]),
    .ras_n(memory_command[17]),
    .cas_n(memory_command[16]),
    .we_n(memory_command[15]),
    .ba(memory_command[14:13]),
    .a(memory_command[12:0]),
    .dqm(memory_dqm_top),
    .dq(memory_dq)
  );

  // Read data back to the FPGA pins, lane by lane
  logic [31:0] memory_data = '0;
  logic [3:0] memory_enable = '0;

  always @(memory.drive_value or memory.drive_enable) begin
    memory_data <= #(to_fpga_ps) memory.drive_value;
    memory_enable <= #(to_fpga_ps) memory.drive_enable;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    assign dq[8 * lane +: 8] = memory_enable[lane] ? memory_data[8 * lane +: 8] : 8'bz;
  end

  // Both ends driving DQ at once, seen at the memory and at the FPGA
  int contention_cycles = 0;
  always @(posedge memory_clk) begin
    if (fpga_enable && memory.drive_enable != 4'h0) contention_cycles++;
    if (fpga_dq_oe && memory_enable != 4'h0) contention_cycles++;
  end

  task automatic final_checks();
    memory.final_check();
    check(memory.errors == 0, $sformatf("SDRAM model found %0d protocol, timing or pin errors",
                                        memory.errors));
    check(contention_cycles == 0, $sformatf("SDRAM DQ driven from both ends in %0d clocks",
                                            contention_cycles));
    event_line($sformatf("sdram_model delays %0d %0d errors %0d power_up %0d refreshes %0d activates %0d writes %0d reads %0d contention %0d",
                         to_memory_ps, to_fpga_ps, memory.errors, memory.power_up_sequences, memory.refreshes,
                         memory.activates, memory.writes, memory.reads, contention_cycles));
  endtask

endmodule
