`timescale 1ps / 1ps
`default_nettype none

// Four-state run of fpga_top with both link groups, the PHY and the SDRAM driven
module tb_fourstate;

    localparam [15:0] ID              = 16'h0000;
    localparam [15:0] CONTROL         = 16'h0002;
    localparam [15:0] STATUS          = 16'h0003;
    localparam [15:0] FLUSH_TIME      = 16'h0005;
    localparam [15:0] GROUP_LOCK_WAIT = 16'h0006;
    localparam [15:0] RX_FRAMES       = 16'h0184;
    localparam [15:0] RX_FCS_ERRORS   = 16'h0185;
    localparam [15:0] REQUESTS        = 16'h0187;
    localparam [15:0] TRACE_CONTROL   = 16'h01A0;
    localparam [15:0] TRACE_STATUS    = 16'h01A1;
    localparam [15:0] TRACE_MASK      = 16'h01A2;
    localparam [15:0] TRACE_TRIGGER   = 16'h01A3;
    localparam [15:0] TRACE_POST      = 16'h01A7;
    localparam [31:0] ID_VALUE        = 32'h4B444151;
    localparam [31:0] HARD_CORE_RESET = 32'h02;
    localparam [7:0]  STATUS_TAKEN    = 8'hA5;

    // The PHY reset pulse is cut to 100 us so that the run sees its end.
    localparam PHY_RESET_CYCLES = 5000;

    // The CI run ends about 152 us in. The release run (+release) waits for
    // frame lock on all eight links, within the capture's 1,830 us bound.
    localparam [63:0] LIMIT_PS         = 64'd180_000_000;
    localparam [63:0] RELEASE_LIMIT_PS = 64'd2_100_000_000;
    localparam [63:0] LOCK_BOUND_PS    = 64'd1_830_000_000;

    reg release_run;
    initial release_run = $test$plusargs("release");

    integer passed = 0;
    integer failed = 0;
    integer reported = 0;

    task check;
        input         condition;
        input [511:0] name;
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

    // Checked signals
    // Every output pin of fpga_top and every control behind one has a row, so
    // that the summary shows how often each was checked. The port list check
    // needs a row with checks for each output and inout port.

    localparam SIGNALS = 49;

    localparam P_SPI_MISO    = 0;
    localparam P_SDRAM_CLK   = 1;
    localparam P_SDRAM_CKE   = 2;
    localparam P_SDRAM_CS_N  = 3;
    localparam P_SDRAM_RAS_N = 4;
    localparam P_SDRAM_CAS_N = 5;
    localparam P_SDRAM_WE_N  = 6;
    localparam P_SDRAM_BA    = 7;
    localparam P_SDRAM_A     = 8;
    localparam P_SDRAM_DQM   = 9;
    localparam P_SDRAM_DQ    = 10;
    localparam P_TX_CLK      = 11;
    localparam P_TX_CTL      = 12;
    localparam P_TXD         = 13;
    localparam P_MDC         = 14;
    localparam P_MDIO        = 15;
    localparam P_PHY_RESET_N = 16;
    localparam P_LED         = 17;
    localparam C_MISO_OE     = 18;
    localparam C_DQ_OE       = 19;
    localparam C_MDIO_OE     = 20;
    localparam C_GROUP_A     = 21;
    localparam C_GROUP_B     = 27;
    localparam C_MAC_VALID   = 33;
    localparam C_MAC_START   = 34;
    localparam C_MAC_END     = 35;
    localparam C_MAC_ERROR   = 36;
    localparam C_MAC_EMPTY   = 37;
    localparam C_MAC_READY   = 38;
    localparam C_MAC_DATA    = 39;
    localparam C_HOST_ACK    = 40;
    localparam C_HOST_BUSY   = 41;
    localparam C_SHELL_REQ   = 42;
    localparam C_SHELL_WE    = 43;
    localparam C_IN_RESET    = 44;
    localparam C_RUNNING     = 45;
    localparam C_PLL_LOCKED  = 46;
    localparam C_FRAME_LOCK  = 47;
    localparam C_CHECKER_RST = 48;

    reg [8*24-1:0] signal_name  [0:SIGNALS-1];
    integer        signal_checks[0:SIGNALS-1];
    integer        signal_fails [0:SIGNALS-1];

    initial begin : names
        integer index;
        for (index = 0; index < SIGNALS; index = index + 1) begin
            signal_checks[index] = 0;
            signal_fails[index] = 0;
        end
        signal_name[P_SPI_MISO]      = "spi_miso";
        signal_name[P_SDRAM_CLK]     = "sdram_clk";
        signal_name[P_SDRAM_CKE]     = "sdram_cke";
        signal_name[P_SDRAM_CS_N]    = "sdram_cs_n";
        signal_name[P_SDRAM_RAS_N]   = "sdram_ras_n";
        signal_name[P_SDRAM_CAS_N]   = "sdram_cas_n";
        signal_name[P_SDRAM_WE_N]    = "sdram_we_n";
        signal_name[P_SDRAM_BA]      = "sdram_ba";
        signal_name[P_SDRAM_A]       = "sdram_a";
        signal_name[P_SDRAM_DQM]     = "sdram_dqm";
        signal_name[P_SDRAM_DQ]      = "sdram_dq";
        signal_name[P_TX_CLK]        = "rgmii_tx_clk";
        signal_name[P_TX_CTL]        = "rgmii_tx_ctl";
        signal_name[P_TXD]           = "rgmii_txd";
        signal_name[P_MDC]           = "mdc";
        signal_name[P_MDIO]          = "mdio";
        signal_name[P_PHY_RESET_N]   = "phy_reset_n";
        signal_name[P_LED]           = "led";
        signal_name[C_MISO_OE]       = "spi_miso_oe";
        signal_name[C_DQ_OE]         = "sdram_dq_oe";
        signal_name[C_MDIO_OE]       = "mdio_oe";
        signal_name[C_GROUP_A]       = "grpa_rst_n";
        signal_name[C_GROUP_A + 1]   = "grpa_delay_loadn";
        signal_name[C_GROUP_A + 2]   = "grpa_delay_move";
        signal_name[C_GROUP_A + 3]   = "grpa_delay_direction";
        signal_name[C_GROUP_A + 4]   = "grpa_edge_stop";
        signal_name[C_GROUP_A + 5]   = "grpa_gear_reset";
        signal_name[C_GROUP_B]       = "grpb_rst_n";
        signal_name[C_GROUP_B + 1]   = "grpb_delay_loadn";
        signal_name[C_GROUP_B + 2]   = "grpb_delay_move";
        signal_name[C_GROUP_B + 3]   = "grpb_delay_direction";
        signal_name[C_GROUP_B + 4]   = "grpb_edge_stop";
        signal_name[C_GROUP_B + 5]   = "grpb_gear_reset";
        signal_name[C_MAC_VALID]     = "mac_valid";
        signal_name[C_MAC_START]     = "mac_start";
        signal_name[C_MAC_END]       = "mac_end";
        signal_name[C_MAC_ERROR]     = "mac_error";
        signal_name[C_MAC_EMPTY]     = "mac_empty";
        signal_name[C_MAC_READY]     = "mac_ready";
        signal_name[C_MAC_DATA]      = "mac_data";
        signal_name[C_HOST_ACK]      = "host_ack";
        signal_name[C_HOST_BUSY]     = "host_busy";
        signal_name[C_SHELL_REQ]     = "shell_req";
        signal_name[C_SHELL_WE]      = "shell_we";
        signal_name[C_IN_RESET]      = "status_core_in_reset";
        signal_name[C_RUNNING]       = "status_group_running";
        signal_name[C_PLL_LOCKED]    = "status_pll_locked";
        signal_name[C_FRAME_LOCK]    = "status_frame_lock";
        signal_name[C_CHECKER_RST]   = "checker_rst_n";
    end

    task check_signal;
        input integer index;
        input         known;
        begin
            signal_checks[index] = signal_checks[index] + 1;
            if (!known)
                signal_fails[index] = signal_fails[index] + 1;
            check(known, signal_name[index]);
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
    // Both groups replay the link frame vectors on their four links, each link
    // a quarter frame behind the one before, one bit per forwarded clock edge.
    // Group A launches every pair 50 ps after the edge. Group B starts 8.5
    // frames further into the file and launches pair p 50 + 45p ps after the
    // edge, so its taps centre apart. At tap 64 every pair still samples at
    // least 150 ps from a bit edge.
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

    reg [15:0] grpa_pair = 16'd0;
    reg [15:0] grpb_pair = 16'd0;
    reg [31:0] grpa_bit = 32'd0;
    reg [31:0] grpb_bit = 32'd544;

    always @(grpa_fwd_clk) begin : replay_a
        integer link, lane, position, frame;
        for (link = 0; link < 4; link = link + 1) begin
            position = grpa_bit + 16 * link;
            frame = (position / 64) % 381;
            for (lane = 0; lane < 4; lane = lane + 1)
                grpa_pair[4 * link + lane] <= #50 frames[frame][255 - 64 * lane - position % 64];
        end
        grpa_bit <= grpa_bit + 1;
    end

    genvar pair_index;
    generate
        for (pair_index = 0; pair_index < 16; pair_index = pair_index + 1) begin : replay_b
            localparam link = pair_index / 4;
            localparam lane = pair_index % 4;

            always @(grpb_fwd_clk) begin : launch
                integer position, frame;
                position = grpb_bit + 16 * link;
                frame = (position / 64) % 381;
                grpb_pair[pair_index] <= #(50 + 45 * pair_index)
                    frames[frame][255 - 64 * lane - position % 64];
            end
        end
    endgenerate

    always @(grpb_fwd_clk)
        grpb_bit <= grpb_bit + 1;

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

    task spi_write;
        input [15:0]  address;
        input [31:0]  value;
        input [511:0] name;
        begin
            spi_access(8'h02, address, value);
            check(spi_status === STATUS_TAKEN, name);
        end
    endtask

    task spi_read;
        input [15:0]  address;
        input [511:0] name;
        begin
            spi_access(8'h03, address, 32'd0);
            check(spi_status === STATUS_TAKEN, name);
        end
    endtask

    // Gigabit PHY, receive side
    // RX_CLK runs at 125 MHz in a phase of its own, and RXD and RX_CTL
    // change a quarter period after each clock edge, as a PHY with its
    // internal clock delay drives them. Between frames the line is idle.

    reg        rgmii_rx_clk = 1'b0;
    reg        rgmii_rx_ctl = 1'b0;
    reg  [3:0] rgmii_rxd = 4'd0;
    reg  [8:0] rx_line [0:127];
    integer    rx_length = 0;
    integer    rx_next = 0;
    reg  [8:0] rx_symbol = 9'd0;

    initial begin
        #3300;
        forever begin
            rgmii_rx_clk = 1'b1;
            #2000;
            rgmii_rx_ctl = rx_symbol[8];
            rgmii_rxd = rx_symbol[7:4];
            #2000;
            rgmii_rx_clk = 1'b0;
            #2000;
            if (rx_next < rx_length) begin
                rx_symbol = rx_line[rx_next];
                rx_next = rx_next + 1;
            end else begin
                rx_symbol = 9'd0;
            end
            rgmii_rx_ctl = rx_symbol[8];
            rgmii_rxd = rx_symbol[3:0];
            #2000;
        end
    end

    // Register request from the host
    // One UDP request to the port's default MAC, IPv4 address and UDP port
    // with a trace read and an ID read. The UDP checksum is left at zero,
    // which the port does not check.

    reg [7:0] request [0:69];

    task send_request;
        integer    index, bit_index;
        reg [31:0] sum;
        reg [31:0] crc;
        begin
            for (index = 0; index < 70; index = index + 1)
                request[index] = 8'h00;

            // Ethernet
            {request[0], request[1], request[2], request[3], request[4], request[5]} = 48'h0002_0000_0010;
            {request[6], request[7], request[8], request[9], request[10], request[11]} = 48'h0200_00C0_FFEE;
            {request[12], request[13]} = 16'h0800;

            // IPv4, 52 bytes with DF set
            {request[14], request[15], request[16], request[17]} = 32'h4500_0034;
            {request[18], request[19], request[20], request[21]} = 32'h0001_4000;
            {request[22], request[23]} = 16'h4011;
            {request[26], request[27], request[28], request[29]} = 32'hC0A8_0A01;
            {request[30], request[31], request[32], request[33]} = 32'hC0A8_0A10;
            sum = 32'd0;
            for (index = 14; index < 34; index = index + 2)
                sum = sum + {request[index], request[index + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            {request[24], request[25]} = ~sum[15:0];

            // UDP, length 16 + 8 n
            {request[34], request[35], request[36], request[37]} = 32'hD431_4B51;
            {request[38], request[39]} = 16'd32;

            // Protocol header and two operations
            {request[42], request[43], request[44], request[45]} = 32'h4B51_0100;
            {request[46], request[47], request[48], request[49]} = 32'h002A_0002;
            request[50] = 8'h03;
            request[58] = 8'h01;
            {request[60], request[61]} = ID;

            // FCS, reflected CRC-32, low byte first
            crc = 32'hFFFF_FFFF;
            for (index = 0; index < 66; index = index + 1) begin
                crc = crc ^ {24'd0, request[index]};
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                    crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
            end
            crc = ~crc;
            {request[69], request[68], request[67], request[66]} = crc;

            // Preamble, SFD and frame
            for (index = 0; index < 7; index = index + 1)
                rx_line[index] = {1'b1, 8'h55};
            rx_line[7] = {1'b1, 8'hD5};
            for (index = 0; index < 70; index = index + 1)
                rx_line[8 + index] = {1'b1, request[index]};
            rx_next = 0;
            rx_length = 78;
            wait (rx_next == rx_length);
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
    wire        phy_reset_n;
    wire [7:0]  led;

    // The board pulls MDIO up. No PHY answers, because no management frame
    // is sent.
    pullup (mdio);

    fpga_top #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) dut (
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
        .rgmii_rx_clk   (rgmii_rx_clk),
        .rgmii_rx_ctl   (rgmii_rx_ctl),
        .rgmii_rxd      (rgmii_rxd),
        .rgmii_tx_clk   (rgmii_tx_clk),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_txd      (rgmii_txd),
        .mdc            (mdc),
        .mdio           (mdio),
        .phy_reset_n    (phy_reset_n),
        .led            (led)
    );

    // Transmit frames seen on the line
    integer tx_frames = 0;
    reg     tx_enable_last = 1'b0;

    always @(posedge rgmii_tx_clk) begin
        if (rgmii_tx_ctl === 1'b1 && !tx_enable_last)
            tx_frames = tx_frames + 1;
        tx_enable_last = (rgmii_tx_ctl === 1'b1);
    end

    // SDRAM read data
    // A READ (CL 3, bursts of 8) gets eight words on DQ, each from tAC after
    // its clock edge until the next word, and the bus is released tOH after
    // the edge that follows the last word. The 0.7 ns and 0.85 ns board
    // traces of the top-level testbench are added. The words are made from
    // the bank and column, not from what was written. Outside a read burst
    // nothing but the FPGA drives DQ.

    localparam DATA_VALID_PS = 700 + 5400 + 850;
    localparam DATA_HOLD_PS  = 700 + 2700 + 850;

    reg  [31:0] read_word  = 32'd0;
    reg         read_drive = 1'b0;
    reg  [9:0]  read_slots = 10'd0;
    reg  [1:0]  read_bank  = 2'd0;
    reg  [8:0]  read_column = 9'd0;
    reg  [2:0]  read_index = 3'd0;
    reg         read_driving = 1'b0;
    integer     sdram_reads = 0;
    integer     sdram_writes = 0;
    integer     sdram_read_words = 0;

    assign sdram_dq = read_drive ? read_word : 32'bz;

    always @(posedge sdram_clk) begin
        if (sdram_cke === 1'b1 && {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === 4'b0101) begin
            read_slots = read_slots | 10'b11_1111_1100;
            read_bank = sdram_ba;
            read_column = sdram_a[8:0];
            read_index = 3'd0;
            sdram_reads = sdram_reads + 1;
        end
        if (sdram_cke === 1'b1 && {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === 4'b0100)
            sdram_writes = sdram_writes + 1;

        if (read_slots[0]) begin
            read_word <= #(DATA_VALID_PS) {8'h5D, 6'd0, read_bank, 7'd0,
                                           read_column[8:3], read_column[2:0] + read_index};
            read_drive <= #(DATA_VALID_PS) 1'b1;
            read_index = read_index + 3'd1;
            read_driving = 1'b1;
            sdram_read_words = sdram_read_words + 1;
        end else if (read_driving) begin
            read_drive <= #(DATA_HOLD_PS) 1'b0;
            read_driving = 1'b0;
        end
        read_slots = read_slots >> 1;
    end

    // Domain resets inside the slice

    wire       core_clk   = dut.core_clk;
    wire       cfg_rst_n  = dut.slice.cfg_rst_n;
    wire       core_rst_n = dut.slice.core_rst_n;
    wire       spi_rst_n  = dut.slice.spi_rst_n;
    wire [1:0] group_rst_n = dut.slice.group_rst_n;

    // Pins and core controls are checked from the first release of the core
    // reset on, group controls from the first release of their group reset.
    reg core_armed = 1'b0;
    reg [1:0] group_armed = 2'b00;
    reg checker_armed = 1'b0;
    time armed_at = 0;

    always @(posedge core_rst_n)
        if (cfg_rst_n === 1'b1 && !core_armed) begin
            core_armed <= 1'b1;
            armed_at = $time;
        end

    always @(posedge dut.checker_rst_n)
        checker_armed <= 1'b1;

    // Core resets after the first release
    integer core_resets = 0;

    always @(negedge core_rst_n)
        if (core_armed) begin
            core_resets = core_resets + 1;
            $display("core reset asserted at %0t ps", $time);
        end

    time group_released_at [0:1];

    always @(posedge group_rst_n[0])
        if (!group_armed[0]) begin
            group_armed[0] <= 1'b1;
            group_released_at[0] = $time;
        end

    always @(posedge group_rst_n[1])
        if (!group_armed[1]) begin
            group_armed[1] <= 1'b1;
            group_released_at[1] = $time;
        end

    // Pins
    // A reduction XOR is unknown when any bit is X or Z. SPI MISO and MDIO
    // may float while released but must never be X, and a driven pin must be
    // 0 or 1. SDRAM DQ must float while nobody drives it, carry known words
    // from the SDRAM, and never be driven from both ends.

    integer bit_index;
    reg     dq_unknown;

    task check_pins;
        begin
            check_signal(P_SDRAM_CLK,   ^sdram_clk !== 1'bx);
            check_signal(P_SDRAM_CKE,   ^sdram_cke !== 1'bx);
            check_signal(P_SDRAM_CS_N,  ^sdram_cs_n !== 1'bx);
            check_signal(P_SDRAM_RAS_N, ^sdram_ras_n !== 1'bx);
            check_signal(P_SDRAM_CAS_N, ^sdram_cas_n !== 1'bx);
            check_signal(P_SDRAM_WE_N,  ^sdram_we_n !== 1'bx);
            check_signal(P_SDRAM_BA,    ^sdram_ba !== 1'bx);
            check_signal(P_SDRAM_A,     ^sdram_a !== 1'bx);
            check_signal(P_SDRAM_DQM,   ^sdram_dqm !== 1'bx);
            check_signal(P_TX_CLK,      ^rgmii_tx_clk !== 1'bx);
            check_signal(P_TX_CTL,      ^rgmii_tx_ctl !== 1'bx);
            check_signal(P_TXD,         ^rgmii_txd !== 1'bx);
            check_signal(P_MDC,         ^mdc !== 1'bx);
            check_signal(P_PHY_RESET_N, ^phy_reset_n !== 1'bx);
            check_signal(P_LED,         ^led !== 1'bx);

            check_signal(C_MISO_OE, ^dut.spi_miso_oe !== 1'bx);
            check_signal(C_DQ_OE,   ^dut.sdram_dq_oe !== 1'bx);
            check_signal(C_MDIO_OE, ^dut.mdio_oe !== 1'bx);

            check_signal(P_SPI_MISO, dut.spi_miso_oe === 1'b1 ? ^spi_miso !== 1'bx
                                                              : spi_miso !== 1'bx);
            check_signal(P_MDIO, dut.mdio_oe === 1'b1 ? ^mdio !== 1'bx : mdio !== 1'bx);

            // What the FPGA drives on DQ is data. It is checked where the
            // SDRAM takes it, further down.
            dq_unknown = 1'b0;
            if (dut.sdram_dq_oe === 1'b1 && read_drive)
                dq_unknown = 1'b1;
            else if (dut.sdram_dq_oe !== 1'b1)
                for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                    if (read_drive ? ^sdram_dq[bit_index] === 1'bx : sdram_dq[bit_index] !== 1'bz)
                        dq_unknown = 1'b1;
            check_signal(P_SDRAM_DQ, !dq_unknown);
        end
    endtask

    // Core-domain controls of the slice and the shell

    task check_core;
        begin
            check_signal(C_MAC_VALID, ^dut.mac_valid !== 1'bx);
            check_signal(C_MAC_START, ^dut.mac_start !== 1'bx);
            check_signal(C_MAC_END,   ^dut.mac_end !== 1'bx);
            check_signal(C_MAC_ERROR, ^dut.mac_error !== 1'bx);
            check_signal(C_MAC_EMPTY, ^dut.mac_empty !== 1'bx);
            check_signal(C_MAC_READY, ^dut.mac_ready !== 1'bx);
            if (dut.mac_valid === 1'b1)
                check_signal(C_MAC_DATA, ^dut.mac_data !== 1'bx);
            check_signal(C_HOST_ACK,   ^dut.slice.host_ack !== 1'bx);
            check_signal(C_HOST_BUSY,  ^dut.slice.host_busy !== 1'bx);
            check_signal(C_SHELL_REQ,  ^dut.shell_req !== 1'bx);
            check_signal(C_SHELL_WE,   ^dut.shell_we !== 1'bx);
            check_signal(C_IN_RESET,   ^dut.status_core_in_reset !== 1'bx);
            check_signal(C_RUNNING,    ^dut.status_group_running !== 1'bx);
            check_signal(C_PLL_LOCKED, ^dut.status_pll_locked !== 1'bx);
            check_signal(C_FRAME_LOCK, ^dut.status_frame_lock !== 1'bx);
        end
    endtask

    // Pins are sampled 1 ps after the edge, because the testbench moves
    // CS_n on core clock edges at times, and a tristate pin read in the same
    // time step as its enable can show the old level.
    always @(negedge core_clk) begin
        #1;
        if (core_armed)
            check_pins;
    end

    always @(negedge core_clk) begin
        if (core_armed)
            check_core;
        if (checker_armed)
            check_signal(C_CHECKER_RST, ^dut.checker_rst_n !== 1'bx);
    end

    // MISO at the sampling edge of the master
    always @(posedge spi_sclk)
        if (core_armed && spi_cs_n === 1'b0)
            check_signal(P_SPI_MISO, ^spi_miso !== 1'bx);

    // Group controls in their link domains

    always @(negedge dut.grpa_link_clk)
        if (group_armed[0]) begin
            check_signal(C_GROUP_A,     ^dut.grpa_rst_n !== 1'bx);
            check_signal(C_GROUP_A + 1, ^dut.grpa_delay_loadn !== 1'bx);
            check_signal(C_GROUP_A + 2, ^dut.grpa_delay_move !== 1'bx);
            check_signal(C_GROUP_A + 3, ^dut.grpa_delay_direction !== 1'bx);
            check_signal(C_GROUP_A + 4, ^dut.group_a.edge_stop !== 1'bx);
            check_signal(C_GROUP_A + 5, ^dut.group_a.gear_reset !== 1'bx);
        end

    always @(negedge dut.grpb_link_clk)
        if (group_armed[1]) begin
            check_signal(C_GROUP_B,     ^dut.grpb_rst_n !== 1'bx);
            check_signal(C_GROUP_B + 1, ^dut.grpb_delay_loadn !== 1'bx);
            check_signal(C_GROUP_B + 2, ^dut.grpb_delay_move !== 1'bx);
            check_signal(C_GROUP_B + 3, ^dut.grpb_delay_direction !== 1'bx);
            check_signal(C_GROUP_B + 4, ^dut.group_b.edge_stop !== 1'bx);
            check_signal(C_GROUP_B + 5, ^dut.group_b.gear_reset !== 1'bx);
        end

    // Unknowns between samples
    // Pins and port flags are also checked 1 ps after every change, to catch
    // an X shorter than half a core cycle. The 1 ps wait skips zero-width X
    // that only comes from event order: the port FIFO's write pointer can
    // update before its memory in the same time step, so an unwritten head
    // shows X for one delta cycle.

    always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or
             sdram_ba or sdram_a or sdram_dqm or sdram_dq or dut.sdram_dq_oe or
             rgmii_tx_ctl or rgmii_txd or mdc or mdio or dut.mdio_oe or phy_reset_n or
             led or spi_miso or dut.spi_miso_oe) begin
        #1;
        if (core_armed)
            check_pins;
    end

    always @(dut.mac_valid or dut.mac_start or dut.mac_end or dut.mac_error or dut.mac_empty) begin
        #1;
        if (core_armed)
            check_core;
    end

    // SDRAM write data
    // At every SDRAM clock edge while the FPGA drives DQ, all 32 bits must be
    // known, masked lanes and the edges around a burst included. A write word
    // must also be driven and known in the lanes that DQM enables.

    reg [2:0] write_left = 3'd0;
    reg       write_word = 1'b0;
    reg       write_unknown;
    integer   lane;
    integer   dq_driven_edges = 0;

    always @(posedge sdram_clk) begin
        write_word = write_left != 3'd0 ||
            sdram_cke === 1'b1 && {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === 4'b0100;
        write_left = write_left != 3'd0 ? write_left - 3'd1 : write_word ? 3'd7 : 3'd0;

        if (core_armed && (write_word || dut.sdram_dq_oe === 1'b1)) begin
            write_unknown = 1'b0;
            for (lane = 0; lane < 4; lane = lane + 1)
                if ((dut.sdram_dq_oe === 1'b1 || sdram_dqm[lane] !== 1'b1) &&
                    ^sdram_dq[8 * lane +: 8] === 1'bx)
                    write_unknown = 1'b1;
            if (write_unknown && reported < 20)
                $display("sdram_dq unknown at the SDRAM clock edge at %0t ps: write word %b, enable %b, DQ %h",
                         $time, write_word, dut.sdram_dq_oe, sdram_dq);
            check_signal(P_SDRAM_DQ, !write_unknown);
            if (dut.sdram_dq_oe === 1'b1)
                dq_driven_edges = dq_driven_edges + 1;
        end
    end

    // Packets on the MAC port

    integer packets = 0;

    always @(posedge core_clk)
        if (dut.mac_valid === 1'b1 && dut.mac_ready === 1'b1 && dut.mac_start === 1'b1)
            packets <= packets + 1;

    // Frame lock of each link, as STATUS shows it

    time link_locked_at [0:7];

    initial begin : lock_times
        integer link;
        for (link = 0; link < 8; link = link + 1)
            link_locked_at[link] = 0;
    end

    always @(dut.status_frame_lock) begin : lock_watch
        integer link;
        for (link = 0; link < 8; link = link + 1)
            if (dut.status_frame_lock[link] === 1'b1 && link_locked_at[link] == 0) begin
                link_locked_at[link] = $time;
                $display("link %0d in frame lock at %0t ps, %0d ns after its group reset", link,
                         $time, ($time - group_released_at[link / 4]) / 1_000);
                $fflush;
            end
    end

    // Sequence

    integer passed_before_reset;
    integer failed_before_reset;
    integer index;
    integer tx_frames_before;
    time    lock_deadline;

    initial begin
        #1_000_000 reset_button_n = 1'b1;

        wait (core_armed && spi_rst_n === 1'b1);
        $display("core and spi resets released at %0t ps, pins checked from %0t ps", $time, armed_at);
        check(frames_read == 400, "frame vectors read");

        // Release the groups after 0.64 us of PLL lock instead of 82 us, and
        // close every packet 0.32 us after its first row, so packets flow
        // early in a short run.
        spi_write(GROUP_LOCK_WAIT, 32'd2, "GROUP_LOCK_WAIT write status");
        spi_write(FLUSH_TIME, 32'd1, "FLUSH_TIME write status");

        // Trace every record type, frozen 64 records after a software trigger
        spi_write(TRACE_MASK, 32'hFFFF, "TRACE_MASK write status");
        spi_write(TRACE_TRIGGER, 32'd1, "TRACE_TRIGGER write status");
        spi_write(TRACE_POST, 32'd64, "TRACE_POST write status");
        spi_write(TRACE_CONTROL, 32'd1, "TRACE_CONTROL arm status");

        wait (group_armed == 2'b11 && checker_armed);
        $display("group resets released at %0t and %0t ps", group_released_at[0],
                 group_released_at[1]);
        lock_deadline = LOCK_BOUND_PS + (group_released_at[0] > group_released_at[1] ?
                                         group_released_at[0] : group_released_at[1]);

        spi_read(ID, "ID read status");
        check(spi_data === ID_VALUE, "ID read data");
        $display("ID read: status %h, data %h", spi_status, spi_data);

        // Host request once the PHY is out of reset. Its trace read is
        // answered busy while the SDRAM is still in its power-up wait.
        while (phy_reset_n !== 1'b1 && $time < 120_000_000)
            #1_000_000;
        check(phy_reset_n === 1'b1, "PHY reset over by 120 us");
        #2_000_000;
        tx_frames_before = tx_frames;
        send_request;
        #10_000_000;
        spi_read(RX_FRAMES, "RX_FRAMES read status");
        check(spi_data === 32'd1, "one frame received");
        spi_read(REQUESTS, "REQUESTS read status");
        check(spi_data === 32'd1, "request answered");
        $display("host request: %0d requests answered, %0d transmit frames since",
                 spi_data, tx_frames - tx_frames_before);

        // Wait for traffic on the MAC port
        while (packets == 0 && $time < 140_000_000)
            #1_000_000;
        check(packets > 0, "packets before the core reset");
        $display("%0d packets by %0t ps", packets, $time);

        if (release_run) begin
            // Frame lock on all eight links
            while (dut.status_frame_lock !== 8'hFF && $time < lock_deadline)
                #100_000;
            check(dut.status_frame_lock === 8'hFF, "frame lock of all eight links within 1,830 us");
            $display("frame lock %b at %0t ps", dut.status_frame_lock, $time);

            // The first arm came during the SDRAM's power-up wait and was
            // refused, so the store is armed again once the SDRAM is ready.
            spi_read(TRACE_STATUS, "TRACE_STATUS read status");
            while (spi_data[4] !== 1'b1 && $time < 400_000_000) begin
                #2_000_000;
                spi_read(TRACE_STATUS, "TRACE_STATUS read status");
            end
            check(spi_data[4] === 1'b1, "SDRAM ready by 400 us");
            $display("SDRAM ready, TRACE_STATUS %h at %0t ps", spi_data, $time);
            spi_write(TRACE_CONTROL, 32'd1, "TRACE_CONTROL arm status");

            // Freeze the trace and read a word of it back over the gigabit port
            spi_write(TRACE_CONTROL, 32'd2, "TRACE_CONTROL trigger status");
            #20_000_000;
            spi_read(TRACE_STATUS, "TRACE_STATUS read status");
            $display("TRACE_STATUS %h, SDRAM writes %0d", spi_data, sdram_writes);
            check(spi_data[1:0] === 2'd3 && spi_data[4] === 1'b1, "trace frozen with the SDRAM ready");
            send_request;
            #10_000_000;
            spi_read(REQUESTS, "REQUESTS read status");
            check(spi_data === 32'd2, "second request answered");
            spi_read(RX_FCS_ERRORS, "RX_FCS_ERRORS read status");
            check(spi_data === 32'd0, "no FCS errors");
            check(sdram_writes > 0, "SDRAM writes");
            check(sdram_reads > 0, "SDRAM reads");
            $display("SDRAM: %0d write bursts, %0d read bursts, %0d words driven", sdram_writes,
                     sdram_reads, sdram_read_words);
        end

        #10_000_000;
        spi_read(STATUS, "STATUS read status");
        $display("STATUS read: status %h, data %h, %0d packets", spi_status, spi_data, packets);

        // Hard core reset in traffic, then the same checks again
        passed_before_reset = passed;
        failed_before_reset = failed;
        spi_write(CONTROL, HARD_CORE_RESET, "CONTROL write status");
        wait (core_resets == 1 && core_rst_n === 1'b1);
        $display("core reset released again at %0t ps", $time);

        spi_read(ID, "ID read status after the core reset");
        check(spi_data === ID_VALUE, "ID read data after the core reset");
        $display("ID read after the core reset: status %h, data %h", spi_status, spi_data);

        #10_000_000;

        $display("after the core reset request: %0d passed, %0d failed, %0d packets in all",
                 passed - passed_before_reset, failed - failed_before_reset, packets);
        $display("phy_reset_n %b, led %b, %0d transmit frames, %0d SDRAM write bursts, %0d read bursts",
                 phy_reset_n, led, tx_frames, sdram_writes, sdram_reads);
        $display("SDRAM DQ driven at %0d SDRAM clock edges, each checked for unknown bits",
                 dq_driven_edges);
        for (index = 0; index < SIGNALS; index = index + 1)
            $display("checked %0s %0d unknown %0d", signal_name[index], signal_checks[index],
                     signal_fails[index]);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        if ($test$plusargs("release"))
            #(RELEASE_LIMIT_PS);
        else
            #(LIMIT_PS);
        $display("time-out at %0t ps", $time);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
