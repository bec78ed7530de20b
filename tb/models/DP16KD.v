`default_nettype none

// Behavioural model of the ECP5 DP16KD block RAM, 36-bit pseudo dual-port mode only

// The top-level testbench reads this file as Verilog-2005, where Verilator knows no
// $fatal. Its $stop ends the run with an error just the same.
`ifdef VERILATOR
`define DP16KD_STOP $stop
`else
`define DP16KD_STOP $fatal(1)
`endif

module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter WID                 = 0,
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00 = 320'd0, INITVAL_01 = 320'd0, INITVAL_02 = 320'd0, INITVAL_03 = 320'd0,
    parameter [319:0] INITVAL_04 = 320'd0, INITVAL_05 = 320'd0, INITVAL_06 = 320'd0, INITVAL_07 = 320'd0,
    parameter [319:0] INITVAL_08 = 320'd0, INITVAL_09 = 320'd0, INITVAL_0A = 320'd0, INITVAL_0B = 320'd0,
    parameter [319:0] INITVAL_0C = 320'd0, INITVAL_0D = 320'd0, INITVAL_0E = 320'd0, INITVAL_0F = 320'd0,
    parameter [319:0] INITVAL_10 = 320'd0, INITVAL_11 = 320'd0, INITVAL_12 = 320'd0, INITVAL_13 = 320'd0,
    parameter [319:0] INITVAL_14 = 320'd0, INITVAL_15 = 320'd0, INITVAL_16 = 320'd0, INITVAL_17 = 320'd0,
    parameter [319:0] INITVAL_18 = 320'd0, INITVAL_19 = 320'd0, INITVAL_1A = 320'd0, INITVAL_1B = 320'd0,
    parameter [319:0] INITVAL_1C = 320'd0, INITVAL_1D = 320'd0, INITVAL_1E = 320'd0, INITVAL_1F = 320'd0,
    parameter [319:0] INITVAL_20 = 320'd0, INITVAL_21 = 320'd0, INITVAL_22 = 320'd0, INITVAL_23 = 320'd0,
    parameter [319:0] INITVAL_24 = 320'd0, INITVAL_25 = 320'd0, INITVAL_26 = 320'd0, INITVAL_27 = 320'd0,
    parameter [319:0] INITVAL_28 = 320'd0, INITVAL_29 = 320'd0, INITVAL_2A = 320'd0, INITVAL_2B = 320'd0,
    parameter [319:0] INITVAL_2C = 320'd0, INITVAL_2D = 320'd0, INITVAL_2E = 320'd0, INITVAL_2F = 320'd0,
    parameter [319:0] INITVAL_30 = 320'd0, INITVAL_31 = 320'd0, INITVAL_32 = 320'd0, INITVAL_33 = 320'd0,
    parameter [319:0] INITVAL_34 = 320'd0, INITVAL_35 = 320'd0, INITVAL_36 = 320'd0, INITVAL_37 = 320'd0,
    parameter [319:0] INITVAL_38 = 320'd0, INITVAL_39 = 320'd0, INITVAL_3A = 320'd0, INITVAL_3B = 320'd0,
    parameter [319:0] INITVAL_3C = 320'd0, INITVAL_3D = 320'd0, INITVAL_3E = 320'd0, INITVAL_3F = 320'd0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
                DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
                ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
                DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
                DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
                ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
                DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // Pins in the 36-bit mode. Port A writes and port B reads, the low half
    // of the word on the A data pins and the high half on the B data pins.
    wire [35:0] data_in = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
                          DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                          DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
                          DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [13:0] write_address = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                                ADA3, ADA2, ADA1, ADA0};
    wire [13:0] read_address = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                               ADB3, ADB2, ADB1, ADB0};
    wire [8:0]  write_row = write_address[13:5];
    wire [3:0]  byte_enable = write_address[3:0];
    wire [8:0]  read_row = read_address[13:5];
    wire [2:0]  write_select = {CSA2, CSA1, CSA0};
    wire [2:0]  read_select = {CSB2, CSB1, CSB0};

    // verilator lint_off UNUSEDSIGNAL
    // ADA4 and ADB4 to ADB0 select nothing at 36 bits.
    wire [5:0] unused_pins = {write_address[4], read_address[4:0]};
    // verilator lint_on UNUSEDSIGNAL

    // verilator lint_off WIDTHEXPAND
    // verilator lint_off WIDTHTRUNC
    // String parameters come in any length.

    // Chip select decode, written as "0bXYZ" for CS2, CS1, CS0
    function decode_valid;
        input [8*5-1:0] text;
        integer position;
        begin
            decode_valid = (text[39:24] == "0b");
            for (position = 0; position < 3; position = position + 1)
                if (text[8*position +: 8] != "0" && text[8*position +: 8] != "1")
                    decode_valid = 1'b0;
        end
    endfunction

    function [2:0] decode;
        input [8*5-1:0] text;
        integer position;
        begin
            for (position = 0; position < 3; position = position + 1)
                decode[position] = (text[8*position +: 8] == "1");
        end
    endfunction

    localparam [2:0] WRITE_MATCH  = decode(CSDECODE_A);
    localparam [2:0] READ_MATCH   = decode(CSDECODE_B);
    localparam       OUTPUT_REG   = (REGMODE_B == "OUTREG");
    localparam       ASYNC_RESET  = (RESETMODE == "ASYNC");
    localparam       WRITE_INVERT = (CLKAMUX == "INV");
    localparam       READ_INVERT  = (CLKBMUX == "INV");

    localparam [64*320-1:0] INITVAL = {
        INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
        INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
        INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
        INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
        INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
        INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
        INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
        INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

    // verilator lint_off UNUSEDPARAM
    // WID only numbers the block for the bitstream.
    localparam IGNORED = WID;
    // verilator lint_on UNUSEDPARAM

    // Parameter checks. Anything outside the modelled mode stops the run, so
    // a wrong instance cannot pass as a working one.
    initial begin
        if (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36) begin
            $display("DP16KD %m: DATA_WIDTH_A %0d and DATA_WIDTH_B %0d not modelled, only 36 and 36",
                     DATA_WIDTH_A, DATA_WIDTH_B);
            `DP16KD_STOP;
        end
        // It is not documented whether the low half of a 36-bit read passes
        // port A's output register, so the two REGMODE settings must agree,
        // and with OUTREG the two output enables too (checked at each read).
        if ((REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") || REGMODE_A != REGMODE_B) begin
            $display("DP16KD %m: REGMODE_A %0s with REGMODE_B %0s not modelled", REGMODE_A, REGMODE_B);
            `DP16KD_STOP;
        end
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC") begin
            $display("DP16KD %m: RESETMODE %0s not modelled", RESETMODE);
            `DP16KD_STOP;
        end
        if (ASYNC_RESET_RELEASE != "SYNC" && ASYNC_RESET_RELEASE != "ASYNC") begin
            $display("DP16KD %m: ASYNC_RESET_RELEASE %0s not modelled", ASYNC_RESET_RELEASE);
            `DP16KD_STOP;
        end
        if (!decode_valid(CSDECODE_A) || !decode_valid(CSDECODE_B)) begin
            $display("DP16KD %m: CSDECODE_A %0s or CSDECODE_B %0s not 0b and three binary digits",
                     CSDECODE_A, CSDECODE_B);
            `DP16KD_STOP;
        end
        if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE")
                || (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE")) begin
            $display("DP16KD %m: WRITEMODE_A %0s or WRITEMODE_B %0s not modelled", WRITEMODE_A, WRITEMODE_B);
            `DP16KD_STOP;
        end
        if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV")) begin
            $display("DP16KD %m: CLKAMUX %0s or CLKBMUX %0s not modelled", CLKAMUX, CLKBMUX);
            `DP16KD_STOP;
        end
        if (GSR != "ENABLED" && GSR != "DISABLED" && GSR != "AUTO") begin
            $display("DP16KD %m: GSR %0s not modelled", GSR);
            `DP16KD_STOP;
        end
        if (INIT_DATA != "STATIC" && INIT_DATA != "DYNAMIC") begin
            $display("DP16KD %m: INIT_DATA %0s not modelled", INIT_DATA);
            `DP16KD_STOP;
        end
        // The order of the two halves in an INITVAL word is as unknown as on
        // the data pins, so only the all-zero default is accepted.
        if (INITVAL != 0) begin
            $display("DP16KD %m: non-zero INITVAL not modelled");
            `DP16KD_STOP;
        end
    end
    // verilator lint_on WIDTHTRUNC
    // verilator lint_on WIDTHEXPAND

    reg [35:0] memory [0:511];
    reg [35:0] read_latch;
    reg [35:0] output_register;

    // Memory as INITVAL leaves it, read data unknown until the first read
    integer row;
    initial begin
        for (row = 0; row < 512; row = row + 1)
            memory[row] = 36'd0;
        read_latch      = {36{1'bx}};
        output_register = {36{1'bx}};
    end

    // Port clocks after the clock muxes
    wire write_clock = WRITE_INVERT ? ~CLKA : CLKA;
    wire read_clock  = READ_INVERT ? ~CLKB : CLKB;

    wire write_enable = CEA & (write_select == WRITE_MATCH);
    wire read_enable  = CEB & (read_select == READ_MATCH);

    // Collision bookkeeping. A read of a row that the other port writes at
    // the same time step returns unknown data and prints a message.
    time      last_write_time;
    reg [8:0] last_write_row;
    reg       last_write_valid;
    time      last_read_time;
    reg [8:0] last_read_row;
    reg       last_read_valid;

    // A collision found by the write port spoils the read of the same time
    // step, which the read port numbers.
    integer read_number;
    integer spoiled_read;

    initial begin
        read_number      = 0;
        spoiled_read     = -1;
        last_write_valid = 1'b0;
        last_read_valid  = 1'b0;
        last_write_time  = 0;
        last_read_time   = 0;
        last_write_row   = 9'd0;
        last_read_row    = 9'd0;
    end

    // The bookkeeping is blocking, so a read and a write at one time step
    // see each other in either order.
    // verilator lint_off BLKSEQ

    // An edge counts only when it leaves a known low level, so the step from
    // an unknown clock at time zero neither writes nor reads.
    reg write_clock_low;
    reg read_clock_low;

    initial begin
        write_clock_low = (write_clock === 1'b0);
        read_clock_low  = (read_clock === 1'b0);
    end

    always @(negedge write_clock)
        write_clock_low = (write_clock === 1'b0);

    always @(negedge read_clock)
        read_clock_low = (read_clock === 1'b0);

    // Write port
    integer lane;
    always @(posedge write_clock) begin
        if (write_clock_low) begin
            if (write_enable !== 1'b0) begin
                if (WEA !== 1'b1) begin
                    $display("DP16KD %m: port A enabled with WEA %b at %0t, only writes are modelled on port A",
                             WEA, $time);
                    `DP16KD_STOP;
                end
                if (^write_row === 1'bx && byte_enable !== 4'b0000) begin
                    $display("DP16KD %m: write to an unknown row at %0t, memory set unknown", $time);
                    for (row = 0; row < 512; row = row + 1)
                        memory[row] <= {36{1'bx}};
                end else begin
                    for (lane = 0; lane < 4; lane = lane + 1)
                        if (write_enable === 1'b1 && byte_enable[lane] === 1'b1)
                            memory[write_row][9*lane +: 9] <= data_in[9*lane +: 9];
                        else if (byte_enable[lane] !== 1'b0)
                            memory[write_row][9*lane +: 9] <= {9{1'bx}};
                    if (byte_enable != 4'b0000) begin
                        last_write_valid = 1'b1;
                        last_write_time  = $time;
                        last_write_row   = write_row;
                        if (last_read_valid && last_read_time == $time && last_read_row == write_row) begin
                            $display("DP16KD collision %m: row %0d read and written at %0t", write_row, $time);
                            spoiled_read = read_number;
                        end
                    end
                end
            end
        end
        write_clock_low = 1'b0;
    end

    // Port A reset is not modelled. In this mode the read side has RSTB only.
    always @(posedge RSTA) begin
        $display("DP16KD %m: RSTA asserted at %0t, not modelled", $time);
        `DP16KD_STOP;
    end

    // Read port
    wire [35:0] latch_value = (spoiled_read == read_number) ? {36{1'bx}} : read_latch;

    task read_edge;
        begin
            if (OUTPUT_REG && (OCEB === 1'b0 || OCEB === 1'b1) && OCEA !== OCEB) begin
                $display("DP16KD %m: OCEA %b and OCEB %b differ at %0t, not modelled with OUTREG", OCEA, OCEB, $time);
                `DP16KD_STOP;
            end

            // Output register first, from the latch as it was before this edge
            if (RSTB === 1'b1)
                output_register <= 36'd0;
            else if (RSTB !== 1'b0 || (OCEB !== 1'b0 && OCEB !== 1'b1))
                output_register <= {36{1'bx}};
            else if (OCEB === 1'b1)
                output_register <= latch_value;

            if (RSTB === 1'b1) begin
                read_latch  <= 36'd0;
                read_number  = read_number + 1;
            end else if (RSTB !== 1'b0) begin
                read_latch  <= {36{1'bx}};
            end else if (read_enable !== 1'b0) begin
                if (WEB !== 1'b0) begin
                    $display("DP16KD %m: port B enabled with WEB %b at %0t, only reads are modelled on port B",
                             WEB, $time);
                    `DP16KD_STOP;
                end
                if (read_enable !== 1'b1 || ^read_row === 1'bx) begin
                    read_latch <= {36{1'bx}};
                end else begin
                    read_latch      <= memory[read_row];
                    read_number      = read_number + 1;
                    last_read_valid  = 1'b1;
                    last_read_time   = $time;
                    last_read_row    = read_row;
                    if (last_write_valid && last_write_time == $time && last_write_row == read_row) begin
                        $display("DP16KD collision %m: row %0d read and written at %0t", read_row, $time);
                        read_latch <= {36{1'bx}};
                    end
                end
            end
        end
    endtask

    generate
        if (ASYNC_RESET) begin : async_reset
            always @(posedge read_clock or posedge RSTB) begin
                if (RSTB === 1'b1 || read_clock_low)
                    read_edge;
                if (read_clock !== 1'b0)
                    read_clock_low = 1'b0;
            end
        end else begin : sync_reset
            always @(posedge read_clock) begin
                if (read_clock_low)
                    read_edge;
                read_clock_low = 1'b0;
            end
        end
    endgenerate

    // verilator lint_on BLKSEQ

    wire [35:0] data_out = OUTPUT_REG ? output_register : latch_value;

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
            DOB4, DOB3, DOB2, DOB1, DOB0} = data_out[35:18];
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
            DOA4, DOA3, DOA2, DOA1, DOA0} = data_out[17:0];

endmodule

`default_nettype wire
