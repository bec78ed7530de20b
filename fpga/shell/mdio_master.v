`default_nettype none

// Clause 22 management master of the gigabit PHY. A command starts one frame
// of 64 MDC periods at a twenty-fourth of the core clock, followed by one idle
// period, and the master stays busy for both. MDIO changes in the middle of
// MDC low and a read bit is taken as MDC rises. A read whose second
// turnaround bit comes back high found no PHY and reports 0xFFFF. While hold
// is high, around a PHY reset, commands are refused as if it were busy.

module mdio_master (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        command_write,
    input  wire [26:0] command,
    input  wire        hold,
    input  wire        status_read,
    output reg         busy,
    output reg         no_phy,
    output reg         ignored,
    output reg  [15:0] read_data,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_oe,
    input  wire        mdio_in
);

    localparam [4:0] PHASE_DRIVE  = 5'd5;
    localparam [4:0] PHASE_RISE   = 5'd11;
    localparam [4:0] PHASE_SAMPLE = 5'd13;
    localparam [4:0] PHASE_LAST   = 5'd23;

    localparam [6:0] BIT_HEADER     = 7'd32;
    localparam [6:0] BIT_TURNAROUND = 7'd46;
    localparam [6:0] BIT_IDLE       = 7'd64;

    // Pin input
    wire mdio_sync;

    cell_sync2 #(.WIDTH(1)) input_sync (
        .clk (clk),
        .d   (mdio_in),
        .q   (mdio_sync)
    );

    // Frame sequencer
    reg [4:0]  phase;
    reg [6:0]  bit_index;
    reg        is_read;
    reg [31:0] frame_bits;
    reg [16:0] sample;

    wire refused    = busy || hold;
    wire start      = command_write && !refused;
    wire in_frame   = busy && bit_index != BIT_IDLE;
    wire period_end = busy && phase == PHASE_LAST;
    wire frame_end  = period_end && bit_index == BIT_IDLE;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            phase      <= 5'd0;
            bit_index  <= 7'd0;
            is_read    <= 1'b0;
            frame_bits <= 32'd0;
            sample     <= 17'd0;
            mdc        <= 1'b0;
            mdio_out   <= 1'b0;
            mdio_oe    <= 1'b0;
        end else begin
            if (start) begin
                busy       <= 1'b1;
                phase      <= 5'd0;
                bit_index  <= 7'd0;
                is_read    <= command[26];
                frame_bits <= {2'b01, command[26], ~command[26], command[25:16], 2'b10,
                               command[15:0]};
            end else if (busy) begin
                phase <= period_end ? 5'd0 : phase + 5'd1;
                if (period_end)
                    bit_index <= bit_index + 7'd1;
                if (frame_end)
                    busy <= 1'b0;
            end

            // Preamble, then the header shifted out MSB first
            if (busy && phase == PHASE_DRIVE) begin
                mdio_out <= (bit_index < BIT_HEADER) || frame_bits[31];
                mdio_oe  <= (bit_index < BIT_TURNAROUND) || (in_frame && !is_read);
                if (bit_index >= BIT_HEADER)
                    frame_bits <= {frame_bits[30:0], 1'b0};
            end

            // MDC high for phases 12 to 23
            if (in_frame && phase == PHASE_RISE)
                mdc <= 1'b1;
            else if (phase == PHASE_LAST)
                mdc <= 1'b0;

            // The synchronizer shows here what the pin held as MDC rose.
            if (in_frame && phase == PHASE_SAMPLE)
                sample <= {sample[15:0], mdio_sync};
        end
    end

    // Status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            no_phy    <= 1'b0;
            ignored   <= 1'b0;
            read_data <= 16'd0;
        end else begin
            if (frame_end && is_read) begin
                no_phy    <= sample[16];
                read_data <= sample[16] ? 16'hFFFF : sample[15:0];
            end

            if (command_write && refused)
                ignored <= 1'b1;
            else if (status_read)
                ignored <= 1'b0;
        end
    end

endmodule

`default_nettype wire
