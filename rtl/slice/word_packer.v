`default_nettype none

// Shared 224-to-256 packing stage behind the write arbiter

module word_packer #(
    parameter LINKS   = 8,
    parameter CONTROL = 26
) (
    input  wire                     clk,
    input  wire                     rst_n,

    input  wire [LINKS*256-1:0]     stage_ring,
    input  wire [LINKS*3-1:0]       stage_rotate,
    input  wire [LINKS*CONTROL-1:0] stage_control,

    output reg  [255:0]             packed_word,
    output reg  [CONTROL-1:0]       packed_control
);

    localparam GROUPS = LINKS / 4;

    // Merge the links into one ring of 8 chunks
    // Only the granted link drives non-zero staging data, so an OR is a mux.
    // The rings are ORed by group of four links first and the group terms
    // are kept, so the merge of each LVDS group can be placed beside it and
    // only one ring per group crosses to the packer.

    (* keep *) wire [GROUPS*256-1:0] group_ring;

    reg [255:0]       ring_any;
    reg [2:0]         rotate_any;
    reg [CONTROL-1:0] control_any;

    genvar group;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : groups
            assign group_ring[256*group +: 256] = stage_ring[1024*group +: 256]
                                                | stage_ring[1024*group + 256 +: 256]
                                                | stage_ring[1024*group + 512 +: 256]
                                                | stage_ring[1024*group + 768 +: 256];
        end
    endgenerate

    integer link;
    integer index;

    always @* begin
        ring_any    = 256'd0;
        rotate_any  = 3'd0;
        control_any = {CONTROL{1'b0}};
        for (index = 0; index < GROUPS; index = index + 1)
            ring_any = ring_any | group_ring[256*index +: 256];
        for (link = 0; link < LINKS; link = link + 1) begin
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
