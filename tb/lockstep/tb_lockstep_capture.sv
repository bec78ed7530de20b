// Lockstep comparison of the trace capture, with its SDRAM controller, against
// the reference versions: same records, commands, read data and resets
`timescale 1ns/1ps
module tb_lockstep_capture;
  logic clk = 0, core_clk = 0, rst_n = 0, power_rst_n = 0;
  always #4 clk = ~clk;
  always #10 core_clk = ~core_clk;

  // Stimulus shared by both sides
  logic        record_write;
  logic [64:0] record;
  logic        control_toggle, read_toggle;
  logic [2:0]  control_command;
  logic [12:0] control_base;
  logic [13:0] control_size;
  logic [22:0] control_post;
  logic [23:0] read_address;
  logic [31:0] dq_in;

  // One side: record FIFO, capture and controller, outputs gathered in a vector
  `define SIDE(name, capture_module, controller_module) \
    wire [9:0]  name``_level, name``_write_level; \
    wire        name``_empty, name``_full, name``_read, name``_ready, name``_write_request, name``_write_start; \
    wire        name``_write_mask, name``_read_request, name``_read_start, name``_read_valid, name``_answer_toggle; \
    wire        name``_snapshot_toggle, name``_dq_oe; \
    wire [64:0] name``_data; \
    wire [20:0] name``_write_block, name``_read_block; \
    wire [31:0] name``_write_data, name``_read_data, name``_answer_data, name``_dq_out; \
    wire [80:0] name``_snapshot; \
    wire [55:0] name``_pins; \
    logic [7:0] name``_ack_delay = 0; \
    always @(posedge clk) name``_ack_delay <= {name``_ack_delay[6:0], name``_snapshot_toggle}; \
    trace_fifo #(.WIDTH(65)) name``_fifo (.write_clk(core_clk), .write_rst_n(rst_n), .write_enable(record_write), \
      .write_data(record), .write_full(name``_full), .write_level(name``_write_level), .read_clk(clk), \
      .read_rst_n(rst_n), .read_enable(name``_read), .read_data(name``_data), .read_level(name``_level), \
      .read_empty(name``_empty)); \
    capture_module name``_capture (.clk(clk), .rst_n(rst_n), .fifo_level(name``_level), .fifo_empty(name``_empty), \
      .fifo_data(name``_data), .fifo_read(name``_read), .control_toggle(control_toggle), \
      .control_command(control_command), .control_base(control_base), .control_size(control_size), \
      .control_post(control_post), .read_toggle(read_toggle), .read_address(read_address), \
      .answer_toggle(name``_answer_toggle), .answer_data(name``_answer_data), .snapshot_ack(name``_ack_delay[7]), \
      .snapshot_toggle(name``_snapshot_toggle), .snapshot(name``_snapshot), .sdram_ready(name``_ready), \
      .write_request(name``_write_request), .write_block(name``_write_block), .write_start(name``_write_start), \
      .write_data(name``_write_data), .write_mask(name``_write_mask), .read_request(name``_read_request), \
      .read_block(name``_read_block), .read_start(name``_read_start), .read_valid(name``_read_valid), \
      .read_data(name``_read_data)); \
    controller_module name``_controller (.clk(clk), .pin_clk(clk), .rst_n(rst_n), .power_rst_n(power_rst_n), \
      .ready(name``_ready), .write_request(name``_write_request), .write_block(name``_write_block), \
      .write_start(name``_write_start), .write_data(name``_write_data), .write_mask(name``_write_mask), \
      .read_request(name``_read_request), .read_block(name``_read_block), .read_start(name``_read_start), \
      .read_valid(name``_read_valid), .read_data(name``_read_data), .sdram_clk(name``_pins[55]), \
      .sdram_cke(name``_pins[54]), .sdram_cs_n(name``_pins[53]), .sdram_ras_n(name``_pins[52]), \
      .sdram_cas_n(name``_pins[51]), .sdram_we_n(name``_pins[50]), .sdram_ba(name``_pins[49:48]), \
      .sdram_a(name``_pins[47:35]), .sdram_dqm(name``_pins[34:31]), .sdram_dq_out(name``_dq_out), \
      .sdram_dq_oe(name``_dq_oe), .sdram_dq_in(dq_in)); \
    assign name``_pins[30:0] = 0; \
    wire [368:0] name``_outputs = {name``_level, name``_empty, name``_read, name``_ready, name``_write_request, \
      name``_write_start, name``_write_mask, name``_read_request, name``_read_start, name``_read_valid, \
      name``_answer_toggle, name``_snapshot_toggle, name``_dq_oe, name``_write_block, name``_read_block, \
      name``_read_data, name``_answer_data, name``_snapshot, name``_pins, 49'd0};

  `SIDE(new, trace_capture, sdram_controller)
  `SIDE(old, trace_capture_reference, sdram_controller_reference)

  longint cycles = 0, mismatches = 0, writes = 0, reads = 0, answers = 0, records = 0, kept = 0;
  logic [2:0] write_left = 0;
  logic       answer_last = 0;
  int control_wait = 0, read_wait = 0;

  // Records from the core side, in bursts and pauses
  initial begin
    record_write = 0; record = 0;
    forever begin
      @(posedge core_clk);
      record_write <= ($urandom_range(0, 99) < (cycles % 400000 < 200000 ? 20 : 60));
      record <= {$urandom_range(0, 63) == 0, $urandom, $urandom};
    end
  end

  // Arm, trigger and freeze over a one- or two-page region, and trace reads
  // aimed at its first blocks so that the read buffer hits
  initial begin
    control_toggle = 0; read_toggle = 0; control_command = 0; control_base = 0; control_size = 1;
    control_post = 0; read_address = 0; dq_in = 0;
    repeat (5) @(posedge clk);
    power_rst_n <= 1; rst_n <= 1;
    repeat (3000000) begin
      @(posedge clk);
      cycles++;
      dq_in <= $urandom;
      if (control_wait == 0) begin
        control_wait = $urandom_range(200, 20000);
        control_command <= 3'($urandom_range(1, 7));
        control_base <= 13'($urandom_range(0, 3));
        control_size <= 14'($urandom_range(1, 2));
        control_post <= 23'($urandom_range(0, 3) == 0 ? $urandom_range(0, 4000) : $urandom_range(0, 60));
        control_toggle <= !control_toggle;
      end else control_wait--;
      if (read_wait == 0) begin
        read_wait = $urandom_range(4, 120);
        if ($urandom_range(0, 2) != 0)
          read_address <= {read_address[23:3], 3'($urandom)};
        else
          read_address <= {9'd0, 2'($urandom_range(0, 3)), 3'd0, 7'($urandom_range(0, 15)), 3'($urandom)};
        read_toggle <= !read_toggle;
      end else read_wait--;
      if ($urandom_range(0, 300000) == 0) rst_n <= 0; else rst_n <= 1;
      if ($urandom_range(0, 1500000) == 0) power_rst_n <= 0; else power_rst_n <= 1;
    end
    $display("capture lockstep: %0d cycles, %0d WRITE, %0d READ, %0d answers, %0d records read, %0d words written, %0d mismatches",
             cycles, writes, reads, answers, records, kept, mismatches);
    $finish;
  end

  // Write data differs only before the first FIFO read after a reset, where
  // the new capture gives zero. DQ is compared in the lanes that DQM enables
  // at each write word, which are the only bits that the SDRAM takes.
  always @(negedge clk) begin
    logic word, differ;
    word = write_left != 0 || new_pins[53:50] == 4'b0100;
    write_left <= word ? (write_left != 0 ? write_left - 3'd1 : 3'd7) : 3'd0;
    differ = new_outputs !== old_outputs
          || new_write_data !== (new_capture.fifo_loaded ? old_write_data : 32'd0);
    for (int lane = 0; lane < 4; lane++)
      if (word && !new_pins[31 + lane] && new_dq_out[8 * lane +: 8] !== old_dq_out[8 * lane +: 8])
        differ = 1;
    if (differ) begin
      mismatches++;
      if (mismatches < 10) $display("mismatch at %0t: %h vs %h, write data %h vs %h, DQ %h vs %h", $time,
                                    new_outputs, old_outputs, new_write_data, old_write_data, new_dq_out,
                                    old_dq_out);
    end
    if (word && new_pins[34:31] != 4'hF) kept++;
    if (new_pins[53:50] == 4'b0100) writes++;
    if (new_pins[53:50] == 4'b0101) reads++;
    if (new_answer_toggle != answer_last) answers++;
    answer_last <= new_answer_toggle;
    if (new_read) records++;
  end
endmodule
