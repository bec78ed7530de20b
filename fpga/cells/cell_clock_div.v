`default_nettype none

// Prototype clock divider: div_clk is clk and phase marks every RATIO-th cycle
module cell_clock_div #(
    parameter RATIO = 2
) (
    input  wire clk,
    input  wire rst_n,
    output wire div_clk,
    output reg  phase
);

    localparam COUNT_BITS = (RATIO > 2) ? $clog2(RATIO) : 1;
    localparam [31:0] RATIO_LAST = RATIO - 1;
    localparam [COUNT_BITS-1:0] LAST = RATIO_LAST[COUNT_BITS-1:0];

    reg [COUNT_BITS-1:0] count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= {COUNT_BITS{1'b0}};
            phase <= 1'b0;
        end else if (count == LAST) begin
            count <= {COUNT_BITS{1'b0}};
            phase <= 1'b1;
        end else begin
            count <= count + 1'b1;
            phase <= 1'b0;
        end
    end

    assign div_clk = clk;

endmodule

`default_nettype wire
