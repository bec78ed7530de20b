`default_nettype none

// Clock-crossing FIFO of one link, 512 rows of 224 payload bits and a 28-bit tag.
// The link side writes decoded frames with their tag (gap flags, the count of
// uncorrectable frames since the last row and the 13-bit arrival stamp), keeps
// an overflow counter, and after an overflow drops frames until 64 rows are free
// again. Pointers cross as Gray codes through cell_sync2, and the core side
// prefetches rows from the RAM into a show-ahead head register so one row can be
// taken every core cycle. A core reset moves the read pointers to the write
// pointer, and a separate freed-row pointer walks after them one row per cycle so
// the Gray code seen by the link side never jumps.
module link_fifo (
    // Link side
    input  wire         wr_clk,
    input  wire         wr_por_n,
    input  wire         dec_write,
    input  wire [223:0] dec_payload,
    input  wire [1:0]   dec_corrected,
    input  wire         dec_resync,
    input  wire         ev_uncorrectable,
    input  wire         ev_lock_loss,
    output wire         gate_ack,
    output reg  [31:0]  overflow_count,

    // Core side
    input  wire         rd_clk,
    input  wire         rd_por_n,
    input  wire         rd_rst_n,
    input  wire         gate_open,
    input  wire [12:0]  core_time,
    output wire         row_valid,
    output wire [223:0] row_payload,
    output wire [27:0]  row_tag,
    input  wire         row_take,
    output wire [9:0]   row_level,
    output reg  [9:0]   row_peak
);

    function [9:0] gray_to_binary10;
        input [9:0] gray;
        integer bit_index;
        begin
            gray_to_binary10[9] = gray[9];
            for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary10[bit_index] = gray_to_binary10[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    function [12:0] gray_to_binary13;
        input [12:0] gray;
        integer bit_index;
        begin
            gray_to_binary13[12] = gray[12];
            for (bit_index = 11; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary13[bit_index] = gray_to_binary13[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    // Crossing registers
    reg  [9:0]  write_gray;
    reg  [9:0]  free_gray;
    reg  [12:0] time_gray;

    // Link side synchronizers
    wire        gate_link;
    wire [9:0]  free_gray_link;
    wire [12:0] time_gray_link;

    cell_sync2 #(.WIDTH(1))  gate_sync (.clk(wr_clk), .d(gate_open), .q(gate_link));
    cell_sync2 #(.WIDTH(10)) free_sync (.clk(wr_clk), .d(free_gray), .q(free_gray_link));
    cell_sync2 #(.WIDTH(13)) time_sync (.clk(wr_clk), .d(time_gray), .q(time_gray_link));

    assign gate_ack = gate_link;

    reg [12:0] arrival_time;

    always @(posedge wr_clk)
        arrival_time <= gray_to_binary13(time_gray_link);

    // Full test against the freed-row pointer. The Gray register always holds
    // the write count's own code, so it serves the test directly.
    reg  [9:0] write_count;
    wire       full = write_gray == {~free_gray_link[9:8], free_gray_link[7:0]};

    // Overflow hysteresis. Once a frame finds the FIFO full, every frame is
    // dropped until the link side sees at least 64 free rows, so a sustained
    // overload closes one packet per 64 or more dropped frames instead of one
    // per row. The room flag is a cycle old, which only delays the resume,
    // because the write count stands still while frames are dropped.
    wire [9:0] freed_link = gray_to_binary10(free_gray_link);
    wire [9:0] rows_held  = write_count - freed_link;
    reg        room;
    reg        dropping;

    // Nothing from the decoder is looked at while the gate is closed, so its
    // asynchronous reset can never reach the pointer, the flags or the counter.
    wire write_request       = dec_write & gate_link;
    wire blocked             = full | (dropping & ~room);
    wire accept              = write_request & ~blocked;
    wire drop                = write_request & blocked;
    wire lock_loss_event     = ev_lock_loss & gate_link;
    wire uncorrectable_event = ev_uncorrectable & gate_link;

    always @(posedge wr_clk)
        room <= (rows_held <= 10'd448);

    always @(posedge wr_clk or negedge wr_por_n) begin
        if (!wr_por_n)
            dropping <= 1'b0;
        else if (drop)
            dropping <= 1'b1;
        else if (room)
            dropping <= 1'b0;
    end

    // Sticky gap flags, bit 0 lock loss, bit 1 uncorrectable drop, bit 2 overflow
    reg  [2:0] gap_flags;
    wire [2:0] row_flags = gap_flags | {1'b0, uncorrectable_event, lock_loss_event};

    always @(posedge wr_clk or negedge wr_por_n) begin
        if (!wr_por_n)
            gap_flags <= 3'b000;
        else if (accept)
            gap_flags <= 3'b000;
        else
            gap_flags <= row_flags | {drop, 2'b00};
    end

    // Uncorrectable frames since the last row, saturating at 511. It moves
    // with the uncorrectable flag, so tag bit 2 is set exactly when the count
    // in the same row is not zero.
    reg  [8:0] uncorrectable_count;
    wire [8:0] row_uncorrectable = uncorrectable_count +
                                   {8'd0, uncorrectable_event & (uncorrectable_count != 9'd511)};

    always @(posedge wr_clk or negedge wr_por_n) begin
        if (!wr_por_n)
            uncorrectable_count <= 9'd0;
        else if (accept)
            uncorrectable_count <= 9'd0;
        else
            uncorrectable_count <= row_uncorrectable;
    end

    always @(posedge wr_clk or negedge wr_por_n) begin
        if (!wr_por_n)
            overflow_count <= 32'd0;
        else if (drop)
            overflow_count <= overflow_count + 32'd1;
    end

    // The block writes at this same edge, straight from the decoder, so a row
    // is announced at the edge that writes it. A link clock that stops after
    // that edge leaves the row written and visible to the core.
    wire [9:0] write_next = write_count + {9'd0, accept};

    always @(posedge wr_clk or negedge wr_por_n) begin
        if (!wr_por_n) begin
            write_count <= 10'd0;
            write_gray  <= 10'd0;
        end else begin
            write_count <= write_next;
            write_gray  <= write_next ^ (write_next >> 1);
        end
    end

    wire [27:0] write_tag = {arrival_time, row_uncorrectable, dec_corrected, row_flags[2],
                             row_flags[1], row_flags[0], dec_resync};

    // Row RAM
    wire         ram_read;
    reg  [9:0]   fetch_count;
    wire [251:0] ram_row;

    // The two ports are on unrelated clocks and never meet on one row, since
    // the core reads only announced rows and the link writes only freed ones.
    cell_sram_2p #(
        .WIDTH      (252),
        .OUTPUT_REG (0),
        .COLLISION  ("NEVER")
    ) rows (
        .wr_clk  (wr_clk),
        .wr_en   (accept),
        .wr_addr (write_count[8:0]),
        .wr_data ({write_tag, dec_payload}),
        .rd_clk  (rd_clk),
        .rd_en   (ram_read),
        .rd_addr (fetch_count[8:0]),
        .rd_data (ram_row)
    );

    // Core time to Gray
    always @(posedge rd_clk)
        time_gray <= core_time ^ (core_time >> 1);

    // Write pointer into the core
    wire [9:0] write_gray_core;

    cell_sync2 #(.WIDTH(10)) write_sync (.clk(rd_clk), .d(write_gray), .q(write_gray_core));

    reg [9:0] written;

    always @(posedge rd_clk or negedge rd_por_n) begin
        if (!rd_por_n)
            written <= 10'd0;
        else
            written <= gray_to_binary10(write_gray_core);
    end

    // Prefetch. The RAM output holds a fetched row until the next read, so it
    // acts as the second stage behind the head register.
    reg  [9:0]   take_count;
    reg          head_valid;
    reg          ram_pending;
    reg  [251:0] head_row;

    wire take      = row_take & head_valid;
    wire head_free = ~head_valid | take;
    wire move      = ram_pending & head_free;

    assign ram_read = (fetch_count != written) & (~ram_pending | head_free);

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            head_valid  <= 1'b0;
            ram_pending <= 1'b0;
        end else begin
            if (ram_read)
                ram_pending <= 1'b1;
            else if (head_free)
                ram_pending <= 1'b0;

            if (move)
                head_valid <= 1'b1;
            else if (take)
                head_valid <= 1'b0;
        end
    end

    always @(posedge rd_clk)
        if (move)
            head_row <= ram_row;

    // Read pointers. A core reset holds them on the visible write pointer,
    // which empties the FIFO and discards what arrives while it lasts. The
    // reset must assert from a core-domain register, as reset_ctrl does, so the
    // reload is a synchronous step.
    // verilator lint_off SYNCASYNCNET
    always @(posedge rd_clk or negedge rd_por_n) begin
        if (!rd_por_n) begin
            fetch_count <= 10'd0;
            take_count  <= 10'd0;
        end else if (!rd_rst_n) begin
            fetch_count <= written;
            take_count  <= written;
        end else begin
            if (ram_read)
                fetch_count <= fetch_count + 10'd1;
            if (take)
                take_count <= take_count + 10'd1;
        end
    end
    // verilator lint_on SYNCASYNCNET

    // Freed rows, at most one more per cycle
    reg  [9:0] free_count;
    wire [9:0] free_next = free_count + {9'd0, free_count != take_count};

    always @(posedge rd_clk or negedge rd_por_n) begin
        if (!rd_por_n) begin
            free_count <= 10'd0;
            free_gray  <= 10'd0;
        end else begin
            free_count <= free_next;
            free_gray  <= free_next ^ (free_next >> 1);
        end
    end

    // Level and high-water mark
    assign row_level = written - take_count;

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n)
            row_peak <= 10'd0;
        else if (row_level > row_peak)
            row_peak <= row_level;
    end

    assign row_valid   = head_valid;
    assign row_payload = head_row[223:0];
    assign row_tag     = head_row[251:224];

endmodule

`default_nettype wire
