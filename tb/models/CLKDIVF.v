`timescale 1ps / 1ps
// Behavioural CLKDIVF, DIV "2.0" and "3.5"

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input      CLKI,
    input      RST,
    input      ALIGNWD,
    output reg CDIVX
);

    // ALIGNWD slips the output by one input cycle per rising edge
    reg align_last = 1'b0;
    reg slip = 1'b0;

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            align_last <= 1'b0;
            slip <= 1'b0;
        end else begin
            align_last <= ALIGNWD;
            slip <= ALIGNWD & ~align_last;
        end
    end

    generate
        if (DIV == "3.5") begin : divide_3p5
            // seven half cycles, high for four
            integer half_count;
            initial half_count = 0;
            initial CDIVX = 1'b0;

            always @(posedge CLKI or negedge CLKI or posedge RST) begin
                if (RST) begin
                    half_count = 0;
                    CDIVX <= 1'b0;
                end else if (CLKI === 1'b1 || CLKI === 1'b0) begin
                    if (!(slip && CLKI)) begin
                        half_count = (half_count + 1) % 7;
                        CDIVX <= (half_count < 4);
                    end
                end
            end
        end else begin : divide_2
            initial CDIVX = 1'b0;

            always @(posedge CLKI or posedge RST) begin
                if (RST)
                    CDIVX <= 1'b0;
                else if (!slip)
                    CDIVX <= ~CDIVX;
            end
        end
    endgenerate

endmodule
