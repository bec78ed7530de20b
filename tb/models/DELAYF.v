`timescale 1ps / 1ps
// Behavioural DELAYF, user-defined mode only

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0,
    // Assumed step, not a datasheet figure. 128 taps then span 3.2 ns.
    parameter STEP_PS = 25
) (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);

    integer tap;
    reg move_seen;

    initial begin
        tap = DEL_VALUE;
        move_seen = 1'b0;
    end

    // tap control
    always @(LOADN or MOVE) begin
        if (LOADN === 1'b0) begin
            tap = DEL_VALUE;
        end else if (MOVE === 1'b1 && !move_seen) begin
            if (DIRECTION === 1'b0 && tap < 127)
                tap = tap + 1;
            else if (DIRECTION === 1'b1 && tap > 0)
                tap = tap - 1;
        end
        move_seen = (MOVE === 1'b1);
    end

    assign CFLAG = (DIRECTION === 1'b0) ? (tap == 127) : (tap == 0);

    // Transport delay. Every input change is queued with its own due time,
    // so pulses shorter than the delay survive, which an inertial
    // continuous assignment would swallow.
    reg     z_level;
    reg     queue_level [0:31];
    time    queue_due   [0:31];
    integer head, tail;

    initial begin
        head = 0;
        tail = 0;
        z_level = 1'b0;
    end

    always @(A) begin
        queue_level[tail] = A;
        queue_due[tail] = $time + tap * STEP_PS;
        tail = (tail + 1) % 32;
    end

    always begin
        wait (head != tail);
        if (queue_due[head] > $time)
            #(queue_due[head] - $time);
        z_level = queue_level[head];
        head = (head + 1) % 32;
    end

    assign Z = z_level;

endmodule
