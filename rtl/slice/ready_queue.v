`default_nettype none

// Ready queue, slot numbers of closed packets in close order

module ready_queue (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       push,
    input  wire [3:0] push_slot,
    input  wire       pop,
    output wire       ready,
    output wire [3:0] head_slot
);

    reg [3:0] slots [0:15];
    reg [4:0] write_pointer;
    reg [4:0] read_pointer;

    always @(posedge clk)
        if (push)
            slots[write_pointer[3:0]] <= push_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer  <= 5'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 5'd1;
            if (pop)
                read_pointer <= read_pointer + 5'd1;
        end
    end

    // At most 16 slots are READY, so the queue never overflows
    assign ready     = (write_pointer != read_pointer);
    assign head_slot = slots[read_pointer[3:0]];

endmodule

`default_nettype wire
