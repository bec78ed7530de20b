`default_nettype none

// Round-robin grant of the buffer write port, one link per cycle

module write_arbiter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] request,
    output wire [7:0] grant,
    output wire       grant_valid,
    output reg  [2:0] grant_link
);

    // Links above the last one granted go first
    reg [7:0] above;

    wire [7:0] masked      = request & above;
    wire [7:0] pick_masked = masked & (~masked + 8'd1);
    wire [7:0] pick_any    = request & (~request + 8'd1);

    assign grant       = (masked != 8'd0) ? pick_masked : pick_any;
    assign grant_valid = (request != 8'd0);

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            above <= 8'hFF;
        else if (grant_valid)
            above <= ~(grant | (grant - 8'd1));

    integer link;

    always @* begin
        grant_link = 3'd0;
        for (link = 0; link < 8; link = link + 1)
            if (grant[link])
                grant_link = link[2:0];
    end

endmodule

`default_nettype wire
