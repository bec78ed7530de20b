// Internal signals of the flattened netlist, bound into fpga_top by gate_bind.sv

module gate_taps (
  input wire clk,
  input wire core_rst_n,
  input wire spi_hold,
  input wire port_rx_rst_n,
  input wire mac_valid,
  input wire mac_ready,
  input wire port_taken,
  input wire clearing,
  input wire [4:0] head_empty
);

  // Synthesis merged these nets into LUTs, so they are rebuilt from what is
  // left. The port FIFO pointers keep their names on wires that nothing
  // drives, so mac_empty is gated with valid rather than with the pointers.
  // It differs from the RTL only while valid is low, when nothing reads it.
  wire spi_rst_n = ~spi_hold;
  wire [4:0] mac_empty = mac_valid ? head_empty : 5'd0;

  // Valid and ready are the two inputs of the bridge's take gate, told apart
  // by gate_taps.py. Ready is low while the bridge clears its counters.
  always @(posedge clk) begin
    if ((mac_valid && mac_ready) !== port_taken)
      $fatal(1, "gate taps: mac_valid %b and mac_ready %b disagree with port_taken %b",
             mac_valid, mac_ready, port_taken);
    if (mac_ready && clearing)
      $fatal(1, "gate taps: mac_ready high while the bridge clears its counters");
  end

endmodule
