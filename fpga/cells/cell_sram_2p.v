`default_nettype none

// Prototype two-port SRAM: 512 words, one PDPW16KD per 36 bits of WIDTH.
//
// A PDPW16KD gives no defined read data when its two ports meet on one
// address at the same edge. We register the write in the fabric and let the
// block write on the falling edge of wr_clk, so on a shared clock a read in
// the same cycle as a write of its address gets the old word and a read in
// any later cycle gets the new one, as the chip macro does.
//
// SPREAD marks an instance whose blocks are placed apart from each other and
// share their write address with other instances (the packet buffer's
// banks). Each block then registers its own write address and enable. The
// chip macro has no use for it.
module cell_sram_2p #(
    parameter WIDTH      = 36,
    parameter OUTPUT_REG = 0,
    parameter SPREAD     = 0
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

    // Write registers
    // A spread instance leaves the shared address and enable unused.
    reg [PADDED-1:0] write_word;
    // verilator lint_off UNUSEDSIGNAL
    reg              write_enable;
    reg [8:0]        write_address;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge wr_clk) begin
        write_word    <= padded_data;
        write_enable  <= wr_en;
        write_address <= wr_addr;
    end

    // Output stage enable
    reg read_enable_late;

    always @(posedge rd_clk)
        read_enable_late <= rd_en;

    wire output_enable = (OUTPUT_REG != 0) ? read_enable_late : 1'b1;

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
            if (SPREAD != 0) begin : local_write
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

            PDPW16KD #(
                .DATA_WIDTH_W (36),
                .DATA_WIDTH_R (36),
                .REGMODE      ((OUTPUT_REG != 0) ? "OUTREG" : "NOREG"),
                .RESETMODE    ("SYNC"),
                .CSDECODE_W   ("0b000"),
                .CSDECODE_R   ("0b000"),
                .CLKWMUX      ("INV"),
                .CLKRMUX      ("CLKR"),
                .GSR          ("DISABLED")
            ) block (
                .DI35(data_in[35]), .DI34(data_in[34]), .DI33(data_in[33]), .DI32(data_in[32]), .DI31(data_in[31]), .DI30(data_in[30]),
                .DI29(data_in[29]), .DI28(data_in[28]), .DI27(data_in[27]), .DI26(data_in[26]), .DI25(data_in[25]), .DI24(data_in[24]),
                .DI23(data_in[23]), .DI22(data_in[22]), .DI21(data_in[21]), .DI20(data_in[20]), .DI19(data_in[19]), .DI18(data_in[18]),
                .DI17(data_in[17]), .DI16(data_in[16]), .DI15(data_in[15]), .DI14(data_in[14]), .DI13(data_in[13]), .DI12(data_in[12]),
                .DI11(data_in[11]), .DI10(data_in[10]), .DI9(data_in[9]), .DI8(data_in[8]), .DI7(data_in[7]), .DI6(data_in[6]),
                .DI5(data_in[5]), .DI4(data_in[4]), .DI3(data_in[3]), .DI2(data_in[2]), .DI1(data_in[1]), .DI0(data_in[0]),
                .ADW8(write_row[8]), .ADW7(write_row[7]), .ADW6(write_row[6]), .ADW5(write_row[5]), .ADW4(write_row[4]), .ADW3(write_row[3]),
                .ADW2(write_row[2]), .ADW1(write_row[1]), .ADW0(write_row[0]),
                .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
                .CEW(block_write), .CLKW(wr_clk),
                .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
                .ADR13(read_row[8]), .ADR12(read_row[7]), .ADR11(read_row[6]), .ADR10(read_row[5]), .ADR9(read_row[4]), .ADR8(read_row[3]),
                .ADR7(read_row[2]), .ADR6(read_row[1]), .ADR5(read_row[0]),
                .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
                .CER(rd_en), .OCER(output_enable), .CLKR(rd_clk),
                .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(1'b0),
                .DO35(data_out[35]), .DO34(data_out[34]), .DO33(data_out[33]), .DO32(data_out[32]), .DO31(data_out[31]), .DO30(data_out[30]),
                .DO29(data_out[29]), .DO28(data_out[28]), .DO27(data_out[27]), .DO26(data_out[26]), .DO25(data_out[25]), .DO24(data_out[24]),
                .DO23(data_out[23]), .DO22(data_out[22]), .DO21(data_out[21]), .DO20(data_out[20]), .DO19(data_out[19]), .DO18(data_out[18]),
                .DO17(data_out[17]), .DO16(data_out[16]), .DO15(data_out[15]), .DO14(data_out[14]), .DO13(data_out[13]), .DO12(data_out[12]),
                .DO11(data_out[11]), .DO10(data_out[10]), .DO9(data_out[9]), .DO8(data_out[8]), .DO7(data_out[7]), .DO6(data_out[6]),
                .DO5(data_out[5]), .DO4(data_out[4]), .DO3(data_out[3]), .DO2(data_out[2]), .DO1(data_out[1]), .DO0(data_out[0])
            );

            assign read_word[36*column +: 36] = data_out;
        end
    endgenerate

    assign rd_data = read_word[WIDTH-1:0];

endmodule

`default_nettype wire
