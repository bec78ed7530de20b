// Unit testbench of speed_bridge, release-2 packets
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

    localparam int HEADER_BYTES = 54;
    localparam int MODEL_CASES  = 10;

    // Counter fields of a link: the eight of 0x10+8L, then CHECK_CROSSING_ERR
    localparam int GOOD = 0, HEADER = 1, CHECKSUM = 2, GAPS = 3, SEQUENCE = 4,
                   PAYLOAD = 5, FLAG = 6, LAST = 7, CROSSING = 8;

    // A planted expectation (+plant=name) must make the run fail
    string plant = "";

    // Clock and DUT

    logic clk = 1'b0;
    always #10 clk = ~clk;

    logic         rst_n = 1'b0;
    logic         bx_restart = 1'b0;
    logic         mac_valid = 1'b0;
    logic [255:0] mac_data = '0;
    logic         mac_start = 1'b0;
    logic         mac_end = 1'b0;
    logic [4:0]   mac_empty = '0;
    logic         mac_error = 1'b0;
    logic         mac_renumbered = 1'b0;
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
        .bx_restart        (bx_restart),
        .mac_valid         (mac_valid),
        .mac_ready         (mac_ready),
        .mac_data          (mac_data),
        .mac_start         (mac_start),
        .mac_end           (mac_end),
        .mac_empty         (mac_empty),
        .mac_error         (mac_error),
        .mac_renumbered    (mac_renumbered),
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
    typedef logic [31:0] counts_t[$];

    typedef struct packed {
        logic [31:0] crossing;
        logic [15:0] span;
        logic [15:0] symbols;
        logic [15:0] frames;
        logic [15:0] dropped;
    } slice_t;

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
        int covered = (plant == "coverage") ? 8 : 20;

        {data[24], data[25]} = 16'd0;
        sum = ~ones_sum(data, 14, 20, none);
        {data[24], data[25]} = sum;

        {data[40], data[41]} = 16'd0;
        pseudo.push_back(16'h0088);
        pseudo.push_back(total_length - 16'd20);
        sum = ~ones_sum(data, 26, 8 + covered, pseudo);
        if (sum == 16'd0)
            sum = 16'hFFFF;
        {data[40], data[41]} = sum;
    endfunction

    function automatic bytes_t build(input int link, input int sequence_number, input counts_t frames,
                                     input slice_t slice);
        bytes_t data;
        int words = frames.size();
        logic [15:0] total_length = 16'(40 + 28 * words);
        logic [15:0] port = BASE_PORT + 16'(link);
        logic [95:0] fields = slice;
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
        data.push_back(0); data.push_back(20);
        data.push_back(0); data.push_back(0);
        for (int i = 11; i >= 0; i--) data.push_back(fields[8 * i +: 8]);
        for (int w = 0; w < words; w++) begin
            word = pattern(link, frames[w]);
            for (int i = 27; i >= 0; i--)
                data.push_back(word[8 * i +: 8]);
        end
        seal(data);
        return data;
    endfunction

    // Byte b of payload word w
    function automatic void flip(ref bytes_t data, input int w, input int b, input logic [7:0] mask);
        data[HEADER_BYTES + 28 * w + b] ^= mask;
    endfunction

    function automatic void replace(ref bytes_t data, input int w, input int b, input logic [7:0] value);
        data[HEADER_BYTES + 28 * w + b] = value;
    endfunction

    // MAC port driver, inputs change just after the clock edge

    int gap_percent = 0;

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge clk);
        #1;
    endtask

    // Sends beats until the one after which the packet is cut (abort_after >= 0)
    task automatic send(input bytes_t data, input bit error = 1'b0, input int abort_after = -1,
                        input bit renumbered = 1'b0);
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
            mac_renumbered = (k == 0) ? renumbered : 1'b0;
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
            mac_renumbered = 1'b0;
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

    // Link streams as the emulator sends them. The frame count advances on
    // every frame slot, and the crossing of a slot is its count plus the
    // link's offset in the numbering in force.

    int          next_sequence[8];
    logic [31:0] next_frame[8];
    counts_t     no_words;
    logic [31:0] offset[8];

    function automatic counts_t slots(input int link, input int words, input int idle_every = 0,
                                      input int idle_run = 0);
        counts_t frames;
        logic [31:0] count = next_frame[link];
        for (int w = 0; w < words; w++) begin
            frames.push_back(count);
            count++;
            if (idle_every > 0 && (w + 1) % idle_every == 0)
                count += 32'(idle_run);
        end
        return frames;
    endfunction

    // Crossings rounded to whole periods, either way, never decreasing
    function automatic slice_t natural(input int link, input counts_t frames);
        slice_t slice;
        logic [31:0] first = frames[0] + offset[link] + 32'($urandom_range(1));
        logic [31:0] last = frames[frames.size() - 1] + offset[link] + 32'($urandom_range(1));
        if (frames.size() == 1 || last - first > 32'h7FFF_FFFF)
            last = first;
        slice.crossing = first;
        slice.span     = 16'(last - first);
        slice.symbols  = 16'($urandom_range(640));
        slice.frames   = 16'($urandom_range(320));
        slice.dropped  = 16'($urandom_range(511));
        return slice;
    endfunction

    // Crossing and span moved from the exact numbering
    function automatic slice_t shaped(input int link, input counts_t frames, input int first_delta,
                                      input int span_delta);
        slice_t slice = natural(link, frames);
        slice.crossing = frames[0] + offset[link] + 32'(first_delta);
        slice.span = 16'(frames[frames.size() - 1] - frames[0] + 32'(span_delta));
        return slice;
    endfunction

    task automatic advance(input int link, input counts_t frames);
        next_sequence[link] = (next_sequence[link] + 1) & 16'hFFFF;
        next_frame[link] = frames[frames.size() - 1] + 1;
    endtask

    // Idle slots of a link between packets
    task automatic pause(input int link, input int slots_idle);
        next_frame[link] += 32'(slots_idle);
    endtask

    // Expected counters and the checker's rules

    logic [31:0] expected[8][9];
    logic [31:0] expected_packets;

    bit          crossing_known[8];
    logic [31:0] previous_crossing[8];
    logic [15:0] previous_span[8];
    logic [31:0] previous_first[8];
    bit          word_known[8];
    logic [31:0] previous_word[8];
    bit          last_fault;

    task automatic clear_expected();
        foreach (expected[l, f])
            expected[l][f] = 0;
        expected_packets = 0;
        foreach (crossing_known[l]) begin
            crossing_known[l] = 1'b0;
            word_known[l] = 1'b0;
        end
    endtask

    function automatic logic [31:0] tolerance(input logic [31:0] advance_slots);
        return 32'd2 + (advance_slots >> 11) + ((plant == "tolerance") ? 32'd1 : 32'd0);
    endfunction

    function automatic bit inside_limit(input logic [31:0] difference, input logic [31:0] limit);
        return int'(difference) <= int'(limit) && int'(difference) >= -int'(limit);
    endfunction

    function automatic bit forward(input logic [31:0] difference);
        return difference >= 32'd1 && difference <= 32'h7FFF_FFFF;
    endfunction

    // Every restart of the counter restarts each link's crossing expectation
    task automatic pulse_restart();
        settle();
        bx_restart = 1'b1;
        idle(1);
        bx_restart = 1'b0;
        if (plant != "restart")
            foreach (crossing_known[l])
                crossing_known[l] = 1'b0;
    endtask

    // Books one packet: the counters that move and the link state after it.
    // Payload errors of the word rule and crossing faults follow from the
    // frames and the slice header, planted word faults are added. A partial
    // last word whose unit 0 arrived gives the count the link keeps.
    task automatic book(input int link, input int sequence_number, input counts_t frames, input slice_t slice,
                        input int header = 0, input int checksum = 0, input int gap = 0,
                        input int sequence_error = 0, input int payload = 0, input int flag = 0,
                        input bit renumbered = 1'b0, input bit partial = 1'b0,
                        input logic [31:0] partial_count = 0);
        int words = frames.size();
        int bad_words = payload;
        bit fault = 1'b0;

        if (renumbered && plant != "restart")
            crossing_known[link] = 1'b0;
        if (words == 0 && partial) begin
            crossing_known[link] = 1'b1;
            previous_crossing[link] = slice.crossing;
            previous_span[link] = slice.span;
            previous_first[link] = partial_count;
            word_known[link] = 1'b1;
            previous_word[link] = partial_count;
            expected[link][LAST] = {partial_count[15:0], 16'(sequence_number)};
        end else if (words > 0) begin
            logic [31:0] first = frames[0];
            logic [31:0] last = frames[words - 1];
            logic [31:0] within_packet = last - first;

            if (word_known[link] && !sequence_error && !forward(first - previous_word[link]))
                bad_words++;
            for (int w = 1; w < words; w++)
                if (plant != "words" && !forward(frames[w] - frames[w - 1]))
                    bad_words++;

            if (plant != "span" && !inside_limit(32'(slice.span) - within_packet, tolerance(within_packet)))
                fault = 1'b1;
            if (crossing_known[link] && !(sequence_error && plant != "fault_restart")) begin
                logic [31:0] crossing_advance = slice.crossing - previous_crossing[link];
                logic [31:0] frame_advance = first - previous_first[link];
                logic [31:0] limit = tolerance(frame_advance);
                if (plant != "order"
                        && slice.crossing - (previous_crossing[link] + 32'(previous_span[link])) > 32'h7FFF_FFFF)
                    fault = 1'b1;
                if (gap == 0 && !inside_limit(crossing_advance - frame_advance, limit))
                    fault = 1'b1;
                if (gap != 0 && int'(crossing_advance - frame_advance + limit) < 0)
                    fault = 1'b1;
            end

            crossing_known[link] = 1'b1;
            previous_crossing[link] = slice.crossing;
            previous_span[link] = slice.span;
            previous_first[link] = first;
            word_known[link] = 1'b1;
            previous_word[link] = partial ? partial_count : last;
            expected[link][LAST] = {previous_word[link][15:0], 16'(sequence_number)};
        end else
            expected[link][LAST][15:0] = 16'(sequence_number);

        last_fault = fault;
        expected_packets++;
        expected[link][HEADER]   += header;
        expected[link][CHECKSUM] += checksum;
        expected[link][GAPS]     += gap;
        expected[link][SEQUENCE] += sequence_error;
        expected[link][PAYLOAD]  += bad_words;
        expected[link][FLAG]     += flag;
        expected[link][CROSSING] += fault;
        if (header + checksum + sequence_error + bad_words + flag + fault == 0)
            expected[link][GOOD]++;
    endtask

    // A clean packet continuing the link's stream, idle slots inside if asked
    task automatic clean(input int link, input int words, input int idle_every = 0, input int idle_run = 0);
        counts_t frames = slots(link, words, idle_every, idle_run);
        slice_t slice = natural(link, frames);
        send(build(link, next_sequence[link], frames, slice));
        book(link, next_sequence[link], frames, slice);
        advance(link, frames);
    endtask

    // A packet after a sequence or frame count step, with the counters it moves
    task automatic stepped(input int link, input int words, input int sequence_skip,
                           input int frame_skip, input int gap = 0, input int sequence_error = 0);
        counts_t frames;
        slice_t slice;
        next_sequence[link] = (next_sequence[link] + sequence_skip) & 16'hFFFF;
        next_frame[link] += 32'(frame_skip);
        frames = slots(link, words);
        slice = natural(link, frames);
        send(build(link, next_sequence[link], frames, slice));
        book(link, next_sequence[link], frames, slice, .gap(gap), .sequence_error(sequence_error));
        advance(link, frames);
    endtask

    // One packet with its crossing and span moved from the numbering. The
    // model's verdict must be the one the case was written for.
    task automatic crossing_case(input int link, input counts_t frames, input int first_delta,
                                 input int span_delta, input bit fault, input string name,
                                 input int sequence_skip = 0, input bit renumbered = 1'b0);
        slice_t slice = shaped(link, frames, first_delta, span_delta);
        next_sequence[link] = (next_sequence[link] + sequence_skip) & 16'hFFFF;
        send(build(link, next_sequence[link], frames, slice), 1'b0, -1, renumbered);
        book(link, next_sequence[link], frames, slice, .gap(sequence_skip == 1),
             .sequence_error(sequence_skip > 1), .renumbered(renumbered));
        check(last_fault == fault || plant != "", {"expectation of the case: ", name});
        advance(link, frames);
    endtask

    task automatic settle();
        idle(12);
    endtask

    // CHECKER_PACKETS and all 72 link counters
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
            for (int f = 0; f < 9; f++) begin
                logic [7:0] address;
                address = (f == CROSSING) ? 8'(8'h50 + l) : 8'(8'h10 + 8 * l + f);
                read(address, value);
                if (value !== expected[l][f]) begin
                    $display("  %s: link %0d register 0x%02h is 0x%08h, expected 0x%08h",
                             name, l, address, value, expected[l][f]);
                    wrong++;
                end
            end
        check(wrong == 0, name);
    endtask

    // Builder against the Python model: link, sequence number, words, slice
    // header fields, the words' frame counts and the packet bytes

    task automatic compare_with_model(input string path);
        int    file;
        int    link, sequence_number, words, span, symbols, frames_corrected, dropped;
        int    matched = 0, lines = 0;
        logic [31:0] crossing;
        file = $fopen(path, "r");
        check(file != 0, "model packet file opens");
        if (file == 0)
            return;
        while (!$feof(file)) begin
            string   line;
            int      spaces = 0;
            int      counts_start = 0;
            int      data_start = 0;
            bit      same;
            counts_t frames;
            slice_t  slice;
            bytes_t  data;
            if ($fgets(line, file) == 0)
                break;
            if ($sscanf(line, "%d %d %d %h %d %d %d %d", link, sequence_number, words, crossing, span,
                        symbols, frames_corrected, dropped) != 8)
                continue;
            for (int i = 0; i < line.len() && spaces < 9; i++)
                if (line[i] == " ") begin
                    spaces++;
                    if (spaces == 8)
                        counts_start = i + 1;
                    else
                        data_start = i + 1;
                end
            lines++;
            same = spaces == 9 && data_start - counts_start == 8 * words + 1;
            for (int w = 0; same && w < words; w++) begin
                logic [31:0] count;
                void'($sscanf(line.substr(counts_start + 8 * w, counts_start + 8 * w + 7), "%h", count));
                frames.push_back(count);
            end
            slice = '{crossing: crossing, span: 16'(span), symbols: 16'(symbols),
                      frames: 16'(frames_corrected), dropped: 16'(dropped)};
            if (same) begin
                data = build(link, sequence_number, frames, slice);
                same = line.len() - data_start >= 2 * data.size();
            end
            for (int i = 0; same && i < data.size(); i++) begin
                logic [7:0] model_byte;
                void'($sscanf(line.substr(data_start + 2 * i, data_start + 2 * i + 1), "%h", model_byte));
                same = model_byte == data[i];
            end
            matched += same;
            if (!same)
                $display("  builder differs from the model: link %0d, %0d words", link, words);
        end
        $fclose(file);
        check(lines == MODEL_CASES && matched == lines,
              $sformatf("builder matches the Python model (%0d of %0d packets)", matched, lines));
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

    task automatic fresh_streams();
        foreach (next_sequence[l]) begin
            next_sequence[l] = $urandom_range(65535);
            next_frame[l] = $urandom;
            offset[l] = $urandom;
        end
    endtask

    // Stimulus

    string   model_path;
    logic [31:0] value;
    bytes_t  data;
    counts_t frames;
    slice_t  slice;
    int words_list[$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 16, 147, 200, 319, 320};

    initial begin
        void'($value$plusargs("plant=%s", plant));
        if (plant != "")
            $display("planted expectation: %s", plant);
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
        fresh_streams();
        check_counters("counters zero after reset");

        // Register window
        read(8'h00, value);
        check(value === 32'd0, "BRIDGE_STALL resets to 0");
        write(8'h01, 32'h1234_5678);
        write(8'h12, 32'h1234_5678);
        write(8'h53, 32'h1234_5678);
        read(8'h02, value);
        check(value === 32'd0, "unused address reads zero");
        read(8'h58, value);
        check(value === 32'd0, "address above CHECK_CROSSING_ERR reads zero");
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
                    read((n % 2) ? 8'(8'h50 + n % 8) : 8'(8'h10 + 8 * (n % 8) + GOOD), value);
                    idle(n % 3);
                end
            end
        join
        gap_percent = 0;
        check(late_acks == 0, "every access acknowledged within two cycles during traffic");
        check_counters("reads between packet ends, gaps inside packets");

        // Idle slots inside packets and between them
        for (int l = 0; l < 8; l++) begin
            clean(l, 20, 1, 1);
            pause(l, 1 + 37 * l);
            clean(l, 9, 3, 200);
            clean(l, 147, 50, 5000);
            pause(l, 100000);
            clean(l, 4, 1, 16000);
        end
        check_counters("idle slots inside and between packets, spans up to 48,000");

        // Header fields, one at a time, with both checksums made to match
        begin
            automatic int offsets[$] = '{0, 5, 6, 11, 12, 13, 14, 15, 20, 21, 22, 23, 26, 29, 30, 33, 36, 37, 38, 39};
            foreach (offsets[i]) begin
                automatic int l = i % 8;
                frames = slots(l, 3);
                slice = natural(l, frames);
                data = build(l, next_sequence[l], frames, slice);
                data[offsets[i]] ^= 8'h10;
                seal(data);
                send(data);
                book(l, next_sequence[l], frames, slice, .header(1));
                advance(l, frames);
                clean(l, 2);
            end
        end
        check_counters("each header field wrong alone");

        // The correction counts are not checked, only covered by the
        // checksum: the largest the slice gives, and others
        for (int l = 0; l < 8; l++) begin
            frames = slots(l, 5);
            slice = natural(l, frames);
            slice.symbols = (l < 4) ? 16'd640 : 16'(l * 7);
            slice.frames = (l < 4) ? 16'd320 : 16'(l * 3);
            slice.dropped = (l < 4) ? 16'd511 : 16'(l);
            send(build(l, next_sequence[l], frames, slice));
            book(l, next_sequence[l], frames, slice);
            advance(l, frames);
        end
        check_counters("correction counts up to 640, 320 and 511 pass");

        // Release-1 values of the total length and the coverage
        frames = slots(1, 4);
        slice = natural(1, frames);
        data = build(1, next_sequence[1], frames, slice);
        {data[16], data[17]} = 16'(28 + 28 * 4);
        seal(data);
        send(data);
        book(1, next_sequence[1], frames, slice, .header(1));
        advance(1, frames);
        frames = slots(1, 4);
        slice = natural(1, frames);
        data = build(1, next_sequence[1], frames, slice);
        data[39] = 8'd8;
        seal(data);
        send(data);
        book(1, next_sequence[1], frames, slice, .header(1));
        advance(1, frames);
        clean(1, 3);
        check_counters("release-1 total length and coverage are header faults");

        // Source port outside the eight links: counted on the payload's link
        frames = slots(5, 4);
        slice = natural(5, frames);
        data = build(5, next_sequence[5], frames, slice);
        data[34] = 8'hC1;
        seal(data);
        send(data);
        book(5, next_sequence[5], frames, slice, .header(1));
        advance(5, frames);
        check_counters("source port out of range");

        // Lengths: total length one word long, bytes added, a whole word added
        frames = slots(2, 6);
        slice = natural(2, frames);
        data = build(2, next_sequence[2], frames, slice);
        {data[16], data[17]} = 16'(40 + 28 * 7);
        seal(data);
        send(data);
        book(2, next_sequence[2], frames, slice, .header(1));
        advance(2, frames);
        frames = slots(3, 5);
        slice = natural(3, frames);
        data = build(3, next_sequence[3], frames, slice);
        begin
            automatic logic [223:0] extra = pattern(3, frames[4] + 1);
            for (int i = 27; i >= 23; i--)
                data.push_back(extra[8 * i +: 8]);
        end
        send(data);
        book(3, next_sequence[3], frames, slice, .header(1), .partial(1'b1), .partial_count(frames[4] + 1));
        advance(3, frames);
        next_frame[3]++;
        frames = slots(4, 10);
        slice = natural(4, frames);
        data = build(4, next_sequence[4], frames, slice);
        begin
            automatic logic [223:0] extra = pattern(4, frames[9] + 1);
            for (int i = 27; i >= 0; i--)
                data.push_back(extra[8 * i +: 8]);
            frames.push_back(frames[9] + 1);
        end
        send(data);
        book(4, next_sequence[4], frames, slice, .header(1));
        advance(4, frames);
        clean(4, 1);
        check_counters("wrong lengths");

        // Checksums, the UDP-Lite one through the slice header too
        begin
            automatic int bytes_hit[$] = '{25, 40, 43, 47, 49, 53};
            foreach (bytes_hit[i]) begin
                if (bytes_hit[i] == 43)
                    pause(6, 100);
                frames = slots(6, 2 + i);
                slice = natural(6, frames);
                data = build(6, next_sequence[6], frames, slice);
                data[bytes_hit[i]] ^= (bytes_hit[i] == 43) ? 8'h00 : 8'h01;
                if (bytes_hit[i] == 43) begin
                    // A crossing one low keeps to the crossing rules
                    slice.crossing -= 1;
                    {data[42], data[43], data[44], data[45]} = slice.crossing;
                end
                send(data);
                if (bytes_hit[i] == 47)
                    slice.span ^= 16'h0001;
                if (bytes_hit[i] == 49)
                    slice.symbols ^= 16'h0001;
                if (bytes_hit[i] == 53)
                    slice.dropped ^= 16'h0001;
                book(6, next_sequence[6], frames, slice, .checksum(1));
                advance(6, frames);
            end
        end
        clean(6, 3);
        check_counters("IPv4 and UDP-Lite checksums, slice header covered");

        // Sequence steps of two (with and without lost frames) and three
        stepped(1, 4, 1, 1000, .gap(1));
        clean(1, 7);
        stepped(1, 3, 1, 0, .gap(1));
        stepped(1, 3, 2, 0, .sequence_error(1));
        clean(1, 3);
        stepped(1, 5, 65535, 0, .sequence_error(1));
        clean(1, 2);
        check_counters("sequence steps of two and three");

        // Frame count backwards across a gap, repeated without one, forward without one
        stepped(7, 5, 1, -50, .gap(1));
        clean(7, 2);
        stepped(7, 5, 0, -1);
        clean(7, 2);
        stepped(7, 5, 0, 3);
        clean(7, 2);
        check_counters("frame count steps between packets");

        // Inside a packet a word must be past the one before it
        begin
            automatic int patterns[3][6] = '{'{0, 1, 3, 2, 4, 5}, '{0, 1, 1, 2, 9, 10}, '{0, 5, 6, 7, 8, 6}};
            foreach (patterns[p]) begin
                frames.delete();
                for (int w = 0; w < 6; w++)
                    frames.push_back(next_frame[3] + 32'(patterns[p][w]));
                slice = natural(3, frames);
                send(build(3, next_sequence[3], frames, slice));
                book(3, next_sequence[3], frames, slice);
                next_sequence[3] = (next_sequence[3] + 1) & 16'hFFFF;
                next_frame[3] += 32'd20;
            end
        end
        clean(3, 4);
        check_counters("word counts inside a packet that repeat or go back");

        // One corrupted filler byte: every unit position and word of a 16-word packet
        for (int w = 0; w < 16; w++) begin
            automatic int b = 4 + (w * 5 + 3) % 24;
            automatic int l = w % 8;
            frames = slots(l, 16);
            slice = natural(l, frames);
            data = build(l, next_sequence[l], frames, slice);
            flip(data, w, b, 8'(1 << (w % 8)));
            send(data);
            book(l, next_sequence[l], frames, slice, .payload(1));
            advance(l, frames);
        end
        for (int b = 4; b < 28; b++) begin
            automatic int words = 1 + b % 9;
            frames = slots(0, words);
            slice = natural(0, frames);
            data = build(0, next_sequence[0], frames, slice);
            flip(data, b % words, b, 8'h40);
            send(data);
            book(0, next_sequence[0], frames, slice, .payload(1));
            advance(0, frames);
        end
        for (int l = 0; l < 8; l++)
            clean(l, 3);
        check_counters("single corrupted payload words");

        // Several bad words in one packet count once each
        frames = slots(3, 320);
        slice = natural(3, frames);
        data = build(3, next_sequence[3], frames, slice);
        flip(data, 0, 5, 8'h01);
        flip(data, 100, 27, 8'h02);
        flip(data, 101, 4, 8'h04);
        flip(data, 319, 13, 8'h08);
        send(data);
        book(3, next_sequence[3], frames, slice, .payload(4));
        advance(3, frames);
        clean(3, 1);
        check_counters("four bad words in a 320-word packet");

        // A word of another link, and a link byte alone
        frames = slots(2, 8);
        slice = natural(2, frames);
        data = build(2, next_sequence[2], frames, slice);
        begin
            automatic logic [223:0] other = pattern(6, frames[4]);
            for (int i = 0; i < 28; i++)
                replace(data, 4, i, other[8 * (27 - i) +: 8]);
        end
        send(data);
        book(2, next_sequence[2], frames, slice, .payload(1));
        advance(2, frames);
        frames = slots(2, 8);
        slice = natural(2, frames);
        data = build(2, next_sequence[2], frames, slice);
        replace(data, 7, 4, 8'd3);
        send(data);
        book(2, next_sequence[2], frames, slice, .payload(1));
        advance(2, frames);
        clean(2, 2);
        check_counters("link number mismatch");

        // mac_error
        frames = slots(5, 11);
        slice = natural(5, frames);
        send(build(5, next_sequence[5], frames, slice), 1'b1);
        book(5, next_sequence[5], frames, slice, .flag(1));
        advance(5, frames);
        clean(5, 1);
        check_counters("mac_error on the last beat");

        // Aborted packets: after beat 0, after beat 1 and deep inside, then restarted
        for (int cut = 0; cut < 3; cut++) begin
            automatic int l = 4 + cut;
            frames = slots(l, 100);
            slice = natural(l, frames);
            send(build(l, next_sequence[l], frames, slice), 1'b0, (cut == 2) ? 60 : cut);
            idle(cut);
            clean(l, 100);
        end
        check_counters("aborted packets not counted");

        // Degenerate packets: one beat (no link) and two beats (header fault)
        frames = slots(0, 1);
        slice = natural(0, frames);
        data = build(0, next_sequence[0], frames, slice);
        data = data[0:31];
        send(data);
        expected_packets++;
        data = build(0, next_sequence[0], frames, slice);
        data = data[0:59];
        send(data);
        book(0, next_sequence[0], no_words, slice, .header(1), .checksum(1), .partial(1'b1),
             .partial_count(frames[0]));
        advance(0, frames);
        clean(0, 2);
        check_counters("one-beat and two-beat packets");

        // Sequence wrap
        next_sequence[6] = 65535;
        next_sequence[6] = (next_sequence[6] - 1) & 16'hFFFF;
        frames = slots(6, 2);
        slice = natural(6, frames);
        send(build(6, next_sequence[6], frames, slice));
        book(6, next_sequence[6], frames, slice, .sequence_error(1));
        advance(6, frames);
        clean(6, 2);
        clean(6, 2);
        check(next_sequence[6] == 1, "wrap reached");
        check_counters("sequence wraps to zero");

        // Crossing rules at their tolerance, each case on a fresh start

        // Span inside a packet, at and one past D(d): 320 words (d = 319,
        // D = 2), 10 words 700 slots apart (d = 6,309, D = 5) and 2 words
        // 65,000 apart (D = 33)
        begin
            automatic int runs[3][3] = '{'{320, 0, 2}, '{10, 700, 5}, '{2, 64999, 33}};
            foreach (runs[r])
                for (int side = -1; side <= 1; side += 2)
                    for (int past = 0; past < 2; past++) begin
                        automatic int l = (r * 4 + past * 2 + (side + 1) / 2) % 8;
                        frames = slots(l, runs[r][0], 1, runs[r][1]);
                        crossing_case(l, frames, 0, side * (runs[r][2] + past), past == 1,
                                      $sformatf("span %0d words, %0d off", runs[r][0], side * (runs[r][2] + past)));
                        pause(l, 20000);
                        clean(l, 3);
                        check_counters($sformatf("span of %0d words %0d off the frame counts (D = %0d)",
                                                 runs[r][0], side * (runs[r][2] + past), runs[r][2]));
                    end
        end

        // Order: the first crossing equal to the previous last passes, one
        // below fails
        for (int below = 0; below < 2; below++) begin
            automatic int l = 2 + below;
            automatic string name = "order: first crossing equal to the previous last";
            if (below)
                name = "order: first crossing one below the previous last";
            frames = slots(l, 10);
            crossing_case(l, frames, 0, 0, 1'b0, "order, reference packet");
            frames = slots(l, 4);
            crossing_case(l, frames, -1 - below, 0, below == 1, name);
            pause(l, 20000);
            clean(l, 2);
            check_counters(name);
        end

        // Advance after a step of one, at and past D(d), above and below:
        // d = 10 (D = 2) and d = 100,000 (D = 50). The reference packet's
        // span is short by its tolerance, so the order rule stays met.
        begin
            automatic int gaps[2] = '{0, 99990};
            automatic int limits[2] = '{2, 50};
            foreach (gaps[g])
                for (int side = -1; side <= 1; side += 2)
                    for (int past = 0; past < 2; past++) begin
                        automatic int l = 4 + past * 2 + (side + 1) / 2;
                        automatic int delta = side * (limits[g] + past);
                        frames = slots(l, 10);
                        crossing_case(l, frames, 0, -2, 1'b0, "advance, reference packet");
                        pause(l, gaps[g]);
                        frames = slots(l, 3);
                        crossing_case(l, frames, delta, 0, past == 1,
                                      $sformatf("advance of %0d slots, %0d off", 10 + gaps[g], delta));
                        pulse_restart();
                        clean(l, 2);
                        check_counters($sformatf("advance of %0d slots after a step of one, %0d off (D = %0d)",
                                                 10 + gaps[g], delta, limits[g]));
                    end
        end

        // Advance after a step of two: only the lower limit counts
        begin
            automatic int deltas[4] = '{-2, -3, 1000000, 32'h4000_0000};
            foreach (deltas[i]) begin
                automatic int l = i;
                frames = slots(l, 10);
                crossing_case(l, frames, 0, -2, 1'b0, "step of two, reference packet");
                pause(l, 500);
                frames = slots(l, 6);
                crossing_case(l, frames, deltas[i], 0, deltas[i] == -3,
                              $sformatf("step of two, %0d off", deltas[i]), 1);
                pulse_restart();
                clean(l, 2);
                check_counters($sformatf("advance of 510 slots after a step of two, %0d off", deltas[i]));
            end
            frames = slots(5, 10);
            crossing_case(5, frames, 0, 0, 1'b0, "step of two, reference packet");
            pause(5, 10000);
            frames = slots(5, 6);
            crossing_case(5, frames, -7, 0, 1'b1, "step of two after 10,010 slots, 7 behind", 1);
            pulse_restart();
            clean(5, 2);
            check_counters("advance of 10,010 slots after a step of two, 7 behind (D = 6)");
        end

        // A packet failing several rules counts once
        frames = slots(6, 10);
        crossing_case(6, frames, 0, 0, 1'b0, "reference packet");
        frames = slots(6, 5);
        crossing_case(6, frames, -40, 30, 1'b1, "span, order and advance all broken");
        pulse_restart();
        clean(6, 2);
        check_counters("span, order and advance broken in one packet count once");

        // A partly occupied link: 50 data frames, 1,000 idle, then data.
        // Then the crossing a count of data frames would give is flagged.
        frames = slots(2, 50);
        crossing_case(2, frames, 0, 0, 1'b0, "50 data frames");
        pause(2, 1000);
        frames = slots(2, 30);
        crossing_case(2, frames, 0, 0, 1'b0, "data again after 1,000 idle frames");
        check_counters("50 data frames, 1,000 idle frames, then data");
        pause(2, 1000);
        frames = slots(2, 30);
        crossing_case(2, frames, -1000, 0, 1'b1, "crossing of a data frame count after 1,000 idle frames");
        pulse_restart();
        clean(2, 5);
        check_counters("wrong crossing after 1,000 idle frames flagged");

        // Wrong by a whole stamp range over a short advance
        clean(7, 20);
        frames = slots(7, 20);
        crossing_case(7, frames, 8192, 0, 1'b1, "crossing 8,192 periods high");
        pulse_restart();
        clean(7, 20);
        check_counters("crossing a stamp range high flagged");

        // bx_restart: every link's next packet gets the span check only
        foreach (offset[l]) begin
            clean(l, 4);
            offset[l] = 32'(l * 3) - next_frame[l];
        end
        pulse_restart();
        for (int l = 0; l < 8; l++) begin
            frames = slots(l, 6);
            crossing_case(l, frames, 0, (l == 5) ? 3 : 0, l == 5, "first packet after bx_restart");
            clean(l, 6);
            clean(l, 1, 0, 0);
        end
        check_counters("new numbering after bx_restart, span checked");

        // A start beat in the cycle after bx_restart, and a restart between
        // two packets of the old numbering
        clean(4, 3);
        offset[4] += 32'd5_000_000;
        settle();
        bx_restart = 1'b1;
        idle(1);
        bx_restart = 1'b0;
        if (plant != "restart")
            foreach (crossing_known[l])
                crossing_known[l] = 1'b0;
        clean(4, 3);
        clean(4, 3);
        check_counters("start beat in the cycle after bx_restart");

        // bx_restart inside a packet, after its beat 1: the packet is still
        // checked against its predecessor but starts no expectation
        clean(4, 10);
        frames = slots(4, 20);
        slice = shaped(4, frames, 4, 0);
        fork
            send(build(4, next_sequence[4], frames, slice));
            begin
                idle(8);
                bx_restart = 1'b1;
                idle(1);
                bx_restart = 1'b0;
            end
        join
        book(4, next_sequence[4], frames, slice);
        check(last_fault || plant != "", "expectation of the case: packet with bx_restart after beat 1, 4 off");
        advance(4, frames);
        if (plant != "restart")
            foreach (crossing_known[l])
                crossing_known[l] = 1'b0;
        frames = slots(4, 5);
        crossing_case(4, frames, 1_000_000, 0, 1'b0, "packet after one that saw bx_restart after its beat 1");
        offset[4] += 32'd1_000_000;
        clean(4, 5);
        check_counters("bx_restart after beat 1: packet still checked, next one span only");

        // A core reset of the slice: bx_restart, a new numbering from zero and
        // sequence numbers from 0, which the checker counts as a sequence fault
        clean(5, 3);
        while (next_sequence[5] == 0 || next_sequence[5] == 65535)
            clean(5, 1);
        offset[5] = -next_frame[5];
        pulse_restart();
        next_sequence[5] = 0;
        frames = slots(5, 4);
        slice = natural(5, frames);
        send(build(5, 0, frames, slice));
        book(5, 0, frames, slice, .sequence_error(1));
        check(!last_fault || plant != "", "expectation of the case: first packet after a core reset");
        advance(5, frames);
        clean(5, 4);
        check_counters("packets after a core reset of the slice");

        // The last packet before the core reset carried 65,535, so the first
        // after it is a step of one into a cleared counter
        begin
            automatic int skip = (65535 - next_sequence[6]) & 16'hFFFF;
            stepped(6, 3, skip, 0, .gap(skip == 1), .sequence_error(skip > 1));
        end
        offset[6] = -next_frame[6];
        pulse_restart();
        frames = slots(6, 4);
        crossing_case(6, frames, 0, 0, 1'b0, "step of one from 65,535 to 0 across a core reset");
        clean(6, 4);
        check_counters("step of one from 65,535 to 0 across a core reset");

        // A BX_CONTROL clear: packets of the old numbering still leave after
        // it, and the link's first packet in the new one carries
        // mac_renumbered. Without the mark the new numbering is a fault.
        for (int marked = 1; marked >= 0; marked--) begin
            automatic int l = marked ? 1 : 3;
            automatic string name = "first packet in the new numbering, not marked";
            if (marked)
                name = "first packet in the new numbering, marked";
            clean(l, 5);
            clean(l, 5);
            offset[l] = 32'(40 * marked) - next_frame[l];
            frames = slots(l, 5);
            crossing_case(l, frames, 0, 0, !marked, name, 0, marked);
            clean(l, 5);
            if (!marked)
                pulse_restart();
            clean(l, 2);
        end
        check_counters("BX_CONTROL clear: new numbering marked with mac_renumbered, and not marked");

        // A marked packet still gets the span check
        frames = slots(2, 8);
        crossing_case(2, frames, -77, 3, 1'b1, "marked packet with its span 3 off", 0, 1'b1);
        clean(2, 3);
        check_counters("span checked on a packet marked with mac_renumbered");

        // The worked example of the speed bridge document: packets of 10
        // words, first crossings 3,000, 3,010 carried as 3,013 or 3,012, 3,020
        for (int carried = 3013; carried >= 3012; carried--) begin
            pulse_restart();
            offset[7] = 32'd3000 - next_frame[7];
            frames = slots(7, 10);
            crossing_case(7, frames, 0, 0, 1'b0, "example, first packet at 3,000");
            frames = slots(7, 10);
            crossing_case(7, frames, carried - 3010, 0, carried == 3013,
                          $sformatf("example, second packet carried as %0d", carried));
            frames = slots(7, 10);
            crossing_case(7, frames, 0, 0, 1'b1, "example, third packet at 3,020");
            clean(7, 10);
            check_counters($sformatf("document example with the second crossing carried as %0d", carried));
        end

        // A sequence fault restarts the expectation with that packet
        clean(0, 5);
        frames = slots(0, 5);
        crossing_case(0, frames, 1_000_000, 0, 1'b0, "crossing far off with a sequence step of three", 2);
        offset[0] += 32'd1_000_000;
        clean(0, 5);
        frames = slots(0, 5);
        crossing_case(0, frames, -100, 2, 1'b0, "crossing far off with a sequence step of 65,000", 64999);
        offset[0] -= 32'd100;
        clean(0, 5);
        frames = slots(0, 5);
        crossing_case(0, frames, 0, 3, 1'b1, "span off by three with a sequence fault", 5);
        clean(0, 5);
        check_counters("sequence faults restart the crossing expectation");

        // Stall pattern
        write(8'h00, {16'd5, 16'd3});
        expect_ready(3, 5, 45, "ready low 3 high 5 from the write on");
        read(8'h00, value);
        check(value === {16'd5, 16'd3}, "BRIDGE_STALL reads back");
        for (int n = 0; n < 16; n++)
            clean(n % 8, words_list[n % words_list.size()], (n % 3 == 0) ? 2 : 0, 7);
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
                frames = slots(1, 200);
                send(build(1, next_sequence[1], frames, natural(1, frames)));
            end
            begin
                idle(50);
                rst_n = 1'b0;
                idle(18);
                rst_n = 1'b1;
            end
        join
        clear_expected();
        fresh_streams();
        check_counters("counters cleared by the checker reset");
        for (int l = 0; l < 8; l++) begin
            frames = slots(l, 2 + l);
            crossing_case(l, frames, (l % 2) ? -5000 : 5000, (l == 3) ? -3 : 0, l == 3,
                          "first packet after the checker reset");
            offset[l] += 32'((l % 2) ? -5000 : 5000);
        end
        for (int l = 0; l < 8; l++)
            clean(l, 3);
        check_counters("first packet after the checker reset starts each link");

        // Correction counts of 65,535 behind a first crossing just below
        // 2^32, so the slice header words sum to more than 2^18. The slice
        // never sends such counts, but the checksum covers any value. This
        // case comes last, since a wrong count would spoil every later one.
        for (int l = 0; l < 8; l++) begin
            offset[l] = 32'hFFFF_8000 + 32'(l) - next_frame[l];
            frames = slots(l, 3);
            slice = natural(l, frames);
            slice.symbols = 16'hFFFF;
            slice.frames = 16'hFFFF;
            slice.dropped = 16'hFFFF - 16'(l);
            send(build(l, next_sequence[l], frames, slice), 1'b0, -1, 1'b1);
            book(l, next_sequence[l], frames, slice, .renumbered(1'b1));
            advance(l, frames);
        end
        check_counters("correction counts of 65,535 with a first crossing near 2^32");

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
