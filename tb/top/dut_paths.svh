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

// Shell taps of the gigabit port, the trace store and the register bus
`ifndef GATE_LEVEL
`define PORT_RST_N `TOP_PATH.port_rst_n
`define PORT_RX_RST_N `TOP_PATH.port.rx_rst_n
`define TRACE_RST_N `TOP_PATH.trace_rst_n
`define SDRAM_DQ_OE `TOP_PATH.sdram_dq_oe
`define HOST_REQ `TOP_PATH.host_req
`define HOST_WE `TOP_PATH.host_we
`define HOST_ADDR `TOP_PATH.host_addr
`define HOST_ACK `TOP_PATH.host_ack
`define HOST_BUSY `TOP_PATH.host_busy
`define HOST_RDATA `TOP_PATH.host_rdata
`define BUS_SPI_PENDING `SLICE_PATH.u_register_bus.spi_pending
`define BUS_STAGE_DONE `SLICE_PATH.u_register_bus.stage_done
`define BUS_STAGE_SPI `SLICE_PATH.u_register_bus.stage_spi
`define BUS_STAGE_WRITE `SLICE_PATH.u_register_bus.stage_write
`define BUS_STAGE_VALID `SLICE_PATH.u_register_bus.stage_valid
`define BUS_STAGE_ADDRESS `SLICE_PATH.u_register_bus.stage_address
`endif

// Link 0 FIFO write side and the group A link clock, for clock stops placed against a write
`ifndef GATE_LEVEL
`define GROUP_A_LINK_CLK `TOP_PATH.grpa_link_clk
`define LINK0_FIFO_WRITE `SLICE_PATH.lane[0].u_fifo.accept
`define LINK0_FIFO_PAYLOAD `SLICE_PATH.lane[0].u_fifo.dec_payload
`define LINK0_FIFO_WRITE_COUNT `SLICE_PATH.lane[0].u_fifo.write_count
`endif

// Reset nets, bus grants and shell strobes of the reset-edge scenarios
`ifndef GATE_LEVEL
`define CFG_RST_N `SLICE_PATH.cfg_rst_n
`define CHECKER_RST_N `TOP_PATH.checker_rst_n
`define PORT_TX_RST_N `TOP_PATH.port.tx_rst_n
`define TX_CLOCK `TOP_PATH.rgmii_tx_clock
`define SDRAM_CLOCK `TOP_PATH.sdram_clock
`define SDRAM_RST_N `TOP_PATH.store.controller_rst_n
`define GROUP_A_RST_N `TOP_PATH.grpa_rst_n
`define GROUP_B_RST_N `TOP_PATH.grpb_rst_n
`define GROUP_A_CLK `TOP_PATH.grpa_link_clk
`define GROUP_B_CLK `TOP_PATH.grpb_link_clk
`define GROUP_RUNNING `SLICE_PATH.group_running
`define CORE_IN_RESET `SLICE_PATH.core_in_reset
`define SPI_REQUEST_TOGGLE `SLICE_PATH.u_spi_target.request_toggle
`define BUS_GRANT_SPI `SLICE_PATH.u_register_bus.grant_spi
`define BUS_GRANT_HOST `SLICE_PATH.u_register_bus.grant_host
`define BUS_GRANT_ADDRESS `SLICE_PATH.u_register_bus.grant_address
`define BUS_GRANT_WRITE `SLICE_PATH.u_register_bus.grant_write
`define BUS_STAGE_REJECT `SLICE_PATH.u_register_bus.stage_reject
`define SHELL_REQ `TOP_PATH.shell_req
`define SHELL_WE `TOP_PATH.shell_we
`define SHELL_ADDR `TOP_PATH.shell_addr
`define TRACE_READ_REQ `TOP_PATH.trace_read_req
`define TRACE_READ_ACK `TOP_PATH.trace_read_ack
`endif

// Bunch-crossing counter, core time count and each link FIFO's write side
`ifndef GATE_LEVEL
`define BX_COUNT_TAP `SLICE_PATH.u_bx_counter.bx_count
`define CORE_TIME_TAP `SLICE_PATH.core_time
`define LANE_FIFO(link) `SLICE_PATH.lane[link].u_fifo
`endif
