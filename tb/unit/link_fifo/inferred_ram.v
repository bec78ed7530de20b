`default_nettype none

// 512 x 36 memory with byte writes, left to Yosys to map onto one DP16KD
module inferred_ram (
    input  wire        write_clock,
    input  wire [3:0]  write_bytes,
    input  wire [8:0]  write_row,
    input  wire [35:0] write_data,
    input  wire        read_clock,
    input  wire        read_enable,
    input  wire [8:0]  read_row,
    output reg  [35:0] read_data
);

    reg [35:0] memory [0:511];

    integer lane;
    always @(posedge write_clock)
        for (lane = 0; lane < 4; lane = lane + 1)
            if (write_bytes[lane])
                memory[write_row][9*lane +: 9] <= write_data[9*lane +: 9];

    always @(posedge read_clock)
        if (read_enable)
            read_data <= memory[read_row];

endmodule

`default_nettype wire
