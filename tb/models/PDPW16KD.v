`default_nettype none

// Behavioural model of the ECP5 PDPW16KD block RAM, 36-bit write and read ports only
module PDPW16KD #(
    parameter DATA_WIDTH_W        = 36,
    parameter DATA_WIDTH_R        = 36,
    parameter REGMODE             = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_W          = "0b000",
    parameter CSDECODE_R          = "0b000",
    parameter CLKWMUX             = "CLKW",
    parameter CLKRMUX             = "CLKR",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC"
) (
    input  wire DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24,
                DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12,
                DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
    input  wire ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
    input  wire BE3, BE2, BE1, BE0,
    input  wire CEW, CLKW, CSW2, CSW1, CSW0,
    input  wire ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3,
                ADR2, ADR1, ADR0,
    input  wire CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
    output wire DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
                DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
                DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

    wire [35:0] data_in = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25,
                          DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13,
                          DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
    wire [8:0]  write_row = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
    wire [3:0]  byte_enable = {BE3, BE2, BE1, BE0};
    wire [2:0]  write_select = {CSW2, CSW1, CSW0};
    wire [13:0] read_address = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3,
                               ADR2, ADR1, ADR0};
    wire [2:0]  read_select = {CSR2, CSR1, CSR0};

    // Chip select decode, written as "0bXYZ" for CS2, CS1, CS0
    function [2:0] decode;
        input [8*5-1:0] text;
        integer position;
        begin
            for (position = 0; position < 3; position = position + 1)
                decode[position] = (text[8*position +: 8] == "1");
        end
    endfunction

    // verilator lint_off WIDTHEXPAND
    // verilator lint_off WIDTHTRUNC
    // String parameters come in any length.
    localparam [2:0] WRITE_MATCH = decode(CSDECODE_W);
    localparam [2:0] READ_MATCH  = decode(CSDECODE_R);
    localparam       OUTPUT_REG  = (REGMODE == "OUTREG");
    localparam       ASYNC_RESET = (RESETMODE == "ASYNC");
    localparam       WRITE_INVERT = (CLKWMUX == "INV");
    localparam       READ_INVERT  = (CLKRMUX == "INV");

    // verilator lint_off UNUSEDPARAM
    localparam UNMODELLED = {ASYNC_RESET_RELEASE, GSR, INIT_DATA};
    // verilator lint_on UNUSEDPARAM

    // verilator lint_off UNUSEDSIGNAL
    // A 36-bit read takes its row from ADR13 to ADR5. The low pins select nothing.
    wire [4:0] unused_address = read_address[4:0];
    // verilator lint_on UNUSEDSIGNAL

    initial begin
        if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36) begin
            $display("PDPW16KD %m: only 36-bit ports are modelled");
            $finish;
        end
        if (REGMODE != "NOREG" && REGMODE != "OUTREG") begin
            $display("PDPW16KD %m: REGMODE %0s not modelled", REGMODE);
            $finish;
        end
    end
    // verilator lint_on WIDTHTRUNC
    // verilator lint_on WIDTHEXPAND

    reg [35:0] memory [0:511];
    reg [35:0] read_latch;
    reg [35:0] output_register;

    integer row;
    initial begin
        for (row = 0; row < 512; row = row + 1)
            memory[row] = 36'd0;
        read_latch = 36'd0;
        output_register = 36'd0;
    end

    // Port clocks after the clock muxes
    wire write_clock = WRITE_INVERT ? ~CLKW : CLKW;
    wire read_clock  = READ_INVERT ? ~CLKR : CLKR;

    wire [8:0] read_row = read_address[13:5];

    // Collision check. The memory guide gives no read data for a read of a
    // row that the other port writes at the same edge, so we report it.
    time      last_write_time;
    reg [8:0] last_write_row;
    reg       last_write_valid;
    time      last_read_time;
    reg [8:0] last_read_row;
    reg       last_read_valid;

    initial begin
        last_write_valid = 1'b0;
        last_read_valid  = 1'b0;
        last_write_time  = 0;
        last_read_time   = 0;
        last_write_row   = 9'd0;
        last_read_row    = 9'd0;
    end

    // Bookkeeping for the check is blocking, so a read and a write at one
    // time step see each other in either order.
    // verilator lint_off BLKSEQ

    // Write port
    integer lane;
    always @(posedge write_clock) begin
        if (CEW && write_select == WRITE_MATCH) begin
            for (lane = 0; lane < 4; lane = lane + 1)
                if (byte_enable[lane])
                    memory[write_row][9*lane +: 9] <= data_in[9*lane +: 9];
            last_write_valid = 1'b1;
            last_write_time  = $time;
            last_write_row   = write_row;
            if (last_read_valid && last_read_time == $time && last_read_row == write_row)
                $display("PDPW16KD collision %m: row %0d read and written at %0t", write_row, $time);
        end
    end

    // Read port
    task read_edge;
        begin
            if (RST) begin
                read_latch      <= 36'd0;
                output_register <= 36'd0;
            end else begin
                if (CER && read_select == READ_MATCH) begin
                    read_latch      <= memory[read_row];
                    last_read_valid  = 1'b1;
                    last_read_time   = $time;
                    last_read_row    = read_row;
                    if (last_write_valid && last_write_time == $time && last_write_row == read_row)
                        $display("PDPW16KD collision %m: row %0d read and written at %0t", read_row, $time);
                end
                if (OCER)
                    output_register <= read_latch;
            end
        end
    endtask

    // verilator lint_on BLKSEQ

    generate
        if (ASYNC_RESET) begin : async_reset
            always @(posedge read_clock or posedge RST)
                read_edge;
        end else begin : sync_reset
            always @(posedge read_clock)
                read_edge;
        end
    endgenerate

    assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25,
           DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13,
           DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = OUTPUT_REG ? output_register : read_latch;

endmodule

`default_nettype wire
