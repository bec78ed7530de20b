// Unit testbench of frame_decoder and rs_decoder
`timescale 1ns / 1ps
`default_nettype none

module tb_frame_decoder;

    localparam int LATENCY = 17;

    // Clocks and DUT

    logic clk = 1'b0;
    always #10 clk = ~clk;

    logic         rst_n = 1'b0;
    logic         por_n = 1'b0;
    logic         cap_valid = 1'b0;
    logic [251:0] cap_code = '0;
    logic         cap_aligned = 1'b0;

    wire          relock;
    wire          dec_write;
    wire [223:0]  dec_payload;
    wire [1:0]    dec_corrected;
    wire          dec_resync;
    wire          ev_uncorrectable;
    wire          ev_lock_loss;
    wire          frame_lock;
    wire [31:0]   link_frames;
    wire [31:0]   link_corrected;
    wire [31:0]   link_uncorrectable;
    wire [31:0]   link_lock_losses;

    frame_decoder dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .por_n              (por_n),
        .cap_valid          (cap_valid),
        .cap_code           (cap_code),
        .cap_aligned        (cap_aligned),
        .relock             (relock),
        .dec_write          (dec_write),
        .dec_payload        (dec_payload),
        .dec_corrected      (dec_corrected),
        .dec_resync         (dec_resync),
        .ev_uncorrectable   (ev_uncorrectable),
        .ev_lock_loss       (ev_lock_loss),
        .frame_lock         (frame_lock),
        .link_frames        (link_frames),
        .link_corrected     (link_corrected),
        .link_uncorrectable (link_uncorrectable),
        .link_lock_losses   (link_lock_losses)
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

    // Vectors

    typedef struct {
        logic [251:0] code;
        byte          status;
        int           corrected;
        logic [3:0]   control;
        logic [223:0] payload;
        int           line;
    } frame_case;

    frame_case cases[$];
    int parse_errors = 0;

    function automatic bit is_hex(input string text);
        for (int i = 0; i < text.len(); i++)
            if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f")
                  || (text[i] >= "A" && text[i] <= "F")))
                return 1'b0;
        return text.len() > 0;
    endfunction

    function automatic void split(input string text, ref string fields[$]);
        int start = -1;
        fields.delete();
        for (int i = 0; i <= text.len(); i++) begin
            if (i == text.len() || text[i] == " " || text[i] == "\t") begin
                if (start >= 0)
                    fields.push_back(text.substr(start, i - 1));
                start = -1;
            end else if (start < 0)
                start = i;
        end
    endfunction

    task automatic load_cases(input string path);
        int    file;
        int    line_number = 0;
        string text;
        string fields[$];
        string code_text, status_text, count_text, control_text, payload_text;
        frame_case entry;

        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", path);
            parse_errors++;
            return;
        end
        while (!$feof(file)) begin
            text = "";
            if ($fgets(text, file) == 0)
                break;
            line_number++;
            while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r"))
                text = text.substr(0, text.len() - 2);
            if (text.len() == 0 || text[0] == "#")
                continue;
            split(text, fields);
            if (fields.size() == 5) begin
                code_text = fields[0];
                status_text = fields[1];
                count_text = fields[2];
                control_text = fields[3];
                payload_text = fields[4];
            end
            if (fields.size() != 5 || code_text.len() != 63 || !is_hex(code_text)
                    || status_text.len() != 1 || !(status_text == "C" || status_text == "U"
                                                   || status_text == "R")
                    || count_text.len() != 1 || count_text[0] < "0" || count_text[0] > "2"
                    || control_text.len() != 1 || !is_hex(control_text)
                    || payload_text.len() != 56 || !is_hex(payload_text)) begin
                $display("FAIL %s line %0d does not parse: %s", path, line_number, text);
                parse_errors++;
                continue;
            end
            void'($sscanf(code_text, "%h", entry.code));
            void'($sscanf(control_text, "%h", entry.control));
            void'($sscanf(payload_text, "%h", entry.payload));
            entry.status = status_text[0];
            entry.corrected = count_text[0] - 8'd48;
            entry.line = line_number;
            cases.push_back(entry);
        end
        $fclose(file);
    endtask

    function automatic int find_case(input byte status, input int corrected, input int control);
        foreach (cases[i])
            if (cases[i].status == status && (corrected < 0 || cases[i].corrected == corrected)
                    && (control < 0 || cases[i].control == control))
                return i;
        return -1;
    endfunction

    // Driver, one frame per call, inputs change just after the clock edge

    int sending = -1;

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge clk);
        #1;
    endtask

    task automatic send(input int index, input int spacing = 8);
        @(posedge clk);
        #1;
        cap_valid = 1'b1;
        cap_code  = cases[index].code;
        sending   = index;
        @(posedge clk);
        #1;
        cap_valid = 1'b0;
        sending   = -1;
        repeat (spacing - 2) @(posedge clk);
    endtask

    // Outcome monitor

    // Frames are followed from the accept to the outcome through the decoder's
    // own start and cancel, so a frame cancelled by a lock loss goes back to the
    // retry list and every vector is compared once.
    int in_flight[$];
    int retry[$];
    int refused = 0;
    int compared = 0;
    int outcome_failures = 0;
    bit count_outcomes = 1'b1;

    function automatic byte rtl_status();
        if (dut.u_rs_decoder.failed)
            return "U";
        if (!dut.control_ok)
            return "R";
        return "C";
    endfunction

    task automatic compare_outcome(input int index);
        frame_case expected = cases[index];
        byte       status = rtl_status();
        bit        same;

        same = status == expected.status
            && dut.u_rs_decoder.corrected == expected.corrected[1:0];
        if (expected.status != "U")
            same = same && dut.u_rs_decoder.data[3:0] == expected.control
                && dut.u_rs_decoder.data[227:4] == expected.payload;
        compared++;
        if (!same) begin
            outcome_failures++;
            if (outcome_failures <= 10)
                $display("FAIL vector line %0d: status %c/%c corrected %0d/%0d control %h/%h",
                         expected.line, status, expected.status, dut.u_rs_decoder.corrected,
                         expected.corrected, dut.u_rs_decoder.data[3:0], expected.control);
        end
        if (count_outcomes)
            check(same, $sformatf("vector line %0d", expected.line));
    endtask

    // Reference of frame lock for the vector run, fed with the model's status
    bit       reference_on = 1'b0;
    bit       ref_lock;
    int       ref_run, ref_block, ref_bad;
    bit       ref_resync;
    bit       expect_valid = 1'b0;
    bit       expect_write, expect_resync, expect_uncorrectable, expect_loss;
    logic [223:0] expect_payload;
    logic [1:0]   expect_corrected;
    int       ref_frames, ref_corrected, ref_uncorrectable, ref_losses;
    int       output_failures = 0;

    task automatic reference_reset();
        ref_lock = 1'b0;
        ref_run = 0;
        ref_block = 0;
        ref_bad = 0;
        ref_resync = 1'b0;
    endtask

    task automatic reference_step(input int index);
        frame_case expected = cases[index];
        bit good = expected.status == "C";

        expect_write = 1'b0;
        expect_resync = 1'b0;
        expect_uncorrectable = 1'b0;
        expect_loss = 1'b0;
        if (!ref_lock) begin
            ref_run = good ? ref_run + 1 : 0;
            if (ref_run == 4) begin
                ref_lock = 1'b1;
                ref_run = 0;
                ref_block = 0;
                ref_bad = 0;
                ref_resync = 1'b1;
            end
        end else begin
            ref_block++;
            if (!good) begin
                expect_uncorrectable = 1'b1;
                ref_uncorrectable++;
                ref_bad++;
            end else begin
                ref_corrected += expected.corrected;
                if (expected.control[0]) begin
                    expect_write = 1'b1;
                    expect_resync = ref_resync;
                    expect_payload = expected.payload;
                    expect_corrected = expected.corrected[1:0];
                    ref_resync = 1'b0;
                    ref_frames++;
                end
            end
            if (ref_bad == 8) begin
                expect_loss = 1'b1;
                ref_losses++;
                ref_lock = 1'b0;
                ref_resync = 1'b0;
            end else if (ref_block == 64) begin
                ref_block = 0;
                ref_bad = 0;
            end
        end
        expect_valid = 1'b1;
    endtask

    task automatic check_outputs();
        bit same;
        if (!expect_valid) begin
            expect_write = 1'b0;
            expect_resync = 1'b0;
            expect_uncorrectable = 1'b0;
            expect_loss = 1'b0;
        end
        same = dec_write == expect_write && ev_uncorrectable == expect_uncorrectable
            && ev_lock_loss == expect_loss && relock == expect_loss && frame_lock == ref_lock;
        if (expect_write)
            same = same && dec_payload == expect_payload && dec_corrected == expect_corrected
                && dec_resync == expect_resync;
        else
            same = same && !dec_resync;
        if (!same) begin
            output_failures++;
            if (output_failures <= 10)
                $display("FAIL outputs at t = %0t: write %b/%b lock %b/%b uncorrectable %b/%b loss %b/%b",
                         $time, dec_write, expect_write, frame_lock, ref_lock, ev_uncorrectable,
                         expect_uncorrectable, ev_lock_loss, expect_loss);
        end
    endtask

    // Pulse counts for the directed checks
    int writes = 0, resyncs = 0, uncorrectable_events = 0, loss_events = 0, relocks = 0;
    int last_write_time = 0;
    int valid_time = 0;
    logic [223:0] last_payload;
    logic [1:0]   last_corrected;
    bit           last_resync;

    always @(negedge clk) begin
        if (reference_on)
            check_outputs();
        expect_valid = 1'b0;
        if (cap_valid && dut.accept)
            valid_time = $time;

        if (dec_write) begin
            writes++;
            last_write_time = $time;
            last_payload = dec_payload;
            last_corrected = dec_corrected;
            last_resync = dec_resync;
        end
        resyncs += dec_resync;
        uncorrectable_events += ev_uncorrectable;
        loss_events += ev_lock_loss;
        relocks += relock;

        if (!rst_n) begin
            in_flight.delete();
        end else begin
            if (dut.u_rs_decoder.done) begin
                if (in_flight.size() == 0) begin
                    check(1'b0, "outcome without a frame in flight");
                end else begin
                    compare_outcome(in_flight[0]);
                    if (reference_on)
                        reference_step(in_flight[0]);
                    void'(in_flight.pop_front());
                end
            end
            if (dut.cancel) begin
                foreach (in_flight[i])
                    retry.push_back(in_flight[i]);
                in_flight.delete();
            end
            if (dut.accept)
                in_flight.push_back(sending);
            else if (cap_valid && sending >= 0) begin
                refused++;
                retry.push_back(sending);
            end
        end
    end

    // Stimulus

    string case_path;
    int    pending[$];
    int    good_data, good_two, good_one, idle_frame, bad_frame, reserved_frame;

    task automatic send_many(input int index, input int count);
        repeat (count) send(index);
    endtask

    task automatic drain();
        idle(3 * LATENCY);
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", case_path))
            case_path = "tests/cases/rs_decoder.txt";
        load_cases(case_path);
        check(parse_errors == 0, "vector file parses");
        check(cases.size() > 0, "vector file has vectors");
        if (cases.size() == 0) begin
            $display("%0d passed, %0d failed", passed, failed);
            $fatal(1, "no vectors in %s", case_path);
        end

        // Power-on
        idle(3);
        #3;
        por_n = 1'b1;
        rst_n = 1'b1;
        idle(2);
        check(link_frames == 0 && link_corrected == 0 && link_uncorrectable == 0
              && link_lock_losses == 0 && !frame_lock && !dec_write && !relock,
              "outputs after reset");

        // Every vector back to back, with the lock reference
        cap_aligned = 1'b1;
        reference_reset();
        ref_frames = 0;
        ref_corrected = 0;
        ref_uncorrectable = 0;
        ref_losses = 0;
        reference_on = 1'b1;
        foreach (cases[i])
            send(i);
        for (int round = 0; round < 20 && retry.size() > 0; round++) begin
            pending = retry;
            retry.delete();
            foreach (pending[i])
                send(pending[i]);
            drain();
        end
        drain();
        reference_on = 1'b0;
        check(retry.size() == 0 && in_flight.size() == 0, "every vector decoded");
        check(compared == cases.size(), $sformatf("outcomes compared %0d of %0d", compared,
                                                  cases.size()));
        check(output_failures == 0, $sformatf("frame lock outputs in vector run, %0d mismatches",
                                              output_failures));
        check(link_frames == ref_frames && link_corrected == ref_corrected
              && link_uncorrectable == ref_uncorrectable && link_lock_losses == ref_losses,
              $sformatf("counters after vector run %0d %0d %0d %0d", link_frames, link_corrected,
                        link_uncorrectable, link_lock_losses));
        $display("vector run: %0d frames, %0d writes, %0d lock losses, %0d refused",
                 compared, ref_frames, ref_losses, refused);
        count_outcomes = 1'b0;

        // Directed sequence from a clean power-on
        good_data      = find_case("C", 0, 1);
        good_two       = find_case("C", 2, 1);
        good_one       = find_case("C", 1, 1);
        idle_frame     = find_case("C", -1, 0);
        bad_frame      = find_case("U", -1, -1);
        reserved_frame = find_case("R", 2, -1);
        check(good_data >= 0 && good_two >= 0 && good_one >= 0 && idle_frame >= 0
              && bad_frame >= 0 && reserved_frame >= 0, "directed frames found in vectors");

        por_n = 1'b0;
        rst_n = 1'b0;
        idle(2);
        por_n = 1'b1;
        rst_n = 1'b1;
        writes = 0;
        resyncs = 0;
        uncorrectable_events = 0;
        loss_events = 0;
        relocks = 0;

        // Lock needs four good frames in a row
        send_many(good_data, 3);
        send(bad_frame);
        send_many(good_data, 3);
        drain();
        check(!frame_lock, "no lock after a broken run of good frames");
        send(good_data);
        drain();
        check(frame_lock, "lock after four good frames in a row");
        check(writes == 0 && link_frames == 0, "frames up to lock are not written");

        // First write carries the resync tag
        send(good_two);
        drain();
        check(writes == 1 && last_resync && last_corrected == 2
              && last_payload == cases[good_two].payload, "first write with resync");
        check(last_write_time - valid_time == LATENCY * 20,
              $sformatf("cap_valid to dec_write %0d cycles", (last_write_time - valid_time) / 20));
        send(idle_frame);
        send(good_one);
        drain();
        check(writes == 2 && !last_resync && last_corrected == 1, "second write without resync");
        check(link_frames == 2 && link_corrected == 3 + cases[idle_frame].corrected,
              "frame and correction counters");

        // Eight bad frames in a block of 64 unlock, seven do not
        send(reserved_frame);
        send_many(bad_frame, 6);
        drain();
        check(frame_lock && uncorrectable_events == 7 && link_uncorrectable == 7 && writes == 2,
              "seven bad frames keep the lock");
        send_many(good_data, 54);
        drain();
        check(frame_lock && link_frames == 56, "block of 64 complete");
        send_many(bad_frame, 7);
        send(good_data);
        drain();
        check(frame_lock && link_uncorrectable == 14, "seven bad frames in the next block");
        send(bad_frame);
        send_many(good_data, 3);
        drain();
        check(!frame_lock && loss_events == 1 && relocks == 1 && link_lock_losses == 1
              && link_uncorrectable == 15, "eighth bad frame in a block unlocks");
        check(link_frames == 57, "frames after the lock loss are not written");

        // Of the three good frames after the loss one was in flight and cancelled, and
        // one came in the cycle of the loss and was refused
        send_many(good_data, 2);
        drain();
        check(!frame_lock, "frames in flight at the loss are cancelled");
        send(good_data);
        drain();
        check(frame_lock, "relock after four good frames accepted after the loss");

        // Alignment loss
        cap_aligned = 1'b0;
        idle(2);
        check(!frame_lock && loss_events == 2 && link_lock_losses == 2,
              "unlock when cap_aligned drops");
        send_many(good_data, 5);
        drain();
        check(!frame_lock && writes == 57, "frames are ignored while not aligned");
        cap_aligned = 1'b1;
        send_many(good_data, 4);
        send(good_one);
        drain();
        check(frame_lock && last_resync && link_frames == 58, "relock after alignment");

        // Group reset in mid-traffic, counters survive
        fork
            send_many(good_data, 6);
            begin
                idle(29);
                #7;
                rst_n = 1'b0;
            end
        join
        idle(3);
        check(!frame_lock && !dec_write && !relock && !ev_lock_loss, "outputs held in reset");
        check(link_frames == 60 && link_lock_losses == 2, "counters kept through group reset");
        @(negedge clk);
        rst_n = 1'b1;
        // A frame in the first cycle after the reset ends
        @(posedge clk);
        #1;
        cap_valid = 1'b1;
        cap_code = cases[good_data].code;
        sending = good_data;
        @(posedge clk);
        #1;
        cap_valid = 1'b0;
        sending = -1;
        repeat (6) @(posedge clk);
        send_many(good_data, 3);
        send(good_two);
        drain();
        check(frame_lock && last_resync && last_corrected == 2 && link_frames == 61
              && link_corrected == 3 + cases[idle_frame].corrected + 1 + 2,
              "lock after group reset, first frame taken in the first cycle");

        // A strobe closer than 8 cycles is refused and the frame before it is intact
        refused = 0;
        send(good_one, 7);
        send(good_two);
        drain();
        check(refused == 1 && last_corrected == 1 && last_payload == cases[good_one].payload
              && link_frames == 62, "strobe 7 cycles after a frame is refused");
        retry.delete();

        // Power-on reset clears the counters
        por_n = 1'b0;
        idle(1);
        por_n = 1'b1;
        check(link_frames == 0 && link_corrected == 0 && link_uncorrectable == 0
              && link_lock_losses == 0, "power-on reset clears the counters");

        check(outcome_failures == 0, $sformatf("decoder outcomes, %0d mismatches",
                                               outcome_failures));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "frame_decoder testbench failed");
        $finish;
    end

    initial begin
        #100ms;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule

`default_nettype wire
