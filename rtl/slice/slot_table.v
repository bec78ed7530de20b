`default_nettype none

// Slot states and per-link sequence numbers of the packet buffer

module slot_table (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  open,
    input  wire [7:0]  open_slot,

    input  wire        close,
    input  wire [2:0]  close_link,
    input  wire        close_slot,
    input  wire [8:0]  close_frames,
    input  wire [8:0]  close_words,
    input  wire        close_gap,

    input  wire        start,
    input  wire [3:0]  start_slot,

    input  wire        free,
    input  wire [3:0]  free_slot,

    output wire [15:0] slot_free,

    output reg         closed,
    output reg  [2:0]  closed_link,
    output reg  [3:0]  closed_slot,
    output reg  [8:0]  closed_frames,
    output reg  [8:0]  closed_words,
    output reg  [15:0] closed_sequence
);

    localparam [1:0] FREE    = 2'd0;
    localparam [1:0] FILLING = 2'd1;
    localparam [1:0] READY   = 2'd2;
    localparam [1:0] READING = 2'd3;

    // Slot states
    // The four events need different states, so they never meet on one slot.

    wire [3:0] closing_slot = {close_link, close_slot};

    genvar slot;

    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : slots
            reg  [1:0] slot_state;
            localparam [3:0] NUMBER = slot;
            wire opening = open[NUMBER[3:1]] && (open_slot[NUMBER[3:1]] == NUMBER[0]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    slot_state <= FREE;
                else if (opening)
                    slot_state <= FILLING;
                else if (close && closing_slot == NUMBER)
                    slot_state <= READY;
                else if (start && start_slot == NUMBER)
                    slot_state <= READING;
                else if (free && free_slot == NUMBER)
                    slot_state <= FREE;
            end

            assign slot_free[slot] = (slot_state == FREE);
        end
    endgenerate

    // Sequence numbers
    // A gap on the first row skips one value, but only once the link has
    // sent a packet since the core reset.

    reg [127:0] next_sequence;
    reg [7:0]   sent;

    wire [15:0] sequence_base = next_sequence[16*close_link +: 16];
    wire [15:0] sequence_number = (close_gap && sent[close_link]) ? sequence_base + 16'd1
                                                           : sequence_base;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_sequence <= 128'd0;
            sent          <= 8'd0;
        end else if (close) begin
            next_sequence[16*close_link +: 16] <= sequence_number + 16'd1;
            sent[close_link]          <= 1'b1;
        end
    end

    // Closed packet, towards the header builder and trace
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closed          <= 1'b0;
            closed_link     <= 3'd0;
            closed_slot     <= 4'd0;
            closed_frames   <= 9'd0;
            closed_words    <= 9'd0;
            closed_sequence <= 16'd0;
        end else begin
            closed <= close;
            if (close) begin
                closed_link     <= close_link;
                closed_slot     <= closing_slot;
                closed_frames   <= close_frames;
                closed_words    <= close_words;
                closed_sequence <= sequence_number;
            end
        end
    end

endmodule

`default_nettype wire
