`default_nettype none

// Prototype two-port SRAM: 512 words, one DP16KD in its 36-bit mode per 36 bits of WIDTH.
//
// Each block gets the pins and parameters that Yosys's own ECP5 mapping gives
// an inferred 512 x 36 memory (checked by `make check-bram`), so bits 17:0 of
// a column sit on port A's data pins and bits 35:18 on port B's.
//
// A DP16KD gives no defined read data when its two ports meet on one row at
// the same edge. By default (COLLISION = "OLD_WORD") we register the write in
// the fabric and let the block write on the falling edge of wr_clk, so on a
// shared clock a read in the same cycle as a write of its row gets the old
// word and a read in any later cycle gets the new one, as the chip macro does.
// An instance whose ports are on unrelated clocks and never meet on one row
// by protocol sets COLLISION = "NEVER". Its block then writes on the rising
// edge of wr_clk straight from wr_en, wr_addr and wr_data.
//
// SPREAD marks an instance whose blocks are placed apart from each other and
// share their write address with other instances (the packet buffer's
// banks). Each block then registers its own write address and enable. With
// STAGED_DATA, wr_data comes from a cell_sram_stage and is not registered
// again. The chip macro has no use for any of these, nor for COLLISION.
module cell_sram_2p #(
    parameter WIDTH       = 36,
    parameter OUTPUT_REG  = 0,
    parameter SPREAD      = 0,
    parameter STAGED_DATA = 0,
    parameter COLLISION   = "OLD_WORD"
) (
    input  wire             wr_clk,
    input  wire             wr_en,
    input  wire [8:0]       wr_addr,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             rd_clk,
    input  wire             rd_en,
    input  wire [8:0]       rd_addr,
    output wire [WIDTH-1:0] rd_data
);

    localparam COLUMNS = (WIDTH + 35) / 36;
    localparam PADDED  = COLUMNS * 36;
    localparam DIRECT  = COLLISION == "NEVER";

    // Zero padding of the last column
    wire [PADDED-1:0] padded_data;
    wire [PADDED-1:0] read_word;

    generate
        if (PADDED > WIDTH) begin : pad
            assign padded_data = {{(PADDED - WIDTH){1'b0}}, wr_data};

            // verilator lint_off UNUSEDSIGNAL
            // The padding bits of the last column are written as zero and never read.
            wire [PADDED-WIDTH-1:0] unused_bits = read_word[PADDED-1:WIDTH];
            // verilator lint_on UNUSEDSIGNAL
        end else begin : no_pad
            assign padded_data = wr_data;
        end
    endgenerate

    // Write side
    // A spread instance leaves the shared address and enable unused.
    wire [PADDED-1:0] write_word;
    // verilator lint_off UNUSEDSIGNAL
    wire              write_enable;
    wire [8:0]        write_address;
    // verilator lint_on UNUSEDSIGNAL

    generate
        if (DIRECT) begin : direct_write
            assign write_word    = padded_data;
            assign write_enable  = wr_en;
            assign write_address = wr_addr;
        end else begin : registered_write
            reg [PADDED-1:0] word;
            reg              enable;
            reg [8:0]        address;

            always @(posedge wr_clk) begin
                word    <= padded_data;
                enable  <= wr_en;
                address <= wr_addr;
            end

            assign write_word    = STAGED_DATA ? padded_data : word;
            assign write_enable  = enable;
            assign write_address = address;
        end
    endgenerate

    // Output stage enable
    reg read_enable_late;

    always @(posedge rd_clk)
        read_enable_late <= rd_en;

    wire output_enable = (OUTPUT_REG != 0) ? read_enable_late : 1'b1;
    wire low_enable    = (OUTPUT_REG != 0) ? read_enable_late : 1'b0;
    localparam REGMODE = (OUTPUT_REG != 0) ? "OUTREG" : "NOREG";

    genvar column;
    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : ram
            wire [35:0] data_in = write_word[36*column +: 36];
            wire [35:0] data_out;
            wire [8:0]  read_row = rd_addr;

            wire       block_write;
            wire [8:0] write_row;

            // The block writes on the falling edge, and one address register
            // driving all 72 blocks of the packet buffer missed that half
            // cycle on one seed (runs/routing_closure.md). A spread instance
            // gives every block its own copy, kept apart in synthesis.
            if (SPREAD != 0 && !DIRECT) begin : local_write
                reg       local_enable;
                reg [8:0] local_address;

                (* keep *)
                always @(posedge wr_clk) begin
                    local_enable  <= wr_en;
                    local_address <= wr_addr;
                end

                assign block_write = local_enable;
                assign write_row   = local_address;
            end else begin : shared_write
                assign block_write = write_enable;
                assign write_row   = write_address;
            end

            // Port A writes through its byte enables with WEA and CEA held
            // high, and the row sits on address bits 13:5, as in Yosys's map.
            // The map never uses the output register. With OUTPUT_REG we set
            // REGMODE on both ports, as nextpnr does when it lowers a
            // PDPW16KD, and drive both output enables alike, because the low
            // half of a 36-bit read leaves on port A's pins and may pass port
            // A's register.
            DP16KD #(
                .DATA_WIDTH_A        (36),
                .DATA_WIDTH_B        (36),
                .REGMODE_A           (REGMODE),
                .REGMODE_B           (REGMODE),
                .RESETMODE           ("ASYNC"),
                .ASYNC_RESET_RELEASE ("ASYNC"),
                .CSDECODE_A          ("0b000"),
                .CSDECODE_B          ("0b000"),
                .CLKAMUX             (DIRECT ? "CLKA" : "INV"),
                .CLKBMUX             ("CLKB"),
                .GSR                 ("AUTO")
            ) block (
                .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]), .DIA13(data_in[13]), .DIA12(data_in[12]),
                .DIA11(data_in[11]), .DIA10(data_in[10]), .DIA9(data_in[9]), .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]),
                .DIA5(data_in[5]), .DIA4(data_in[4]), .DIA3(data_in[3]), .DIA2(data_in[2]), .DIA1(data_in[1]), .DIA0(data_in[0]),
                .DIB17(data_in[35]), .DIB16(data_in[34]), .DIB15(data_in[33]), .DIB14(data_in[32]), .DIB13(data_in[31]), .DIB12(data_in[30]),
                .DIB11(data_in[29]), .DIB10(data_in[28]), .DIB9(data_in[27]), .DIB8(data_in[26]), .DIB7(data_in[25]), .DIB6(data_in[24]),
                .DIB5(data_in[23]), .DIB4(data_in[22]), .DIB3(data_in[21]), .DIB2(data_in[20]), .DIB1(data_in[19]), .DIB0(data_in[18]),

                .ADA13(write_row[8]), .ADA12(write_row[7]), .ADA11(write_row[6]), .ADA10(write_row[5]), .ADA9(write_row[4]),
                .ADA8(write_row[3]), .ADA7(write_row[2]), .ADA6(write_row[1]), .ADA5(write_row[0]), .ADA4(1'b0),
                .ADA3(block_write), .ADA2(block_write), .ADA1(block_write), .ADA0(block_write),
                .CLKA(wr_clk), .CEA(1'b1), .WEA(1'b1), .OCEA(low_enable), .RSTA(1'b0),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),

                .ADB13(read_row[8]), .ADB12(read_row[7]), .ADB11(read_row[6]), .ADB10(read_row[5]), .ADB9(read_row[4]),
                .ADB8(read_row[3]), .ADB7(read_row[2]), .ADB6(read_row[1]), .ADB5(read_row[0]), .ADB4(1'b0),
                .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
                .CLKB(rd_clk), .CEB(rd_en), .WEB(1'b0), .OCEB(output_enable), .RSTB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),

                .DOA17(data_out[17]), .DOA16(data_out[16]), .DOA15(data_out[15]), .DOA14(data_out[14]), .DOA13(data_out[13]), .DOA12(data_out[12]),
                .DOA11(data_out[11]), .DOA10(data_out[10]), .DOA9(data_out[9]), .DOA8(data_out[8]), .DOA7(data_out[7]), .DOA6(data_out[6]),
                .DOA5(data_out[5]), .DOA4(data_out[4]), .DOA3(data_out[3]), .DOA2(data_out[2]), .DOA1(data_out[1]), .DOA0(data_out[0]),
                .DOB17(data_out[35]), .DOB16(data_out[34]), .DOB15(data_out[33]), .DOB14(data_out[32]), .DOB13(data_out[31]), .DOB12(data_out[30]),
                .DOB11(data_out[29]), .DOB10(data_out[28]), .DOB9(data_out[27]), .DOB8(data_out[26]), .DOB7(data_out[25]), .DOB6(data_out[24]),
                .DOB5(data_out[23]), .DOB4(data_out[22]), .DOB3(data_out[21]), .DOB2(data_out[20]), .DOB1(data_out[19]), .DOB0(data_out[18])
            );

            assign read_word[36*column +: 36] = data_out;
        end
    endgenerate

    assign rd_data = read_word[WIDTH-1:0];

endmodule

`default_nettype wire
