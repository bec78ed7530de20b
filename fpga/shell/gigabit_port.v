`default_nettype none

// Gigabit RGMII port of the shell. Frames from the PHY pass the receive MAC
// into the receive buffer, the protocol engine in the core domain answers ARP
// and register requests through the host master, and the transmit MAC sends
// its replies ahead of the frames of the forward path. Trace read operations
// go to the trace store instead of the register bus. The port's settings
// and counters sit in the register window from 0x0180, next to the PHY's
// management master and its reset, which waits for a reply in flight.

module gigabit_port #(
    parameter PHY_RESET_CYCLES = 500000,
    // Management frames are refused for this long after PHY_RESET_N rises
    parameter PHY_WAIT_CYCLES = 250000,
    // Receive data delay after the cfg reset, 64 taps of about 25 ps
    parameter RX_DELAY_TAPS = 64
) (
    input  wire        core_clk,
    input  wire        cfg_rst_n,
    input  wire        port_rst_n,
    input  wire        tx_clk,

    input  wire        rgmii_rx_clk,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_tx_clk,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,

    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_oe,
    input  wire        mdio_in,
    output reg         phy_reset_n,

    output wire        host_req,
    output wire        host_we,
    output wire [15:0] host_addr,
    output wire [31:0] host_wdata,
    input  wire        host_ack,
    input  wire [31:0] host_rdata,
    input  wire        host_busy,

    output wire        trace_read_req,
    input  wire        trace_read_ack,
    input  wire [31:0] trace_read_data,
    input  wire        trace_read_busy,
    output reg         trace_release,
    output reg         trace_rewind,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [6:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    input  wire        fwd_valid,
    input  wire [7:0]  fwd_data,
    input  wire        fwd_last,
    output wire        fwd_ready
);

    localparam [6:0] ADDR_MAC_HI         = 7'h00;
    localparam [6:0] ADDR_MAC_LO         = 7'h01;
    localparam [6:0] ADDR_IP             = 7'h02;
    localparam [6:0] ADDR_UDP            = 7'h03;
    localparam [6:0] ADDR_RX_FRAMES      = 7'h04;
    localparam [6:0] ADDR_RX_FCS_ERRORS  = 7'h05;
    localparam [6:0] ADDR_RX_DROPS       = 7'h06;
    localparam [6:0] ADDR_REQUESTS       = 7'h07;
    localparam [6:0] ADDR_REQUEST_ERRORS = 7'h08;
    localparam [6:0] ADDR_ARP_REPLIES    = 7'h09;
    localparam [6:0] ADDR_TX_FRAMES      = 7'h0A;
    localparam [6:0] ADDR_MDIO_COMMAND   = 7'h10;
    localparam [6:0] ADDR_MDIO_STATUS    = 7'h11;
    localparam [6:0] ADDR_PHY_CONTROL    = 7'h12;
    localparam [6:0] ADDR_RX_DELAY       = 7'h13;

    // Port reset in the RGMII domains
    wire rx_rst_n;
    wire tx_rst_n;

    cell_reset_sync rx_reset (
        .clk       (rgmii_rx_clk),
        .rst_in_n  (port_rst_n),
        .rst_out_n (rx_rst_n)
    );

    cell_reset_sync tx_reset (
        .clk       (tx_clk),
        .rst_in_n  (port_rst_n),
        .rst_out_n (tx_rst_n)
    );

    wire tx_cfg_rst_n;

    cell_reset_sync tx_cfg_reset (
        .clk       (tx_clk),
        .rst_in_n  (cfg_rst_n),
        .rst_out_n (tx_cfg_rst_n)
    );

    // Pins
    wire       rx_valid;
    wire       rx_error;
    wire [7:0] rx_data;
    wire       tx_enable;
    wire [7:0] tx_data;

    wire rx_delay_loadn;
    wire rx_delay_move;
    wire rx_delay_direction;

    rgmii_io #(
        .RX_DELAY_TAPS (RX_DELAY_TAPS)
    ) pins (
        .rgmii_rx_clk (rgmii_rx_clk),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rx_delay_loadn     (rx_delay_loadn),
        .rx_delay_move      (rx_delay_move),
        .rx_delay_direction (rx_delay_direction),
        .rx_valid     (rx_valid),
        .rx_error     (rx_error),
        .rx_data      (rx_data),
        .tx_clk       (tx_clk),
        .tx_enable    (tx_enable),
        .tx_data      (tx_data),
        .rgmii_tx_clk (rgmii_tx_clk),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd)
    );

    // Settings
    reg [47:0] port_mac;
    reg [31:0] port_ip;
    reg [15:0] port_udp;

    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            port_mac <= 48'h0002_0000_0010;
            port_ip  <= 32'hC0A8_0A10;
            port_udp <= 16'h4B51;
        end else if (reg_req && reg_we) begin
            case (reg_addr)
                ADDR_MAC_HI:      port_mac[47:32] <= reg_wdata[15:0];
                ADDR_MAC_LO:      port_mac[31:0]  <= reg_wdata;
                ADDR_IP:          port_ip         <= reg_wdata;
                ADDR_UDP:         port_udp        <= reg_wdata[15:0];
                default: ;
            endcase
        end
    end

    // Request in service
    //
    // A request is served from the engine's decision until its reply's last
    // byte has gone to the ODDRX1F cells, which the sent toggle reports. A
    // port reset ends it too, but the toggle of a reply that left just before
    // the reset can still be on its way, so we settle a cut request only in
    // the fifth cycle after the reset. The engine takes no frame until the
    // eighth, so the rewind reaches the trace store before any new read.
    wire request_start;
    wire reply_sent_sync;
    reg  port_alive;
    reg  sent_previous;
    reg  serving;
    reg  cut;
    reg  [3:0] reset_history;

    wire reply_left = reply_sent_sync != sent_previous;

    always @(posedge core_clk or negedge port_rst_n) begin
        if (!port_rst_n)
            port_alive <= 1'b0;
        else
            port_alive <= 1'b1;
    end

    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            sent_previous <= 1'b0;
            serving       <= 1'b0;
            cut           <= 1'b0;
            reset_history <= 4'd0;
            trace_release <= 1'b0;
            trace_rewind  <= 1'b0;
        end else begin
            sent_previous <= reply_sent_sync;
            reset_history <= {reset_history[2:0], !port_alive};

            if (!port_alive)
                serving <= 1'b0;
            else if (request_start)
                serving <= 1'b1;
            else if (reply_left)
                serving <= 1'b0;

            if (!port_alive && serving && !reply_left)
                cut <= 1'b1;
            else if (reply_left || trace_rewind)
                cut <= 1'b0;

            trace_release <= reply_left;
            trace_rewind  <= cut && !reply_left && reset_history[3] && !reset_history[2];
        end
    end

    // PHY reset
    //
    // The count runs on the cfg reset rather than the port reset, because a
    // port reset must leave the PHY and its link up. Software gets a timed
    // pulse rather than a level, since a host that held the PHY in reset
    // through the port itself could never release it. One count covers the
    // pulse and the wait after it, during which MDIO commands are refused.
    localparam [31:0] PHY_TOTAL   = PHY_RESET_CYCLES + PHY_WAIT_CYCLES;
    localparam        PHY_BITS    = (PHY_TOTAL > 1) ? $clog2(PHY_TOTAL + 1) : 1;
    localparam [31:0] PHY_RISE    = PHY_WAIT_CYCLES + 1;
    localparam [PHY_BITS-1:0] PHY_START   = PHY_TOTAL[PHY_BITS-1:0];
    localparam [PHY_BITS-1:0] PHY_RELEASE = PHY_RISE[PHY_BITS-1:0];
    localparam [PHY_BITS-1:0] PHY_ONE     = 1;

    // The PHY is assumed to pass a frame from RGMII to the line in well under
    // this many core cycles (1.28 us), so a reply is on the wire before a
    // pulse that waited for it begins.
    localparam [5:0] PHY_GUARD = 6'd63;

    reg [PHY_BITS-1:0] phy_count;
    reg                phy_hold;
    reg                phy_pending;
    reg [5:0]          phy_guard;

    wire phy_control_write = reg_req && reg_we && reg_addr == ADDR_PHY_CONTROL && reg_wdata[0];
    wire phy_guard_end     = phy_pending && !serving && phy_guard == 6'd0;
    wire phy_start         = (phy_control_write && !serving) || phy_guard_end;

    // Pulse deferred behind a request
    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            phy_pending <= 1'b0;
            phy_guard   <= PHY_GUARD;
        end else if (phy_control_write) begin
            phy_pending <= serving;
            phy_guard   <= PHY_GUARD;
        end else if (phy_pending && !serving) begin
            phy_pending <= !phy_guard_end;
            phy_guard   <= phy_guard - 6'd1;
        end
    end

    // Pulse and wait
    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            phy_count   <= PHY_START;
            phy_reset_n <= 1'b0;
            phy_hold    <= 1'b1;
        end else if (phy_start) begin
            phy_count   <= PHY_START;
            phy_reset_n <= 1'b0;
            phy_hold    <= 1'b1;
        end else begin
            if (phy_count != {PHY_BITS{1'b0}})
                phy_count <= phy_count - PHY_ONE;
            phy_reset_n <= phy_count <= PHY_RELEASE;
            phy_hold    <= phy_count > PHY_ONE;
        end
    end

    // Receive delay
    //
    // RX_DELAY holds the tap count that the five receive DELAYFs should have.
    // After the cfg reset the cells load RX_DELAY_TAPS, and from then on we
    // step them one tap every four cycles until they match, with DIRECTION
    // settled a cycle before each MOVE pulse. Like the PHY settings, it runs
    // on the cfg reset so that a port reset keeps the tuned delay. Each step
    // uses the target taken with its direction, so a write between the two
    // never steps the wrong way.
    reg [6:0] rx_delay_target;
    reg [6:0] rx_delay_taps;
    reg [6:0] rx_delay_goal;
    reg [1:0] rx_delay_phase;
    reg       rx_delay_load;
    reg       rx_delay_step;
    reg       rx_delay_down;

    wire       rx_delay_write = reg_req && reg_we && reg_addr == ADDR_RX_DELAY;
    wire [6:0] rx_delay_next  = rx_delay_write ? reg_wdata[6:0] : rx_delay_target;

    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            rx_delay_target <= RX_DELAY_TAPS[6:0];
            rx_delay_taps   <= RX_DELAY_TAPS[6:0];
            rx_delay_goal   <= RX_DELAY_TAPS[6:0];
            rx_delay_phase  <= 2'd0;
            rx_delay_load   <= 1'b1;
            rx_delay_step   <= 1'b0;
            rx_delay_down   <= 1'b0;
        end else begin
            rx_delay_load <= 1'b0;
            rx_delay_step <= 1'b0;
            if (rx_delay_write)
                rx_delay_target <= reg_wdata[6:0];
            rx_delay_phase <= rx_delay_phase + 2'd1;
            case (rx_delay_phase)
                2'd0: begin
                          rx_delay_goal <= rx_delay_next;
                          rx_delay_down <= rx_delay_next < rx_delay_taps;
                      end
                2'd1: if (rx_delay_goal != rx_delay_taps) begin
                          rx_delay_step <= 1'b1;
                          rx_delay_taps <= rx_delay_down ? rx_delay_taps - 7'd1 : rx_delay_taps + 7'd1;
                      end
                default: ;
            endcase
        end
    end

    assign rx_delay_loadn     = !rx_delay_load;
    assign rx_delay_move      = rx_delay_step;
    assign rx_delay_direction = rx_delay_down;

    // PHY management
    //
    // The master runs on the cfg reset. A PHY has no time-out, so a frame cut
    // by a port reset would leave it mid-frame, and the next preamble would
    // complete a cut write with ones. A frame already running when a pulse
    // starts is left to finish for the same reason.
    wire        mdio_busy;
    wire        mdio_no_phy;
    wire        mdio_ignored;
    wire [15:0] mdio_read_data;

    mdio_master management (
        .clk           (core_clk),
        .rst_n         (cfg_rst_n),
        .command_write (reg_req && reg_we && reg_addr == ADDR_MDIO_COMMAND),
        .command       (reg_wdata[26:0]),
        .hold          (phy_hold),
        .status_read   (reg_req && !reg_we && reg_addr == ADDR_MDIO_STATUS),
        .busy          (mdio_busy),
        .no_phy        (mdio_no_phy),
        .ignored       (mdio_ignored),
        .read_data     (mdio_read_data),
        .mdc           (mdc),
        .mdio_out      (mdio_out),
        .mdio_oe       (mdio_oe),
        .mdio_in       (mdio_in)
    );

    // Receive MAC and buffer
    wire        buffer_read_enable;
    wire [9:0]  buffer_read_address;
    wire [31:0] buffer_read_data;
    wire [10:0] read_gray;
    wire [10:0] commit_gray;
    wire [31:0] rx_frames_gray;
    wire [31:0] rx_fcs_errors_gray;
    wire [31:0] rx_drops_gray;

    gigabit_rx receive (
        .rx_clk              (rgmii_rx_clk),
        .rx_rst_n            (rx_rst_n),
        .rx_valid            (rx_valid),
        .rx_error            (rx_error),
        .rx_data             (rx_data),
        .core_clk            (core_clk),
        .buffer_read_enable  (buffer_read_enable),
        .buffer_read_address (buffer_read_address),
        .buffer_read_data    (buffer_read_data),
        .read_gray           (read_gray),
        .commit_gray         (commit_gray),
        .frames_gray         (rx_frames_gray),
        .fcs_errors_gray     (rx_fcs_errors_gray),
        .drops_gray          (rx_drops_gray)
    );

    // Protocol engine
    wire        reply_write_enable;
    wire [8:0]  reply_write_address;
    wire [31:0] reply_write_data;
    wire        reply_toggle;
    wire [10:0] reply_length;
    wire        reply_done_toggle;
    wire        reply_sent_toggle;
    wire [31:0] requests;
    wire [31:0] request_errors;
    wire [31:0] arp_replies;

    gigabit_engine engine (
        .core_clk            (core_clk),
        .rst_n               (port_rst_n),
        .port_mac            (port_mac),
        .port_ip             (port_ip),
        .port_udp            (port_udp),
        .buffer_read_enable  (buffer_read_enable),
        .buffer_read_address (buffer_read_address),
        .buffer_read_data    (buffer_read_data),
        .commit_gray         (commit_gray),
        .read_gray           (read_gray),
        .host_req            (host_req),
        .host_we             (host_we),
        .host_addr           (host_addr),
        .host_wdata          (host_wdata),
        .host_ack            (host_ack),
        .host_rdata          (host_rdata),
        .host_busy           (host_busy),
        .trace_read_req      (trace_read_req),
        .trace_read_ack      (trace_read_ack),
        .trace_read_data     (trace_read_data),
        .trace_read_busy     (trace_read_busy),
        .reply_write_enable  (reply_write_enable),
        .reply_write_address (reply_write_address),
        .reply_write_data    (reply_write_data),
        .reply_toggle        (reply_toggle),
        .reply_length        (reply_length),
        .reply_done_toggle   (reply_done_toggle),
        .reply_sent_toggle   (reply_sent_toggle),
        .reply_sent_sync     (reply_sent_sync),
        .request_start       (request_start),
        .requests            (requests),
        .request_errors      (request_errors),
        .arp_replies         (arp_replies)
    );

    // Transmit MAC and reply buffer
    wire [31:0] tx_frames_gray;

    gigabit_tx transmit (
        .tx_clk              (tx_clk),
        .tx_rst_n            (tx_rst_n),
        .tx_cfg_rst_n        (tx_cfg_rst_n),
        .core_clk            (core_clk),
        .reply_write_enable  (reply_write_enable),
        .reply_write_address (reply_write_address),
        .reply_write_data    (reply_write_data),
        .reply_toggle        (reply_toggle),
        .reply_length        (reply_length),
        .reply_done_toggle   (reply_done_toggle),
        .reply_sent_toggle   (reply_sent_toggle),
        .fwd_valid           (fwd_valid),
        .fwd_data            (fwd_data),
        .fwd_last            (fwd_last),
        .fwd_ready           (fwd_ready),
        .tx_enable           (tx_enable),
        .tx_data             (tx_data),
        .frames_gray         (tx_frames_gray)
    );

    // Counters of the RGMII domains
    wire [127:0] counters_gray_sync;

    cell_sync2 #(.WIDTH(128)) counter_sync (
        .clk (core_clk),
        .d   ({tx_frames_gray, rx_drops_gray, rx_fcs_errors_gray, rx_frames_gray}),
        .q   (counters_gray_sync)
    );

    function [31:0] gray_to_binary(input [31:0] gray);
        integer position;
        begin
            gray_to_binary[31] = gray[31];
            for (position = 30; position >= 0; position = position - 1)
                gray_to_binary[position] = gray_to_binary[position + 1] ^ gray[position];
        end
    endfunction

    // Register reads, selected in the first cycle and decoded from Gray in the second
    reg        read_pending;
    reg        read_is_gray;
    reg [31:0] read_select;

    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            read_pending <= 1'b0;
            read_is_gray <= 1'b0;
            read_select  <= 32'd0;
            reg_ack      <= 1'b0;
            reg_rdata    <= 32'd0;
        end else begin
            read_pending <= reg_req;
            read_is_gray <= 1'b0;
            read_select  <= 32'd0;
            if (reg_req && !reg_we)
                case (reg_addr)
                    ADDR_MAC_HI:         read_select <= {16'd0, port_mac[47:32]};
                    ADDR_MAC_LO:         read_select <= port_mac[31:0];
                    ADDR_IP:             read_select <= port_ip;
                    ADDR_UDP:            read_select <= {16'd0, port_udp};
                    ADDR_REQUESTS:       read_select <= requests;
                    ADDR_REQUEST_ERRORS: read_select <= request_errors;
                    ADDR_ARP_REPLIES:    read_select <= arp_replies;
                    ADDR_MDIO_STATUS:    read_select <= {12'd0, ~phy_reset_n, mdio_ignored, mdio_no_phy,
                                                         mdio_busy || phy_hold, mdio_read_data};
                    ADDR_PHY_CONTROL:    read_select <= {31'd0, phy_pending || !phy_reset_n};
                    ADDR_RX_DELAY:       read_select <= {15'd0, rx_delay_target != rx_delay_taps,
                                                         1'b0, rx_delay_taps, 1'b0, rx_delay_target};
                    ADDR_RX_FRAMES: begin
                        read_select  <= counters_gray_sync[31:0];
                        read_is_gray <= 1'b1;
                    end
                    ADDR_RX_FCS_ERRORS: begin
                        read_select  <= counters_gray_sync[63:32];
                        read_is_gray <= 1'b1;
                    end
                    ADDR_RX_DROPS: begin
                        read_select  <= counters_gray_sync[95:64];
                        read_is_gray <= 1'b1;
                    end
                    ADDR_TX_FRAMES: begin
                        read_select  <= counters_gray_sync[127:96];
                        read_is_gray <= 1'b1;
                    end
                    default: ;
                endcase

            reg_ack   <= read_pending;
            reg_rdata <= read_is_gray ? gray_to_binary(read_select) : read_select;
        end
    end

endmodule

`default_nettype wire
