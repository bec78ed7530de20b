`default_nettype none

// Receive side of one LVDS group. The group PLL locks to the forwarded clock
// and makes the 200 MHz edge clock and the 50 MHz link clock from one VCO, and
// CLKDIVF halves the edge clock into the 100 MHz gear clock. Every pair passes
// a DELAYF and an IDDRX2F, and a Gray-pointer FIFO turns the 64 bits of each
// gear cycle into 128 bits per link cycle. SIDE pins the PLL to the corner of
// its group (LLC for A, LRC for B), and nextpnr follows the pins for the rest.

module group_io #(
    parameter SIDE = "A"
) (
    input  wire         fwd_clk,
    input  wire [15:0]  pair,

    output wire         link_clk,
    output wire         pll_lock,
    output reg  [127:0] lane_data,
    output reg          lane_valid,
    input  wire         rst_n,
    input  wire [15:0]  delay_loadn,
    input  wire [15:0]  delay_move,
    input  wire [15:0]  delay_direction,
    output wire [15:0]  delay_cflag
);

    // Group PLL
    // 200 MHz in, VCO 600 MHz, CLKOP / 3 = 200 MHz, CLKOS / 12 = 50 MHz.
    // CPHASE = DIV - 1 puts both outputs at zero phase.
    wire edge_source;
    wire pll_locked;

    // verilator lint_off UNUSEDPARAM
    // used only in the BEL attribute, which Verilator ignores
    localparam PLL_BEL = (SIDE == "B") ? "X124/Y94/EHXPLL_LR" : "X2/Y94/EHXPLL_LL";
    // verilator lint_on UNUSEDPARAM

    (* BEL = PLL_BEL *)
    (* FREQUENCY_PIN_CLKI = "200", FREQUENCY_PIN_CLKOP = "200", FREQUENCY_PIN_CLKOS = "50",
       ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(3),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(12),
        .CLKOS_CPHASE(11),
        .CLKOS_FPHASE(0)
    ) pll (
        .CLKI(fwd_clk),
        .CLKFB(edge_source),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(edge_source),
        .CLKOS(link_clk),
        // verilator lint_off PINCONNECTEMPTY
        // spare PLL outputs
        .CLKOS2(),
        .CLKOS3(),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB(),
        // verilator lint_on PINCONNECTEMPTY
        .LOCK(pll_locked)
    );

    assign pll_lock = pll_locked;

    // Edge and gear clocks
    reg  edge_stop;
    reg  gear_reset;
    wire edge_clk;
    wire gear_clk;

    ECLKSYNCB edge_sync (
        .ECLKI(edge_source),
        .STOP(edge_stop),
        .ECLKO(edge_clk)
    );

    CLKDIVF #(
        .DIV("2.0")
    ) gear_divider (
        .CLKI(edge_clk),
        .RST(gear_reset),
        .ALIGNWD(1'b0),
        .CDIVX(gear_clk)
    );

    // Pair inputs
    // Q0 is the first of the four bits in each gear cycle, so it goes to the
    // most significant bit of the pair's nibble.
    wire [63:0] gear_word;

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : lane_input
            wire delayed;

            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(0)
            ) delay (
                .A(pair[index]),
                .LOADN(delay_loadn[index]),
                .MOVE(delay_move[index]),
                .DIRECTION(delay_direction[index]),
                .Z(delayed),
                .CFLAG(delay_cflag[index])
            );

            IDDRX2F sample (
                .D(delayed),
                .SCLK(gear_clk),
                .ECLK(edge_clk),
                .RST(gear_reset),
                .ALIGNWD(1'b0),
                .Q0(gear_word[4 * index + 3]),
                .Q1(gear_word[4 * index + 2]),
                .Q2(gear_word[4 * index + 1]),
                .Q3(gear_word[4 * index])
            );
        end
    endgenerate

    // Start-up sequence, link domain
    // The edge clock is stopped while CLKDIVF and the IDDRX2F cells leave
    // reset, so the gear clock restarts in a known phase with the edge clock.
    reg [1:0] lock_sync;
    reg [5:0] sequence_count;
    // verilator lint_off SYNCASYNCNET
    // run_request is a register output and also resets the gear side
    reg       run_request;
    // verilator lint_on SYNCASYNCNET

    always @(posedge link_clk or negedge rst_n) begin
        if (!rst_n)
            lock_sync <= 2'b00;
        else
            lock_sync <= {lock_sync[0], pll_locked};
    end

    always @(posedge link_clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_count <= 6'd0;
            edge_stop <= 1'b1;
            gear_reset <= 1'b1;
            run_request <= 1'b0;
        end else if (lock_sync[1] && !run_request) begin
            sequence_count <= sequence_count + 6'd1;
            if (sequence_count == 6'd15)
                gear_reset <= 1'b0;
            if (sequence_count == 6'd31)
                edge_stop <= 1'b0;
            if (sequence_count == 6'd47)
                run_request <= 1'b1;
        end
    end

    // Gear FIFO write side
    // verilator lint_off SYNCASYNCNET
    // both are clean register outputs, used as resets across the boundary
    reg  [1:0]   run_sync;
    wire         gear_run = run_sync[1];
    reg          second_half;
    reg  [63:0]  first_word;
    reg  [4:0]   write_pointer;
    reg  [4:0]   write_gray;
    // verilator lint_on SYNCASYNCNET
    reg  [127:0] fifo_memory [0:15];
    wire [4:0]   write_next = write_pointer + 5'd1;
    wire [127:0] write_entry;

    generate
        for (index = 0; index < 16; index = index + 1) begin : interleave
            assign write_entry[8 * index + 7:8 * index] =
                {first_word[4 * index + 3:4 * index], gear_word[4 * index + 3:4 * index]};
        end
    endgenerate

    always @(posedge gear_clk or negedge run_request) begin
        if (!run_request)
            run_sync <= 2'b00;
        else
            run_sync <= {run_sync[0], 1'b1};
    end

    always @(posedge gear_clk or negedge gear_run) begin
        if (!gear_run) begin
            second_half <= 1'b0;
            write_pointer <= 5'd0;
            write_gray <= 5'd0;
        end else begin
            second_half <= ~second_half;
            if (second_half) begin
                write_pointer <= write_next;
                write_gray <= write_next ^ (write_next >> 1);
            end
        end
    end

    always @(posedge gear_clk) begin
        if (!second_half)
            first_word <= gear_word;
        if (gear_run && second_half)
            fifo_memory[write_pointer[3:0]] <= write_entry;
    end

    // Gear FIFO read side
    // The gear and link clocks come from one VCO, so once reading starts the
    // level only moves by the pointer synchronizer's uncertainty. A level of
    // zero or near full means a clock glitch, and lane_valid stays low until
    // the group reset.
    reg  [4:0] write_gray_meta;
    reg  [4:0] write_gray_sync;
    reg  [4:0] write_seen;
    reg  [4:0] read_pointer;
    reg        reading;
    reg        fifo_fault;
    wire [4:0] fifo_level = write_seen - read_pointer;
    integer    bit_index;

    always @(*) begin
        write_seen[4] = write_gray_sync[4];
        for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
            write_seen[bit_index] = write_seen[bit_index + 1] ^ write_gray_sync[bit_index];
    end

    always @(posedge link_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_gray_meta <= 5'd0;
            write_gray_sync <= 5'd0;
        end else begin
            write_gray_meta <= write_gray;
            write_gray_sync <= write_gray_meta;
        end
    end

    always @(posedge link_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 5'd0;
            reading <= 1'b0;
            fifo_fault <= 1'b0;
            lane_valid <= 1'b0;
        end else if (!run_request || fifo_fault) begin
            reading <= 1'b0;
            lane_valid <= 1'b0;
        end else if (!reading) begin
            if (fifo_level >= 5'd3)
                reading <= 1'b1;
        end else if (fifo_level == 5'd0 || fifo_level > 5'd12) begin
            fifo_fault <= 1'b1;
            reading <= 1'b0;
            lane_valid <= 1'b0;
        end else begin
            read_pointer <= read_pointer + 5'd1;
            lane_valid <= 1'b1;
        end
    end

    always @(posedge link_clk) begin
        if (reading)
            lane_data <= fifo_memory[read_pointer[3:0]];
    end

endmodule

`default_nettype wire
