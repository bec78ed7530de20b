`default_nettype none

// Prototype reset synchronizer, asynchronous assertion and release after two edges
module cell_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    (* keep, async_reg = "true" *) reg cdc_reset_stage1;
    (* keep, async_reg = "true" *) reg cdc_reset_stage2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            cdc_reset_stage1 <= 1'b0;
            cdc_reset_stage2 <= 1'b0;
        end else begin
            cdc_reset_stage1 <= 1'b1;
            cdc_reset_stage2 <= cdc_reset_stage1;
        end
    end

    assign rst_out_n = cdc_reset_stage2;

endmodule

`default_nettype wire
