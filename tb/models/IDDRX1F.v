`timescale 1ps / 1ps
// Simulation model of IDDRX1F, assuming both bits of cycle n appear together after rising edge n+1

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input      D,
    input      SCLK,
    input      RST,
    output reg Q0,
    output reg Q1
);

    reg rise_bit = 1'b0;
    reg fall_bit = 1'b0;

    initial {Q0, Q1} = 2'b00;

    always @(negedge SCLK)
        fall_bit <= D;

    always @(posedge SCLK)
        rise_bit <= D;

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            {Q0, Q1} <= 2'b00;
        else
            {Q0, Q1} <= {rise_bit, fall_bit};
    end

endmodule
