// Internal signals of the flattened netlist, bound into fpga_top by gate_bind.sv

module gate_taps (
  input wire clk,
  input wire core_rst_n,
  input wire spi_hold,
  input wire mac_valid,
  input wire mac_ready,
  input wire port_taken,
  input wire [3:0] write_pointer,
  input wire [3:0] read_pointer,
  input wire [263:0] head
);

  // Synthesis merged these nets into LUTs, so they are rebuilt from the
  // registers behind them as in spi_rst_n and mac_empty of the RTL.
  wire spi_rst_n = ~spi_hold;
  wire present = write_pointer != read_pointer;
  wire [4:0] mac_empty = present ? head[5:1] : 5'd0;

  // Valid and ready are found by gate_taps.py as the inputs of the bridge's
  // take gate, so they must agree with the port's own handshake every cycle.
  always @(posedge clk)
    if ((mac_valid && mac_ready) !== port_taken)
      $fatal(1, "gate taps: mac_valid %b and mac_ready %b disagree with port_taken %b",
             mac_valid, mac_ready, port_taken);

endmodule
