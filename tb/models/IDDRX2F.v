`timescale 1ps / 1ps
// Behavioural IDDRX2F, Q0 is the earliest of the four bits

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input      D,
    input      SCLK,
    input      ECLK,
    input      RST,
    input      ALIGNWD,
    output reg Q0,
    output reg Q1,
    output reg Q2,
    output reg Q3
);

    reg [2:0] recent = 3'b000;
    reg [3:0] word = 4'b0000;

    initial {Q0, Q1, Q2, Q3} = 4'b0000;

    // Sample on both edges. The falling edge before an SCLK rising edge
    // closes a group of four, so the transfer never races the ECLK edge
    // that comes with SCLK.
    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            recent <= 3'b000;
            word <= 4'b0000;
        end else begin
            recent <= {recent[1:0], D};
            if (ECLK === 1'b0 && SCLK === 1'b0)
                word <= {recent, D};
        end
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            {Q0, Q1, Q2, Q3} <= 4'b0000;
        else
            {Q0, Q1, Q2, Q3} <= word;
    end

endmodule
