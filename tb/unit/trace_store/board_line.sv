`timescale 1ps / 1ps
// One board trace with a fixed delay

module board_line #(
    parameter int DELAY_PS = 700
) (
    input  wire  in,
    output logic out
);

    initial begin
        out = 1'b0;
        #1 out = in;
    end

    always @(in)
        out <= #(DELAY_PS) in;

endmodule
