// Unit testbench of speed_bridge
`timescale 1ns / 1ps
`default_nettype none

module tb_speed_bridge;

    // Settings in force, the same as in model_packets.py
    localparam logic [47:0] MAC_DST   = 48'h0002_0000_0001;
    localparam logic [47:0] MAC_SRC   = 48'h0002_0000_0002;
    localparam logic [31:0] IP_SRC    = 32'hC0A8_0A02;
    localparam logic [31:0] IP_DST    = 32'hC0A8_0A01;
    localparam logic [15:0] BASE_PORT = 16'hC000;
    localparam logic [15:0] DST_PORT  = 16'h0FA0;
    localparam logic [7:0]  TTL       = 8'h40;
    localparam logic [5:0]  DSCP      = 6'h2E;

    localparam int GOOD = 0, HEADER = 1, CHECKSUM = 2, GAPS = 3, SEQUENCE = 4,
                   PAYLOAD = 5, FLAG = 6, LAST = 7;

    // Clock and DUT

    logic clk = 1'b0;
    always #10 clk = ~clk;

    logic         rst_n = 1'b0;
    logic         mac_valid = 1'b0;
    logic [255:0] mac_data = '0;
    logic         mac_start = 1'b0;
    logic         mac_end = 1'b0;
    logic [4:0]   mac_empty = '0;
    logic         mac_error = 1'b0;
    wire          mac_ready;

    logic         shell_req = 1'b0;
    logic         shell_we = 1'b0;
    logic [7:0]   shell_addr = '0;
    logic [31:0]  shell_wdata = '0;
    wire          shell_ack;
    wire  [31:0]  shell_rdata;

    speed_bridge dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .mac_valid         (mac_valid),
        .mac_ready         (mac_ready),
        .mac_data          (mac_data),
        .mac_start         (mac_start),
        .mac_end           (mac_end),
        .mac_empty         (mac_empty),
        .mac_error         (mac_error),
        .cfg_mac_dst       (MAC_DST),
        .cfg_mac_src       (MAC_SRC),
        .cfg_ip_src        (IP_SRC),
        .cfg_ip_dst        (IP_DST),
        .cfg_udp_base_port (BASE_PORT),
        .cfg_udp_dst_port  (DST_PORT),
        .cfg_ip_ttl        (TTL),
        .cfg_ip_dscp       (DSCP),
        .shell_req         (shell_req),
        .shell_we          (shell_we),
        .shell_addr        (shell_addr),
        .shell_wdata       (shell_wdata),
        .shell_ack         (shell_ack),
        .shell_rdata       (shell_rdata)
    );

`ifdef TRACE
    // Packet results, for debugging with -DTRACE
    always @(posedge clk)
        if (dut.s4_valid)
            $display("  packet link %0d words %0d errors %0d header %b checksum %b gap %b step %b flag %b",
                     dut.s4_link, dut.s4_words, dut.s4_errors, dut.header_bad, dut.s4_checksum_fault,
                     dut.s4_gap, dut.s4_sequence_error, dut.s4_error);
`endif

    // Results

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string name);
        if (condition)
            passed++;
        else begin
            failed++;
            $display("FAIL %s (t = %0t)", name, $time);
        end
    endtask

    // Packet builder

    typedef byte unsigned bytes_t[$];

    function automatic logic [223:0] pattern(input int link, input logic [31:0] frame);
        logic [31:0] keys[6] = '{32'h9E3779B9, 32'h3C6EF372, 32'hDAA66D2B,
                                 32'h78DDE6E4, 32'h1715609D, 32'hB54CDA56};
        logic [31:0] link_word = {4{link[7:0]}};
        logic [223:0] word;
        word[223:192] = frame;
        word[191:184] = link[7:0];
        for (int j = 0; j < 5; j++)
            word[183 - 32 * j -: 32] = frame ^ keys[j] ^ link_word;
        word[23:0] = (frame ^ keys[5] ^ link_word) >> 8;
        return word;
    endfunction

    function automatic logic [15:0] ones_sum(input bytes_t data, input int first, input int count,
                                             input logic [15:0] extra[$]);
        logic [31:0] total = 0;
        for (int i = 0; i < count; i += 2)
            total += {data[first + i], data[first + i + 1]};
        foreach (extra[i])
            total += extra[i];
        while (total >> 16)
            total = (total & 32'hFFFF) + (total >> 16);
        return total[15:0];
    endfunction

    // Checksums recomputed from the header bytes as they stand
    function automatic void seal(ref bytes_t data);
        logic [15:0] none[$];
        logic [15:0] pseudo[$];
        logic [15:0] sum;
        logic [15:0] total_length = {data[16], data[17]};

        {data[24], data[25]} = 16'd0;
        sum = ~ones_sum(data, 14, 20, none);
        {data[24], data[25]} = sum;

        {data[40], data[41]} = 16'd0;
        pseudo.push_back(16'h0088);
        pseudo.push_back(total_length - 16'd20);
        sum = ~ones_sum(data, 26, 16, pseudo);
        if (sum == 16'd0)
            sum = 16'hFFFF;
        {data[40], data[41]} = sum;
    endfunction

    function automatic bytes_t build(input int link, input int sequence_number,
                                     input logic [31:0] frame, input int words);
        bytes_t data;
        logic [15:0] total_length = 16'(28 + 28 * words);
        logic [15:0] port = BASE_PORT + 16'(link);
        logic [223:0] word;

        for (int i = 5; i >= 0; i--) data.push_back(MAC_DST[8 * i +: 8]);
        for (int i = 5; i >= 0; i--) data.push_back(MAC_SRC[8 * i +: 8]);
        data.push_back(8'h08); data.push_back(8'h00);
        data.push_back(8'h45); data.push_back({DSCP, 2'b00});
        data.push_back(total_length[15:8]); data.push_back(total_length[7:0]);
        data.push_back(8'(sequence_number >> 8)); data.push_back(8'(sequence_number));
        data.push_back(8'h40); data.push_back(8'h00);
        data.push_back(TTL); data.push_back(8'd136);
        data.push_back(0); data.push_back(0);
        for (int i = 3; i >= 0; i--) data.push_back(IP_SRC[8 * i +: 8]);
        for (int i = 3; i >= 0; i--) data.push_back(IP_DST[8 * i +: 8]);
        data.push_back(port[15:8]); data.push_back(port[7:0]);
        data.push_back(DST_PORT[15:8]); data.push_back(DST_PORT[7:0]);
        data.push_back(0); data.push_back(8);
        data.push_back(0); data.push_back(0);
        for (int w = 0; w < words; w++) begin
            word = pattern(link, frame + 32'(w));
            for (int i = 27; i >= 0; i--)
                data.push_back(word[8 * i +: 8]);
        end
        seal(data);
        return data;
    endfunction

    // Byte b of payload word w
    function automatic void flip(ref bytes_t data, input int w, input int b, input logic [7:0] mask);
        data[42 + 28 * w + b] ^= mask;
    endfunction

    function automatic void replace(ref bytes_t data, input int w, input int b, input logic [7:0] value);
        data[42 + 28 * w + b] = value;
    endfunction

    // MAC port driver, inputs change just after the clock edge

    int gap_percent = 0;

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge clk);
        #1;
    endtask

    // Sends beats until the one after which the packet is cut (abort_after >= 0)
    task automatic send(input bytes_t data, input bit error = 1'b0, input int abort_after = -1);
        int beats = (data.size() + 31) / 32;
        int empty = 32 * beats - data.size();
        for (int k = 0; k < beats; k++) begin
            if (abort_after >= 0 && k > abort_after) begin
                mac_valid = 1'b0;
                return;
            end
            for (int i = 0; i < 32; i++)
                mac_data[255 - 8 * i -: 8] = (32 * k + i < data.size()) ? data[32 * k + i] : 8'h00;
            mac_valid = 1'b1;
            mac_start = (k == 0);
            mac_end   = (k == beats - 1);
            mac_empty = (k == beats - 1) ? 5'(empty) : 5'd0;
            mac_error = (k == beats - 1) ? error : 1'b0;
            while (!mac_ready) begin
                @(posedge clk);
                #1;
            end
            @(posedge clk);
            #1;
            mac_valid = 1'b0;
            mac_start = 1'b0;
            mac_end   = 1'b0;
            mac_empty = 5'd0;
            mac_error = 1'b0;
            if (gap_percent > 0 && $urandom_range(99) < gap_percent)
                idle($urandom_range(3, 1));
        end
        mac_valid = 1'b0;
    endtask

    // Shell register window, one access at a time

    int late_acks = 0;
    semaphore window = new(1);

    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] value,
                          output logic [31:0] data);
        int waited = 0;
        window.get(1);
        @(posedge clk);
        #1;
        shell_req   = 1'b1;
        shell_we    = write;
        shell_addr  = address;
        shell_wdata = value;
        @(posedge clk);
        #1;
        shell_req = 1'b0;
        waited = 1;
        while (!shell_ack && waited < 4) begin
            @(posedge clk);
            #1;
            waited++;
        end
        if (!shell_ack || waited > 2) begin
            late_acks++;
            $display("FAIL access to 0x%02h acknowledged after %0d cycles", address, waited);
        end
        data = shell_rdata;
        window.put(1);
    endtask

    task automatic read(input logic [7:0] address, output logic [31:0] data);
        access(1'b0, address, 32'd0, data);
    endtask

    task automatic write(input logic [7:0] address, input logic [31:0] value);
        logic [31:0] unused;
        access(1'b1, address, value, unused);
    endtask

    // Expected counters and per-link stream state

    logic [31:0] expected[8][8];
    logic [31:0] expected_packets;
    int          next_sequence[8];
    logic [31:0] next_frame[8];

    task automatic clear_expected();
        foreach (expected[l, f])
            expected[l][f] = 0;
        expected_packets = 0;
    endtask

    // Books one packet: the counters that move and the link state after it
    task automatic book(input int link, input int sequence_number, input logic [31:0] last_frame,
                        input int header = 0, input int checksum = 0, input int gap = 0,
                        input int sequence_error = 0, input int payload = 0, input int flag = 0);
        expected_packets++;
        expected[link][HEADER]   += header;
        expected[link][CHECKSUM] += checksum;
        expected[link][GAPS]     += gap;
        expected[link][SEQUENCE] += sequence_error;
        expected[link][PAYLOAD]  += payload;
        expected[link][FLAG]     += flag;
        if (header + checksum + sequence_error + payload + flag == 0)
            expected[link][GOOD]++;
        expected[link][LAST] = {last_frame[15:0], 16'(sequence_number)};
    endtask

    // A clean packet continuing the link's stream
    task automatic clean(input int link, input int words);
        bytes_t data = build(link, next_sequence[link], next_frame[link], words);
        send(data);
        book(link, next_sequence[link], next_frame[link] + 32'(words - 1));
        next_sequence[link] = (next_sequence[link] + 1) & 16'hFFFF;
        next_frame[link] += 32'(words);
    endtask

    // A packet after a sequence or frame count step, with the counters it moves
    task automatic stepped(input int link, input int words, input int sequence_skip,
                           input int frame_skip, input int gap = 0, input int sequence_error = 0,
                           input int payload = 0);
        bytes_t data;
        next_sequence[link] = (next_sequence[link] + sequence_skip) & 16'hFFFF;
        next_frame[link] += 32'(frame_skip);
        data = build(link, next_sequence[link], next_frame[link], words);
        send(data);
        book(link, next_sequence[link], next_frame[link] + 32'(words - 1), .gap(gap),
             .sequence_error(sequence_error), .payload(payload));
        next_sequence[link] = (next_sequence[link] + 1) & 16'hFFFF;
        next_frame[link] += 32'(words);
    endtask

    task automatic settle();
        idle(12);
    endtask

    task automatic check_counters(input string name);
        logic [31:0] value;
        int wrong = 0;
        settle();
        read(8'h01, value);
        if (value !== expected_packets) begin
            $display("  %s: CHECKER_PACKETS %0d, expected %0d", name, value, expected_packets);
            wrong++;
        end
        for (int l = 0; l < 8; l++)
            for (int f = 0; f < 8; f++) begin
                read(8'(8'h10 + 8 * l + f), value);
                if (value !== expected[l][f]) begin
                    $display("  %s: link %0d field %0d is 0x%08h, expected 0x%08h",
                             name, l, f, value, expected[l][f]);
                    wrong++;
                end
            end
        check(wrong == 0, name);
    endtask

    // Builder against the Python model

    task automatic compare_with_model(input string path);
        int    file;
        int    link, sequence_number, words, matched = 0, lines = 0;
        logic [31:0] frame;
        bytes_t data;
        file = $fopen(path, "r");
        check(file != 0, "model packet file opens");
        if (file == 0)
            return;
        while (!$feof(file)) begin
            string line;
            int    spaces = 0;
            int    start = 0;
            bit    same;
            if ($fgets(line, file) == 0)
                break;
            if ($sscanf(line, "%d %d %h %d", link, sequence_number, frame, words) != 4)
                continue;
            for (int i = 0; i < line.len() && spaces < 4; i++)
                if (line[i] == " ") begin
                    spaces++;
                    start = i + 1;
                end
            lines++;
            data = build(link, sequence_number, frame, words);
            same = line.len() - start >= 2 * data.size();
            for (int i = 0; same && i < data.size(); i++) begin
                logic [7:0] model_byte;
                void'($sscanf(line.substr(start + 2 * i, start + 2 * i + 1), "%h", model_byte));
                same = model_byte == data[i];
            end
            matched += same;
            if (!same)
                $display("  builder differs from the model: link %0d, %0d words", link, words);
        end
        $fclose(file);
        check(lines == 8 && matched == lines, "builder matches the Python model");
    endtask

    // Stall pattern monitor

    task automatic expect_ready(input int low, input int high, input int cycles, input string name);
        int position = 0;
        bit ok = 1'b1;
        for (int c = 0; c < cycles; c++) begin
            bit want = (low == 0) ? 1'b1 : (high == 0) ? 1'b0 : (position >= low);
            if (mac_ready !== want)
                ok = 1'b0;
            position++;
            if (position == low + high)
                position = 0;
            @(posedge clk);
            #1;
        end
        check(ok, name);
    endtask

    // Stimulus

    string model_path;
    logic [31:0] value;
    bytes_t data;
    int words_list[$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 16, 147, 200, 319, 320};

    initial begin
        if (!$value$plusargs("model=%s", model_path))
            model_path = "model_packets.txt";
        compare_with_model(model_path);

        // Ready is low in reset and while the counters clear
        idle(3);
        check(mac_ready === 1'b0, "ready low in reset");
        rst_n = 1'b1;
        #1;
        read(8'h13, value);
        check(value === 32'd0, "counter reads zero in the first cycle after reset");
        begin
            automatic int low_cycles = 0;
            while (!mac_ready && low_cycles < 20) begin
                @(posedge clk);
                #1;
                low_cycles++;
            end
            check(mac_ready === 1'b1 && low_cycles < 10, "ready rises after the counter clear");
        end
        clear_expected();
        foreach (next_sequence[l]) begin
            next_sequence[l] = $urandom_range(65535);
            next_frame[l] = $urandom;
        end
        check_counters("counters zero after reset");

        // Register window
        read(8'h00, value);
        check(value === 32'd0, "BRIDGE_STALL resets to 0");
        write(8'h01, 32'h1234_5678);
        write(8'h12, 32'h1234_5678);
        read(8'h02, value);
        check(value === 32'd0, "unused address reads zero");
        read(8'h50, value);
        check(value === 32'd0, "address above the link counters reads zero");
        read(8'hFF, value);
        check(value === 32'd0, "last window address reads zero");
        check_counters("writes to read-only counters ignored");

        // Every length on every link, back to back
        for (int round = 0; round < 3; round++)
            foreach (words_list[i])
                for (int l = 0; l < 8; l++)
                    if ((i + l + round) % 3 == 0)
                        clean(l, words_list[i]);
        check_counters("clean packets of 1 to 320 words on eight links");

        // Reads in the middle of traffic, with gaps between beats
        gap_percent = 20;
        fork
            begin
                for (int n = 0; n < 60; n++)
                    clean(n % 8, 1 + n % 5);
            end
            begin
                for (int n = 0; n < 80; n++) begin
                    read(8'(8'h10 + 8 * (n % 8) + GOOD), value);
                    idle(n % 3);
                end
            end
        join
        gap_percent = 0;
        check(late_acks == 0, "every access acknowledged within two cycles during traffic");
        check_counters("reads between packet ends, gaps inside packets");

        // Header fields, one at a time, with both checksums made to match
        begin
            automatic int offsets[$] = '{0, 5, 6, 11, 12, 13, 14, 15, 20, 21, 22, 23, 26, 29, 30, 33, 36, 37, 38, 39};
            foreach (offsets[i]) begin
                automatic int l = i % 8;
                data = build(l, next_sequence[l], next_frame[l], 3);
                data[offsets[i]] ^= 8'h10;
                seal(data);
                send(data);
                book(l, next_sequence[l], next_frame[l] + 2, .header(1));
                next_sequence[l] = (next_sequence[l] + 1) & 16'hFFFF;
                next_frame[l] += 3;
                clean(l, 2);
            end
        end
        check_counters("each header field wrong alone");

        // Source port outside the eight links: counted on the payload's link
        data = build(5, next_sequence[5], next_frame[5], 4);
        data[34] = 8'hC1;
        seal(data);
        send(data);
        book(5, next_sequence[5], next_frame[5] + 3, .header(1));
        next_sequence[5] = (next_sequence[5] + 1) & 16'hFFFF;
        next_frame[5] += 4;
        check_counters("source port out of range");

        // Lengths: total length one word long, bytes added or cut
        data = build(2, next_sequence[2], next_frame[2], 6);
        {data[16], data[17]} = 16'(28 + 28 * 7);
        seal(data);
        send(data);
        book(2, next_sequence[2], next_frame[2] + 5, .header(1));
        next_sequence[2] = (next_sequence[2] + 1) & 16'hFFFF;
        next_frame[2] += 6;
        data = build(3, next_sequence[3], next_frame[3], 5);
        repeat (5) data.push_back(8'hA5);
        send(data);
        book(3, next_sequence[3], next_frame[3] + 4, .header(1));
        next_sequence[3] = (next_sequence[3] + 1) & 16'hFFFF;
        next_frame[3] += 5;
        data = build(4, next_sequence[4], next_frame[4], 10);
        begin
            automatic logic [223:0] extra = pattern(4, next_frame[4] + 10);
            for (int i = 27; i >= 0; i--)
                data.push_back(extra[8 * i +: 8]);
        end
        send(data);
        book(4, next_sequence[4], next_frame[4] + 10, .header(1));
        next_sequence[4] = (next_sequence[4] + 1) & 16'hFFFF;
        next_frame[4] += 11;
        clean(4, 1);
        check_counters("wrong lengths");

        // Checksums
        data = build(6, next_sequence[6], next_frame[6], 2);
        data[25] ^= 8'h01;
        send(data);
        book(6, next_sequence[6], next_frame[6] + 1, .checksum(1));
        next_sequence[6] = (next_sequence[6] + 1) & 16'hFFFF;
        next_frame[6] += 2;
        data = build(6, next_sequence[6], next_frame[6], 9);
        data[40] ^= 8'h80;
        send(data);
        book(6, next_sequence[6], next_frame[6] + 8, .checksum(1));
        next_sequence[6] = (next_sequence[6] + 1) & 16'hFFFF;
        next_frame[6] += 9;
        clean(6, 3);
        check_counters("IPv4 and UDP-Lite checksums");

        // Sequence steps of two (with and without lost frames) and three
        stepped(1, 4, 1, 1000, .gap(1));
        clean(1, 7);
        stepped(1, 3, 1, 0, .gap(1));
        stepped(1, 3, 2, 0, .sequence_error(1));
        clean(1, 3);
        stepped(1, 5, 65535, 0, .sequence_error(1));
        clean(1, 2);
        check_counters("sequence steps of two and three");

        // Frame count backwards across a gap, and a jump without one
        stepped(7, 5, 1, -50, .gap(1), .payload(1));
        clean(7, 2);
        stepped(7, 5, 0, 3, .payload(1));
        clean(7, 2);
        check_counters("frame count jumps");

        // One corrupted payload word: every unit position and word of a 16-word packet
        for (int w = 0; w < 16; w++) begin
            automatic int b = (w * 5 + 3) % 28;
            automatic int l = w % 8;
            data = build(l, next_sequence[l], next_frame[l], 16);
            flip(data, w, b, 8'(1 << (w % 8)));
            send(data);
            book(l, next_sequence[l], next_frame[l] + 15, .payload(1));
            next_sequence[l] = (next_sequence[l] + 1) & 16'hFFFF;
            next_frame[l] += 16;
        end
        for (int b = 0; b < 28; b++) begin
            data = build(0, next_sequence[0], next_frame[0], 1 + b % 9);
            flip(data, b % (1 + b % 9), b, 8'h40);
            send(data);
            book(0, next_sequence[0], next_frame[0] + 32'(b % 9), .payload(1));
            next_sequence[0] = (next_sequence[0] + 1) & 16'hFFFF;
            next_frame[0] += 32'(1 + b % 9);
        end
        for (int l = 0; l < 8; l++)
            clean(l, 3);
        check_counters("single corrupted payload words");

        // Several bad words in one packet count once each
        data = build(3, next_sequence[3], next_frame[3], 320);
        flip(data, 0, 1, 8'h01);
        flip(data, 100, 27, 8'h02);
        flip(data, 101, 4, 8'h04);
        flip(data, 319, 13, 8'h08);
        send(data);
        book(3, next_sequence[3], next_frame[3] + 319, .payload(4));
        next_sequence[3] = (next_sequence[3] + 1) & 16'hFFFF;
        next_frame[3] += 320;
        clean(3, 1);
        check_counters("four bad words in a 320-word packet");

        // A word of another link, and a link byte alone
        data = build(2, next_sequence[2], next_frame[2], 8);
        begin
            automatic logic [223:0] other = pattern(6, next_frame[2] + 4);
            for (int i = 0; i < 28; i++)
                replace(data, 4, i, other[8 * (27 - i) +: 8]);
        end
        send(data);
        book(2, next_sequence[2], next_frame[2] + 7, .payload(1));
        next_sequence[2] = (next_sequence[2] + 1) & 16'hFFFF;
        next_frame[2] += 8;
        data = build(2, next_sequence[2], next_frame[2], 8);
        replace(data, 7, 4, 8'd3);
        send(data);
        book(2, next_sequence[2], next_frame[2] + 7, .payload(1));
        next_sequence[2] = (next_sequence[2] + 1) & 16'hFFFF;
        next_frame[2] += 8;
        clean(2, 2);
        check_counters("link number mismatch");

        // mac_error
        data = build(5, next_sequence[5], next_frame[5], 11);
        send(data, 1'b1);
        book(5, next_sequence[5], next_frame[5] + 10, .flag(1));
        next_sequence[5] = (next_sequence[5] + 1) & 16'hFFFF;
        next_frame[5] += 11;
        clean(5, 1);
        check_counters("mac_error on the last beat");

        // Aborted packets: after beat 0, after beat 1 and deep inside, then restarted
        for (int cut = 0; cut < 3; cut++) begin
            automatic int l = 4 + cut;
            data = build(l, next_sequence[l], next_frame[l], 100);
            send(data, 1'b0, (cut == 2) ? 60 : cut);
            idle(cut);
            clean(l, 100);
        end
        check_counters("aborted packets not counted");

        // Degenerate packets: one beat (no link) and two beats (header fault)
        data = build(0, next_sequence[0], next_frame[0], 1);
        data = data[0:31];
        send(data);
        expected_packets++;
        data = build(0, next_sequence[0], next_frame[0], 1);
        data = data[0:59];
        send(data);
        book(0, next_sequence[0], next_frame[0], .header(1));
        next_sequence[0] = (next_sequence[0] + 1) & 16'hFFFF;
        clean(0, 2);
        check_counters("one-beat and two-beat packets");

        // Sequence wrap
        next_sequence[6] = 65535;
        next_sequence[6] = (next_sequence[6] - 1) & 16'hFFFF;
        data = build(6, next_sequence[6], next_frame[6], 2);
        send(data);
        book(6, next_sequence[6], next_frame[6] + 1, .sequence_error(1));
        next_sequence[6] = 65535;
        next_frame[6] += 2;
        clean(6, 2);
        clean(6, 2);
        check(next_sequence[6] == 1, "wrap reached");
        check_counters("sequence wraps to zero");

        // Stall pattern
        write(8'h00, {16'd5, 16'd3});
        expect_ready(3, 5, 45, "ready low 3 high 5 from the write on");
        read(8'h00, value);
        check(value === {16'd5, 16'd3}, "BRIDGE_STALL reads back");
        for (int n = 0; n < 16; n++)
            clean(n % 8, words_list[n % words_list.size()]);
        check_counters("clean traffic under the 3/5 stall pattern");
        write(8'h00, {16'd0, 16'd4});
        expect_ready(4, 0, 50, "high count 0 holds ready low");
        write(8'h00, {16'd7, 16'd0});
        expect_ready(0, 7, 30, "low count 0 holds ready high");
        write(8'h00, {16'd1, 16'd1});
        expect_ready(1, 1, 20, "ready toggles every cycle");
        for (int n = 0; n < 16; n++)
            clean(n % 8, 1 + n);
        write(8'h00, 32'd0);
        check_counters("clean traffic with ready toggling");

        // Checker reset in mid-packet: counters clear, next packets start each link
        fork
            begin
                data = build(1, next_sequence[1], next_frame[1], 200);
                send(data);
            end
            begin
                idle(50);
                rst_n = 1'b0;
                idle(18);
                rst_n = 1'b1;
            end
        join
        clear_expected();
        foreach (next_sequence[l]) begin
            next_sequence[l] = $urandom_range(65535);
            next_frame[l] = $urandom;
        end
        check_counters("counters cleared by the checker reset");
        for (int l = 0; l < 8; l++)
            clean(l, 2 + l);
        for (int l = 0; l < 8; l++)
            clean(l, 3);
        check_counters("first packet after the checker reset starts each link");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "speed_bridge testbench failed");
        $finish;
    end

    initial begin
        #50ms;
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule

`default_nettype wire
