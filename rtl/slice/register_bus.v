`default_nettype none

// Core-domain register bus with two masters. A request from the SPI target
// (toggle with held fields) or the host is granted into a single access stage,
// SPI first, and completes one cycle later, or when the shell window answers.
// A request can be granted in the cycle its predecessor completes, so requests
// that meet in one cycle are served one after the other in SPI, host order.
// Every SPI write that reaches the bus is counted as made or as dropped.

module register_bus (
    input  wire          core_clk,
    input  wire          cfg_rst_n,
    input  wire          core_in_reset,
    input  wire          spi_in_reset,

    input  wire          spi_request_toggle,
    input  wire          spi_request_write,
    input  wire          spi_request_drop,
    input  wire [15:0]   spi_request_address,
    input  wire [31:0]   spi_request_wdata,
    output reg  [31:0]   spi_read_data,

    input  wire          host_req,
    input  wire          host_we,
    input  wire [15:0]   host_addr,
    input  wire [31:0]   host_wdata,
    output reg           host_ack,
    output reg  [31:0]   host_rdata,
    output reg           host_busy,

    output reg           shell_req,
    output reg           shell_we,
    output reg  [7:0]    shell_addr,
    output reg  [31:0]   shell_wdata,
    input  wire          shell_ack,
    input  wire [31:0]   shell_rdata,

    output reg  [7:0]    control_pulse,
    output reg  [1:0]    ecc_inject,
    output reg  [8:0]    packet_frames,
    output reg  [11:0]   flush_time,
    output reg  [31:0]   group_lock_wait,
    output reg  [47:0]   mac_dst,
    output reg  [47:0]   mac_src,
    output reg  [31:0]   ip_src,
    output reg  [31:0]   ip_dst,
    output reg  [31:0]   udp_ports,
    output reg  [7:0]    ip_ttl,
    output reg  [5:0]    ip_dscp,
    output reg           bx_clear_request,

    input  wire [1:0]    group_running,
    input  wire [1:0]    group_pll_locked,
    input  wire [1:0]    group_clock_alive,
    input  wire [7:0]    frame_locks,
    input  wire [31:0]   ecc_corrected,
    input  wire [31:0]   ecc_uncorrectable,
    input  wire [31:0]   uplink_packets,
    input  wire [31:0]   uplink_stalls,
    input  wire [31:0]   trace_mux_lost,
    input  wire          bx_clear_waiting,
    input  wire [31:0]   bx_count,
    input  wire [31:0]   bx_before_clear,
    input  wire [31:0]   stale_rows,
    output reg  [2:0]    link_word_select,
    input  wire [255:0]  link_words
);

    localparam [31:0] ID_VALUE      = 32'h4B44_4151;
    localparam [31:0] VERSION_VALUE = 32'h0002_0000;
    localparam [1:0]  SHELL_LIMIT   = 2'd3;

    // SPI request crossing

    wire spi_toggle_sync;
    reg  spi_toggle_last;

    cell_sync2 #(.WIDTH(1)) u_spi_sync (
        .clk (core_clk),
        .d   (spi_request_toggle),
        .q   (spi_toggle_sync)
    );

    wire spi_pending = !spi_in_reset && (spi_toggle_sync != spi_toggle_last);

    // Access stage

    reg        stage_valid;
    reg        stage_spi;
    reg        stage_write;
    reg        stage_reject;
    reg        stage_shell;
    reg [15:0] stage_address;
    reg [31:0] stage_wdata;
    reg [1:0]  stage_wait;

    wire stage_done = stage_valid &&
                      (!stage_shell || stage_reject || shell_ack || stage_wait == SHELL_LIMIT);
    wire stage_free = !stage_valid || stage_done;
    wire stage_host = stage_valid && !stage_spi;

    wire grant_spi  = stage_free && spi_pending;
    wire grant_host = stage_free && !spi_pending && host_req && !host_ack && !stage_host;
    wire grant      = grant_spi || grant_host;

    wire [15:0] grant_address = grant_spi ? spi_request_address : host_addr;
    wire        grant_write   = grant_spi ? spi_request_write   : host_we;
    wire [31:0] grant_wdata   = grant_spi ? spi_request_wdata   : host_wdata;
    wire        grant_shell   = (grant_address[15:8] == 8'h01);

    // A write answered 0x5A goes through the stage like one granted in reset
    wire        grant_reject  = core_in_reset || (grant_spi && spi_request_drop);

    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            spi_toggle_last <= 1'b0;
            stage_valid     <= 1'b0;
            stage_spi       <= 1'b0;
            stage_write     <= 1'b0;
            stage_reject    <= 1'b0;
            stage_shell     <= 1'b0;
            stage_address   <= 16'd0;
            stage_wdata     <= 32'd0;
            stage_wait      <= 2'd0;
            shell_req       <= 1'b0;
            shell_we        <= 1'b0;
            shell_addr      <= 8'd0;
            shell_wdata     <= 32'd0;
        end else begin
            if (spi_in_reset || grant_spi)
                spi_toggle_last <= spi_toggle_sync;

            shell_req <= 1'b0;
            if (stage_valid && stage_wait != SHELL_LIMIT)
                stage_wait <= stage_wait + 2'd1;

            if (grant) begin
                stage_valid   <= 1'b1;
                stage_spi     <= grant_spi;
                stage_write   <= grant_write;
                stage_reject  <= grant_reject;
                stage_shell   <= grant_shell;
                stage_address <= grant_address;
                stage_wdata   <= grant_wdata;
                stage_wait    <= 2'd0;
                if (grant_shell && !grant_reject) begin
                    shell_req   <= 1'b1;
                    shell_we    <= grant_write;
                    shell_addr  <= grant_address[7:0];
                    shell_wdata <= grant_wdata;
                end
            end else if (stage_done) begin
                stage_valid <= 1'b0;
            end
        end
    end

    // Read data
    // The read mux is an AND-OR of one-hot selects decoded from the granted
    // address and registered with it. Each link's word is picked beside its
    // counter copy by link_word_select, so only 32 bits per link come here,
    // which keeps the counter copies and the link counters behind them from
    // being drawn to the bus.

    wire [5:0] grant_link_offset = grant_address[5:0] - 6'h20;
    wire       grant_link_space  = (grant_address[15:7] == 9'd0) &&
                                   (grant_address[6:5] == 2'b01 || grant_address[6:5] == 2'b10);
    wire       grant_base_space  = (grant_address[15:5] == 11'd0);
    wire [7:0] grant_link        = grant_link_space ? (8'd1 << grant_link_offset[5:3]) : 8'd0;

    reg [7:0]  select_link;
    reg [31:0] select_base;

    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            link_word_select <= 3'd0;
            select_link      <= 8'd0;
            select_base      <= 32'd0;
        end else if (grant) begin
            link_word_select <= grant_link_offset[2:0];
            select_link      <= grant_link;
            select_base      <= grant_base_space ? (32'd1 << grant_address[4:0]) : 32'd0;
        end
    end

    wire [31:0] status_word = {8'd0,
                               6'd0, group_clock_alive,
                               frame_locks,
                               3'd0, group_pll_locked, group_running, core_in_reset};

    // SPI write counters
    //
    // These sit on the cfg reset with the rest of the bus, never on the core
    // reset, because a write dropped in a core reset must still be counted.

    reg [31:0] spi_writes;
    reg [31:0] spi_writes_dropped;

    wire spi_write_end = stage_done && stage_spi && stage_write;

    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            spi_writes         <= 32'd0;
            spi_writes_dropped <= 32'd0;
        end else if (spi_write_end) begin
            if (stage_reject)
                spi_writes_dropped <= spi_writes_dropped + 32'd1;
            else
                spi_writes <= spi_writes + 32'd1;
        end
    end

    reg [32*32-1:0] base_words;

    always @(*) begin
        base_words = {32*32{1'b0}};
        base_words[32 * 5'h00 +: 32] = ID_VALUE;
        base_words[32 * 5'h01 +: 32] = VERSION_VALUE;
        base_words[32 * 5'h03 +: 32] = status_word;
        base_words[32 * 5'h04 +: 32] = {23'd0, packet_frames};
        base_words[32 * 5'h05 +: 32] = {20'd0, flush_time};
        base_words[32 * 5'h06 +: 32] = group_lock_wait;
        base_words[32 * 5'h08 +: 32] = {16'd0, mac_dst[47:32]};
        base_words[32 * 5'h09 +: 32] = mac_dst[31:0];
        base_words[32 * 5'h0A +: 32] = {16'd0, mac_src[47:32]};
        base_words[32 * 5'h0B +: 32] = mac_src[31:0];
        base_words[32 * 5'h0C +: 32] = ip_src;
        base_words[32 * 5'h0D +: 32] = ip_dst;
        base_words[32 * 5'h0E +: 32] = udp_ports;
        base_words[32 * 5'h0F +: 32] = {18'd0, ip_dscp, ip_ttl};
        base_words[32 * 5'h11 +: 32] = ecc_corrected;
        base_words[32 * 5'h12 +: 32] = ecc_uncorrectable;
        base_words[32 * 5'h13 +: 32] = uplink_packets;
        base_words[32 * 5'h14 +: 32] = uplink_stalls;
        base_words[32 * 5'h15 +: 32] = trace_mux_lost;
        base_words[32 * 5'h16 +: 32] = spi_writes;
        base_words[32 * 5'h17 +: 32] = spi_writes_dropped;
        // A clear written in the last access waits from the next cycle, but
        // already reads as waiting.
        base_words[32 * 5'h18 +: 32] = {31'd0, bx_clear_waiting | bx_clear_request};
        base_words[32 * 5'h19 +: 32] = bx_count;
        base_words[32 * 5'h1A +: 32] = bx_before_clear;
        base_words[32 * 5'h1B +: 32] = stale_rows;
    end

    reg [31:0] read_word;
    integer word;

    always @(*) begin
        read_word = (stage_shell && shell_ack) ? shell_rdata : 32'd0;
        for (word = 0; word < 8; word = word + 1)
            read_word = read_word | ({32{select_link[word]}} & link_words[32 * word +: 32]);
        for (word = 0; word < 32; word = word + 1)
            read_word = read_word | ({32{select_base[word]}} & base_words[32 * word +: 32]);
    end

    // Completion and register writes

    wire complete       = stage_done;
    wire complete_write = complete && stage_write && !stage_reject && !stage_shell;
    wire [31:0] answer  = stage_reject ? 32'd0 : read_word;

    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            spi_read_data   <= 32'd0;
            host_ack        <= 1'b0;
            host_rdata      <= 32'd0;
            host_busy       <= 1'b1;
            control_pulse   <= 8'd0;
            ecc_inject      <= 2'd0;
            packet_frames   <= 9'd320;
            flush_time      <= 12'd200;
            group_lock_wait <= 32'd256;
            mac_dst         <= 48'h0002_0000_0001;
            mac_src         <= 48'h0002_0000_0002;
            ip_src          <= 32'hC0A8_0A02;
            ip_dst          <= 32'hC0A8_0A01;
            udp_ports       <= 32'hC000_0FA0;
            ip_ttl          <= 8'h40;
            ip_dscp         <= 6'd0;
            bx_clear_request <= 1'b0;
        end else begin
            host_ack      <= complete && !stage_spi;
            // With the acknowledge, busy tells whether this access was turned
            // away. One granted just before a core reset completes in the
            // reset's first cycle with its data and write, so it is not busy.
            host_busy     <= (complete && !stage_spi) ? stage_reject : core_in_reset;
            control_pulse <= 8'd0;
            ecc_inject    <= 2'd0;
            bx_clear_request <= 1'b0;

            if (complete && !stage_spi)
                host_rdata <= stage_write ? 32'd0 : answer;
            if (complete && stage_spi && !stage_write)
                spi_read_data <= answer;

            if (complete_write && stage_address[15:5] == 11'd0)
                case (stage_address[4:0])
                    5'h02: control_pulse <= stage_wdata[7:0];
                    5'h04: packet_frames <= (stage_wdata < 32'd147) ? 9'd147 :
                                            (stage_wdata > 32'd320) ? 9'd320 :
                                            stage_wdata[8:0];
                    5'h05: flush_time    <= (stage_wdata == 32'd0)    ? 12'd1 :
                                            (stage_wdata > 32'd234)  ? 12'd234  :
                                            stage_wdata[11:0];
                    5'h06: group_lock_wait      <= stage_wdata;
                    5'h08: mac_dst[47:32]       <= stage_wdata[15:0];
                    5'h09: mac_dst[31:0]        <= stage_wdata;
                    5'h0A: mac_src[47:32]       <= stage_wdata[15:0];
                    5'h0B: mac_src[31:0]        <= stage_wdata;
                    5'h0C: ip_src               <= stage_wdata;
                    5'h0D: ip_dst               <= stage_wdata;
                    5'h0E: udp_ports            <= stage_wdata;
                    5'h0F: {ip_dscp, ip_ttl}    <= stage_wdata[13:0];
                    5'h10: ecc_inject           <= stage_wdata[1:0];
                    5'h18: bx_clear_request     <= stage_wdata[0];
                    default: ;
                endcase
        end
    end

endmodule

`default_nettype wire
