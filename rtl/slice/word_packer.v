`default_nettype none

// Shared 224-to-256 packing stage behind the write arbiter

module word_packer #(
    parameter LINKS   = 8,
    parameter CONTROL = 26
) (
    input  wire                     clk,
    input  wire                     rst_n,

    input  wire [LINKS*224-1:0]     stage_head,
    input  wire [LINKS*224-1:0]     stage_tail,
    input  wire [LINKS*3-1:0]       stage_rotate,
    input  wire [LINKS*CONTROL-1:0] stage_control,

    output reg  [255:0]             packed_word,
    output reg  [CONTROL-1:0]       packed_control
);

    // Merge the links into one ring of 8 chunks
    // Only the granted link drives non-zero staging data, so an OR is a mux.

    reg [255:0]       ring_any;
    reg [2:0]         rotate_any;
    reg [CONTROL-1:0] control_any;

    integer link;

    always @* begin
        ring_any    = 256'd0;
        rotate_any  = 3'd0;
        control_any = {CONTROL{1'b0}};
        for (link = 0; link < LINKS; link = link + 1) begin
            ring_any    = ring_any | {stage_head[224*link +: 224], 32'd0}
                                   | {32'd0, stage_tail[224*link +: 224]};
            rotate_any  = rotate_any | stage_rotate[3*link +: 3];
            control_any = control_any | stage_control[CONTROL*link +: CONTROL];
        end
    end

    reg [255:0]       ring;
    reg [2:0]         rotate;
    reg [CONTROL-1:0] ring_control;

    always @(posedge clk)
        ring <= ring_any;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate       <= 3'd0;
            ring_control <= {CONTROL{1'b0}};
        end else begin
            rotate       <= rotate_any;
            ring_control <= control_any;
        end
    end

    // Rotate
    // The word starts at ring chunk offset + 1, chunk 0 being the most
    // significant.

    wire [255:0] by_four = rotate[2] ? {ring[127:0], ring[255:128]} : ring;
    wire [255:0] by_two  = rotate[1] ? {by_four[191:0], by_four[255:192]} : by_four;
    wire [255:0] by_one  = rotate[0] ? {by_two[223:0], by_two[255:224]} : by_two;

    always @(posedge clk)
        packed_word <= by_one;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            packed_control <= {CONTROL{1'b0}};
        else
            packed_control <= ring_control;

endmodule

`default_nettype wire
