`default_nettype none

// Reset sequencer of the slice. Every domain reset asserts asynchronously and
// is released through cell_reset_sync in its own clock. A soft core reset holds
// the uplink until the packet in flight has ended, and each link group is
// watched (PLL lock, link clock toggle) and restarted on its own: gates closed,
// group held in reset with its links drained, released once the PLL has stayed
// locked for GROUP_LOCK_WAIT and the link clock runs again.

module reset_ctrl (
    input  wire        core_clk,
    input  wire        por_n,
    input  wire        time_tick,

    input  wire [1:0]  group_link_clk,
    input  wire [1:0]  group_pll_lock,
    input  wire        spi_cs_n,

    input  wire        request_soft_core,
    input  wire        request_hard_core,
    input  wire [1:0]  request_group_restart,
    input  wire        request_checker,
    input  wire        request_spi,
    input  wire        request_port,
    input  wire        request_trace,
    input  wire [31:0] group_lock_wait,

    input  wire        mac_in_packet,
    input  wire [7:0]  write_gate_ack,

    output wire        cfg_rst_n,
    output wire        core_rst_n,
    output wire        checker_rst_n,
    output wire        port_rst_n,
    output wire        trace_rst_n,
    output wire [1:0]  group_rst_n,
    output wire [1:0]  group_por_rst_n,
    output wire        spi_rst_n,
    output wire        spi_in_reset,

    output wire        uplink_hold,
    output wire [7:0]  write_gate,
    output wire [7:0]  link_drain,

    output wire        core_in_reset,
    output wire [1:0]  group_running,
    output wire [1:0]  group_pll_locked,
    output wire [1:0]  group_clock_alive
);

    localparam [4:0] RESET_PULSE  = 5'd16;
    localparam [6:0] GATE_MINIMUM = 7'd16;
    localparam [6:0] DEAD_LIMIT   = 7'd64;

    // Power-on and configuration reset

    cell_reset_sync u_cfg_sync (
        .clk       (core_clk),
        .rst_in_n  (por_n),
        .rst_out_n (cfg_rst_n)
    );

    // Soft and hard core reset

    localparam [1:0] CORE_RUN   = 2'd0;
    localparam [1:0] CORE_HOLD  = 2'd1;
    localparam [1:0] CORE_RESET = 2'd2;

    reg [1:0] core_state;
    reg [4:0] core_count;
    reg       core_request;

    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            core_state   <= CORE_RUN;
            core_count   <= 5'd0;
            core_request <= 1'b0;
        end else begin
            core_request <= 1'b0;
            case (core_state)
                CORE_RUN: begin
                    core_count <= 5'd0;
                    if (request_hard_core) begin
                        core_state   <= CORE_RESET;
                        core_request <= 1'b1;
                    end else if (request_soft_core) begin
                        core_state <= CORE_HOLD;
                    end
                end

                // Wait a few cycles before trusting mac_in_packet, so a start
                // beat chosen just before uplink_hold arrived is seen first.
                CORE_HOLD: begin
                    if (core_count != 5'd4)
                        core_count <= core_count + 5'd1;
                    if (request_hard_core || (core_count == 5'd4 && !mac_in_packet)) begin
                        core_state   <= CORE_RESET;
                        core_count   <= 5'd0;
                        core_request <= 1'b1;
                    end
                end

                default: begin
                    core_count   <= core_count + 5'd1;
                    core_request <= (core_count != RESET_PULSE - 5'd1);
                    if (core_count == RESET_PULSE - 5'd1)
                        core_state <= CORE_RUN;
                end
            endcase
        end
    end

    cell_reset_sync u_core_sync (
        .clk       (core_clk),
        .rst_in_n  (por_n & ~core_request),
        .rst_out_n (core_rst_n)
    );

    assign uplink_hold   = (core_state != CORE_RUN);
    assign core_in_reset = core_request | ~core_rst_n;

    // Checker reset

    reg [4:0] checker_count;
    reg       checker_request;

    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            checker_count   <= 5'd0;
            checker_request <= 1'b0;
        end else if (request_checker) begin
            checker_count   <= RESET_PULSE;
            checker_request <= 1'b1;
        end else if (checker_count != 5'd0) begin
            checker_count   <= checker_count - 5'd1;
            checker_request <= (checker_count != 5'd1);
        end
    end

    cell_reset_sync u_checker_sync (
        .clk       (core_clk),
        .rst_in_n  (por_n & ~checker_request),
        .rst_out_n (checker_rst_n)
    );

    // Port reset

    reg [4:0] port_count;
    reg       port_request;

    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            port_count   <= 5'd0;
            port_request <= 1'b0;
        end else if (request_port) begin
            port_count   <= RESET_PULSE;
            port_request <= 1'b1;
        end else if (port_count != 5'd0) begin
            port_count   <= port_count - 5'd1;
            port_request <= (port_count != 5'd1);
        end
    end

    cell_reset_sync u_port_sync (
        .clk       (core_clk),
        .rst_in_n  (por_n & ~port_request),
        .rst_out_n (port_rst_n)
    );

    // Trace reset

    reg [4:0] trace_count;
    reg       trace_request;

    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            trace_count   <= 5'd0;
            trace_request <= 1'b0;
        end else if (request_trace) begin
            trace_count   <= RESET_PULSE;
            trace_request <= 1'b1;
        end else if (trace_count != 5'd0) begin
            trace_count   <= trace_count - 5'd1;
            trace_request <= (trace_count != 5'd1);
        end
    end

    cell_reset_sync u_trace_sync (
        .clk       (core_clk),
        .rst_in_n  (por_n & ~trace_request),
        .rst_out_n (trace_rst_n)
    );

    // SPI reset
    //
    // SCLK runs only inside a transaction, so the release is decided here: the
    // reset is held for at least 8 cycles (the bus realigns its request toggle
    // meanwhile) and dropped only in a cycle where CS_n is seen high.

    wire spi_cs_n_sync;

    cell_sync2 #(.WIDTH(1)) u_cs_sync (
        .clk (core_clk),
        .d   (spi_cs_n),
        .q   (spi_cs_n_sync)
    );

    reg       spi_hold;
    reg [3:0] spi_count;

    always @(posedge core_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            spi_hold  <= 1'b1;
            spi_count <= 4'd0;
        end else if (request_spi) begin
            spi_hold  <= 1'b1;
            spi_count <= 4'd0;
        end else if (spi_hold) begin
            if (spi_count != 4'd8)
                spi_count <= spi_count + 4'd1;
            else if (spi_cs_n_sync)
                spi_hold <= 1'b0;
        end
    end

    assign spi_rst_n    = ~spi_hold;
    assign spi_in_reset = spi_hold;

    // Link groups

    localparam [1:0] GROUP_RUN   = 2'd0;
    localparam [1:0] GROUP_CLOSE = 2'd1;
    localparam [1:0] GROUP_HOLD  = 2'd2;

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : group

            // Link clock toggle, kept off the group reset so it runs in restart
            wire link_por_rst_n;
            wire link_phase;
            reg  link_toggle;

            cell_reset_sync u_link_por_sync (
                .clk       (group_link_clk[g]),
                .rst_in_n  (por_n),
                .rst_out_n (link_por_rst_n)
            );

            // The toggle needs only the phase of the divider.
            // verilator lint_off PINCONNECTEMPTY
            cell_clock_div #(.RATIO(16)) u_toggle_div (
                .clk     (group_link_clk[g]),
                .rst_n   (link_por_rst_n),
                .div_clk (),
                .phase   (link_phase)
            );
            // verilator lint_on PINCONNECTEMPTY

            always @(posedge group_link_clk[g] or negedge link_por_rst_n) begin
                if (!link_por_rst_n)
                    link_toggle <= 1'b0;
                else if (link_phase)
                    link_toggle <= ~link_toggle;
            end

            assign group_por_rst_n[g] = link_por_rst_n;

            // Monitors
            wire       toggle_sync;
            wire       lock_sync;
            wire [3:0] acks;

            cell_sync2 #(.WIDTH(6)) u_monitor_sync (
                .clk (core_clk),
                .d   ({write_gate_ack[4*g +: 4], link_toggle, group_pll_lock[g]}),
                .q   ({acks, toggle_sync, lock_sync})
            );

            reg       toggle_last;
            reg [6:0] silent_count;

            always @(posedge core_clk or negedge cfg_rst_n) begin
                if (!cfg_rst_n) begin
                    toggle_last  <= 1'b0;
                    silent_count <= DEAD_LIMIT;
                end else begin
                    toggle_last <= toggle_sync;
                    if (toggle_sync != toggle_last)
                        silent_count <= 7'd0;
                    else if (silent_count != DEAD_LIMIT)
                        silent_count <= silent_count + 7'd1;
                end
            end

            wire clock_alive = (silent_count != DEAD_LIMIT);

            // Restart sequence
            reg [1:0]  state;
            reg [6:0]  step_count;
            reg [31:0] locked_time;
            reg        gate_open;
            reg        group_hold;

            wire       gates_shut = (acks == 4'b0000);
            wire       failure    = !lock_sync || !clock_alive;
            wire       stable     = lock_sync && clock_alive;

            always @(posedge core_clk or negedge cfg_rst_n) begin
                if (!cfg_rst_n) begin
                    state       <= GROUP_HOLD;
                    step_count  <= 7'd0;
                    locked_time <= 32'd0;
                    gate_open   <= 1'b0;
                    group_hold  <= 1'b1;
                end else begin
                    if (!stable)
                        locked_time <= 32'd0;
                    else if (time_tick && locked_time != 32'hFFFF_FFFF)
                        locked_time <= locked_time + 32'd1;

                    case (state)
                        GROUP_RUN: begin
                            step_count <= 7'd0;
                            if (failure || request_group_restart[g]) begin
                                state     <= GROUP_CLOSE;
                                gate_open <= 1'b0;
                            end
                        end

                        // The minimum wait keeps a stale acknowledge from the
                        // last reopening from passing for the closing.
                        GROUP_CLOSE: begin
                            if (step_count != 7'h7F)
                                step_count <= step_count + 7'd1;
                            if ((gates_shut && step_count >= GATE_MINIMUM) ||
                                (!clock_alive && step_count >= DEAD_LIMIT)) begin
                                state      <= GROUP_HOLD;
                                step_count <= 7'd0;
                                group_hold <= 1'b1;
                            end
                        end

                        default: begin
                            if (stable && locked_time > group_lock_wait) begin
                                state      <= GROUP_RUN;
                                gate_open  <= 1'b1;
                                group_hold <= 1'b0;
                            end
                        end
                    endcase
                end
            end

            cell_reset_sync u_group_sync (
                .clk       (group_link_clk[g]),
                .rst_in_n  (por_n & ~group_hold),
                .rst_out_n (group_rst_n[g])
            );

            assign write_gate[4*g +: 4] = {4{gate_open}};
            assign link_drain[4*g +: 4] = {4{group_hold}};

            assign group_running[g]     = gate_open;
            assign group_pll_locked[g]  = lock_sync;
            assign group_clock_alive[g] = clock_alive;
        end
    endgenerate

endmodule

`default_nettype wire
