`default_nettype none

// SECDED correction and detection of a 288-bit buffer word

module secded_decode (
    input  wire [287:0] stored,
    output wire [255:0] data,
    output wire         corrected,
    output wire         uncorrectable
);

`include "secded_columns.vh"

    localparam [511:0] COLUMNS = secded_columns(1'b0);

    wire [31:0] check;

    secded_encode u_check (
        .data  (stored[255:0]),
        .check (check)
    );

    wire [31:0] syndrome = check ^ stored[287:256];

    wire [3:0] lane_corrected;
    wire [3:0] lane_uncorrectable;

    genvar lane;
    genvar data_bit;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            wire [7:0] lane_syndrome = syndrome[8*lane +: 8];

            // Syndrome predecode, one-hot per nibble
            wire [15:0] high = 16'd1 << lane_syndrome[7:4];
            wire [15:0] low  = 16'd1 << lane_syndrome[3:0];

            wire [63:0] flip;

            for (data_bit = 0; data_bit < 64; data_bit = data_bit + 1) begin : columns
                localparam [7:0] COLUMN = COLUMNS[8*data_bit +: 8];
                assign flip[data_bit] = high[COLUMN[7:4]] & low[COLUMN[3:0]];
            end

            assign data[64*lane +: 64] = stored[64*lane +: 64] ^ flip;

            wire zero        = (lane_syndrome == 8'd0);
            wire check_error = (lane_syndrome & (lane_syndrome - 8'd1)) == 8'd0 && !zero;
            wire data_error  = (flip != 64'd0);

            assign lane_corrected[lane]     = check_error || data_error;
            assign lane_uncorrectable[lane] = !zero && !check_error && !data_error;
        end
    endgenerate

    // A word counts once, as uncorrectable if any lane is
    assign uncorrectable = (lane_uncorrectable != 4'd0);
    assign corrected     = (lane_corrected != 4'd0) && !uncorrectable;

endmodule

`default_nettype wire
