`default_nettype none

// Register word of one link, picked by the register bus's word select. It sits
// beside the link's counter copy, so only 32 bits per link travel to the bus.
// LINK_PACKETS comes from the link's framer and is picked here as well.

module link_register_word (
    input  wire [2:0]   select,
    input  wire [159:0] counters,
    input  wire [9:0]   row_peak,
    input  wire [5:0]   status,
    input  wire [31:0]  packets,
    output reg  [31:0]  word
);

    always @(*)
        case (select)
            3'd0:    word = counters[31:0];
            3'd1:    word = counters[63:32];
            3'd2:    word = counters[95:64];
            3'd3:    word = counters[127:96];
            3'd4:    word = counters[159:128];
            3'd5:    word = packets;
            3'd6:    word = {22'd0, row_peak};
            3'd7:    word = {26'd0, status};
            default: word = 32'd0;
        endcase

endmodule

`default_nettype wire
