// PHY transmit side, rebuilding bytes from both TX_CLK edges as a PHY with its internal delay on

    typedef struct {
        bytes_t  data;
        realtime start;
        realtime stop;
    } received_t;

    received_t received[$];
    string     bad_frames[$];
    int        gap_violations = 0;
    int        tx_error_cycles = 0;
    int        starts_in_reset = 0;
    int        largest_line_frame = 0;

    bytes_t  phy_bytes;
    bit      phy_in_frame = 1'b0;
    int      phy_idle = 1000;
    realtime phy_start;
    realtime phy_last_stop = 0;

    function automatic void phy_frame_end();
        received_t frame;
        string reason = "";
        int size = phy_bytes.size() - 8;
        bytes_t body;
        logic [31:0] fcs;

        for (int i = 0; i < 7 && i < phy_bytes.size(); i++)
            if (phy_bytes[i] != 8'h55 && reason == "")
                reason = $sformatf("preamble byte %0d is 0x%02h", i, phy_bytes[i]);
        if (reason == "" && (phy_bytes.size() < 8 || phy_bytes[7] != 8'hD5))
            reason = "no SFD after seven preamble bytes";
        if (reason == "" && size < 64)
            reason = $sformatf("%0d bytes with the FCS, below 64", size);
        if (reason == "") begin
            body = phy_bytes[8:phy_bytes.size() - 5];
            fcs = {phy_bytes[phy_bytes.size() - 1], phy_bytes[phy_bytes.size() - 2],
                   phy_bytes[phy_bytes.size() - 3], phy_bytes[phy_bytes.size() - 4]};
            if (fcs != crc32(body))
                reason = $sformatf("FCS 0x%08h, expected 0x%08h", fcs, crc32(body));
        end

        if (reason == "") begin
            if (size > largest_line_frame)
                largest_line_frame = size;
            frame.data = body;
            frame.start = phy_start;
            frame.stop = $realtime;
            received.push_back(frame);
        end else begin
            bad_frames.push_back(reason);
            $display("PHY: bad frame of %0d bytes at %0.3f us (%s)", phy_bytes.size(),
                     $realtime / 1000.0, reason);
        end
        phy_last_stop = $realtime;
    endfunction

    function automatic void phy_cycle(input bit enable, input bit error, input logic [7:0] value);
        if (error)
            tx_error_cycles++;
        if (enable) begin
            if (!phy_in_frame) begin
                phy_in_frame = 1'b1;
                phy_bytes = {};
                phy_start = $realtime;
                if (phy_idle < 12) begin
                    gap_violations++;
                    $display("PHY: gap of %0d bytes before the frame at %0.3f us", phy_idle,
                             $realtime / 1000.0);
                end
                if (!port_rst_n)
                    starts_in_reset++;
            end
            phy_bytes.push_back(value);
        end else begin
            if (phy_in_frame)
                phy_frame_end();
            phy_in_frame = 1'b0;
            if (phy_idle < 1000)
                phy_idle++;
        end
        if (enable)
            phy_idle = 0;
    endfunction

    // The PHY samples 2 ns after each TX_CLK edge
    logic [3:0] tx_low_nibble;
    logic       tx_enable_sample;

    always @(posedge rgmii_tx_clk) begin
        #2;
        tx_low_nibble = rgmii_txd;
        tx_enable_sample = rgmii_tx_ctl;
    end

    always @(negedge rgmii_tx_clk) begin
        #2;
        phy_cycle(tx_enable_sample, tx_enable_sample ^ rgmii_tx_ctl, {rgmii_txd, tx_low_nibble});
    end
