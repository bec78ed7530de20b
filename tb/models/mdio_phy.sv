`timescale 1ns / 1ps
// Clause 22 management target of a PHY, with frame, pin timing and bus checks

module mdio_phy #(
    parameter logic [4:0] ADDRESS = 5'd1,

    // Times in ns
    parameter real MIN_PERIOD  = 400.0,
    parameter real SETUP       = 10.0,
    parameter real HOLD        = 10.0,
    parameter real MAX_DELAY   = 300.0,
    parameter real CUT_TIME    = 2000.0,

    parameter logic [15:0] STATUS_FIXED = 16'h7908,
    parameter int REPORT_LIMIT = 20
) (
    input wire mdc,
    inout wire mdio,
    // The master's output enable, so that contention can be told apart from a level
    input wire master_oe,
    input wire reset_n
);

    typedef enum int { FRAMING, TURNAROUND, CONTENTION, CLOCK, PINS, CATEGORIES } category_t;

    localparam logic [1:0] OP_READ  = 2'b10;
    localparam logic [1:0] OP_WRITE = 2'b01;

    // Error counts, read by the testbench
    int errors = 0;
    int category_errors [int'(CATEGORIES)];

    // Frame counts
    int frames = 0;
    int reads = 0;
    int writes = 0;
    int cut_frames = 0;

    // Last complete frame, any address
    logic [1:0]  last_op = 2'b00;
    logic [4:0]  last_phy = 5'd0;
    logic [4:0]  last_register = 5'd0;
    logic [1:0]  last_turnaround = 2'b00;
    logic [15:0] last_data = 16'd0;

    // Set by the testbench
    bit      link_up = 1'b1;
    realtime read_delay = 100.0;

    initial
        foreach (category_errors[i])
            category_errors[i] = 0;

    function automatic void error(input category_t category, input string text);
        errors++;
        category_errors[category]++;
        if (category_errors[category] <= REPORT_LIMIT)
            $display("%0.3f us mdio_phy %0d: ERROR %s", $realtime / 1000.0, ADDRESS, text);
    endfunction

    function automatic void set_read_delay(input realtime delay);
        if (delay < 0.0 || delay > MAX_DELAY)
            $display("mdio_phy %0d: read delay %0.1f ns outside 0 to %0.1f ns, not taken", ADDRESS, delay,
                     MAX_DELAY);
        else
            read_delay = delay;
    endfunction

    // Registers

    logic [15:0] registers [32];
    bit          link_latched = 1'b0;

    function automatic logic [15:0] default_value(input int index);
        return {3'b101, 5'(index), 8'h3C};
    endfunction

    function automatic void registers_reset();
        for (int i = 0; i < 32; i++)
            registers[i] = default_value(i);
        link_latched = 1'b0;
    endfunction

    initial registers_reset();

    // Link status in register 1 latches low until the register is read
    always @(negedge link_up)
        link_latched = 1'b0;

    function automatic logic [15:0] register_value(input logic [4:0] index);
        if (index == 5'd1)
            return STATUS_FIXED | {13'd0, link_latched, 2'b00};
        return registers[index];
    endfunction

    // Output

    logic drive_enable = 1'b0;
    logic drive_value = 1'b1;
    int   drive_frame = 0;

    assign mdio = drive_enable ? drive_value : 1'bz;

    // Changes by the PHY follow the rising edge by read_delay, and a frame
    // that ends or is cut first cancels the ones still pending
    task automatic drive_later(input bit enable, input bit value);
        int frame = drive_frame;
        fork
            begin
                #(read_delay);
                if (frame == drive_frame) begin
                    drive_value = value;
                    drive_enable = enable;
                end
            end
        join_none
    endtask

    function automatic void release_now();
        drive_frame++;
        drive_enable = 1'b0;
    endfunction

    // Bus checks

    realtime last_rise = -1.0e9;
    realtime last_change = -1.0e9;
    bit      master_oe_before = 1'b0;

    always @(master_oe or drive_enable)
        if (master_oe && drive_enable)
            error(CONTENTION, "MDIO driven by the master while the PHY drives it");

    // A change of the master's enable, or of the line while the master drives it
    always @(mdio or master_oe) begin
        if (master_oe || master_oe_before) begin
            if ($realtime - last_rise < HOLD)
                error(PINS, $sformatf("MDIO changed by the master %0.1f ns after MDC rose", $realtime - last_rise));
            last_change = $realtime;
        end
        master_oe_before = master_oe;
    end

    // Frame decoder

    typedef enum int { IDLE, HUNT, FRAME } state_t;

    state_t      state = IDLE;
    int          ones = 0;
    int          position = 0;
    logic [31:0] frame_bits = 32'd0;
    bit          own_read = 1'b0;
    logic [15:0] read_data = 16'd0;

    function automatic void restart();
        state = IDLE;
        ones = 0;
        position = 0;
        own_read = 1'b0;
        release_now();
    endfunction

    // A real PHY keeps a cut frame open, because clause 22 lets MDC stop at
    // any time. We close it after MDC has been still for CUT_TIME and count
    // it, so that a master reset in mid-frame is seen as a cut frame and not
    // merged into the next one. CUT_TIME = 0 keeps the frame open.
    initial if (CUT_TIME > 0.0)
        forever begin
            #(CUT_TIME / 4.0);
            if ((state != IDLE || ones > 0) && $realtime - last_rise > CUT_TIME) begin
                if (state == FRAME)
                    cut_frames++;
                restart();
            end
        end

    always @(negedge reset_n) begin
        restart();
        registers_reset();
    end

    always @(posedge mdc) begin
        bit      value;
        realtime now;

        value = mdio;
        now = $realtime;

        if (now - last_rise < MIN_PERIOD)
            error(CLOCK, $sformatf("MDC period %0.1f ns, under %0.1f ns", now - last_rise, MIN_PERIOD));
        if (now - last_change < SETUP)
            error(PINS, $sformatf("MDIO changed by the master %0.1f ns before MDC rose", now - last_change));
        if ($isunknown(mdio))
            error(PINS, $sformatf("MDIO is %b at MDC rising", mdio));
        last_rise = now;

        // Out of reset it cannot know where a frame stands, so it hunts
        if (!reset_n) begin
            state = HUNT;
            ones = 0;
        end else if (state != FRAME) begin
            // Preamble and start of frame
            if (value)
                ones++;
            else if (ones >= 32) begin
                state = FRAME;
                position = 1;
                frame_bits = 32'd0;
            end else begin
                if (state == IDLE)
                    error(FRAMING, $sformatf("zero after a preamble of %0d ones", ones));
                state = HUNT;
                ones = 0;
            end
        end else begin
            frame_bits = {frame_bits[30:0], value};
            position++;

            case (position)
                2:
                    if (frame_bits[1:0] != 2'b01) begin
                        error(FRAMING, $sformatf("ST %b", frame_bits[1:0]));
                        state = HUNT;
                        ones = 0;
                    end
                4:
                    if (frame_bits[1:0] != OP_READ && frame_bits[1:0] != OP_WRITE) begin
                        error(FRAMING, $sformatf("OP %b", frame_bits[1:0]));
                        state = HUNT;
                        ones = 0;
                    end
                14: begin
                    own_read = frame_bits[11:10] == OP_READ && frame_bits[9:5] == ADDRESS;
                    read_data = register_value(frame_bits[4:0]);
                end
                default: ;
            endcase

            // TA's second bit and the data, then release
            if (state == FRAME && own_read && position >= 15) begin
                if (position == 15)
                    drive_later(1'b1, 1'b0);
                else if (position < 32)
                    drive_later(1'b1, read_data[31 - position]);
                else
                    drive_later(1'b0, 1'b1);
            end

            if (state == FRAME && position == 16 && frame_bits[13:12] == OP_WRITE &&
                frame_bits[1:0] != 2'b10)
                error(TURNAROUND, $sformatf("TA %b in a write to PHY %0d register %0d", frame_bits[1:0],
                                            frame_bits[11:7], frame_bits[6:2]));

            if (state == FRAME && position == 32)
                frame_end();
        end
    end

    function automatic void frame_end();
        logic [1:0] op = frame_bits[29:28];
        logic [4:0] phy = frame_bits[27:23];
        logic [4:0] index = frame_bits[22:18];
        logic [1:0] turnaround = frame_bits[17:16];

        frames++;
        last_op = op;
        last_phy = phy;
        last_register = index;
        last_turnaround = turnaround;
        last_data = frame_bits[15:0];

        if (phy == ADDRESS && op == OP_WRITE && turnaround == 2'b10) begin
            writes++;
            if (index != 5'd1)
                registers[index] = frame_bits[15:0];
        end
        if (own_read) begin
            reads++;
            if (index == 5'd1)
                link_latched = link_up;
        end

        // The release stays scheduled, so no restart() here
        state = IDLE;
        ones = 0;
        position = 0;
        own_read = 1'b0;
    endfunction

endmodule
