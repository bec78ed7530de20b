`timescale 1ps / 1ps
// Behavioural EHXPLLL, static phase and no dynamic phase steps

module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    // Model only. Both are far shorter than the device's lock time, to keep
    // simulations short.
    parameter LOCK_CYCLES = 64,
    parameter LOSS_CYCLES = 4
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    // feedback divider
    localparam integer FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
        CLKOP_DIV;
    localparam integer FEEDBACK_PHASE =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")
            ? 8 * (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
            ? 8 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
            ? 8 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE :
        8 * (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE;

    // VCO cycles per phase detector period, and the same in eighths
    localparam integer VCO_PER_PFD = CLKFB_DIV * FEEDBACK_DIV;
    localparam integer PFD_EIGHTHS = 8 * VCO_PER_PFD;

    wire stopped = (RST === 1'b1) || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

    // Input period monitor
    time    last_edge;
    time    input_period;
    integer stable_count;
    integer divide_count;
    reg     running;

    // Phase detector timebase. pfd_index counts reference edges since lock.
    time    pfd_time;
    time    pfd_period;
    time    pfd_start;
    integer pfd_index;
    time    pfd_base;

    initial begin
        last_edge = 0;
        input_period = 0;
        stable_count = 0;
        divide_count = 0;
        running = 1'b0;
        pfd_time = 0;
        pfd_period = 0;
        pfd_start = 0;
        pfd_index = 0;
        pfd_base = 0;
    end

    function within_tolerance(input time interval, input time expected);
        begin
            // 1/16 of the period covers drift and edge jitter, while a runt
            // pulse or a missing edge falls outside it
            within_tolerance = (expected != 0) &&
                               (interval + expected / 16 >= expected) &&
                               (interval <= expected + expected / 16);
        end
    endfunction

    task check_vco;
        time vco_ps;
        begin
            vco_ps = (input_period * CLKI_DIV) / VCO_PER_PFD;
            if (vco_ps < 1250 || vco_ps > 2500)
                $display("EHXPLLL %m: VCO period %0d ps is outside 400 to 800 MHz", vco_ps);
        end
    endtask

    always @(posedge CLKI or posedge stopped) begin
        if (stopped) begin
            running = 1'b0;
            stable_count = 0;
        end else begin
            if (within_tolerance($time - last_edge, input_period)) begin
                stable_count = stable_count + 1;
                input_period = $time - last_edge;
            end else begin
                running = 1'b0;
                stable_count = 0;
                input_period = $time - last_edge;
            end
            last_edge = $time;

            if (running) begin
                divide_count = divide_count + 1;
                if (divide_count == CLKI_DIV) begin
                    divide_count = 0;
                    pfd_period = $time - pfd_time;
                    pfd_time = $time;
                    pfd_index = pfd_index + 1;
                    pfd_base = pfd_base + PFD_EIGHTHS;
                end
            end else if (stable_count >= LOCK_CYCLES) begin
                check_vco;
                divide_count = 0;
                pfd_period = input_period * CLKI_DIV;
                pfd_time = $time;
                pfd_start = $time;
                pfd_index = 0;
                pfd_base = 0;
                running = 1'b1;
            end
        end
    end

    // Missing input edges stop the outputs
    always begin
        #((input_period > 1000) ? input_period : 1000);
        if (running && $time - last_edge > LOSS_CYCLES * input_period)
            running = 1'b0;
    end

    // Output dividers

    function integer divider(input integer index);
        case (index)
            0: divider = CLKOP_DIV;
            1: divider = CLKOS_DIV;
            2: divider = CLKOS2_DIV;
            default: divider = CLKOS3_DIV;
        endcase
    endfunction

    function integer phase_eighths(input integer index);
        integer raw;
        begin
            case (index)
                0: raw = 8 * (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE;
                1: raw = 8 * (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE;
                2: raw = 8 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE;
                default: raw = 8 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE;
            endcase
            raw = raw - FEEDBACK_PHASE;
            while (raw < 0)
                raw = raw + 8 * divider(index);
            phase_eighths = raw % (8 * divider(index));
        end
    endfunction

    function enabled(input integer index);
        case (index)
            0: enabled = (CLKOP_ENABLE == "ENABLED") || (FEEDBACK_DIV == CLKOP_DIV && FEEDBK_PATH == "CLKOP");
            1: enabled = (CLKOS_ENABLE == "ENABLED");
            2: enabled = (CLKOS2_ENABLE == "ENABLED");
            default: enabled = (CLKOS3_ENABLE == "ENABLED");
        endcase
    endfunction

    genvar output_index;
    generate
        for (output_index = 0; output_index < 4; output_index = output_index + 1) begin : divide
            reg  level;
            time edge_eighths;
            time due;
            time interval;

            initial level = 1'b0;

            // Edges are placed on the VCO phase grid of the latest reference
            // edge. After a loss of lock an output that is high finishes its
            // high phase on the last measured period and then stays low, so
            // no shortened pulse is produced.
            always begin
                level = 1'b0;
                wait (running);
                edge_eighths = phase_eighths(output_index);
                while (running || level) begin
                    interval = edge_eighths / PFD_EIGHTHS;
                    if (running && pfd_index < interval) begin
                        wait (!running || pfd_index >= interval);
                    end else begin
                        due = pfd_time + ((edge_eighths - pfd_base) * pfd_period) / PFD_EIGHTHS;
                        if (due > $time)
                            #(due - $time);
                        if (enabled(output_index))
                            level = ~level;
                        else
                            level = 1'b0;
                        edge_eighths = edge_eighths + 4 * divider(output_index);
                    end
                end
            end
        end
    endgenerate

    assign CLKOP = divide[0].level;
    assign CLKOS = divide[1].level;
    assign CLKOS2 = divide[2].level;
    assign CLKOS3 = divide[3].level;
    assign LOCK = running;
    assign INTLOCK = running;
    assign REFCLK = CLKI;
    assign CLKINTFB = divide[0].level;

endmodule
