`default_nettype none

// Bunch-crossing counter of the slice. The count steps at every frame period
// boundary, together with the core time count, and restarts at 0 after a core
// reset or at the boundary that serves a BX_CONTROL clear. We keep the core
// time of the last restart and the count before the last clear for 4,096
// periods, so the framer can number rows stamped before the restart, and a
// clear requested inside that window waits for its end.

module bx_counter (
    input  wire        clk,
    input  wire        cfg_rst_n,
    input  wire        rst_n,
    input  wire        frame_tick,
    input  wire [12:0] core_time,
    input  wire        clear_request,

    output reg  [31:0] bx_count,
    output reg  [31:0] bx_before_clear,
    output wire [12:0] bx_restart_time,
    output reg         bx_restart_recent,
    output wire        bx_restart,
    output reg         bx_cleared,
    output reg         clear_waiting
);

    // First cycles after a core reset
    reg running;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            running <= 1'b0;
        else
            running <= 1'b1;

    // Periods since the last restart
    reg  [11:0] restart_age;
    wire        window_end = bx_restart_recent && (restart_age == 12'd4095);

    // A request counts only from the cycle after it, so a second write that
    // the bus serves right behind the first still finds the clear waiting,
    // even when the first one is served at the boundary between them.
    wire clear_now = frame_tick && clear_waiting && (!bx_restart_recent || window_end);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bx_count          <= 32'd0;
            bx_before_clear   <= 32'd0;
            bx_restart_recent <= 1'b1;
            restart_age       <= 12'd0;
            bx_cleared        <= 1'b0;
            clear_waiting     <= 1'b0;
        end else begin
            bx_cleared <= clear_now;

            if (clear_now)
                clear_waiting <= 1'b0;
            else if (clear_request)
                clear_waiting <= 1'b1;

            if (clear_now) begin
                bx_count          <= 32'd0;
                bx_before_clear   <= bx_count;
                bx_restart_recent <= 1'b1;
                restart_age       <= 12'd0;
            end else if (frame_tick) begin
                bx_count <= bx_count + 32'd1;
                if (window_end)
                    bx_restart_recent <= 1'b0;
                if (bx_restart_recent)
                    restart_age <= restart_age + 12'd1;
            end
        end
    end

    // Restart period. Until the first cycle after a core reset has passed,
    // the live core time is the period in which the reset ends.
    reg [12:0] restart_time;

    always @(posedge clk or negedge cfg_rst_n)
        if (!cfg_rst_n)
            restart_time <= 13'd0;
        else if (!running)
            restart_time <= core_time;
        else if (clear_now)
            restart_time <= core_time + 13'd1;

    assign bx_restart_time = running ? restart_time : core_time;

    assign bx_restart = rst_n & ~running;

endmodule

`default_nettype wire
