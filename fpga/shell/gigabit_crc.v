`default_nettype none

// CRC-32 of IEEE 802.3, one byte per step, bit-reversed register
module gigabit_crc (
    input  wire [31:0] crc,
    input  wire [7:0]  data,
    output reg  [31:0] next
);

    localparam [31:0] POLYNOMIAL = 32'hEDB8_8320;

    integer bit_index;

    always @(*) begin
        next = crc;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            next = {1'b0, next[31:1]} ^ ((next[0] ^ data[bit_index]) ? POLYNOMIAL : 32'd0);
    end

endmodule

`default_nettype wire
