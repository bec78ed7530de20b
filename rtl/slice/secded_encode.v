`default_nettype none

// Check bytes of a 256-bit buffer word, one SECDED (72,64) code per 64-bit lane

module secded_encode (
    input  wire [255:0] data,
    output wire [31:0]  check
);

`include "secded_columns.vh"

    localparam [511:0] COLUMNS = secded_columns(1'b0);

    genvar check_bit;
    genvar data_bit;
    genvar lane;

    generate
        for (check_bit = 0; check_bit < 8; check_bit = check_bit + 1) begin : rows
            wire [63:0] mask;

            for (data_bit = 0; data_bit < 64; data_bit = data_bit + 1) begin : columns
                assign mask[data_bit] = COLUMNS[8*data_bit + check_bit];
            end

            for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
                assign check[8*lane + check_bit] = ^(data[64*lane +: 64] & mask);
            end
        end
    endgenerate

endmodule

`default_nettype wire
