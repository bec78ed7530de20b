// Board: management side of the gigabit PHY and the MDIO pull-up

`ifndef MDIO_OE
`define MDIO_OE `TOP_PATH.mdio_oe
`endif

  localparam logic [4:0] PHY_ADDRESS = 5'd1;

  pullup (mdio);

  mdio_phy #(.ADDRESS(PHY_ADDRESS)) phy (
    .mdc(mdc),
    .mdio(mdio),
    .master_oe(`MDIO_OE),
    .reset_n(phy_reset_n)
  );
