// SDRAM, RGMII and MDIO pins stay inactive after reset

  logic [72:0] idle_first;
  bit idle_seen = 0;
  bit idle_broken = 0;

  wire [72:0] idle_now = {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                          sdram_we_n, sdram_ba, sdram_a, sdram_dqm, sdram_dq, rgmii_tx_clk,
                          rgmii_tx_ctl, rgmii_txd, mdc, mdio};

  always @(posedge osc_25m) begin
    if (reset_button_n && !idle_seen) begin
      idle_first = idle_now;
      idle_seen = 1;
      check(!sdram_cke && sdram_cs_n && sdram_ras_n && sdram_cas_n && sdram_we_n &&
            !rgmii_tx_ctl, $sformatf("SDRAM or RGMII control pins active: %h", idle_now));
    end else if (idle_seen && !idle_broken && idle_now !== idle_first) begin
      idle_broken = 1;
      check(0, $sformatf("SDRAM, RGMII or MDIO pins moved from %h to %h", idle_first, idle_now));
    end
  end
