// fpga_top and its board pins

  wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0] sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0] sdram_dqm;
  wire [31:0] sdram_dq;
  wire rgmii_tx_clk, rgmii_tx_ctl, mdc, mdio, phy_reset_n;
  wire [3:0] rgmii_txd;
  wire rgmii_rx_clk, rgmii_rx_ctl;
  wire [3:0] rgmii_rxd;
  wire [7:0] led;

  // The PHY reset count and the wait after it are cut to 100 us and 50 us here, because the
  // full 10 ms and 5 ms are run in the gigabit port unit testbench. A netlist keeps the counts
  // it was synthesized with.
`ifdef GATE_LEVEL
  localparam int PHY_RESET_CYCLES = 500_000;
  localparam int PHY_WAIT_CYCLES = 250_000;

  fpga_top dut (
`else
  localparam int PHY_RESET_CYCLES = 5_000;
  localparam int PHY_WAIT_CYCLES = 2_500;

  fpga_top #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES), .PHY_WAIT_CYCLES(PHY_WAIT_CYCLES)) dut (
`endif
    .osc_25m(osc_25m),
    .reset_button_n(reset_button_n),
    .grpa_fwd_clk(grpa_fwd_clk),
    .grpa_pair(grpa_pair),
    .grpb_fwd_clk(grpb_fwd_clk),
    .grpb_pair(grpb_pair),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm),
    .sdram_dq(sdram_dq),
    .rgmii_rx_clk(rgmii_rx_clk),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_tx_clk(rgmii_tx_clk),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd),
    .mdc(mdc),
    .mdio(mdio),
    .phy_reset_n(phy_reset_n),
    .led(led)
  );

  // Board: gigabit PHY with its host, and the trace SDRAM

  rgmii_host host (
    .rgmii_rx_clk(rgmii_rx_clk),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_tx_clk(rgmii_tx_clk),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd),
    .port_rst_n(`PORT_RST_N),
    .rx_rst_n(`PORT_RX_RST_N)
  );

  sdram_board sdram (
    .clk(sdram_clk),
    .cke(sdram_cke),
    .cs_n(sdram_cs_n),
    .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n),
    .we_n(sdram_we_n),
    .ba(sdram_ba),
    .a(sdram_a),
    .dqm(sdram_dqm),
    .dq(sdram_dq),
    .fpga_dq_oe(`SDRAM_DQ_OE)
  );
