`timescale 1ps/1ps

// DP16KD model checks, and a Yosys-mapped 512 x 36 memory simulated on the model
module tb_dp16kd;

    int passed = 0;
    int failed = 0;
    int collisions = 0;

    function automatic void check(input bit condition, input string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 30)
                $display("FAIL at %0t ps: %s", $time, message);
        end
    endfunction

    longint unsigned random_state = 64'h2545F4914F6CDD1D;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[63:32];
    endfunction

    function automatic logic [35:0] random36();
        return {4'(random32()), random32()};
    endfunction

    // Shared write data, row and byte enables, shared read row
    logic [35:0] data_in = '0;
    logic [8:0]  write_row = '0;
    logic [3:0]  byte_enable = 4'hf;
    logic [8:0]  read_row = '0;

    // Instance 0: NOREG, SYNC reset, CS 000, plain clocks.
    // Instance 1: OUTREG, ASYNC reset, CSDECODE_A 0b101, CSDECODE_B 0b011, both clocks inverted.
    logic        clock_a [2];
    logic        clock_b [2];
    logic        enable_a [2];
    logic        enable_b [2];
    logic        output_enable [2];
    logic        reset_b [2];
    logic [2:0]  select_a [2];
    logic [2:0]  select_b [2];
    wire  [35:0] data_out [2];

    function automatic bit [2:0] write_match(input int unit);
        return unit == 0 ? 3'b000 : 3'b101;
    endfunction

    function automatic bit [2:0] read_match(input int unit);
        return unit == 0 ? 3'b000 : 3'b011;
    endfunction

    // Unit 1 has its clocks inverted and its output registered
    function automatic bit idle_level(input int unit);
        return unit == 1;
    endfunction

    function automatic bit registered_output(input int unit);
        return unit == 1;
    endfunction

    dp16kd_word #(
        .REGMODE_A ("NOREG"), .REGMODE_B ("NOREG"), .RESETMODE ("SYNC"),
        .CSDECODE_A ("0b000"), .CSDECODE_B ("0b000"), .CLKAMUX ("CLKA"), .CLKBMUX ("CLKB")
    ) plain (
        .clock_a (clock_a[0]), .enable_a (enable_a[0]), .write_a (1'b1), .reset_a (1'b0),
        .select_a (select_a[0]), .row_a (write_row), .bytes (byte_enable), .data_in (data_in),
        .output_enable_a (1'b0), .clock_b (clock_b[0]), .enable_b (enable_b[0]), .output_enable_b (output_enable[0]),
        .write_b (1'b0), .reset_b (reset_b[0]), .select_b (select_b[0]), .row_b (read_row),
        .data_out (data_out[0])
    );

    dp16kd_word #(
        .REGMODE_A ("OUTREG"), .REGMODE_B ("OUTREG"), .RESETMODE ("ASYNC"),
        .CSDECODE_A ("0b101"), .CSDECODE_B ("0b011"), .CLKAMUX ("INV"), .CLKBMUX ("INV")
    ) registered (
        .clock_a (clock_a[1]), .enable_a (enable_a[1]), .write_a (1'b1), .reset_a (1'b0),
        .select_a (select_a[1]), .row_a (write_row), .bytes (byte_enable), .data_in (data_in),
        .output_enable_a (output_enable[1]), .clock_b (clock_b[1]), .enable_b (enable_b[1]), .output_enable_b (output_enable[1]),
        .write_b (1'b0), .reset_b (reset_b[1]), .select_b (select_b[1]), .row_b (read_row),
        .data_out (data_out[1])
    );

    // Reference contents
    logic [35:0] reference [2][512];

    initial
        for (int unit = 0; unit < 2; unit++) begin
            clock_a[unit]       = idle_level(unit);
            clock_b[unit]       = idle_level(unit);
            enable_a[unit]      = 1'b0;
            enable_b[unit]      = 1'b0;
            output_enable[unit] = 1'b0;
            reset_b[unit]       = 1'b0;
            select_a[unit]      = write_match(unit);
            select_b[unit]      = read_match(unit);
            for (int row = 0; row < 512; row++)
                reference[unit][row] = '0;
        end

    // One active edge, then back to the idle level
    task automatic edge_a(input int unit);
        #1000 clock_a[unit] = ~idle_level(unit);
        #1000 clock_a[unit] = idle_level(unit);
    endtask

    task automatic edge_b(input int unit);
        #1000 clock_b[unit] = ~idle_level(unit);
        #1000 clock_b[unit] = idle_level(unit);
    endtask

    task automatic write_word(input int unit, input logic [8:0] row, input logic [35:0] word,
                              input logic [3:0] lanes, input bit selected);
        data_in       = word;
        write_row     = row;
        byte_enable   = lanes;
        enable_a[unit] = 1'b1;
        select_a[unit] = selected ? write_match(unit) : ~write_match(unit);
        edge_a(unit);
        enable_a[unit] = 1'b0;
        select_a[unit] = write_match(unit);
        if (selected)
            for (int lane = 0; lane < 4; lane++)
                if (lanes[lane])
                    reference[unit][row][9*lane +: 9] = word[9*lane +: 9];
    endtask

    // A read as the port shows it: with OUTREG the word appears one edge later,
    // and only with OCEB high.
    task automatic read_word(input int unit, input logic [8:0] row, output logic [35:0] word);
        read_row       = row;
        enable_b[unit] = 1'b1;
        output_enable[unit] = 1'b0;
        edge_b(unit);
        enable_b[unit] = 1'b0;
        if (registered_output(unit)) begin
            output_enable[unit] = 1'b1;
            edge_b(unit);
            output_enable[unit] = 1'b0;
        end
        word = data_out[unit];
    endtask

    task automatic port_checks(input int unit);
        logic [35:0] word;
        logic [35:0] held;
        logic [8:0]  row;

`ifndef VERILATOR
        check(data_out[unit] === {36{1'bx}}, $sformatf("unit %0d: output %h before the first read", unit, data_out[unit]));
`endif

        // Memory starts at zero
        read_word(unit, 9'd77, word);
        check(word === 36'd0, $sformatf("unit %0d: row 77 reads %h before any write", unit, word));

        // Halves on their pins: DIA and DOA carry bits 17:0, DIB and DOB bits 35:18
        write_word(unit, 9'd5, {18'h2aaaa, 18'h15555}, 4'hf, 1'b1);
        read_word(unit, 9'd5, word);
        check(word === {18'h2aaaa, 18'h15555}, $sformatf("unit %0d: row 5 reads %h", unit, word));

        // Byte lanes on ADA3 to ADA0, bits 9k+8 to 9k
        for (int lane = 0; lane < 4; lane++) begin
            write_word(unit, 9'd6, 36'd0, 4'hf, 1'b1);
            write_word(unit, 9'd6, {36{1'b1}}, 4'(1 << lane), 1'b1);
            read_word(unit, 9'd6, word);
            check(word === 36'(9'h1ff) << (9 * lane), $sformatf("unit %0d: lane %0d write gives %h", unit, lane, word));
        end

        // Chip selects
        write_word(unit, 9'd9, 36'h123456789, 4'hf, 1'b1);
        write_word(unit, 9'd9, 36'h0fedcba98, 4'hf, 1'b0);
        read_word(unit, 9'd9, word);
        check(word === 36'h123456789, $sformatf("unit %0d: write with CSA off changed row 9 to %h", unit, word));
        held = data_out[unit];
        read_row = 9'd5;
        enable_b[unit] = 1'b1;
        select_b[unit] = ~read_match(unit);
        output_enable[unit] = 1'b1;
        edge_b(unit);
        edge_b(unit);
        enable_b[unit] = 1'b0;
        select_b[unit] = read_match(unit);
        output_enable[unit] = 1'b0;
        check(data_out[unit] === held, $sformatf("unit %0d: read with CSB off changed the output", unit));

        // CEB low holds the read data while the row and memory change
        read_word(unit, 9'd9, held);
        write_word(unit, 9'd9, 36'h000000001, 4'hf, 1'b1);
        read_row = 9'd5;
        output_enable[unit] = 1'b1;
        edge_b(unit);
        edge_b(unit);
        output_enable[unit] = 1'b0;
        check(data_out[unit] === held, $sformatf("unit %0d: output moved with CEB low", unit));

        // OUTREG: the register holds with OCEB low, and the latch is one edge ahead
        if (registered_output(unit)) begin
            read_row = 9'd5;
            enable_b[unit] = 1'b1;
            edge_b(unit);
            enable_b[unit] = 1'b0;
            check(data_out[unit] === held, $sformatf("unit %0d: output register moved with OCEB low", unit));
            output_enable[unit] = 1'b1;
            edge_b(unit);
            output_enable[unit] = 1'b0;
            check(data_out[unit] === reference[unit][5], $sformatf("unit %0d: output register gives %h", unit, data_out[unit]));
        end

        // Writes on the active edge of CLKA only
        data_in = 36'h555555555;
        write_row = 9'd5;
        byte_enable = 4'hf;
        enable_a[unit] = 1'b1;
        #1000 clock_a[unit] = ~idle_level(unit);
        #500 enable_a[unit] = 1'b0;
        #500 clock_a[unit] = idle_level(unit);
        read_word(unit, 9'd5, word);
        check(word === 36'h555555555, $sformatf("unit %0d: write on the active edge of CLKA missing, row 5 %h", unit, word));
        reference[unit][5] = 36'h555555555;
        #1000 clock_a[unit] = ~idle_level(unit);
        #500 data_in = 36'h0aaaaaaaa;
        enable_a[unit] = 1'b1;
        #500 clock_a[unit] = idle_level(unit);
        #500 enable_a[unit] = 1'b0;
        read_word(unit, 9'd5, word);
        check(word === 36'h555555555, $sformatf("unit %0d: CLKA wrote on its inactive edge, row 5 %h", unit, word));

        // Random words, rows and byte enables against the reference
        for (int step = 0; step < 400; step++) begin
            row = 9'(random32());
            if (random32() % 3 != 0) begin
                write_word(unit, row, random36(), 4'(random32()), random32() % 8 != 0);
            end else begin
                read_word(unit, row, word);
                check(word === reference[unit][row],
                      $sformatf("unit %0d: row %0d reads %h, expected %h", unit, row, word, reference[unit][row]));
            end
        end

        // Read reset
        write_word(unit, 9'd9, 36'h0deadbeef, 4'hf, 1'b1);
        read_word(unit, 9'd9, word);
        reset_b[unit] = 1'b1;
        #500;
        if (registered_output(unit))
            check(data_out[unit] === 36'd0, $sformatf("unit %0d: asynchronous RSTB left %h", unit, data_out[unit]));
        else
            check(data_out[unit] === word, $sformatf("unit %0d: synchronous RSTB acted held the clock", unit));
        edge_b(unit);
        check(data_out[unit] === 36'd0, $sformatf("unit %0d: RSTB left %h after the edge", unit, data_out[unit]));
        enable_b[unit] = 1'b1;
        output_enable[unit] = 1'b1;
        edge_b(unit);
        check(data_out[unit] === 36'd0, $sformatf("unit %0d: read in reset gave %h", unit, data_out[unit]));
        reset_b[unit] = 1'b0;
        enable_b[unit] = 1'b0;
        output_enable[unit] = 1'b0;
        read_word(unit, 9'd9, word);
        check(word === reference[unit][9], $sformatf("unit %0d: first read after RSTB gave %h", unit, word));

        // Collision: one row written and read at the same time step, the
        // read edge first and then the write edge first
        for (int order = 0; order < 2; order++) begin
            data_in = random36();
            write_row = 9'd40;
            byte_enable = 4'hf;
            read_row = 9'd40;
            enable_a[unit] = 1'b1;
            enable_b[unit] = 1'b1;
            #1000;
            if (order == 0) begin
                clock_b[unit] = ~idle_level(unit);
                clock_a[unit] <= ~idle_level(unit);
            end else begin
                clock_a[unit] = ~idle_level(unit);
                clock_b[unit] <= ~idle_level(unit);
            end
            #1000;
            clock_a[unit] = idle_level(unit);
            clock_b[unit] = idle_level(unit);
            enable_a[unit] = 1'b0;
            enable_b[unit] = 1'b0;
            collisions++;
            reference[unit][40] = data_in;
            if (registered_output(unit)) begin
                output_enable[unit] = 1'b1;
                edge_b(unit);
                output_enable[unit] = 1'b0;
            end
`ifndef VERILATOR
            check(data_out[unit] === {36{1'bx}},
                  $sformatf("unit %0d: collision read gave %h with the %0s edge first", unit, data_out[unit],
                            order == 0 ? "read" : "write"));
`endif
            read_word(unit, 9'd40, word);
            check(word === reference[unit][40], $sformatf("unit %0d: row 40 after the collision %h", unit, word));
        end

        // Same edge, other rows: no collision
        data_in = random36();
        write_row = 9'd41;
        read_row = 9'd40;
        enable_a[unit] = 1'b1;
        enable_b[unit] = 1'b1;
        #1000;
        clock_a[unit] = ~idle_level(unit);
        clock_b[unit] = ~idle_level(unit);
        #1000;
        clock_a[unit] = idle_level(unit);
        clock_b[unit] = idle_level(unit);
        enable_a[unit] = 1'b0;
        enable_b[unit] = 1'b0;
        reference[unit][41] = data_in;
        if (registered_output(unit)) begin
            output_enable[unit] = 1'b1;
            edge_b(unit);
            output_enable[unit] = 1'b0;
        end
        check(data_out[unit] === reference[unit][40], $sformatf("unit %0d: read beside a write gave %h", unit, data_out[unit]));
        read_word(unit, 9'd41, word);
        check(word === reference[unit][41], $sformatf("unit %0d: row 41 %h", unit, word));
    endtask

    // Yosys-mapped memory on two unrelated clocks
    logic        mapped_write_clock = 1'b0;
    logic [3:0]  mapped_bytes = '0;
    logic [8:0]  mapped_write_row = '0;
    logic [35:0] mapped_data = '0;
    logic        mapped_read_clock = 1'b0;
    logic        mapped_read_enable = 1'b0;
    logic [8:0]  mapped_read_row = '0;
    wire  [35:0] mapped_out;
    logic [35:0] mapped_reference [512];

    inferred_ram mapped (
        .write_clock (mapped_write_clock), .write_bytes (mapped_bytes), .write_row (mapped_write_row),
        .write_data (mapped_data), .read_clock (mapped_read_clock), .read_enable (mapped_read_enable),
        .read_row (mapped_read_row), .read_data (mapped_out)
    );

    task automatic mapped_checks();
        logic [8:0] row;
        for (int index = 0; index < 512; index++)
            mapped_reference[index] = '0;
        for (int step = 0; step < 3000; step++) begin
            row = 9'(random32());
            if (random32() % 2 == 0) begin
                mapped_bytes = 4'(random32());
                mapped_write_row = row;
                mapped_data = random36();
                #1300 mapped_write_clock = 1'b1;
                #1300 mapped_write_clock = 1'b0;
                for (int lane = 0; lane < 4; lane++)
                    if (mapped_bytes[lane])
                        mapped_reference[row][9*lane +: 9] = mapped_data[9*lane +: 9];
                mapped_bytes = '0;
            end else begin
                mapped_read_row = row;
                mapped_read_enable = 1'b1;
                #1700 mapped_read_clock = 1'b1;
                #1700 mapped_read_clock = 1'b0;
                mapped_read_enable = 1'b0;
                check(mapped_out === mapped_reference[row],
                      $sformatf("mapped memory row %0d reads %h, expected %h", row, mapped_out, mapped_reference[row]));
            end
        end
    endtask

    initial begin
        #100;
        port_checks(0);
        port_checks(1);
        mapped_checks();
        $display("collisions provoked %0d", collisions);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "DP16KD model checks failed");
        $finish;
    end

endmodule

// DP16KD in the 36-bit mode with its pins gathered into words
module dp16kd_word #(
    parameter DATA_WIDTH_A = 36,
    parameter DATA_WIDTH_B = 36,
    parameter REGMODE_A    = "NOREG",
    parameter REGMODE_B    = "NOREG",
    parameter RESETMODE    = "SYNC",
    parameter CSDECODE_A   = "0b000",
    parameter CSDECODE_B   = "0b000",
    parameter WRITEMODE_A  = "NORMAL",
    parameter CLKAMUX      = "CLKA",
    parameter CLKBMUX      = "CLKB",
    parameter [319:0] INITVAL_05 = 320'd0
) (
    input  wire        clock_a,
    input  wire        enable_a,
    input  wire        write_a,
    input  wire        reset_a,
    input  wire [2:0]  select_a,
    input  wire [8:0]  row_a,
    input  wire [3:0]  bytes,
    input  wire [35:0] data_in,
    input  wire        output_enable_a,
    input  wire        clock_b,
    input  wire        enable_b,
    input  wire        output_enable_b,
    input  wire        write_b,
    input  wire        reset_b,
    input  wire [2:0]  select_b,
    input  wire [8:0]  row_b,
    output wire [35:0] data_out
);

    DP16KD #(
        .DATA_WIDTH_A (DATA_WIDTH_A), .DATA_WIDTH_B (DATA_WIDTH_B),
        .REGMODE_A (REGMODE_A), .REGMODE_B (REGMODE_B), .RESETMODE (RESETMODE),
        .CSDECODE_A (CSDECODE_A), .CSDECODE_B (CSDECODE_B), .WRITEMODE_A (WRITEMODE_A),
        .CLKAMUX (CLKAMUX), .CLKBMUX (CLKBMUX), .GSR ("DISABLED"), .INITVAL_05 (INITVAL_05)
    ) ram (
        .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]), .DIA13(data_in[13]), .DIA12(data_in[12]),
        .DIA11(data_in[11]), .DIA10(data_in[10]), .DIA9(data_in[9]), .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]),
        .DIA5(data_in[5]), .DIA4(data_in[4]), .DIA3(data_in[3]), .DIA2(data_in[2]), .DIA1(data_in[1]), .DIA0(data_in[0]),
        .ADA13(row_a[8]), .ADA12(row_a[7]), .ADA11(row_a[6]), .ADA10(row_a[5]), .ADA9(row_a[4]), .ADA8(row_a[3]),
        .ADA7(row_a[2]), .ADA6(row_a[1]), .ADA5(row_a[0]), .ADA4(1'b0),
        .ADA3(bytes[3]), .ADA2(bytes[2]), .ADA1(bytes[1]), .ADA0(bytes[0]),
        .CEA(enable_a), .OCEA(output_enable_a), .CLKA(clock_a), .WEA(write_a), .RSTA(reset_a),
        .CSA2(select_a[2]), .CSA1(select_a[1]), .CSA0(select_a[0]),
        .DOA17(data_out[17]), .DOA16(data_out[16]), .DOA15(data_out[15]), .DOA14(data_out[14]), .DOA13(data_out[13]), .DOA12(data_out[12]),
        .DOA11(data_out[11]), .DOA10(data_out[10]), .DOA9(data_out[9]), .DOA8(data_out[8]), .DOA7(data_out[7]), .DOA6(data_out[6]),
        .DOA5(data_out[5]), .DOA4(data_out[4]), .DOA3(data_out[3]), .DOA2(data_out[2]), .DOA1(data_out[1]), .DOA0(data_out[0]),
        .DIB17(data_in[35]), .DIB16(data_in[34]), .DIB15(data_in[33]), .DIB14(data_in[32]), .DIB13(data_in[31]), .DIB12(data_in[30]),
        .DIB11(data_in[29]), .DIB10(data_in[28]), .DIB9(data_in[27]), .DIB8(data_in[26]), .DIB7(data_in[25]), .DIB6(data_in[24]),
        .DIB5(data_in[23]), .DIB4(data_in[22]), .DIB3(data_in[21]), .DIB2(data_in[20]), .DIB1(data_in[19]), .DIB0(data_in[18]),
        .ADB13(row_b[8]), .ADB12(row_b[7]), .ADB11(row_b[6]), .ADB10(row_b[5]), .ADB9(row_b[4]), .ADB8(row_b[3]),
        .ADB7(row_b[2]), .ADB6(row_b[1]), .ADB5(row_b[0]), .ADB4(1'b0),
        .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .CEB(enable_b), .OCEB(output_enable_b), .CLKB(clock_b), .WEB(write_b), .RSTB(reset_b),
        .CSB2(select_b[2]), .CSB1(select_b[1]), .CSB0(select_b[0]),
        .DOB17(data_out[35]), .DOB16(data_out[34]), .DOB15(data_out[33]), .DOB14(data_out[32]), .DOB13(data_out[31]), .DOB12(data_out[30]),
        .DOB11(data_out[29]), .DOB10(data_out[28]), .DOB9(data_out[27]), .DOB8(data_out[26]), .DOB7(data_out[25]), .DOB6(data_out[24]),
        .DOB5(data_out[23]), .DOB4(data_out[22]), .DOB3(data_out[21]), .DOB2(data_out[20]), .DOB1(data_out[19]), .DOB0(data_out[18])
    );

endmodule

// One DP16KD used outside the modelled mode. Every case but 0 must stop the run.
module tb_dp16kd_unmodelled;

    parameter CASE = 0;

    logic clock = 1'b0;
    logic enable_a = 1'b0;
    logic enable_b = 1'b0;
    logic write_a = 1'b1;
    logic write_b = 1'b0;
    logic reset_a = 1'b0;
    wire [35:0] data_out;

    dp16kd_word #(
        .DATA_WIDTH_A (CASE == 1 ? 18 : 36),
        .DATA_WIDTH_B (CASE == 2 ? 9 : 36),
        .REGMODE_A    (CASE == 13 ? "OUTREG" : "NOREG"),
        .REGMODE_B    (CASE == 3 || CASE == 13 ? "OUTREG" : CASE == 4 ? "BYPASS" : "NOREG"),
        .RESETMODE    (CASE == 5 ? "NONE" : "SYNC"),
        .CSDECODE_A   (CASE == 6 ? "0b0x0" : "0b000"),
        .WRITEMODE_A  (CASE == 7 ? "PIPELINE" : "NORMAL"),
        .CLKAMUX      (CASE == 8 ? "CLKB" : "CLKA"),
        .INITVAL_05   (CASE == 9 ? 320'd1 << 100 : 320'd0)
    ) ram (
        .clock_a (clock), .enable_a (enable_a), .write_a (write_a), .reset_a (reset_a),
        .select_a (3'b000), .row_a (9'd3), .bytes (4'hf), .data_in (36'h1),
        .output_enable_a (1'b0), .clock_b (clock), .enable_b (enable_b), .output_enable_b (1'b1), .write_b (write_b),
        .reset_b (1'b0), .select_b (3'b000), .row_b (9'd4), .data_out (data_out)
    );

    initial begin
        #1000;
        case (CASE)
            10: begin enable_a = 1'b1; write_a = 1'b0; end
            11: begin enable_b = 1'b1; write_b = 1'b1; end
            12: reset_a = 1'b1;
            default: begin enable_a = 1'b1; enable_b = 1'b1; end
        endcase
        #1000 clock = 1'b1;
        #1000 clock = 1'b0;
        #1000;
        $display("unmodelled case %0d ran to the end", CASE);
        $finish;
    end

endmodule
