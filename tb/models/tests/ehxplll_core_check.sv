`timescale 1ps / 1ps
// EHXPLLL model with the core clocking set-up: 25 MHz in, 50 and 125 MHz out

module ehxplll_core_check;

    reg  reference = 1'b0;
    wire clock_op;
    wire clock_os;
    wire clock_os2;
    wire clock_os3;
    wire lock;

    always #20000 reference = ~reference;

    // VCO 500 MHz, CLKOS3 one VCO cycle (2 ns) after CLKOS
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(2),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(10),
        .CLKOP_CPHASE(9),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(3),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(4),
        .CLKOS2_CPHASE(3),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(4),
        .CLKOS3_CPHASE(4)
    ) pll (
        .CLKI(reference),
        .CLKFB(clock_op),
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
        .CLKOP(clock_op),
        .CLKOS(clock_os),
        .CLKOS2(clock_os2),
        .CLKOS3(clock_os3),
        .LOCK(lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    time    last_reference = 0;
    time    last_op = 0;
    time    last_os = 0;
    time    period_op = 0;
    time    period_os = 0;
    time    shift_os3 = 0;
    integer late_edges = 0;

    always @(posedge reference)
        last_reference = $time;

    // CLKOP is the feedback, so every edge lies on the 50 MHz grid of CLKI
    always @(posedge clock_op) begin
        if (lock && last_op != 0)
            period_op = $time - last_op;
        last_op = $time;
        if (lock && ($time - last_reference) % 20000 != 0)
            late_edges = late_edges + 1;
    end

    always @(posedge clock_os) begin
        if (lock && last_os != 0)
            period_os = $time - last_os;
        last_os = $time;
    end

    always @(posedge clock_os3)
        if (lock)
            shift_os3 = $time - last_os;

    initial begin
        #10000000;
        $display("lock %b, CLKOP %0d ps, CLKOS %0d ps, CLKOS3 %0d ps after CLKOS, %0d CLKOP edges off the grid",
                 lock, period_op, period_os, shift_os3, late_edges);
        if (lock === 1'b1 && period_op == 20000 && period_os == 8000 && shift_os3 == 2000 && late_edges == 0)
            $display("1 passed, 0 failed");
        else
            $fatal(1, "0 passed, 1 failed");
        $finish;
    end

endmodule
