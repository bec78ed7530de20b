`default_nettype none

// Capture of all eight links on its own, for place and route with the real
// LVDS pins. The code words are folded to a few outputs so that nothing is
// optimized away.

module capture_ooc_top (
    input  wire        grpa_fwd_clk,
    input  wire [15:0] grpa_pair,
    input  wire        grpb_fwd_clk,
    input  wire [15:0] grpb_pair,
    input  wire        ooc_rst_n,
    output wire [7:0]  ooc_aligned,
    output wire [7:0]  ooc_digest
);

    wire [1:0]   link_clk;
    wire [1:0]   pll_lock;
    wire [255:0] lane_data;
    wire [1:0]   lane_valid;
    wire [31:0]  delay_loadn;
    wire [31:0]  delay_move;
    wire [31:0]  delay_direction;
    wire [31:0]  delay_cflag;
    wire [7:0]   cap_valid;
    wire [2015:0] cap_code;
    wire [31:0]  cap_sync;
    wire [31:0]  lane_locked;
    wire [1:0]   group_rst_n;

    genvar group;
    generate
        for (group = 0; group < 2; group = group + 1) begin : side
            reg [3:0] release_sync;

            // reset release per link domain
            always @(posedge link_clk[group] or negedge ooc_rst_n) begin
                if (!ooc_rst_n)
                    release_sync <= 4'd0;
                else
                    release_sync <= {release_sync[2:0], pll_lock[group]};
            end

            assign group_rst_n[group] = release_sync[3];

            group_io #(
                .SIDE(group == 0 ? "A" : "B")
            ) io (
                .fwd_clk(group == 0 ? grpa_fwd_clk : grpb_fwd_clk),
                .pair(group == 0 ? grpa_pair : grpb_pair),
                .link_clk(link_clk[group]),
                .pll_lock(pll_lock[group]),
                .lane_data(lane_data[128 * group +: 128]),
                .lane_valid(lane_valid[group]),
                .rst_n(group_rst_n[group]),
                .delay_loadn(delay_loadn[16 * group +: 16]),
                .delay_move(delay_move[16 * group +: 16]),
                .delay_direction(delay_direction[16 * group +: 16]),
                .delay_cflag(delay_cflag[16 * group +: 16])
            );
        end
    endgenerate

    genvar link;
    generate
        for (link = 0; link < 8; link = link + 1) begin : capture
            reg [15:0] fold;
            reg        digest;

            link_capture capture (
                .link_clk(link_clk[link / 4]),
                .link_rst_n(group_rst_n[link / 4]),
                .lane_data(lane_data[32 * link +: 32]),
                .lane_valid(lane_valid[link / 4]),
                .delay_loadn(delay_loadn[4 * link +: 4]),
                .delay_move(delay_move[4 * link +: 4]),
                .delay_direction(delay_direction[4 * link +: 4]),
                .delay_cflag(delay_cflag[4 * link +: 4]),
                .cap_valid(cap_valid[link]),
                .cap_code(cap_code[252 * link +: 252]),
                .cap_sync(cap_sync[4 * link +: 4]),
                .cap_aligned(ooc_aligned[link]),
                .lane_locked(lane_locked[4 * link +: 4]),
                .relock(1'b0)
            );

            // fold in two registered stages
            integer index;
            always @(posedge link_clk[link / 4]) begin
                for (index = 0; index < 15; index = index + 1)
                    fold[index] <= ^cap_code[252 * link + 16 * index +: 16];
                fold[15] <= ^cap_code[252 * link + 240 +: 12] ^ ^cap_sync[4 * link +: 4] ^ ^lane_locked[4 * link +: 4];
                if (cap_valid[link])
                    digest <= ^fold;
            end

            assign ooc_digest[link] = digest;
        end
    endgenerate

endmodule

`default_nettype wire
