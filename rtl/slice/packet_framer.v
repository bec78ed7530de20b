`default_nettype none

// Framer of one link. It opens a packet on the first row that finds a FREE
// slot, keeps the unwritten tail of the last row taken (the residue) and asks
// the write arbiter for the port whenever a row can complete a stored word.
// The granted row and residue chunks are merged here into the packer's ring
// of eight chunks, held in a staging register that reads zero unless this
// link was granted, so the packer only ORs the eight links.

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

    input  wire         link_drain,
    input  wire [11:0]  core_time,
    input  wire [8:0]   packet_frames,
    input  wire [11:0]  flush_time,

    input  wire [1:0]   slot_free,
    output wire         open,
    output wire         open_slot,

    output wire         request,
    input  wire         grant,

    output reg  [255:0] stage_ring,
    output reg  [2:0]   stage_rotate,
    output reg  [25:0]  stage_control
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] FILLING = 2'd1;
    localparam [1:0] CLOSING = 2'd2;

    // A slot holds 329 frames (288 words), above any legal N
    localparam [8:0] SLOT_FRAMES = 9'd329;

    // Offset 7 means the residue is used up
    localparam [2:0] EMPTY = 3'd7;

    reg [1:0]   state;
    reg         slot;
    reg [223:0] residue;
    reg [2:0]   offset;
    reg [8:0]   frames;
    reg [8:0]   limit;
    reg [8:0]   words;
    reg [11:0]  first_arrival;
    reg         first_gap;

    // Close rules

    reg         full;

    wire        gap_row   = row_valid && (row_tag[3:0] != 4'd0);
    wire [11:0] age       = core_time - first_arrival;
    wire        flush_due = (age >= flush_time);

    wire close_now = (state == FILLING) &&
                     (full || gap_row || (!row_valid && (flush_due || link_drain)));

    // Row moves
    // A row that may join is one that is waiting, so the flush and drain
    // terms stay out of the request path to the arbiter.

    wire joins       = running && (state == FILLING) && row_valid && !gap_row && !full;
    wire open_now    = running && (state == IDLE) && row_valid && (slot_free != 2'b00);
    wire take_direct = joins && (offset == EMPTY);
    wire want_row    = joins && (offset != EMPTY);
    wire take_row    = want_row && grant;

    wire [8:0] frames_next = frames + 9'd1;

    assign request   = want_row || (state == CLOSING);
    assign row_take  = open_now || take_direct || take_row;
    assign open      = open_now;
    assign open_slot = !slot_free[0];

    // Packet state

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            slot          <= 1'b0;
            offset        <= EMPTY;
            frames        <= 9'd0;
            limit         <= 9'd0;
            full          <= 1'b0;
            words         <= 9'd0;
            first_arrival <= 12'd0;
            first_gap     <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (open_now) begin
                        state         <= FILLING;
                        slot          <= open_slot;
                        offset        <= 3'd0;
                        frames        <= 9'd1;
                        limit         <= packet_frames;
                        full          <= (packet_frames <= 9'd1);
                        words         <= 9'd0;
                        first_arrival <= row_tag[27:16];
                        first_gap     <= (row_tag[3:0] != 4'd0);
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
        if (row_take)
            residue <= row_payload;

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

    // verilator lint_off UNUSEDSIGNAL
    // Tag bits 15:4 hold the correction count and reserved bits, not used here.
    wire [11:0] unused_tag = row_tag[15:4];
    // verilator lint_on UNUSEDSIGNAL

endmodule

`default_nettype wire
