`default_nettype none

// Prototype two-flop synchronizer. Crossing endpoints are the cdc_stage1 flops.
module cell_sync2 #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* keep, async_reg = "true" *) reg [WIDTH-1:0] cdc_stage1;
    (* keep, async_reg = "true" *) reg [WIDTH-1:0] cdc_stage2;

    always @(posedge clk) begin
        cdc_stage1 <= d;
        cdc_stage2 <= cdc_stage1;
    end

    assign q = cdc_stage2;

endmodule

`default_nettype wire
