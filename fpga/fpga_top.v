`default_nettype none

// FPGA prototype of the readout slice on the LFE5U-85F. The shell around the
// slice holds the PLLs, the LVDS groups and the speed bridge. Interfaces whose
// units are not built yet (SDRAM, RGMII transmit, MDIO) are held inactive.

module fpga_top (
    // Board clock and reset
    input  wire        osc_25m,
    input  wire        reset_button_n,

    // LVDS groups, forwarded clock and 16 data pairs each
    input  wire        grpa_fwd_clk,
    input  wire [15:0] grpa_pair,
    input  wire        grpb_fwd_clk,
    input  wire [15:0] grpb_pair,

    // SPI configuration port
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    // SDRAM, 16M x 32
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    // RGMII and management
    input  wire        rgmii_rx_clk,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_tx_clk,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        mdc,
    inout  wire        mdio,

    output wire [7:0]  led
);

    // Clocks and power-on reset

    wire core_clk;
    wire rgmii_tx_clock;
    wire sdram_clock;
    wire sdram_pin_clock;
    wire core_pll_locked;

    core_clocking clocks (
        .osc_25m       (osc_25m),
        .core_clk      (core_clk),
        .rgmii_tx_clk  (rgmii_tx_clock),
        .sdram_clk     (sdram_clock),
        .sdram_pin_clk (sdram_pin_clock),
        .locked        (core_pll_locked)
    );

    wire por_n = reset_button_n & core_pll_locked;

    // LVDS groups

    wire         grpa_link_clk;
    wire         grpa_pll_lock;
    wire [127:0] grpa_lane_data;
    wire         grpa_lane_valid;
    wire         grpa_rst_n;
    wire [15:0]  grpa_delay_loadn;
    wire [15:0]  grpa_delay_move;
    wire [15:0]  grpa_delay_direction;
    wire [15:0]  grpa_delay_cflag;

    group_io #(.SIDE("A")) group_a (
        .fwd_clk         (grpa_fwd_clk),
        .pair            (grpa_pair),
        .link_clk        (grpa_link_clk),
        .pll_lock        (grpa_pll_lock),
        .lane_data       (grpa_lane_data),
        .lane_valid      (grpa_lane_valid),
        .rst_n           (grpa_rst_n),
        .delay_loadn     (grpa_delay_loadn),
        .delay_move      (grpa_delay_move),
        .delay_direction (grpa_delay_direction),
        .delay_cflag     (grpa_delay_cflag)
    );

    wire         grpb_link_clk;
    wire         grpb_pll_lock;
    wire [127:0] grpb_lane_data;
    wire         grpb_lane_valid;
    wire         grpb_rst_n;
    wire [15:0]  grpb_delay_loadn;
    wire [15:0]  grpb_delay_move;
    wire [15:0]  grpb_delay_direction;
    wire [15:0]  grpb_delay_cflag;

    group_io #(.SIDE("B")) group_b (
        .fwd_clk         (grpb_fwd_clk),
        .pair            (grpb_pair),
        .link_clk        (grpb_link_clk),
        .pll_lock        (grpb_pll_lock),
        .lane_data       (grpb_lane_data),
        .lane_valid      (grpb_lane_valid),
        .rst_n           (grpb_rst_n),
        .delay_loadn     (grpb_delay_loadn),
        .delay_move      (grpb_delay_move),
        .delay_direction (grpb_delay_direction),
        .delay_cflag     (grpb_delay_cflag)
    );

    // Slice

    wire         mac_valid;
    wire         mac_ready;
    wire [255:0] mac_data;
    wire         mac_start;
    wire         mac_end;
    wire [4:0]   mac_empty;
    wire         mac_error;

    wire         shell_req;
    wire         shell_we;
    wire [7:0]   shell_addr;
    wire [31:0]  shell_wdata;
    wire         shell_ack;
    wire [31:0]  shell_rdata;

    wire         checker_rst_n;
    wire [47:0]  cfg_mac_dst;
    wire [47:0]  cfg_mac_src;
    wire [31:0]  cfg_ip_src;
    wire [31:0]  cfg_ip_dst;
    wire [15:0]  cfg_udp_base_port;
    wire [15:0]  cfg_udp_dst_port;
    wire [7:0]   cfg_ip_ttl;
    wire [5:0]   cfg_ip_dscp;
    wire         spi_miso_out;
    wire         spi_miso_oe;

    wire         status_core_in_reset;
    wire [1:0]   status_group_running;
    wire [1:0]   status_pll_locked;
    wire [7:0]   status_frame_lock;

    // The gigabit host protocol is not built, so its register master stays idle.
    // verilator lint_off PINCONNECTEMPTY
    readout_slice slice (
        .core_clk             (core_clk),
        .por_n                (por_n),
        .grpa_link_clk        (grpa_link_clk),
        .grpa_pll_lock        (grpa_pll_lock),
        .grpa_lane_data       (grpa_lane_data),
        .grpa_lane_valid      (grpa_lane_valid),
        .grpa_rst_n           (grpa_rst_n),
        .grpa_delay_loadn     (grpa_delay_loadn),
        .grpa_delay_move      (grpa_delay_move),
        .grpa_delay_direction (grpa_delay_direction),
        .grpa_delay_cflag     (grpa_delay_cflag),
        .grpb_link_clk        (grpb_link_clk),
        .grpb_pll_lock        (grpb_pll_lock),
        .grpb_lane_data       (grpb_lane_data),
        .grpb_lane_valid      (grpb_lane_valid),
        .grpb_rst_n           (grpb_rst_n),
        .grpb_delay_loadn     (grpb_delay_loadn),
        .grpb_delay_move      (grpb_delay_move),
        .grpb_delay_direction (grpb_delay_direction),
        .grpb_delay_cflag     (grpb_delay_cflag),
        .spi_sclk             (spi_sclk),
        .spi_cs_n             (spi_cs_n),
        .spi_mosi             (spi_mosi),
        .spi_miso             (spi_miso_out),
        .spi_miso_oe          (spi_miso_oe),
        .mac_valid            (mac_valid),
        .mac_ready            (mac_ready),
        .mac_data             (mac_data),
        .mac_start            (mac_start),
        .mac_end              (mac_end),
        .mac_empty            (mac_empty),
        .mac_error            (mac_error),
        .host_req             (1'b0),
        .host_we              (1'b0),
        .host_addr            (16'd0),
        .host_wdata           (32'd0),
        .host_ack             (),
        .host_rdata           (),
        .host_busy            (),
        .shell_req            (shell_req),
        .shell_we             (shell_we),
        .shell_addr           (shell_addr),
        .shell_wdata          (shell_wdata),
        .shell_ack            (shell_ack),
        .shell_rdata          (shell_rdata),
        .checker_rst_n        (checker_rst_n),
        .cfg_mac_dst          (cfg_mac_dst),
        .cfg_mac_src          (cfg_mac_src),
        .cfg_ip_src           (cfg_ip_src),
        .cfg_ip_dst           (cfg_ip_dst),
        .cfg_udp_base_port    (cfg_udp_base_port),
        .cfg_udp_dst_port     (cfg_udp_dst_port),
        .cfg_ip_ttl           (cfg_ip_ttl),
        .cfg_ip_dscp          (cfg_ip_dscp),
        .status_core_in_reset (status_core_in_reset),
        .status_group_running (status_group_running),
        .status_pll_locked    (status_pll_locked),
        .status_frame_lock    (status_frame_lock)
    );
    // verilator lint_on PINCONNECTEMPTY

    assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;

    // Speed bridge, checker on its own reset

    speed_bridge bridge (
        .clk               (core_clk),
        .rst_n             (checker_rst_n),
        .mac_valid         (mac_valid),
        .mac_ready         (mac_ready),
        .mac_data          (mac_data),
        .mac_start         (mac_start),
        .mac_end           (mac_end),
        .mac_empty         (mac_empty),
        .mac_error         (mac_error),
        .cfg_mac_dst       (cfg_mac_dst),
        .cfg_mac_src       (cfg_mac_src),
        .cfg_ip_src        (cfg_ip_src),
        .cfg_ip_dst        (cfg_ip_dst),
        .cfg_udp_base_port (cfg_udp_base_port),
        .cfg_udp_dst_port  (cfg_udp_dst_port),
        .cfg_ip_ttl        (cfg_ip_ttl),
        .cfg_ip_dscp       (cfg_ip_dscp),
        .shell_req         (shell_req),
        .shell_we          (shell_we),
        .shell_addr        (shell_addr),
        .shell_wdata       (shell_wdata),
        .shell_ack         (shell_ack),
        .shell_rdata       (shell_rdata)
    );

    // SDRAM held idle: clock stopped, CKE low, NOP, DQ released

    assign sdram_clk   = 1'b0;
    assign sdram_cke   = 1'b0;
    assign sdram_cs_n  = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n  = 1'b1;
    assign sdram_ba    = 2'd0;
    assign sdram_a     = 13'd0;
    assign sdram_dqm   = 4'hF;
    assign sdram_dq    = 32'bz;

    // RGMII transmit and management held idle

    assign rgmii_tx_clk = 1'b0;
    assign rgmii_tx_ctl = 1'b0;
    assign rgmii_txd    = 4'd0;
    assign mdc          = 1'b0;
    assign mdio         = 1'bz;

    // Status LEDs

    assign led = {&status_frame_lock[7:4], &status_frame_lock[3:0],
                  status_pll_locked, status_group_running,
                  core_pll_locked, ~status_core_in_reset};

    // The receive side, the SDRAM data and the spare PLL clocks have no unit yet.
    // verilator lint_off UNUSEDSIGNAL
    wire unused_inputs = ^{rgmii_rx_clk, rgmii_rx_ctl, rgmii_rxd, sdram_dq, mdio,
                           rgmii_tx_clock, sdram_clock, sdram_pin_clock};
    // verilator lint_on UNUSEDSIGNAL

endmodule

`default_nettype wire
