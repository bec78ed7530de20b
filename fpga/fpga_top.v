`default_nettype none

// FPGA prototype of the readout slice on the LFE5U-85F. The shell around the
// slice holds the PLLs, the LVDS groups, the speed bridge with its forward path
// and the gigabit port with the PHY's management and reset, and the trace store
// with the SDRAM controller.

module fpga_top #(
    parameter PHY_RESET_CYCLES = 500000,
    parameter PHY_WAIT_CYCLES  = 250000
) (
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
    output wire        phy_reset_n,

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
    wire         mac_renumbered;

    wire         shell_req;
    wire         shell_we;
    wire [7:0]   shell_addr;
    wire [31:0]  shell_wdata;
    wire         shell_ack;
    wire [31:0]  shell_rdata;

    wire         shell_cfg_rst_n;
    wire         checker_rst_n;
    wire         port_rst_n;
    wire         trace_rst_n;
    wire         trace_valid;
    wire [63:0]  trace_record;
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
    wire         bx_restart;

    wire         host_req;
    wire         host_we;
    wire [15:0]  host_addr;
    wire [31:0]  host_wdata;
    wire         host_ack;
    wire [31:0]  host_rdata;
    wire         host_busy;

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
        .mac_renumbered       (mac_renumbered),
        .host_req             (host_req),
        .host_we              (host_we),
        .host_addr            (host_addr),
        .host_wdata           (host_wdata),
        .host_ack             (host_ack),
        .host_rdata           (host_rdata),
        .host_busy            (host_busy),
        .shell_req            (shell_req),
        .shell_we             (shell_we),
        .shell_addr           (shell_addr),
        .shell_wdata          (shell_wdata),
        .shell_ack            (shell_ack),
        .shell_rdata          (shell_rdata),
        .trace_valid          (trace_valid),
        .trace_record         (trace_record),
        .cfg_rst_n            (shell_cfg_rst_n),
        .checker_rst_n        (checker_rst_n),
        .port_rst_n           (port_rst_n),
        .trace_rst_n          (trace_rst_n),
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
        .status_frame_lock    (status_frame_lock),
        .bx_restart           (bx_restart)
    );

    assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;

    // Shell register window: speed bridge below 0x60, forward path to 0x7F,
    // gigabit port to 0x9F, trace store to 0xBF
    wire        bridge_req  = shell_req && shell_addr[7:5] <= 3'd2;
    wire        forward_req = shell_req && shell_addr[7:5] == 3'd3;
    wire        port_req    = shell_req && shell_addr[7:5] == 3'd4;
    wire        store_req   = shell_req && shell_addr[7:5] == 3'd5;
    wire        bridge_ack;
    wire        forward_ack;
    wire        port_ack;
    wire        store_ack;
    wire [31:0] bridge_rdata;
    wire [31:0] forward_rdata;
    wire [31:0] port_rdata;
    wire [31:0] store_rdata;

    assign shell_ack   = bridge_ack | forward_ack | port_ack | store_ack;
    assign shell_rdata = ({32{bridge_ack}} & bridge_rdata) | ({32{forward_ack}} & forward_rdata)
                       | ({32{port_ack}} & port_rdata) | ({32{store_ack}} & store_rdata);

    // Speed bridge, checker on its own reset

    wire         tap_valid;
    wire [255:0] tap_data;
    wire         tap_start;
    wire         tap_end;
    wire [4:0]   tap_empty;
    wire         result_valid;
    wire         result_good;

    speed_bridge bridge (
        .clk               (core_clk),
        .rst_n             (checker_rst_n),
        .bx_restart        (bx_restart),
        .mac_valid         (mac_valid),
        .mac_ready         (mac_ready),
        .mac_data          (mac_data),
        .mac_start         (mac_start),
        .mac_end           (mac_end),
        .mac_empty         (mac_empty),
        .mac_error         (mac_error),
        .mac_renumbered    (mac_renumbered),
        .tap_valid         (tap_valid),
        .tap_data          (tap_data),
        .tap_start         (tap_start),
        .tap_end           (tap_end),
        .tap_empty         (tap_empty),
        .result_valid      (result_valid),
        .result_good       (result_good),
        .cfg_mac_dst       (cfg_mac_dst),
        .cfg_mac_src       (cfg_mac_src),
        .cfg_ip_src        (cfg_ip_src),
        .cfg_ip_dst        (cfg_ip_dst),
        .cfg_udp_base_port (cfg_udp_base_port),
        .cfg_udp_dst_port  (cfg_udp_dst_port),
        .cfg_ip_ttl        (cfg_ip_ttl),
        .cfg_ip_dscp       (cfg_ip_dscp),
        .shell_req         (bridge_req),
        .shell_we          (shell_we),
        .shell_addr        (shell_addr),
        .shell_wdata       (shell_wdata),
        .shell_ack         (bridge_ack),
        .shell_rdata       (bridge_rdata)
    );

    // Forward path and gigabit port, both on the port reset

    wire        trace_read_req;
    wire        trace_read_ack;
    wire [31:0] trace_read_data;
    wire        trace_read_busy;
    wire        trace_release;
    wire        trace_rewind;

    wire       fwd_valid;
    wire [7:0] fwd_data;
    wire       fwd_last;
    wire       fwd_ready;

    wire       mdio_out;
    wire       mdio_oe;

    forward_path forward (
        .core_clk          (core_clk),
        .cfg_rst_n         (shell_cfg_rst_n),
        .port_rst_n        (port_rst_n),
        .tx_clk            (rgmii_tx_clock),
        .tap_valid         (tap_valid),
        .tap_data          (tap_data),
        .tap_start         (tap_start),
        .tap_end           (tap_end),
        .tap_empty         (tap_empty),
        .cfg_udp_base_port (cfg_udp_base_port),
        .result_valid      (result_valid),
        .result_good       (result_good),
        .reg_req           (forward_req),
        .reg_we            (shell_we),
        .reg_addr          (shell_addr[4:0]),
        .reg_wdata         (shell_wdata),
        .reg_ack           (forward_ack),
        .reg_rdata         (forward_rdata),
        .fwd_valid         (fwd_valid),
        .fwd_data          (fwd_data),
        .fwd_last          (fwd_last),
        .fwd_ready         (fwd_ready)
    );

    gigabit_port #(
        .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
        .PHY_WAIT_CYCLES  (PHY_WAIT_CYCLES)
    ) port (
        .core_clk     (core_clk),
        .cfg_rst_n    (shell_cfg_rst_n),
        .port_rst_n   (port_rst_n),
        .tx_clk       (rgmii_tx_clock),
        .rgmii_rx_clk (rgmii_rx_clk),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_tx_clk (rgmii_tx_clk),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .mdc          (mdc),
        .mdio_out     (mdio_out),
        .mdio_oe      (mdio_oe),
        .mdio_in      (mdio),
        .phy_reset_n  (phy_reset_n),
        .host_req     (host_req),
        .host_we      (host_we),
        .host_addr    (host_addr),
        .host_wdata   (host_wdata),
        .host_ack     (host_ack),
        .host_rdata   (host_rdata),
        .host_busy    (host_busy),
        .trace_read_req  (trace_read_req),
        .trace_read_ack  (trace_read_ack),
        .trace_read_data (trace_read_data),
        .trace_read_busy (trace_read_busy),
        .trace_release   (trace_release),
        .trace_rewind    (trace_rewind),
        .reg_req      (port_req),
        .reg_we       (shell_we),
        .reg_addr     (shell_addr[6:0]),
        .reg_wdata    (shell_wdata),
        .reg_ack      (port_ack),
        .reg_rdata    (port_rdata),
        .fwd_valid    (fwd_valid),
        .fwd_data     (fwd_data),
        .fwd_last     (fwd_last),
        .fwd_ready    (fwd_ready)
    );

    assign mdio = mdio_oe ? mdio_out : 1'bz;

    // Trace store and SDRAM

    wire [31:0] sdram_dq_out;
    wire        sdram_dq_oe;

    trace_store store (
        .core_clk        (core_clk),
        .cfg_rst_n       (shell_cfg_rst_n),
        .trace_rst_n     (trace_rst_n),
        .sdram_clock     (sdram_clock),
        .sdram_pin_clock (sdram_pin_clock),
        .trace_valid     (trace_valid),
        .trace_record    (trace_record),
        .reg_req         (store_req),
        .reg_we          (shell_we),
        .reg_addr        (shell_addr[4:0]),
        .reg_wdata       (shell_wdata),
        .reg_ack         (store_ack),
        .reg_rdata       (store_rdata),
        .trace_read_req  (trace_read_req),
        .trace_read_ack  (trace_read_ack),
        .trace_read_data (trace_read_data),
        .trace_read_busy (trace_read_busy),
        .trace_release   (trace_release),
        .trace_rewind    (trace_rewind),
        .sdram_clk       (sdram_clk),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_a         (sdram_a),
        .sdram_dqm       (sdram_dqm),
        .sdram_dq_out    (sdram_dq_out),
        .sdram_dq_oe     (sdram_dq_oe),
        .sdram_dq_in     (sdram_dq)
    );

    assign sdram_dq = sdram_dq_oe ? sdram_dq_out : 32'bz;

    // Status LEDs

    assign led = {&status_frame_lock[7:4], &status_frame_lock[3:0],
                  status_pll_locked, status_group_running,
                  core_pll_locked, ~status_core_in_reset};

endmodule

`default_nettype wire
