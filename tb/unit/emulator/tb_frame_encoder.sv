// Frame encoder against the model's line vectors

`timescale 1ps/1ps

module tb_frame_encoder;
  import frame_pkg::*;

  localparam int LINK = 5;

  int passed = 0;
  int failed = 0;

  function automatic int symbols_touched(code_t difference);
    int count = 0;
    for (int s = 0; s < SYMBOLS; s++)
      if (difference[251 - 6 * s -: 6] != 0) count++;
    return count;
  endfunction

  function automatic code_t code_bits(line_t lanes);
    code_t code;
    for (int p = 0; p < 4; p++)
      code[251 - LANE_CODE_BITS * p -: LANE_CODE_BITS] = lanes[254 - 64 * p -: LANE_CODE_BITS];
    return code;
  endfunction

  initial begin
    string path, text, status;
    int fd, index, ncorr, fields, sync_lanes, touched;
    logic [63:0] lane[4];
    logic [3:0] control;
    payload_t payload, sent_payload;
    logic [3:0] sent_control;
    logic [31:0] counter;
    logic [6:0] sync_window;
    line_t received, sent, difference;
    bit ok;

    if (!$value$plusargs("cases=%s", path)) path = "tests/cases/frames_line.txt";
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);

    index = 0;
    counter = 0;
    sync_window = 7'b1111111;

    while ($fgets(text, fd) != 0) begin
      if (text.len() < 2 || text[0] == "#") continue;
      fields = $sscanf(text, "%h %h %h %h %s %d %h %h", lane[0], lane[1], lane[2], lane[3],
                       status, ncorr, control, payload);
      if (fields != 8) begin
        $display("line %0d: unparsed: %s", index, text);
        failed++;
        index++;
        continue;
      end

      // What the emulator sends for this frame
      if (index % 9 != 4) begin
        sent_payload = pattern_payload(LINK, counter);
        sent_control = 4'h1;
        counter++;
      end else begin
        sent_payload = '0;
        sent_control = 4'h0;
      end
      sent = encode_line(sent_payload, sent_control, sync_window[6]);
      sync_window = sync_step(sync_window);

      received = {lane[0], lane[1], lane[2], lane[3]};
      difference = received ^ sent;
      touched = symbols_touched(code_bits(difference));
      sync_lanes = 0;
      for (int p = 0; p < 4; p++) sync_lanes += int'(difference[255 - 64 * p]);

      ok = sync_lanes <= 1;
      if (index < 80) ok &= difference == '0;
      case (status)
        "C": ok &= touched == ncorr && payload == sent_payload && control == sent_control;
        "U", "R": ok &= touched >= 3;
        default: ok = 0;
      endcase

      if (ok) passed++;
      else begin
        failed++;
        $display("line %0d: status %s ncorr %0d, %0d symbols differ, %0d sync bits differ",
                 index, status, ncorr, touched, sync_lanes);
        if (status == "C" && payload != sent_payload)
          $display("  payload expected %h got %h", payload, sent_payload);
      end
      index++;
    end
    $fclose(fd);

    if (index == 0) begin
      $display("no vectors in %s", path);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "frame encoder mismatches");
    $finish;
  end
endmodule
