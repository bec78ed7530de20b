`default_nettype none

// Core-domain register bus with two masters. A request from the SPI target
// (toggle with held fields) or the host is granted into a single access stage,
// SPI first, and completes one cycle later, or when the shell window answers.
// A request can be granted in the cycle its predecessor completes, so requests
// that meet in one cycle are served one after the other in SPI, host order.

module register_bus (
    input  wire          core_clk,
    input  wire          cfg_rst_n,
    input  wire          core_in_reset,
    input  wire          spi_in_reset,

    input  wire          spi_request_toggle,
    input  wire          spi_request_write,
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

    output reg  [5:0]    control_pulse,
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

    input  wire [1:0]    group_running,
    input  wire [1:0]    group_pll_locked,
    input  wire [1:0]    group_clock_alive,
    input  wire [47:0]   link_status,
    input  wire [31:0]   ecc_corrected,
    input  wire [31:0]   ecc_uncorrectable,
    input  wire [31:0]   uplink_packets,
    input  wire [31:0]   uplink_stalls,
    input  wire [255:0]  link_packets,
    input  wire [79:0]   row_peak,
    input  wire [1279:0] link_counters
);

    localparam [31:0] ID_VALUE      = 32'h4B44_4151;
    localparam [31:0] VERSION_VALUE = 32'h0001_0000;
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
                stage_reject  <= core_in_reset;
                stage_shell   <= grant_shell;
                stage_address <= grant_address;
                stage_wdata   <= grant_wdata;
                stage_wait    <= 2'd0;
                if (grant_shell && !core_in_reset) begin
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

    wire [5:0] link_offset = stage_address[5:0] - 6'h20;
    wire [2:0] link_index  = link_offset[5:3];
    wire       link_space  = (stage_address[15:7] == 9'd0) &&
                             (stage_address[6:5] == 2'b01 || stage_address[6:5] == 2'b10);

    wire [159:0] link_block = link_counters[160*link_index +: 160];

    wire [7:0] frame_locks = {link_status[47], link_status[41], link_status[35], link_status[29],
                              link_status[23], link_status[17], link_status[11], link_status[5]};

    wire [31:0] status_word = {8'd0,
                               6'd0, group_clock_alive,
                               frame_locks,
                               3'd0, group_pll_locked, group_running, core_in_reset};

    reg [31:0] link_word;

    always @(*) begin
        case (link_offset[2:0])
            3'd0:    link_word = link_block[31:0];
            3'd1:    link_word = link_block[63:32];
            3'd2:    link_word = link_block[95:64];
            3'd3:    link_word = link_block[127:96];
            3'd4:    link_word = link_block[159:128];
            3'd5:    link_word = link_packets[32*link_index +: 32];
            3'd6:    link_word = {22'd0, row_peak[10*link_index +: 10]};
            default: link_word = {26'd0, link_status[6*link_index +: 6]};
        endcase
    end

    reg [31:0] read_word;

    always @(*) begin
        read_word = 32'd0;
        if (stage_shell)
            read_word = shell_ack ? shell_rdata : 32'd0;
        else if (link_space)
            read_word = link_word;
        else if (stage_address[15:5] == 11'd0)
            case (stage_address[4:0])
                5'h00: read_word = ID_VALUE;
                5'h01: read_word = VERSION_VALUE;
                5'h03: read_word = status_word;
                5'h04: read_word = {23'd0, packet_frames};
                5'h05: read_word = {20'd0, flush_time};
                5'h06: read_word = group_lock_wait;
                5'h08: read_word = {16'd0, mac_dst[47:32]};
                5'h09: read_word = mac_dst[31:0];
                5'h0A: read_word = {16'd0, mac_src[47:32]};
                5'h0B: read_word = mac_src[31:0];
                5'h0C: read_word = ip_src;
                5'h0D: read_word = ip_dst;
                5'h0E: read_word = udp_ports;
                5'h0F: read_word = {18'd0, ip_dscp, ip_ttl};
                5'h11: read_word = ecc_corrected;
                5'h12: read_word = ecc_uncorrectable;
                5'h13: read_word = uplink_packets;
                5'h14: read_word = uplink_stalls;
                default: read_word = 32'd0;
            endcase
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
            control_pulse   <= 6'd0;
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
        end else begin
            host_ack      <= complete && !stage_spi;
            host_busy     <= core_in_reset || (complete && !stage_spi && stage_reject);
            control_pulse <= 6'd0;
            ecc_inject    <= 2'd0;

            if (complete && !stage_spi)
                host_rdata <= stage_write ? 32'd0 : answer;
            if (complete && stage_spi && !stage_write)
                spi_read_data <= answer;

            if (complete_write && stage_address[15:5] == 11'd0)
                case (stage_address[4:0])
                    5'h02: control_pulse <= stage_wdata[5:0];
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
                    default: ;
                endcase
        end
    end

endmodule

`default_nettype wire
