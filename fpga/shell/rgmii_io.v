`default_nettype none

// RGMII pin cells. Receive bits 3:0 and RX_DV come on the rising edge, bits 7:4
// and RX_DV^RX_ER on the falling edge, and the transmit side mirrors that.
module rgmii_io #(
    parameter RX_DELAY_TAPS = 0
) (
    input  wire       rgmii_rx_clk,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    input  wire       rx_delay_loadn,
    input  wire       rx_delay_move,
    input  wire       rx_delay_direction,
    output wire       rx_valid,
    output wire       rx_error,
    output wire [7:0] rx_data,

    input  wire       tx_clk,
    input  wire       tx_enable,
    input  wire [7:0] tx_data,
    output wire       rgmii_tx_clk,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd
);

    // Receive
    // RXD and RX_CTL pass a DELAYF each, all five moved together, because the
    // RX_CLK insertion through the global network is not in the timing model
    // and the data must be delayed by about as much to stay in the PHY's
    // window (gigabit port document, Pin timing budget).
    wire [4:0] rx_pins = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] rx_delayed;

    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : rx_delay
            // verilator lint_off PINCONNECTEMPTY
            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (RX_DELAY_TAPS)
            ) delay (
                .A         (rx_pins[lane]),
                .LOADN     (rx_delay_loadn),
                .MOVE      (rx_delay_move),
                .DIRECTION (rx_delay_direction),
                .Z         (rx_delayed[lane]),
                .CFLAG     ()
            );
            // verilator lint_on PINCONNECTEMPTY
        end
    endgenerate

    wire control_rise;
    wire control_fall;

    IDDRX1F rx_control (
        .D    (rx_delayed[4]),
        .SCLK (rgmii_rx_clk),
        .RST  (1'b0),
        .Q0   (control_rise),
        .Q1   (control_fall)
    );

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : rx_lane
            IDDRX1F iddr (
                .D    (rx_delayed[lane]),
                .SCLK (rgmii_rx_clk),
                .RST  (1'b0),
                .Q0   (rx_data[lane]),
                .Q1   (rx_data[lane + 4])
            );
        end
    endgenerate

    assign rx_valid = control_rise;
    assign rx_error = control_rise ^ control_fall;

    // Transmit clock, edge-aligned with the data because the PHY adds the delay
    ODDRX1F tx_clock (
        .D0   (1'b1),
        .D1   (1'b0),
        .SCLK (tx_clk),
        .RST  (1'b0),
        .Q    (rgmii_tx_clk)
    );

    // Transmit data, TX_ER never set
    ODDRX1F tx_control (
        .D0   (tx_enable),
        .D1   (tx_enable),
        .SCLK (tx_clk),
        .RST  (1'b0),
        .Q    (rgmii_tx_ctl)
    );

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : tx_lane
            ODDRX1F oddr (
                .D0   (tx_data[lane]),
                .D1   (tx_data[lane + 4]),
                .SCLK (tx_clk),
                .RST  (1'b0),
                .Q    (rgmii_txd[lane])
            );
        end
    endgenerate

endmodule

`default_nettype wire
