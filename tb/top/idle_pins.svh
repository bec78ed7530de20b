// MDC and MDIO stay inactive after reset, the management unit is not built

  logic [1:0] idle_first;
  bit idle_seen = 0;
  bit idle_broken = 0;

  wire [1:0] idle_now = {mdc, mdio};

  always @(posedge osc_25m) begin
    if (reset_button_n && !idle_seen) begin
      idle_first = idle_now;
      idle_seen = 1;
      check(!mdc, $sformatf("MDC active: %b", idle_now));
    end else if (idle_seen && !idle_broken && idle_now !== idle_first) begin
      idle_broken = 1;
      check(0, $sformatf("MDC or MDIO moved from %b to %b", idle_first, idle_now));
    end
  end
