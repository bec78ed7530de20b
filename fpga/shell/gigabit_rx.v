`default_nettype none

// Receive MAC of the gigabit port. It hunts for the SFD, checks each frame's
// FCS, length and RX_ER, and writes the frame into the 4 KB receive buffer as
// it arrives, two bytes in so that the IPv4 header starts on a word. A good
// frame gets a length word in front of it and is committed; any other frame
// is rolled back. The committed pointer steps one word per cycle towards its
// target so that its Gray code crosses to the core one bit at a time.

module gigabit_rx (
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire        rx_valid,
    input  wire        rx_error,
    input  wire [7:0]  rx_data,

    input  wire        core_clk,
    input  wire        buffer_read_enable,
    input  wire [9:0]  buffer_read_address,
    output wire [31:0] buffer_read_data,
    input  wire [10:0] read_gray,
    output reg  [10:0] commit_gray,

    output reg  [31:0] frames_gray,
    output reg  [31:0] fcs_errors_gray,
    output reg  [31:0] drops_gray
);

    localparam [1:0] WAIT_IDLE = 2'd0;
    localparam [1:0] HUNT      = 2'd1;
    localparam [1:0] FRAME     = 2'd2;
    localparam [1:0] CHECK     = 2'd3;

    localparam [10:0] MIN_LENGTH  = 11'd64;
    localparam [10:0] MAX_LENGTH  = 11'd1522;
    localparam [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

    // A frame needs its length word and 381 words of data and FCS
    localparam [10:0] USED_LIMIT = 11'd1024 - 11'd382;

    // Input register
    reg       byte_valid;
    reg       byte_error;
    reg [7:0] byte_data;

    always @(posedge rx_clk) begin
        byte_valid <= rx_valid;
        byte_error <= rx_error;
        byte_data  <= rx_data;
    end

    // Read pointer from the core
    wire [10:0] read_gray_sync;

    cell_sync2 #(.WIDTH(11)) read_sync (
        .clk (rx_clk),
        .d   (read_gray),
        .q   (read_gray_sync)
    );

    function [10:0] gray_to_binary(input [10:0] gray);
        integer position;
        begin
            gray_to_binary[10] = gray[10];
            for (position = 9; position >= 0; position = position - 1)
                gray_to_binary[position] = gray_to_binary[position + 1] ^ gray[position];
        end
    endfunction

    reg  [10:0] read_pointer;
    reg  [10:0] commit_target;
    reg         buffer_room;
    wire [10:0] used_words = commit_target - read_pointer;

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            read_pointer <= 11'd0;
            buffer_room  <= 1'b0;
        end else begin
            read_pointer <= gray_to_binary(read_gray_sync);
            buffer_room  <= (used_words <= USED_LIMIT);
        end
    end

    // Frame state
    wire [31:0] crc_next;
    reg  [31:0] crc;

    gigabit_crc crc_step (
        .crc  (crc),
        .data (byte_data),
        .next (crc_next)
    );

    reg  [1:0]  state;
    reg  [10:0] byte_count;
    reg         too_long;
    reg         frame_error;
    reg         frame_room;
    reg  [1:0]  lane;
    reg  [9:0]  word_address;
    reg         write_enable;
    reg  [9:0]  write_address;
    reg  [31:0] write_word;

    // The FCS and length verdicts are registered. Both inputs stand still
    // from the last byte of a frame, so in CHECK, a cycle later, the
    // registers hold the frame's own verdicts, and the 32-bit compare is off
    // the commit path.
    reg         length_bad;
    reg         crc_good;

    always @(posedge rx_clk) begin
        length_bad <= too_long || (byte_count < MIN_LENGTH);
        crc_good   <= crc == CRC_RESIDUE;
    end

    wire        frame_good = frame_room && !length_bad && !frame_error && crc_good;
    wire [8:0]  frame_words = byte_count[10:2] + ((byte_count[1:0] == 2'd3) ? 9'd3 : 9'd2);

    reg  [31:0] frames;
    reg  [31:0] fcs_errors;
    reg  [31:0] drops;

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            state         <= WAIT_IDLE;
            crc           <= 32'hFFFF_FFFF;
            byte_count    <= 11'd0;
            too_long      <= 1'b0;
            frame_error   <= 1'b0;
            frame_room    <= 1'b0;
            lane          <= 2'd0;
            word_address  <= 10'd0;
            write_enable  <= 1'b0;
            write_address <= 10'd0;
            write_word    <= 32'd0;
            commit_target <= 11'd0;
            frames        <= 32'd0;
            fcs_errors    <= 32'd0;
            drops         <= 32'd0;
        end else begin
            write_enable <= 1'b0;

            case (state)
                // Wait for the line to go idle, after a reset or a bad preamble
                WAIT_IDLE:
                    if (!byte_valid)
                        state <= HUNT;

                HUNT:
                    if (byte_valid) begin
                        if (byte_error || (byte_data != 8'h55 && byte_data != 8'hD5))
                            state <= WAIT_IDLE;
                        else if (byte_data == 8'hD5) begin
                            state        <= FRAME;
                            crc          <= 32'hFFFF_FFFF;
                            byte_count   <= 11'd0;
                            too_long     <= 1'b0;
                            frame_error  <= 1'b0;
                            frame_room   <= buffer_room;
                            lane         <= 2'd2;
                            word_address <= commit_target[9:0] + 10'd1;
                        end
                    end

                FRAME:
                    if (byte_valid) begin
                        crc         <= crc_next;
                        frame_error <= frame_error || byte_error;
                        if (byte_count == MAX_LENGTH)
                            too_long <= 1'b1;
                        else
                            byte_count <= byte_count + 11'd1;

                        // Store every byte as it comes, rewriting its word
                        write_enable  <= frame_room && !too_long && (byte_count != MAX_LENGTH);
                        write_address <= word_address;
                        case (lane)
                            2'd0: write_word[31:24] <= byte_data;
                            2'd1: write_word[23:16] <= byte_data;
                            2'd2: write_word[15:8]  <= byte_data;
                            default: write_word[7:0] <= byte_data;
                        endcase
                        lane <= lane + 2'd1;
                        if (lane == 2'd3)
                            word_address <= word_address + 10'd1;
                    end else begin
                        state <= CHECK;
                    end

                // Commit or roll back
                default: begin
                    state <= HUNT;
                    if (!frame_room || length_bad)
                        drops <= drops + 32'd1;
                    else if (!frame_good)
                        fcs_errors <= fcs_errors + 32'd1;
                    else begin
                        frames        <= frames + 32'd1;
                        write_enable  <= 1'b1;
                        write_address <= commit_target[9:0];
                        write_word    <= {21'd0, byte_count};
                        commit_target <= commit_target + {2'd0, frame_words};
                    end
                end
            endcase
        end
    end

    // Committed pointer and counters to the core
    reg [10:0] commit_pointer;

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            commit_pointer  <= 11'd0;
            commit_gray     <= 11'd0;
            frames_gray     <= 32'd0;
            fcs_errors_gray <= 32'd0;
            drops_gray      <= 32'd0;
        end else begin
            if (commit_pointer != commit_target)
                commit_pointer <= commit_pointer + 11'd1;
            commit_gray     <= commit_pointer ^ {1'b0, commit_pointer[10:1]};
            frames_gray     <= frames ^ {1'b0, frames[31:1]};
            fcs_errors_gray <= fcs_errors ^ {1'b0, fcs_errors[31:1]};
            drops_gray      <= drops ^ {1'b0, drops[31:1]};
        end
    end

    // Receive buffer, two blocks split by address bit 9. Only the addressed
    // block is read, so that a read never meets a write in the other block.
    reg         read_bank;
    wire [31:0] bank_data [0:1];

    always @(posedge core_clk)
        if (buffer_read_enable)
            read_bank <= buffer_read_address[9];

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : buffer
            cell_sram_2p #(.WIDTH(32)) ram (
                .wr_clk  (rx_clk),
                .wr_en   (write_enable && (write_address[9] == bank)),
                .wr_addr (write_address[8:0]),
                .wr_data (write_word),
                .rd_clk  (core_clk),
                .rd_en   (buffer_read_enable && (buffer_read_address[9] == bank)),
                .rd_addr (buffer_read_address[8:0]),
                .rd_data (bank_data[bank])
            );
        end
    endgenerate

    assign buffer_read_data = bank_data[read_bank];

endmodule

`default_nettype wire
