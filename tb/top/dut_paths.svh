// Hierarchical taps into fpga_top

`ifdef GATE_LEVEL
`include "gate_paths.svh"
`else
`define SLICE_PATH tb_top.dut.slice
`define TOP_PATH tb_top.dut
`define CORE_CLK `TOP_PATH.core_clk
`define CORE_RST_N `SLICE_PATH.core_rst_n
`define MAC_VALID `TOP_PATH.mac_valid
`define MAC_READY `TOP_PATH.mac_ready
`define MAC_DATA `TOP_PATH.mac_data
`define MAC_START `TOP_PATH.mac_start
`define MAC_END `TOP_PATH.mac_end
`define MAC_EMPTY `TOP_PATH.mac_empty
`define MAC_ERROR `TOP_PATH.mac_error
`define SPI_RST_N `SLICE_PATH.spi_rst_n
`endif
