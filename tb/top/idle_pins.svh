// MDC and MDIO at their idle levels outside management frames

`ifndef MDIO_OE
`define MDIO_OE `TOP_PATH.mdio_oe
`endif

  // A frame runs from the first drive of MDIO, at most half an MDC period
  // before the first rising edge, to one period after the last rising edge.
  // What happens inside it is left to the PHY model. The margin covers the
  // drift of the core clock.
  localparam longint MDC_HALF_PS = 240_000;
  localparam longint MDC_PERIOD_PS = 480_000;
  localparam longint MDC_MARGIN_PS = 1_000;

  bit idle_armed = 0;
  bit idle_in_frame = 0;
  int idle_frame_rises = 0;
  int idle_frames = 0;
  longint idle_last_rise = 0;
  longint idle_drive_start = 0;
  bit idle_reported[4] = '{0, 0, 0, 0};

  function automatic void idle_fault(int kind, string text);
    if (!idle_reported[kind]) check(0, text);
    idle_reported[kind] = 1;
  endfunction

  // From the first release of the port reset, which is what resets the master
  always @(posedge `PORT_RST_N)
    if (!idle_armed) begin
      idle_armed = 1;
      check(!mdc && !`MDIO_OE, $sformatf("MDC %b and MDIO enable %b at the first port reset release",
                                         mdc, `MDIO_OE));
    end

  always @(posedge mdc) begin
    if (!idle_in_frame) begin
      idle_in_frame = 1;
      idle_frame_rises = 0;
      idle_frames++;
      if (idle_armed && (!`MDIO_OE || $time - idle_drive_start > MDC_HALF_PS + MDC_MARGIN_PS))
        idle_fault(0, $sformatf("MDIO not driven in the half period before the first MDC edge at %0d ps",
                                $time));
    end
    idle_frame_rises++;
    if (idle_armed && idle_frame_rises > 64) idle_fault(1, $sformatf("MDC ran more than 64 periods at %0d ps", $time));
    idle_last_rise = $time;
  end

  always @(posedge `MDIO_OE)
    if (!idle_in_frame) idle_drive_start = $time;

  always @(negedge `MDIO_OE)
    if (idle_armed && !idle_in_frame)
      idle_fault(2, $sformatf("MDIO driven and released outside a frame at %0d ps", $time));

  always @(posedge `CORE_CLK) begin
    if (idle_in_frame && $time - idle_last_rise > MDC_PERIOD_PS + MDC_MARGIN_PS) idle_in_frame = 0;
    if (idle_armed && !idle_in_frame &&
        (mdc || `MDIO_OE && $time - idle_drive_start > MDC_HALF_PS + MDC_MARGIN_PS))
      idle_fault(3, $sformatf("MDC %b and MDIO enable %b outside a frame at %0d ps", mdc, `MDIO_OE,
                              $time));
  end
