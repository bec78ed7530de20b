`default_nettype none

// SPI target, mode 0, eight-byte transactions. The shift logic runs on SCLK
// and is held in reset while CS_n is high. A read is handed to the register bus
// at SCLK 24 and a write at SCLK 64, each as a toggle with held fields, and the
// read data is taken from the bus's held register at the falling edge after
// SCLK 32. A write answered 0x5A is handed over too, marked as dropped, so the
// bus can count it.

module spi_target (
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         spi_miso,
    output wire        spi_miso_oe,

    input  wire        spi_rst_n,
    input  wire        core_in_reset,

    output reg         request_toggle,
    output reg         request_write,
    output reg         request_drop,
    output reg  [15:0] request_address,
    output reg  [31:0] request_wdata,
    input  wire [31:0] read_data
);

    localparam [7:0] COMMAND_WRITE = 8'h02;
    localparam [7:0] COMMAND_READ  = 8'h03;
    localparam [7:0] STATUS_TAKEN  = 8'hA5;
    localparam [7:0] STATUS_RESET  = 8'h5A;

    // Asserted by CS_n high at once, released by CS_n falling while SCLK idles low
    wire shift_rst_n = spi_rst_n & ~spi_cs_n;

    assign spi_miso_oe = ~spi_cs_n;

    // Core state seen in this domain, settled by SCLK 24
    wire in_reset_sync;

    cell_sync2 #(.WIDTH(1)) u_reset_sync (
        .clk (spi_sclk),
        .d   (core_in_reset),
        .q   (in_reset_sync)
    );

    // Receive

    reg [6:0]  bit_count;
    reg [30:0] mosi_shift;
    reg [7:0]  command;
    reg [15:0] address;
    reg [7:0]  status;

    wire [31:0] mosi_word = {mosi_shift, spi_mosi};

    always @(posedge spi_sclk or negedge shift_rst_n) begin
        if (!shift_rst_n) begin
            bit_count  <= 7'd0;
            mosi_shift <= 31'd0;
            command    <= 8'd0;
            address    <= 16'd0;
            status     <= 8'd0;
        end else begin
            if (bit_count != 7'd64)
                bit_count <= bit_count + 7'd1;
            mosi_shift <= mosi_word[30:0];

            if (bit_count == 7'd7)
                command <= mosi_word[7:0];

            if (bit_count == 7'd23) begin
                address <= mosi_word[15:0];
                if (command == COMMAND_READ || command == COMMAND_WRITE)
                    status <= in_reset_sync ? STATUS_RESET : STATUS_TAKEN;
            end
        end
    end

    // Requests to the core
    //
    // These flops see only the spi reset, not CS_n, because a toggle that fell
    // back at the end of every transaction would look like a new request.

    always @(posedge spi_sclk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            request_toggle  <= 1'b0;
            request_write   <= 1'b0;
            request_drop    <= 1'b0;
            request_address <= 16'd0;
            request_wdata   <= 32'd0;
        end else if (!spi_cs_n) begin
            if (bit_count == 7'd23 && command == COMMAND_READ) begin
                request_toggle  <= ~request_toggle;
                request_write   <= 1'b0;
                request_drop    <= 1'b0;
                request_address <= mosi_word[15:0];
            end

            if (bit_count == 7'd63 && command == COMMAND_WRITE) begin
                request_toggle  <= ~request_toggle;
                request_write   <= 1'b1;
                request_drop    <= (status == STATUS_RESET);
                request_address <= address;
                request_wdata   <= mosi_word;
            end
        end
    end

    // Transmit on the falling edge after SCLK n, n = bit_count

    reg [30:0] read_shift;

    wire read_taken = (command == COMMAND_READ) && (status == STATUS_TAKEN);

    always @(negedge spi_sclk or negedge shift_rst_n) begin
        if (!shift_rst_n) begin
            spi_miso   <= 1'b0;
            read_shift <= 31'd0;
        end else if (bit_count >= 7'd24 && bit_count < 7'd32) begin
            spi_miso <= status[~bit_count[2:0]];
        end else if (bit_count == 7'd32) begin
            spi_miso   <= read_taken & read_data[31];
            read_shift <= read_taken ? read_data[30:0] : 31'd0;
        end else if (bit_count > 7'd32 && bit_count < 7'd64) begin
            spi_miso   <= read_shift[30];
            read_shift <= {read_shift[29:0], 1'b0};
        end else begin
            spi_miso <= 1'b0;
        end
    end

endmodule

`default_nettype wire
