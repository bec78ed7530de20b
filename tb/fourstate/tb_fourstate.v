`timescale 1ps / 1ps
`default_nettype none

// Four-state run of fpga_top: no unknown control output after reset
module tb_fourstate;

    localparam [15:0] ID              = 16'h0000;
    localparam [15:0] CONTROL         = 16'h0002;
    localparam [15:0] STATUS          = 16'h0003;
    localparam [15:0] FLUSH_TIME      = 16'h0005;
    localparam [15:0] GROUP_LOCK_WAIT = 16'h0006;
    localparam [31:0] ID_VALUE        = 32'h4B444151;
    localparam [31:0] HARD_CORE_RESET = 32'h02;
    localparam [7:0]  STATUS_TAKEN    = 8'hA5;

    // Simulated time limit, well past the last step of the sequence
    localparam [63:0] LIMIT_PS = 64'd250_000_000;

    integer passed = 0;
    integer failed = 0;
    integer reported = 0;

    task check;
        input         condition;
        input [255:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (reported < 20)
                    $display("FAIL %0s at %0t ps", name, $time);
                reported = reported + 1;
            end
        end
    endtask

    // Board clocks
    // The two forwarded clocks differ by 400 ppm, so the groups drift
    // against each other and against the core.

    reg osc_25m = 1'b0;
    reg grpa_fwd_clk = 1'b0;
    reg grpb_fwd_clk = 1'b0;

    always #20000 osc_25m = ~osc_25m;
    always #2500  grpa_fwd_clk = ~grpa_fwd_clk;
    always #2501  grpb_fwd_clk = ~grpb_fwd_clk;

    // LVDS pairs
    // Group A replays the link frame vectors on all four links, each link a
    // quarter frame behind the one before, one bit per forwarded clock edge
    // and 50 ps after it. Group B is held low, like a cable with dead
    // transmitters.
    //
    // The replay loops over the first 381 of the 400 frames. That is three
    // periods of the PRBS-7 sync sequence, so the sync bits run on across the
    // seam instead of counting as sync errors.

    reg [255:0] frames [0:399];
    integer     frames_read = 0;

    initial begin : load_frames
        integer    file;
        integer    fields;
        reg [63:0] lane0, lane1, lane2, lane3;
        reg [8*400-1:0] line;

        file = $fopen(`FRAMES_FILE, "r");
        if (file == 0) begin
            $display("FAIL cannot open %0s", `FRAMES_FILE);
        end else begin
            while (!$feof(file) && frames_read < 400) begin
                line = 0;
                fields = $fgets(line, file);
                if (fields > 0) begin
                    fields = $sscanf(line, "%h %h %h %h", lane0, lane1, lane2, lane3);
                    if (fields == 4) begin
                        frames[frames_read] = {lane0, lane1, lane2, lane3};
                        frames_read = frames_read + 1;
                    end
                end
            end
            $fclose(file);
        end
        $display("%0d frames read", frames_read);
    end

    reg  [15:0] grpa_pair = 16'd0;
    wire [15:0] grpb_pair = 16'd0;
    reg  [31:0] line_bit = 32'd0;

    always @(grpa_fwd_clk) begin : replay
        integer link, lane, position, frame;
        for (link = 0; link < 4; link = link + 1) begin
            position = line_bit + 16 * link;
            frame = (position / 64) % 381;
            for (lane = 0; lane < 4; lane = lane + 1)
                grpa_pair[4 * link + lane] <= #50 frames[frame][255 - 64 * lane - position % 64];
        end
        line_bit <= line_bit + 1;
    end

    // SPI master, mode 0 at 20 MHz

    reg  reset_button_n = 1'b0;
    reg  spi_sclk = 1'b0;
    reg  spi_cs_n = 1'b1;
    reg  spi_mosi = 1'b0;
    wire spi_miso;

    reg [7:0]  spi_status;
    reg [31:0] spi_data;

    task spi_access;
        input [7:0]  command;
        input [15:0] address;
        input [31:0] write_data;
        reg   [63:0] mosi_bits;
        reg   [63:0] miso_bits;
        integer      index;
        begin
            mosi_bits = {command, address, 8'h00, write_data};
            spi_cs_n = 1'b0;
            for (index = 63; index >= 0; index = index - 1) begin
                spi_mosi = mosi_bits[index];
                #25000 spi_sclk = 1'b1;
                miso_bits[index] = spi_miso;
                #25000 spi_sclk = 1'b0;
            end
            #25000 spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #100000;
            spi_status = miso_bits[39:32];
            spi_data   = miso_bits[31:0];
        end
    endtask

    // Design

    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire        rgmii_tx_clk, rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        mdc;
    wire        mdio;
    wire [7:0]  led;

    // The board pulls MDIO up, and the SDRAM data bus floats while released.
    pullup (mdio);

    fpga_top dut (
        .osc_25m        (osc_25m),
        .reset_button_n (reset_button_n),
        .grpa_fwd_clk   (grpa_fwd_clk),
        .grpa_pair      (grpa_pair),
        .grpb_fwd_clk   (grpb_fwd_clk),
        .grpb_pair      (grpb_pair),
        .spi_sclk       (spi_sclk),
        .spi_cs_n       (spi_cs_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .sdram_clk      (sdram_clk),
        .sdram_cke      (sdram_cke),
        .sdram_cs_n     (sdram_cs_n),
        .sdram_ras_n    (sdram_ras_n),
        .sdram_cas_n    (sdram_cas_n),
        .sdram_we_n     (sdram_we_n),
        .sdram_ba       (sdram_ba),
        .sdram_a        (sdram_a),
        .sdram_dqm      (sdram_dqm),
        .sdram_dq       (sdram_dq),
        .rgmii_rx_clk   (1'b0),
        .rgmii_rx_ctl   (1'b0),
        .rgmii_rxd      (4'd0),
        .rgmii_tx_clk   (rgmii_tx_clk),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_txd      (rgmii_txd),
        .mdc            (mdc),
        .mdio           (mdio),
        .led            (led)
    );

    // Domain resets inside the slice

    wire       core_clk   = dut.core_clk;
    wire       cfg_rst_n  = dut.slice.cfg_rst_n;
    wire       core_rst_n = dut.slice.core_rst_n;
    wire       spi_rst_n  = dut.slice.spi_rst_n;
    wire [1:0] group_rst_n = dut.slice.group_rst_n;

    // Each domain is checked from the first release of its reset on.
    reg core_armed = 1'b0;
    reg [1:0] group_armed = 2'b00;
    reg checker_armed = 1'b0;

    always @(posedge core_rst_n)
        if (cfg_rst_n === 1'b1)
            core_armed <= 1'b1;

    always @(posedge dut.checker_rst_n)
        checker_armed <= 1'b1;

    // Core resets after the first release
    integer core_resets = 0;

    always @(negedge core_rst_n)
        if (core_armed) begin
            core_resets = core_resets + 1;
            $display("core reset asserted at %0t ps", $time);
        end

    always @(posedge group_rst_n[0]) group_armed[0] <= 1'b1;
    always @(posedge group_rst_n[1]) group_armed[1] <= 1'b1;

    // Core-domain outputs of the slice and the FPGA pins
    // A reduction XOR is unknown when any bit is X or Z.

    integer bit_index;
    reg     dq_unknown;

    always @(negedge core_clk) begin
        if (core_armed) begin
            check(^dut.mac_valid !== 1'bx,            "mac_valid");
            check(^dut.mac_start !== 1'bx,            "mac_start");
            check(^dut.mac_end !== 1'bx,              "mac_end");
            check(^dut.mac_error !== 1'bx,            "mac_error");
            check(^dut.mac_empty !== 1'bx,            "mac_empty");
            check(^dut.mac_ready !== 1'bx,            "mac_ready");
            if (dut.mac_valid === 1'b1)
                check(^dut.mac_data !== 1'bx,         "mac_data on a valid beat");
            check(^dut.spi_miso_oe !== 1'bx,          "spi_miso_oe");
            check(^dut.slice.host_ack !== 1'bx,       "host_ack");
            check(^dut.slice.host_busy !== 1'bx,      "host_busy");
            check(^dut.shell_req !== 1'bx,            "shell_req");
            check(^dut.shell_we !== 1'bx,             "shell_we");
            check(^dut.status_core_in_reset !== 1'bx, "status_core_in_reset");
            check(^dut.status_group_running !== 1'bx, "status_group_running");
            check(^dut.status_pll_locked !== 1'bx,    "status_pll_locked");
            check(^dut.status_frame_lock !== 1'bx,    "status_frame_lock");

            check(^{sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                    sdram_we_n, sdram_ba, sdram_a, sdram_dqm} !== 1'bx, "sdram pins");
            check(^{rgmii_tx_clk, rgmii_tx_ctl, rgmii_txd} !== 1'bx,  "rgmii pins");
            check(^{mdc, mdio} !== 1'bx,                              "mdc, mdio");
            check(^led !== 1'bx,                                      "led");

            // Released DQ may float but must never be driven unknown
            dq_unknown = 1'b0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                if (sdram_dq[bit_index] === 1'bx)
                    dq_unknown = 1'b1;
            check(!dq_unknown, "sdram_dq");

            if (spi_cs_n === 1'b0)
                check(^dut.spi_miso_out !== 1'bx, "slice spi_miso");
        end

        if (checker_armed)
            check(^dut.checker_rst_n !== 1'bx, "checker_rst_n");
    end

    // MISO at the sampling edge of the master
    always @(posedge spi_sclk)
        if (core_armed && spi_cs_n === 1'b0)
            check(^spi_miso !== 1'bx, "spi_miso at SCLK");

    // Group outputs in their link domains

    always @(negedge dut.grpa_link_clk)
        if (group_armed[0]) begin
            check(^dut.grpa_rst_n !== 1'bx,           "grpa_rst_n");
            check(^dut.grpa_delay_loadn !== 1'bx,     "grpa_delay_loadn");
            check(^dut.grpa_delay_move !== 1'bx,      "grpa_delay_move");
            check(^dut.grpa_delay_direction !== 1'bx, "grpa_delay_direction");
        end

    always @(negedge dut.grpb_link_clk)
        if (group_armed[1]) begin
            check(^dut.grpb_rst_n !== 1'bx,           "grpb_rst_n");
            check(^dut.grpb_delay_loadn !== 1'bx,     "grpb_delay_loadn");
            check(^dut.grpb_delay_move !== 1'bx,      "grpb_delay_move");
            check(^dut.grpb_delay_direction !== 1'bx, "grpb_delay_direction");
        end

    // Unknowns between samples
    // The MAC port flags are also checked 1 ps after every change, to catch an
    // X shorter than half a core cycle. The 1 ps wait skips zero-width X that
    // only comes from event order: the port FIFO's write pointer can update
    // before its memory in the same time step, so an unwritten head shows X
    // for one delta cycle.

    always @(dut.mac_valid or dut.mac_start or dut.mac_end or dut.mac_error or dut.mac_empty) begin
        #1;
        if (core_armed)
            check(^{dut.mac_valid, dut.mac_start, dut.mac_end, dut.mac_error,
                    dut.mac_empty} !== 1'bx, "MAC port flags after a change");
    end

    // Packets on the MAC port

    integer packets = 0;

    always @(posedge core_clk)
        if (dut.mac_valid === 1'b1 && dut.mac_ready === 1'b1 && dut.mac_start === 1'b1)
            packets <= packets + 1;

    // Sequence

    integer passed_before_reset;
    integer failed_before_reset;

    initial begin
        #1_000_000 reset_button_n = 1'b1;

        wait (core_armed && spi_rst_n === 1'b1);
        $display("core and spi resets released at %0t ps", $time);
        check(frames_read == 400, "frame vectors read");

        // Release the groups after 0.64 us of PLL lock instead of 82 us, and
        // close every packet 0.32 us after its first row, so packets flow
        // early in a short run.
        spi_access(8'h02, GROUP_LOCK_WAIT, 32'd2);
        check(spi_status === STATUS_TAKEN, "GROUP_LOCK_WAIT write status");
        spi_access(8'h02, FLUSH_TIME, 32'd1);
        check(spi_status === STATUS_TAKEN, "FLUSH_TIME write status");

        wait (group_armed == 2'b11 && checker_armed);
        $display("group and checker resets released at %0t ps", $time);

        spi_access(8'h03, ID, 32'd0);
        check(spi_status === STATUS_TAKEN, "ID read status");
        check(spi_data === ID_VALUE,       "ID read data");
        $display("ID read: status %h, data %h", spi_status, spi_data);

        // Wait for traffic on the MAC port
        while (packets == 0 && $time < 140_000_000)
            #1_000_000;
        check(packets > 0, "packets before the core reset");
        $display("%0d packets by %0t ps", packets, $time);
        #10_000_000;

        spi_access(8'h03, STATUS, 32'd0);
        check(spi_status === STATUS_TAKEN, "STATUS read status");
        $display("STATUS read: status %h, data %h, %0d packets", spi_status, spi_data, packets);

        // Hard core reset in traffic, then the same checks again
        passed_before_reset = passed;
        failed_before_reset = failed;
        spi_access(8'h02, CONTROL, HARD_CORE_RESET);
        check(spi_status === STATUS_TAKEN, "CONTROL write status");
        wait (core_resets == 1 && core_rst_n === 1'b1);
        $display("core reset released again at %0t ps", $time);

        spi_access(8'h03, ID, 32'd0);
        check(spi_status === STATUS_TAKEN, "ID read status after the core reset");
        check(spi_data === ID_VALUE,       "ID read data after the core reset");
        $display("ID read after the core reset: status %h, data %h", spi_status, spi_data);

        #10_000_000;

        $display("after the core reset request: %0d passed, %0d failed, %0d packets in all",
                 passed - passed_before_reset, failed - failed_before_reset, packets);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(LIMIT_PS);
        $display("time-out at %0t ps", $time);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
