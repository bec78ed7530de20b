`default_nettype none

// Frame decoder of one link. Frames from the capture are descrambled and
// corrected by rs_decoder behind a clock gate that runs only while a frame is in
// flight. The outcome drives the frame lock state machine, the writes to the
// link FIFO and the link counters, which only the power-on reset clears.

module frame_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         por_n,

    input  wire         cap_valid,
    input  wire [251:0] cap_code,
    input  wire         cap_aligned,
    output reg          relock,

    output reg          dec_write,
    output wire [223:0] dec_payload,
    output reg  [1:0]   dec_corrected,
    output reg          dec_resync,
    output reg          ev_uncorrectable,
    output reg          ev_lock_loss,
    output reg          frame_lock,

    output reg  [31:0]  link_frames,
    output reg  [31:0]  link_corrected,
    output reg  [31:0]  link_uncorrectable,
    output reg  [31:0]  link_lock_losses
);

    // PRBS-15 x^15 + x^14 + 1, r1 is the seed's most significant bit
    function [251:0] scrambler_sequence;
        input [14:0] seed;
        integer i;
        reg [14:0] state;
        reg        next;
        begin
            state = seed;
            for (i = 0; i < 252; i = i + 1) begin
                next = state[1] ^ state[0];
                scrambler_sequence[251 - i] = next;
                state = {next, state[14:1]};
            end
        end
    endfunction

    localparam [251:0] SCRAMBLER = scrambler_sequence(15'h0047);

    // Counts already seen when the 4th good or the 8th bad frame arrives
    localparam [1:0] LOCK_RUN     = 2'd3;
    localparam [2:0] UNLOCK_COUNT = 3'd7;

    // Decoder datapath

    wire         decoder_ready;
    wire         decoder_busy;
    wire         decoder_done;
    wire         decoder_failed;
    wire [1:0]   decoder_corrected;
    wire [227:0] decoder_data;

    // Frames in flight are dropped one cycle after a lock loss, from the relock
    // flop, to keep the decode result out of the clock gate enable path.
    wire cancel = relock || !cap_aligned;
    wire accept = cap_valid && decoder_ready && !cancel;

    wire decode_enable = accept || decoder_busy;
    wire decode_clk;

    // Scan insertion drives test_enable in the chip
    cell_clock_gate u_decode_gate (
        .clk         (clk),
        .enable      (decode_enable),
        .test_enable (1'b0),
        .gclk        (decode_clk)
    );

    rs_decoder #(
        .CODE_MASK (SCRAMBLER)
    ) u_rs_decoder (
        .clk       (decode_clk),
        .rst_n     (rst_n),
        .enable    (decode_enable),
        .start     (accept),
        .cancel    (cancel),
        .code      (cap_code),
        .ready     (decoder_ready),
        .busy      (decoder_busy),
        .done      (decoder_done),
        .failed    (decoder_failed),
        .corrected (decoder_corrected),
        .data      (decoder_data)
    );

    assign dec_payload = decoder_data[227:4];

    // Frame outcome

    wire outcome   = decoder_done && cap_aligned;
    wire data_mark = decoder_data[0];

    // Control check, reserved bits clear and no payload in an idle frame
    wire control_ok = decoder_data[3:1] == 3'd0 && (data_mark || dec_payload == 224'd0);
    wire good       = !decoder_failed && control_ok;

    // Frame lock

    reg [1:0] good_run;
    reg [5:0] block_frames;
    reg [2:0] block_bad;
    reg       resync_pending;

    wire reach_lock  = !frame_lock && outcome && good && good_run == LOCK_RUN;
    wire bad_in_lock = frame_lock && outcome && !good;
    wire lose_lock   = frame_lock && (!cap_aligned || (bad_in_lock && block_bad == UNLOCK_COUNT));

    wire write_now = frame_lock && outcome && good && data_mark;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_lock     <= 1'b0;
            good_run       <= 2'd0;
            block_frames   <= 6'd0;
            block_bad      <= 3'd0;
            resync_pending <= 1'b0;
        end else begin
            if (!frame_lock) begin
                if (!cap_aligned || (outcome && !good))
                    good_run <= 2'd0;
                else if (outcome)
                    good_run <= good_run + 2'd1;
            end

            if (reach_lock) begin
                frame_lock     <= 1'b1;
                block_frames   <= 6'd0;
                block_bad      <= 3'd0;
                resync_pending <= 1'b1;
            end else if (lose_lock) begin
                frame_lock     <= 1'b0;
                good_run       <= 2'd0;
                resync_pending <= 1'b0;
            end else if (frame_lock && outcome) begin
                block_frames <= block_frames + 6'd1;
                if (block_frames == 6'd63)
                    block_bad <= 3'd0;
                else if (!good)
                    block_bad <= block_bad + 3'd1;
                if (write_now)
                    resync_pending <= 1'b0;
            end
        end
    end

    // Events towards the FIFO and the capture

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_write        <= 1'b0;
            dec_corrected    <= 2'd0;
            dec_resync       <= 1'b0;
            ev_uncorrectable <= 1'b0;
            ev_lock_loss     <= 1'b0;
            relock           <= 1'b0;
        end else begin
            dec_write        <= write_now;
            dec_resync       <= write_now && resync_pending;
            ev_uncorrectable <= bad_in_lock;
            ev_lock_loss     <= lose_lock;
            relock           <= lose_lock;
            if (write_now)
                dec_corrected <= decoder_corrected;
        end
    end

    // Link counters, power-on reset only

    // The increments are sampled into flops of the counters' own reset, so a
    // group reset that lands mid-cycle can at worst lose one event instead of
    // leaving a counter with half its carry applied.
    reg       count_frame;
    reg [1:0] count_corrected;
    reg       count_uncorrectable;
    reg       count_lock_loss;

    always @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            count_frame         <= 1'b0;
            count_corrected     <= 2'd0;
            count_uncorrectable <= 1'b0;
            count_lock_loss     <= 1'b0;
            link_frames         <= 32'd0;
            link_corrected      <= 32'd0;
            link_uncorrectable  <= 32'd0;
            link_lock_losses    <= 32'd0;
        end else begin
            count_frame         <= write_now;
            count_corrected     <= (frame_lock && outcome && good) ? decoder_corrected : 2'd0;
            count_uncorrectable <= bad_in_lock;
            count_lock_loss     <= lose_lock;

            if (count_frame)
                link_frames <= link_frames + 32'd1;
            link_corrected <= link_corrected + {30'd0, count_corrected};
            if (count_uncorrectable)
                link_uncorrectable <= link_uncorrectable + 32'd1;
            if (count_lock_loss)
                link_lock_losses <= link_lock_losses + 32'd1;
        end
    end

endmodule

`default_nettype wire
