`timescale 1ps / 1ps
// Simulation model of ODDRX1F, assuming D0 and D1 sampled at rising edge n go out in the cycle after it

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input      D0,
    input      D1,
    input      SCLK,
    input      RST,
    output reg Q
);

    reg first  = 1'b0;
    reg second = 1'b0;
    reg late   = 1'b0;

    initial Q = 1'b0;

    // Q changes on both edges, so one block drives it
    always @(posedge SCLK or negedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
            late   <= 1'b0;
            Q      <= 1'b0;
        end else if (SCLK === 1'b1) begin
            first  <= D0;
            second <= D1;
            late   <= second;
            Q      <= first;
        end else if (SCLK === 1'b0) begin
            Q <= late;
        end
    end

endmodule
