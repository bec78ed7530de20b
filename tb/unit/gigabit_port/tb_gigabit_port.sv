// Unit testbench of gigabit_port with the real register bus as its host side
`timescale 1ns / 1ps
`default_nettype none

module tb_gigabit_port #(
    parameter int PHY_RESET_CYCLES = 500000,
    parameter int PHY_WAIT_CYCLES = 250000
);

    typedef byte unsigned bytes_t[$];

    // Defaults of the register map
    localparam logic [31:0] ID_VALUE      = 32'h4B44_4151;
    localparam logic [31:0] VERSION_VALUE = 32'h0002_0000;
    localparam logic [31:0] STATUS_VALUE  = 32'h0003_FF1E;

    localparam logic [15:0] PORT_MAC_HI   = 16'h0180;
    localparam logic [15:0] PORT_MAC_LO   = 16'h0181;
    localparam logic [15:0] PORT_IP       = 16'h0182;
    localparam logic [15:0] PORT_UDP      = 16'h0183;
    localparam logic [15:0] RX_FRAMES     = 16'h0184;
    localparam logic [15:0] RX_FCS_ERRORS = 16'h0185;
    localparam logic [15:0] RX_DROPS      = 16'h0186;
    localparam logic [15:0] REQUESTS      = 16'h0187;
    localparam logic [15:0] REQ_ERRORS    = 16'h0188;
    localparam logic [15:0] ARP_REPLIES   = 16'h0189;
    localparam logic [15:0] TX_FRAMES     = 16'h018A;

    localparam logic [7:0] OP_READ  = 8'h01;
    localparam logic [7:0] OP_WRITE = 8'h02;
    localparam logic [7:0] OP_TRACE = 8'h03;
    localparam logic [7:0] DONE     = 8'h80;
    localparam logic [7:0] BUSY     = 8'h40;
    localparam logic [7:0] UNKNOWN  = 8'h20;

    // Clocks

    logic core_clk = 1'b0;
    always #10 core_clk = ~core_clk;

    logic tx_clk = 1'b0;
    initial begin
        #1.37;
        forever #4 tx_clk = ~tx_clk;
    end

    // The PHY clock runs rx_ppm fast (+rx_ppm=N to change it), at a phase
    // unrelated to the other two clocks
    real rx_ppm = 200.0;
    real rx_quarter;
    bit  rx_clock_run = 1'b1;

    logic       rgmii_rx_clk = 1'b0;
    logic       rgmii_rx_ctl = 1'b0;
    logic [3:0] rgmii_rxd = 4'd0;

    // Receive line, one symbol per byte as {RX_ER, RX_DV, data}
    logic [9:0] line[$];
    logic [9:0] line_symbol = 10'd0;

    task automatic quarter_step(inout realtime next_edge);
        next_edge += rx_quarter;
        #(next_edge - $realtime);
    endtask

    initial begin
        realtime next_edge;
        if ($value$plusargs("rx_ppm=%f", rx_ppm))
            $display("PHY receive clock offset %0.1f ppm", rx_ppm);
        rx_quarter = 2.0 / (1.0 + rx_ppm * 1.0e-6);
        #3.141;
        next_edge = $realtime;
        forever begin
            if (!rx_clock_run) begin
                wait (rx_clock_run);
                #($urandom_range(7000, 1) / 1000.0);
                next_edge = $realtime;
            end
            rgmii_rx_clk = 1'b1;
            quarter_step(next_edge);
            rgmii_rx_ctl = line_symbol[8] ^ line_symbol[9];
            rgmii_rxd    = line_symbol[7:4];
            quarter_step(next_edge);
            rgmii_rx_clk = 1'b0;
            quarter_step(next_edge);
            line_symbol  = (line.size() > 0) ? line.pop_front() : 10'd0;
            rgmii_rx_ctl = line_symbol[8];
            rgmii_rxd    = line_symbol[3:0];
            quarter_step(next_edge);
        end
    end

    // DUT and register bus

    logic cfg_rst_n = 1'b0;
    logic port_rst_n = 1'b0;
    logic core_in_reset = 1'b0;

    wire        rgmii_tx_clk;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;

    wire        host_req;
    wire        host_we;
    wire [15:0] host_addr;
    wire [31:0] host_wdata;
    wire        host_ack;
    wire [31:0] host_rdata;
    wire        host_busy;

    wire        reg_req;
    wire        reg_we;
    wire [6:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    wire        trace_read_req;
    logic       trace_read_ack = 1'b0;
    logic [31:0] trace_read_data = 32'd0;
    logic       trace_read_busy = 1'b0;
    wire        trace_release;
    wire        trace_rewind;

    logic       fwd_valid = 1'b0;
    logic [7:0] fwd_data = 8'd0;
    logic       fwd_last = 1'b0;
    wire        fwd_ready;

    wire        mdc;
    wire        mdio_out;
    wire        mdio_oe;
    wire        mdio;
    wire        phy_reset_n;

    gigabit_port #(
        .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
        .PHY_WAIT_CYCLES  (PHY_WAIT_CYCLES)
    ) dut (
        .core_clk     (core_clk),
        .cfg_rst_n    (cfg_rst_n),
        .port_rst_n   (port_rst_n),
        .tx_clk       (tx_clk),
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
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .fwd_valid    (fwd_valid),
        .fwd_data     (fwd_data),
        .fwd_last     (fwd_last),
        .fwd_ready    (fwd_ready)
    );

    logic        spi_request_toggle = 1'b0;
    logic        spi_request_write = 1'b0;
    logic [15:0] spi_request_address = 16'd0;
    logic [31:0] spi_request_wdata = 32'd0;
    wire  [31:0] spi_read_data;

    wire         shell_req;
    wire         shell_we;
    wire  [7:0]  shell_addr;
    wire  [31:0] shell_wdata;
    logic        other_ack = 1'b0;
    wire         shell_ack = reg_ack || other_ack;
    wire  [31:0] shell_rdata = reg_ack ? reg_rdata : 32'd0;

    // Bit 7 of the shell address selects the port's window
    assign reg_req   = shell_req && shell_addr[7];
    assign reg_we    = shell_we;
    assign reg_addr  = shell_addr[6:0];
    assign reg_wdata = shell_wdata;

    always @(posedge core_clk)
        other_ack <= shell_req && !shell_addr[7];

    register_bus bus (
        .core_clk            (core_clk),
        .cfg_rst_n           (cfg_rst_n),
        .core_in_reset       (core_in_reset),
        .spi_in_reset        (1'b0),
        .spi_request_toggle  (spi_request_toggle),
        .spi_request_write   (spi_request_write),
        .spi_request_drop    (1'b0),
        .spi_request_address (spi_request_address),
        .spi_request_wdata   (spi_request_wdata),
        .spi_read_data       (spi_read_data),
        .host_req            (host_req),
        .host_we             (host_we),
        .host_addr           (host_addr),
        .host_wdata          (host_wdata),
        .host_ack            (host_ack),
        .host_rdata          (host_rdata),
        .host_busy           (host_busy),
        .shell_req           (shell_req),
        .shell_we            (shell_we),
        .shell_addr          (shell_addr),
        .shell_wdata         (shell_wdata),
        .shell_ack           (shell_ack),
        .shell_rdata         (shell_rdata),
        .control_pulse       (),
        .ecc_inject          (),
        .packet_frames       (),
        .flush_time          (),
        .group_lock_wait     (),
        .mac_dst             (),
        .mac_src             (),
        .ip_src              (),
        .ip_dst              (),
        .udp_ports           (),
        .ip_ttl              (),
        .ip_dscp             (),
        .bx_clear_request    (),
        .group_running       (2'b11),
        .group_pll_locked    (2'b11),
        .group_clock_alive   (2'b11),
        .frame_locks         (8'hFF),
        .ecc_corrected       (32'd0),
        .ecc_uncorrectable   (32'd0),
        .uplink_packets      (32'd0),
        .uplink_stalls       (32'd0),
        .trace_mux_lost      (32'd0),
        .bx_clear_waiting    (1'b0),
        .bx_count            (32'd0),
        .bx_before_clear     (32'd0),
        .stale_rows          (32'd0),
        .link_word_select    (),
        .link_words          (256'd0)
    );

    // Results

    int passed = 0;
    int failed = 0;

    function automatic void check(input bit condition, input string name);
        if (condition)
            passed++;
        else begin
            failed++;
            $display("FAIL %s (t = %0.3f us)", name, $realtime / 1000.0);
        end
    endfunction

`include "frames.svh"
`include "trace_responder.svh"
`include "phy_transmit.svh"
`include "monitors.svh"
`include "stimulus.svh"
`include "cases.svh"
`include "mdio.svh"
`include "rx_delay.svh"

endmodule

`default_nettype wire
