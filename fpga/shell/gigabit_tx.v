`default_nettype none

// Transmit MAC of the gigabit port. At a frame boundary it sends a waiting
// reply from the reply buffer, or else a waiting forwarded frame, with the
// preamble and SFD in front, zero padding to 60 bytes and the FCS behind, and
// then at least 12 idle bytes. A sequencer emits one byte token per cycle and
// an output stage turns the tokens into TX_EN and TXD while it runs the CRC.

module gigabit_tx (
    input  wire        tx_clk,
    input  wire        tx_rst_n,
    input  wire        tx_cfg_rst_n,

    input  wire        core_clk,
    input  wire        reply_write_enable,
    input  wire [8:0]  reply_write_address,
    input  wire [31:0] reply_write_data,
    input  wire        reply_toggle,
    input  wire [10:0] reply_length,
    output reg         reply_done_toggle,
    output reg         reply_sent_toggle,

    input  wire        fwd_valid,
    input  wire [7:0]  fwd_data,
    input  wire        fwd_last,
    output wire        fwd_ready,

    output reg         tx_enable,
    output reg  [7:0]  tx_data,

    output reg  [31:0] frames_gray
);

    localparam [2:0] GAP      = 3'd0;
    localparam [2:0] IDLE     = 3'd1;
    localparam [2:0] PREAMBLE = 3'd2;
    localparam [2:0] DATA     = 3'd3;
    localparam [2:0] PAD      = 3'd4;
    localparam [2:0] FCS      = 3'd5;

    localparam [3:0]  GAP_CYCLES = 4'd11;
    localparam [13:0] MIN_BYTES  = 14'd60;

    // Reply buffer, with the block's output register for the 125 MHz read
    reg  [2:0]  state;
    reg         source_reply;
    reg  [10:0] fetch_index;
    wire [31:0] reply_word;
    wire        reply_reading = source_reply && (state == PREAMBLE || state == DATA);

    cell_sram_2p #(.WIDTH(32), .OUTPUT_REG(1)) reply_buffer (
        .wr_clk  (core_clk),
        .wr_en   (reply_write_enable),
        .wr_addr (reply_write_address),
        .wr_data (reply_write_data),
        .rd_clk  (tx_clk),
        .rd_en   (reply_reading),
        .rd_addr (fetch_index[10:2]),
        .rd_data (reply_word)
    );

    // Reply handshake
    wire request_sync;

    cell_sync2 #(.WIDTH(1)) request_sync_cell (
        .clk (tx_clk),
        .d   (reply_toggle),
        .q   (request_sync)
    );

    reg request_seen;

    wire reply_pending = (request_sync != request_seen);

    // Sequencer
    reg  [3:0]  step_count;
    reg  [13:0] byte_count;
    reg  [10:0] reply_last;
    reg  [1:0]  lane_early;
    reg  [1:0]  lane;
    reg  [31:0] frames;

    reg         token_enable;
    reg  [7:0]  token_byte;
    reg         token_start;
    reg         token_crc;
    reg         token_fcs;
    reg         token_last;

    reg  [7:0]  reply_byte;

    always @(*) begin
        case (lane)
            2'd0:    reply_byte = reply_word[31:24];
            2'd1:    reply_byte = reply_word[23:16];
            2'd2:    reply_byte = reply_word[15:8];
            default: reply_byte = reply_word[7:0];
        endcase
    end

    assign fwd_ready = (state == DATA) && !source_reply;

    wire data_last = source_reply ? (byte_count[10:0] == reply_last) : fwd_last;
    wire pad_last  = (byte_count == MIN_BYTES - 14'd1);

    always @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            state             <= GAP;
            step_count        <= 4'd0;
            byte_count        <= 14'd0;
            reply_last        <= 11'd0;
            source_reply      <= 1'b0;
            request_seen      <= 1'b0;
            reply_done_toggle <= 1'b0;
            fetch_index       <= 11'd0;
            lane_early        <= 2'd0;
            lane              <= 2'd0;
            frames            <= 32'd0;
            frames_gray       <= 32'd0;
            token_enable      <= 1'b0;
            token_byte        <= 8'd0;
            token_start       <= 1'b0;
            token_crc         <= 1'b0;
            token_fcs         <= 1'b0;
            token_last        <= 1'b0;
        end else begin
            lane_early   <= fetch_index[1:0];
            lane         <= lane_early;
            frames_gray  <= frames ^ {1'b0, frames[31:1]};

            token_enable <= 1'b0;
            token_byte   <= 8'd0;
            token_start  <= 1'b0;
            token_crc    <= 1'b0;
            token_fcs    <= 1'b0;
            token_last   <= 1'b0;

            case (state)
                GAP: begin
                    step_count <= step_count + 4'd1;
                    if (step_count == GAP_CYCLES - 4'd1)
                        state <= IDLE;
                end

                // Reply first, then a forwarded frame
                IDLE: begin
                    step_count  <= 4'd0;
                    fetch_index <= 11'd2;
                    if (reply_pending) begin
                        state        <= PREAMBLE;
                        source_reply <= 1'b1;
                        request_seen <= request_sync;
                        reply_last   <= reply_length - 11'd1;
                    end else if (fwd_valid) begin
                        state        <= PREAMBLE;
                        source_reply <= 1'b0;
                    end
                end

                // The reply buffer read runs two cycles ahead of the data
                PREAMBLE: begin
                    token_enable <= 1'b1;
                    token_byte   <= (step_count == 4'd7) ? 8'hD5 : 8'h55;
                    token_start  <= (step_count == 4'd7);
                    step_count   <= step_count + 4'd1;
                    byte_count   <= 14'd0;
                    if (step_count >= 4'd6)
                        fetch_index <= fetch_index + 11'd1;
                    if (step_count == 4'd7)
                        state <= DATA;
                end

                DATA: begin
                    token_enable <= 1'b1;
                    token_byte   <= source_reply ? reply_byte : fwd_data;
                    token_crc    <= 1'b1;
                    byte_count   <= byte_count + 14'd1;
                    fetch_index  <= fetch_index + 11'd1;
                    step_count   <= 4'd0;
                    if (data_last)
                        state <= (byte_count < MIN_BYTES - 14'd1) ? PAD : FCS;
                end

                PAD: begin
                    token_enable <= 1'b1;
                    token_crc    <= 1'b1;
                    byte_count   <= byte_count + 14'd1;
                    if (pad_last)
                        state <= FCS;
                end

                default: begin
                    token_enable <= 1'b1;
                    token_fcs    <= 1'b1;
                    step_count   <= step_count + 4'd1;
                    if (step_count == 4'd3) begin
                        state      <= GAP;
                        step_count <= 4'd0;
                        frames     <= frames + 32'd1;
                        token_last <= source_reply;
                        if (source_reply)
                            reply_done_toggle <= request_seen;
                    end
                end
            endcase
        end
    end

    // Output stage and FCS
    wire [31:0] crc_next;
    reg  [31:0] crc;
    reg         output_last;

    gigabit_crc crc_step (
        .crc  (crc),
        .data (token_byte),
        .next (crc_next)
    );

    always @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            crc         <= 32'hFFFF_FFFF;
            tx_enable   <= 1'b0;
            tx_data     <= 8'd0;
            output_last <= 1'b0;
        end else begin
            tx_enable   <= token_enable;
            tx_data     <= token_fcs ? ~crc[7:0] : token_byte;
            output_last <= token_last;
            if (token_start)
                crc <= 32'hFFFF_FFFF;
            else if (token_crc)
                crc <= crc_next;
            else if (token_fcs)
                crc <= {8'd0, crc[31:8]};
        end
    end

    // Reply sent
    //
    // The toggle flips at the edge where the ODDRX1F cells take a reply's last
    // byte, and only the power-on reset clears it. A port reset that lands
    // before that edge clears output_last and tx_data together, so the toggle
    // tells the core exactly whether the whole reply reached TXD.
    always @(posedge tx_clk or negedge tx_cfg_rst_n) begin
        if (!tx_cfg_rst_n)
            reply_sent_toggle <= 1'b0;
        else if (output_last)
            reply_sent_toggle <= !reply_sent_toggle;
    end

endmodule

`default_nettype wire
