`default_nettype none

// Periodic copy of a bus into another clock domain with held data.
// Every PERIOD source cycles, once the last copy is acknowledged, the source
// captures src_data into a hold register and toggles its request. The
// destination loads the hold register when it sees the synchronized toggle and
// returns the toggle as its acknowledge.
module cdc_handshake #(
    parameter WIDTH  = 32,
    parameter PERIOD = 64
) (
    input  wire             src_clk,
    input  wire             src_rst_n,
    input  wire [WIDTH-1:0] src_data,
    input  wire             dst_clk,
    input  wire             dst_rst_n,
    output wire [WIDTH-1:0] dst_data,
    output reg              dst_update
);

    localparam TIMER_BITS = (PERIOD > 2) ? $clog2(PERIOD) : 1;
    localparam [31:0] PERIOD_LAST = PERIOD - 1;
    localparam [TIMER_BITS-1:0] RELOAD = PERIOD_LAST[TIMER_BITS-1:0];

    // Source side
    reg                  request;
    reg [WIDTH-1:0]      cdc_hold;
    reg [TIMER_BITS-1:0] timer;
    reg                  acknowledge;
    wire                 acknowledge_src;

    cell_sync2 #(.WIDTH(1)) acknowledge_sync (.clk(src_clk), .d(acknowledge), .q(acknowledge_src));

    wire idle  = acknowledge_src == request;
    wire start = idle & (timer == {TIMER_BITS{1'b0}});

    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            request  <= 1'b0;
            cdc_hold <= {WIDTH{1'b0}};
            timer    <= RELOAD;
        end else if (start) begin
            request  <= ~request;
            cdc_hold <= src_data;
            timer    <= RELOAD;
        end else if (timer != {TIMER_BITS{1'b0}}) begin
            timer <= timer - 1'b1;
        end
    end

    // Destination side. cdc_capture loads two destination edges after the
    // request toggle first reaches request_sync, so every routed path from
    // cdc_hold must be shorter than the request path plus two dst_clk periods.
    wire            request_dst;
    reg [WIDTH-1:0] cdc_capture;

    cell_sync2 #(.WIDTH(1)) request_sync (.clk(dst_clk), .d(request), .q(request_dst));

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            acknowledge <= 1'b0;
            cdc_capture <= {WIDTH{1'b0}};
            dst_update  <= 1'b0;
        end else begin
            dst_update <= request_dst != acknowledge;
            if (request_dst != acknowledge) begin
                acknowledge <= request_dst;
                cdc_capture <= cdc_hold;
            end
        end
    end

    assign dst_data = cdc_capture;

endmodule

`default_nettype wire
