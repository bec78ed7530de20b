// fpga_top and its board pins

  wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0] sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0] sdram_dqm;
  wire [31:0] sdram_dq;
  wire rgmii_tx_clk, rgmii_tx_ctl, mdc, mdio;
  wire [3:0] rgmii_txd;
  wire [7:0] led;

  // No PHY is attached, so its receive side idles
  logic rgmii_rx_clk = 0;
  logic rgmii_rx_ctl = 0;
  logic [3:0] rgmii_rxd = 0;

  fpga_top dut (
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
    .led(led)
  );
