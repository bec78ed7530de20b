`timescale 1ps / 1ps
// Behavioural ECLKSYNCB

module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);

    // STOP is retimed on falling edges, so the gate only changes while
    // ECLKI is low and no shortened pulse reaches ECLKO.
    reg stop_meta = 1'b1;
    reg stop_gate = 1'b1;

    always @(negedge ECLKI) begin
        stop_meta <= STOP;
        stop_gate <= stop_meta;
    end

    assign ECLKO = ECLKI & ~stop_gate;

endmodule
