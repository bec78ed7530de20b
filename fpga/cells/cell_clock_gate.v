`default_nettype none

// Prototype clock gate. The clock passes ungated and the registers behind it use enable.
module cell_clock_gate (
    input  wire clk,
    // verilator lint_off UNUSEDSIGNAL
    // The enables only matter in the chip, where they drive the gating latch.
    input  wire enable,
    input  wire test_enable,
    // verilator lint_on UNUSEDSIGNAL
    output wire gclk
);

    assign gclk = clk;

endmodule

`default_nettype wire
