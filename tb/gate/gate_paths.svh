// Taps into the synthesized netlist of fpga_top

// Names kept by synthesis are read in place. The others come from gate_taps,
// bound into fpga_top by the bind file that gate_taps.py writes.
`define TOP_PATH tb_top.dut
`define SLICE_PATH tb_top.dut.taps

`define CORE_CLK `TOP_PATH.core_clk
`define CORE_RST_N `SLICE_PATH.core_rst_n
`define SPI_RST_N `SLICE_PATH.spi_rst_n

// MAC client port
`define MAC_VALID `SLICE_PATH.mac_valid
`define MAC_READY `SLICE_PATH.mac_ready
`define MAC_DATA `TOP_PATH.mac_data
`define MAC_START `TOP_PATH.mac_start
`define MAC_END `TOP_PATH.mac_end
`define MAC_EMPTY `SLICE_PATH.mac_empty
`define MAC_ERROR `TOP_PATH.mac_error

// Shell resets and pin enables
`define PORT_RST_N `TOP_PATH.port_rst_n
`define PORT_RX_RST_N `SLICE_PATH.port_rx_rst_n
`define TRACE_RST_N `TOP_PATH.trace_rst_n
`define SDRAM_DQ_OE `TOP_PATH.sdram_dq_oe
`define MDIO_OE `TOP_PATH.mdio_oe
