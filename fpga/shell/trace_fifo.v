`default_nettype none

// Record FIFO from the core to the sdram domain, 512 words with Gray pointers
module trace_fifo #(
    parameter WIDTH = 72
) (
    input  wire             write_clk,
    input  wire             write_rst_n,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output wire             write_full,
    output wire [9:0]       write_level,

    input  wire             read_clk,
    input  wire             read_rst_n,
    input  wire             read_enable,
    output wire [WIDTH-1:0] read_data,
    output wire [9:0]       read_level,
    output wire             read_empty
);

    function [9:0] gray_to_binary;
        input [9:0] gray;
        integer bit_index;
        begin
            gray_to_binary[9] = gray[9];
            for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    reg  [9:0] write_pointer;
    reg  [9:0] write_gray;
    reg  [9:0] read_pointer;
    reg  [9:0] read_gray;
    wire [9:0] write_gray_read;
    wire [9:0] read_gray_write;

    wire write_now = write_enable && !write_full;

    // Storage
    // The output register gives the sdram side a whole cycle from the block.
    cell_sram_2p #(.WIDTH(WIDTH), .OUTPUT_REG(1)) ram (
        .wr_clk  (write_clk),
        .wr_en   (write_now),
        .wr_addr (write_pointer[8:0]),
        .wr_data (write_data),
        .rd_clk  (read_clk),
        .rd_en   (read_enable),
        .rd_addr (read_pointer[8:0]),
        .rd_data (read_data)
    );

    // Write side
    // The wrapper writes the block on the falling edge after the request, so
    // the Gray pointer follows the binary one a cycle late and never shows a
    // word before it is in the block.
    reg [9:0] read_pointer_write;

    cell_sync2 #(.WIDTH(10)) read_sync (.clk(write_clk), .d(read_gray), .q(read_gray_write));

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer      <= 10'd0;
            write_gray         <= 10'd0;
            read_pointer_write <= 10'd0;
        end else begin
            if (write_now)
                write_pointer <= write_pointer + 10'd1;
            write_gray         <= write_pointer ^ (write_pointer >> 1);
            read_pointer_write <= gray_to_binary(read_gray_write);
        end
    end

    assign write_level = write_pointer - read_pointer_write;
    assign write_full  = write_level[9];

    // Read side
    reg [9:0] write_pointer_read;

    cell_sync2 #(.WIDTH(10)) write_sync (.clk(read_clk), .d(write_gray), .q(write_gray_read));

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer       <= 10'd0;
            read_gray          <= 10'd0;
            write_pointer_read <= 10'd0;
        end else begin
            if (read_enable)
                read_pointer <= read_pointer + 10'd1;
            read_gray          <= read_pointer ^ (read_pointer >> 1);
            write_pointer_read <= gray_to_binary(write_gray_read);
        end
    end

    // read_empty is registered and does not yet see a read of the cycle
    // before, so reads must be at least two cycles apart.
    reg read_none;

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n)
            read_none <= 1'b1;
        else
            read_none <= write_pointer_read == read_pointer;
    end

    assign read_level = write_pointer_read - read_pointer;
    assign read_empty = read_none;

endmodule

`default_nettype wire
