// SECDED encoder and decoder of the packet buffer against the model's vectors

module tb_secded;

    logic [287:0] stored;
    wire  [255:0] data;
    wire          corrected;
    wire          uncorrectable;
    wire  [31:0]  check;

    secded_decode u_decode (
        .stored        (stored),
        .data          (data),
        .corrected     (corrected),
        .uncorrectable (uncorrectable)
    );

    secded_encode u_encode (
        .data  (data),
        .check (check)
    );

    initial begin
        string        path;
        string        line;
        string        status;
        int           file;
        int           passed = 0;
        int           failed = 0;
        logic [255:0] expected;
        bit           any_corrected;
        bit           any_uncorrectable;

        if (!$value$plusargs("cases=%s", path)) begin
            $display("FAIL no +cases file given");
            $display("0 passed, 1 failed");
            $fatal(1);
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot read %s", path);
            $display("0 passed, 1 failed");
            $fatal(1);
        end

        while ($fgets(line, file) != 0) begin
            if (line.len() == 0 || line[0] == "#")
                continue;
            if ($sscanf(line, "%h %h %s", stored, expected, status) != 3 || status.len() != 4) begin
                $display("FAIL unparsed line: %s", line);
                failed++;
                continue;
            end
            #1;
            any_uncorrectable = 0;
            any_corrected = 0;
            for (int lane = 0; lane < 4; lane++) begin
                any_uncorrectable |= (status[lane] == "U");
                any_corrected     |= (status[lane] == "C");
            end

            // Corrected data re-encodes to the stored check bytes unless a
            // check byte itself was hit, so only the data and flags are compared.
            if (data == expected && uncorrectable == any_uncorrectable
                && corrected == (any_corrected && !any_uncorrectable)
                && (status != "NNNN" || check == stored[287:256])) begin
                passed++;
            end else begin
                failed++;
                if (failed <= 5)
                    $display("FAIL %s  got %h %0d %0d", line, data, corrected, uncorrectable);
            end
        end
        $fclose(file);

        if (passed == 0)
            failed++;
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
