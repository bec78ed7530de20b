`default_nettype none

// URC PLL: core, RGMII transmit and SDRAM clocks from the 25 MHz board oscillator
module core_clocking (
    input  wire osc_25m,
    output wire core_clk,
    output wire rgmii_tx_clk,
    output wire sdram_clk,
    output wire sdram_pin_clk,
    output wire locked
);

    // VCO 500 MHz: CLKOP / 10 = 50 MHz, CLKOS, CLKOS2 and CLKOS3 / 4 = 125 MHz.
    // CPHASE = DIV - 1 is zero phase, each further step is one VCO period.
    // CLKOS3 runs two steps (4 ns, 180 degrees) late for the SDRAM clock pin.
    // The shift is an assumed starting value for the SDRAM controller.
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "50", FREQUENCY_PIN_CLKOS = "125",
       FREQUENCY_PIN_CLKOS2 = "125", FREQUENCY_PIN_CLKOS3 = "125",
       ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(2),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(10),
        .CLKOP_CPHASE(9),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(3),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(4),
        .CLKOS2_CPHASE(3),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(4),
        .CLKOS3_CPHASE(5),
        .CLKOS3_FPHASE(0)
    ) pll (
        .CLKI(osc_25m),
        .CLKFB(core_clk),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(core_clk),
        .CLKOS(rgmii_tx_clk),
        .CLKOS2(sdram_clk),
        .CLKOS3(sdram_pin_clk),
        // verilator lint_off PINCONNECTEMPTY
        // spare PLL outputs
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB(),
        // verilator lint_on PINCONNECTEMPTY
        .LOCK(locked)
    );

endmodule

`default_nettype wire
