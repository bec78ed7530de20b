`timescale 1ps / 1ps
// Transport delay with a per-edge delay, for skew and jitter on the pins

module transport_delay (
    input  wire        in,
    input  wire [31:0] delay_ps,
    output reg         out
);

    reg     queue_level [0:63];
    time    queue_due   [0:63];
    integer head;
    integer tail;

    initial begin
        head = 0;
        tail = 0;
        out = 1'b0;
    end

    always @(in) begin
        queue_level[tail] = in;
        queue_due[tail] = $time + delay_ps;
        tail = (tail + 1) % 64;
    end

    always begin
        wait (head != tail);
        if (queue_due[head] > $time)
            #(queue_due[head] - $time);
        out = queue_level[head];
        head = (head + 1) % 64;
    end

endmodule
