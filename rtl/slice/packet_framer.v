`default_nettype none

// Framer of one link. It opens a packet on the first row that finds a FREE
// slot, keeps the unwritten tail of the last row taken (the residue) and asks
// the write arbiter for the port whenever a row can complete a stored word.
// The granted row and residue chunks are merged here into the packer's ring
// of eight chunks, held in a staging register that reads zero unless this
// link was granted, so the packer only ORs the eight links. The packet's
// slice header fields are built beside it and read out after the close grant.

module packet_framer #(
    parameter [2:0] LINK = 3'd0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         running,

    input  wire         row_valid,
    input  wire [223:0] row_payload,
    input  wire [27:0]  row_tag,
    output wire         row_take,
    output wire         stale,

    input  wire         link_drain,
    input  wire [12:0]  core_time,
    input  wire [8:0]   packet_frames,
    input  wire [11:0]  flush_time,

    input  wire [12:0]  bx_restart_time,
    input  wire         bx_restart_recent,
    input  wire         bx_cleared,

    input  wire [1:0]   slot_free,
    output wire         open,
    output wire         open_slot,

    output wire         request,
    input  wire         grant,

    output reg  [255:0] stage_ring,
    output reg  [2:0]   stage_rotate,
    output reg  [25:0]  stage_control,
    output wire [53:0]  slice_fields,
    output reg          renumbered
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] FILLING = 2'd1;
    localparam [1:0] CLOSING = 2'd2;

    // A slot holds 329 frames (288 words), above any legal N
    localparam [8:0] SLOT_FRAMES = 9'd329;

    // Rows this old are discarded, well inside half the stamp range
    localparam [12:0] STALE_AGE = 13'd3072;

    // Offset 7 means the residue is used up
    localparam [2:0] EMPTY = 3'd7;

    reg [1:0]   state;
    reg         slot;
    reg [223:0] residue;
    reg [2:0]   offset;
    reg [8:0]   frames;
    reg [8:0]   limit;
    reg [8:0]   words;
    reg [12:0]  first_stamp;
    reg         first_gap;
    reg         stale_gap;

    wire [12:0] stamp = row_tag[27:15];

    // Head row checks
    // Age and numbering are registered from the row seen in the previous
    // cycle, which keeps them off the take path. A row that has just come to
    // the head is unchecked. It may still be taken if the row before it was
    // not stale, because it is at most one period older than that row.

    reg         head_checked;
    reg         head_stale;
    reg         head_before;

    wire [12:0] head_age    = core_time - stamp;
    wire [12:0] head_offset = bx_restart_time - 13'd1 - stamp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_checked <= 1'b0;
            head_stale   <= 1'b0;
            head_before  <= 1'b0;
        end else begin
            head_checked <= row_valid && !row_take;
            head_stale   <= row_valid && (head_age >= STALE_AGE);
            head_before  <= bx_restart_recent && (head_offset < 13'd4096);
        end
    end

    // Numbering of the first row, settled two cycles after open

    reg         first_before;
    reg [1:0]   settling;

    wire [12:0] first_offset   = bx_restart_time - 13'd1 - first_stamp;
    wire        stamped_before = bx_restart_recent && (first_offset < 13'd4096);

    // Close rules

    reg         full;

    wire        gap_row   = row_valid && (row_tag[3:0] != 4'd0);
    wire [11:0] age       = core_time[12:1] - first_stamp[12:1];
    wire        flush_due = (age >= flush_time);

    wire discard     = running && row_valid && head_checked && head_stale;
    wire other_epoch = first_before && row_valid && head_checked && !head_before;
    wire same_epoch  = !first_before || (head_checked && head_before);

    wire close_now = (state == FILLING) &&
                     (full || gap_row || discard || other_epoch ||
                      (!row_valid && (flush_due || link_drain)));

    // Row moves
    // A row that may join is one that is waiting, so the flush and drain
    // terms stay out of the request path to the arbiter.

    wire joins       = running && (state == FILLING) && row_valid && !gap_row && !full &&
                       !head_stale && same_epoch && !settling[0];
    wire open_now    = running && (state == IDLE) && row_valid && !head_stale &&
                       (slot_free != 2'b00);
    wire take_direct = joins && (offset == EMPTY);
    wire want_row    = joins && (offset != EMPTY);
    wire take_row    = want_row && grant;
    wire keep_row    = open_now || take_direct || take_row;

    wire [8:0] frames_next = frames + 9'd1;

    // The close waits for the first row's numbering, two cycles after open
    assign request   = want_row || ((state == CLOSING) && (settling == 2'b00));
    assign row_take  = keep_row || discard;
    assign stale     = discard;
    assign open      = open_now;
    assign open_slot = !slot_free[0];

    // Packet state

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            slot         <= 1'b0;
            offset       <= EMPTY;
            frames       <= 9'd0;
            limit        <= 9'd0;
            full         <= 1'b0;
            words        <= 9'd0;
            first_stamp  <= 13'd0;
            first_gap    <= 1'b0;
            stale_gap    <= 1'b0;
            settling     <= 2'b00;
            first_before <= 1'b0;
        end else begin
            settling     <= {settling[0], open_now};
            first_before <= stamped_before;

            if (discard)
                stale_gap <= 1'b1;
            else if (open_now)
                stale_gap <= 1'b0;

            case (state)
                IDLE: begin
                    if (open_now) begin
                        state       <= FILLING;
                        slot        <= open_slot;
                        offset      <= 3'd0;
                        frames      <= 9'd1;
                        limit       <= packet_frames;
                        full        <= (packet_frames <= 9'd1);
                        words       <= 9'd0;
                        first_stamp <= stamp;
                        first_gap   <= (row_tag[3:0] != 4'd0) || stale_gap;
                    end
                end

                FILLING: begin
                    if (close_now)
                        state <= CLOSING;
                    if (take_direct || take_row) begin
                        frames <= frames_next;
                        full   <= (frames_next >= limit) || (frames_next >= SLOT_FRAMES);
                    end
                    if (take_direct)
                        offset <= 3'd0;
                    if (take_row) begin
                        offset <= offset + 3'd1;
                        words  <= words + 9'd1;
                    end
                end

                default: begin
                    if (grant)
                        state <= IDLE;
                end
            endcase
        end
    end

    // The residue is always loaded from the row port, so it needs no mux
    always @(posedge clk)
        if (keep_row)
            residue <= row_payload;

    // Slice header counts
    // The correction count of a kept row is added one cycle later, away
    // from the take path. The close grant comes two cycles after the last
    // take at the earliest, when the sums are complete.

    reg        counted;
    reg        count_restart;
    reg [1:0]  counted_symbols;
    reg [12:0] last_stamp;
    reg [8:0]  dropped_before;
    reg [9:0]  symbols_corrected;
    reg [8:0]  frames_corrected;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counted           <= 1'b0;
            count_restart     <= 1'b0;
            counted_symbols   <= 2'd0;
            symbols_corrected <= 10'd0;
            frames_corrected  <= 9'd0;
        end else begin
            counted         <= keep_row;
            count_restart   <= open_now;
            counted_symbols <= row_tag[5:4];
            if (counted) begin
                symbols_corrected <= (count_restart ? 10'd0 : symbols_corrected)
                                   + {8'd0, counted_symbols};
                frames_corrected  <= (count_restart ? 9'd0 : frames_corrected)
                                   + {8'd0, counted_symbols != 2'd0};
            end
        end
    end

    always @(posedge clk) begin
        if (keep_row)
            last_stamp <= stamp;
        if (open_now)
            dropped_before <= row_tag[14:6];
    end

    // Numbering change
    // A packet is marked when it is the link's first in the numbering that
    // the last restart began, so the checker can restart its expectation
    // on it. Packets of rows stamped before a clear can still follow the
    // clear, and they stay unmarked.

    reg renumber;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            renumber   <= 1'b1;
            renumbered <= 1'b0;
        end else begin
            if (settling[1])
                renumbered <= renumber && !first_before;
            if (bx_cleared)
                renumber <= 1'b1;
            else if (settling[1] && !first_before)
                renumber <= 1'b0;
        end
    end

    // Both rows of the span share one numbering, so the span is the stamp
    // difference. The fields hold still in the cycle after the close grant,
    // when the packet buffer reads them, because a new packet can open in
    // that cycle at the earliest.
    wire [12:0] span = last_stamp - first_stamp;

    assign slice_fields = {first_stamp, span, symbols_corrected, frames_corrected,
                           dropped_before};

    // Staging towards the packer
    // Ring chunk j is row chunk j for j up to the offset and residue chunk
    // j - 1 above it, chunk 0 being the most significant. Each chunk is
    // cleared unless it takes part in this link's word.

    wire write_word = take_row || ((state == CLOSING) && (offset != EMPTY));

    wire [7:0] head_mask = 8'hFF >> ~offset;
    wire [7:0] tail_mask = 8'hFF << offset;
    wire [7:0] head_chunks = {1'b0, take_row ? head_mask[6:0] : 7'd0};
    wire [7:0] tail_chunks = {grant ? tail_mask[6:0] : 7'd0, 1'b0};

    // verilator lint_off UNUSEDSIGNAL
    // Chunk 7 does not exist in a row.
    wire [1:0] unused_masks = {head_mask[7], tail_mask[7]};
    // verilator lint_on UNUSEDSIGNAL

    wire [255:0] row_ring     = {row_payload, 32'd0};
    wire [255:0] residue_ring = {32'd0, residue};

    // A chunk that takes no part is cleared through the flip-flops' own
    // synchronous reset, so only the row-or-residue choice costs a LUT.
    genvar chunk;

    generate
        for (chunk = 0; chunk < 8; chunk = chunk + 1) begin : chunks
            wire clear = !(head_chunks[chunk] || tail_chunks[chunk]);

            always @(posedge clk)
                if (clear)
                    stage_ring[255 - 32*chunk -: 32] <= 32'd0;
                else
                    stage_ring[255 - 32*chunk -: 32] <= head_chunks[chunk] ? row_ring[255 - 32*chunk -: 32]
                                                                           : residue_ring[255 - 32*chunk -: 32];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_rotate  <= 3'd0;
            stage_control <= 26'd0;
        end else if (grant) begin
            stage_rotate  <= offset + 3'd1;
            stage_control <= {LINK, 1'b1, write_word, state == CLOSING,
                              slot, words, frames, first_gap};
        end else begin
            stage_rotate  <= 3'd0;
            stage_control <= 26'd0;
        end
    end

endmodule

`default_nettype wire
