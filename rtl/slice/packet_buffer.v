`default_nettype none

// Packet buffer of the slice. Eight framers cut their link's rows into
// packets and share one packer and one write port through a round-robin
// arbiter, so one 256-bit word with its SECDED check bytes can be written
// every cycle into the 4,608-word buffer. Closed packets get their sequence
// number and checksums, wait in the ready queue and are read out oldest
// first, corrected and given their header, onto the MAC client port.

module packet_buffer (
    input  wire            clk,
    input  wire            rst_n,

    input  wire [7:0]      row_valid,
    input  wire [8*224-1:0] row_payload,
    input  wire [8*28-1:0] row_tag,
    output wire [7:0]      row_take,
    input  wire [8*10-1:0] row_level,

    input  wire [7:0]      link_drain,
    input  wire            uplink_hold,
    output wire            mac_in_packet,
    input  wire [11:0]     core_time,

    input  wire [8:0]      packet_frames,
    input  wire [11:0]     flush_time,
    input  wire [47:0]     mac_dst,
    input  wire [47:0]     mac_src,
    input  wire [31:0]     ip_src,
    input  wire [31:0]     ip_dst,
    input  wire [15:0]     udp_base_port,
    input  wire [15:0]     udp_dst_port,
    input  wire [7:0]      ip_ttl,
    input  wire [5:0]      ip_dscp,
    input  wire            ecc_inject_single,
    input  wire            ecc_inject_double,

    output wire            mac_valid,
    input  wire            mac_ready,
    output wire [255:0]    mac_data,
    output wire            mac_start,
    output wire            mac_end,
    output wire [4:0]      mac_empty,
    output wire            mac_error,

    output reg  [31:0]     ecc_corrected,
    output reg  [31:0]     ecc_uncorrectable,
    output wire [31:0]     uplink_packets,
    output wire [31:0]     uplink_stalls,
    output reg  [8*32-1:0] link_packets,

    output wire            grant,
    output wire [2:0]      grant_link,
    output wire            packet_closed,
    output wire [2:0]      closed_link,
    output wire [8:0]      closed_frames,
    output wire [15:0]     closed_sequence
);

    localparam CONTROL = 26;

    // The row ports take nothing while the core is in reset, because their
    // take strobes are combinational.
    reg running;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            running <= 1'b0;
        else
            running <= 1'b1;

    // Framers

    wire [15:0]          slot_free;
    wire [7:0]           open;
    wire [7:0]           open_slot;
    wire [7:0]           request;
    wire [7:0]           grants;
    wire [8*256-1:0]     stage_ring;
    wire [8*3-1:0]       stage_rotate;
    wire [8*CONTROL-1:0] stage_control;

    genvar link;

    generate
        for (link = 0; link < 8; link = link + 1) begin : framers
            packet_framer #(
                .LINK (link)
            ) u_framer (
                .clk           (clk),
                .rst_n         (rst_n),
                .running       (running),
                .row_valid     (row_valid[link]),
                .row_payload   (row_payload[224*link +: 224]),
                .row_tag       (row_tag[28*link +: 28]),
                .row_take      (row_take[link]),
                .link_drain    (link_drain[link]),
                .core_time     (core_time),
                .packet_frames (packet_frames),
                .flush_time    (flush_time),
                .slot_free     (slot_free[2*link +: 2]),
                .open          (open[link]),
                .open_slot     (open_slot[link]),
                .request       (request[link]),
                .grant         (grants[link]),
                .stage_ring    (stage_ring[256*link +: 256]),
                .stage_rotate  (stage_rotate[3*link +: 3]),
                .stage_control (stage_control[CONTROL*link +: CONTROL])
            );
        end
    endgenerate

    // Write arbiter and packer

    write_arbiter u_arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (request),
        .grant       (grants),
        .grant_valid (grant),
        .grant_link  (grant_link)
    );

    wire [255:0]         packed_word;
    wire [CONTROL-1:0]   packed_control;

    word_packer #(
        .LINKS   (8),
        .CONTROL (CONTROL)
    ) u_packer (
        .clk            (clk),
        .rst_n          (rst_n),
        .stage_ring     (stage_ring),
        .stage_rotate   (stage_rotate),
        .stage_control  (stage_control),
        .packed_word    (packed_word),
        .packed_control (packed_control)
    );

    wire [2:0] packed_link   = packed_control[25:23];
    wire       packed_valid  = packed_control[22];
    wire       packed_write  = packed_control[21];
    wire       packed_close  = packed_control[20];
    wire       packed_slot   = packed_control[19];
    wire [8:0] packed_index  = packed_control[18:10];
    wire [8:0] packed_frames = packed_control[9:1];
    wire       packed_gap    = packed_control[0];

    // Encode and error injection

    wire [31:0] check;

    secded_encode u_encode (
        .data  (packed_word),
        .check (check)
    );

    reg inject_single;
    reg inject_double;

    wire write_now = packed_valid && packed_write;
    wire [1:0] flip = {inject_double, inject_single || inject_double} & {2{write_now}};

    wire [3:0]  packed_slot_number = {packed_link, packed_slot};
    wire [12:0] packed_address = {packed_slot_number, 8'd0} + {4'd0, packed_slot_number, 5'd0}
                               + {4'd0, packed_index};

    reg         write_valid;
    reg [12:0]  write_address;
    reg [287:0] write_data;

    reg         close;
    reg [2:0]   close_link;
    reg         close_slot;
    reg [8:0]   close_frames;
    reg [8:0]   close_words;
    reg         close_gap;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_single <= 1'b0;
            inject_double <= 1'b0;
            write_valid   <= 1'b0;
            close         <= 1'b0;
        end else begin
            inject_single <= (inject_single && !write_now) || ecc_inject_single;
            inject_double <= (inject_double && !write_now) || ecc_inject_double;
            write_valid   <= write_now;
            close         <= packed_valid && packed_close;
        end
    end

    always @(posedge clk) begin
        write_address <= packed_address;
        write_data    <= {check, packed_word[255:2], packed_word[1:0] ^ flip};
        close_link    <= packed_link;
        close_slot    <= packed_slot;
        close_frames  <= packed_frames;
        close_words   <= packed_index + {8'd0, packed_write};
        close_gap     <= packed_gap;
    end

    // Buffer

    wire         read_valid;
    wire [12:0]  read_address;
    wire [287:0] read_word;

    buffer_ram u_ram (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_valid   (write_valid),
        .write_address (write_address),
        .write_data    (write_data),
        .read_valid    (read_valid),
        .read_address  (read_address),
        .read_word     (read_word)
    );

    // Slot table

    wire       pop;
    wire [3:0] head_slot;
    wire       free;
    wire [3:0] free_slot;
    wire [3:0] closed_slot;
    wire [8:0] closed_words;

    slot_table u_slots (
        .clk             (clk),
        .rst_n           (rst_n),
        .open            (open),
        .open_slot       (open_slot),
        .close           (close),
        .close_link      (close_link),
        .close_slot      (close_slot),
        .close_frames    (close_frames),
        .close_words     (close_words),
        .close_gap       (close_gap),
        .start           (pop),
        .start_slot      (head_slot),
        .free            (free),
        .free_slot       (free_slot),
        .slot_free       (slot_free),
        .closed          (packet_closed),
        .closed_link     (closed_link),
        .closed_slot     (closed_slot),
        .closed_frames   (closed_frames),
        .closed_words    (closed_words),
        .closed_sequence (closed_sequence)
    );

    // Header fields and ready queue

    wire         entry_valid;
    wire [3:0]   entry_slot;
    wire [84:0]  entry;
    wire [2:0]   header_link;
    wire [13:0]  header_length;
    wire [15:0]  header_sequence;
    wire [15:0]  header_ip_checksum;
    wire [15:0]  header_udp_checksum;
    wire [255:0] header_first;
    wire [79:0]  header_second;

    header_builder u_header (
        .clk                 (clk),
        .rst_n               (rst_n),
        .mac_dst             (mac_dst),
        .mac_src             (mac_src),
        .ip_src              (ip_src),
        .ip_dst              (ip_dst),
        .udp_base_port       (udp_base_port),
        .udp_dst_port        (udp_dst_port),
        .ip_ttl              (ip_ttl),
        .ip_dscp             (ip_dscp),
        .closed              (packet_closed),
        .closed_link         (closed_link),
        .closed_slot         (closed_slot),
        .closed_frames       (closed_frames),
        .closed_words        (closed_words),
        .closed_sequence     (closed_sequence),
        .entry_valid         (entry_valid),
        .entry_slot          (entry_slot),
        .entry               (entry),
        .header_link         (header_link),
        .header_length       (header_length),
        .header_sequence     (header_sequence),
        .header_ip_checksum  (header_ip_checksum),
        .header_udp_checksum (header_udp_checksum),
        .header_first        (header_first),
        .header_second       (header_second)
    );

    // Slot table fields written with the checksums, read when the packet starts
    reg [84:0] fields [0:15];

    always @(posedge clk)
        if (entry_valid)
            fields[entry_slot] <= entry;

    wire queue_ready;

    ready_queue u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (entry_valid),
        .push_slot (entry_slot),
        .pop       (pop),
        .ready     (queue_ready),
        .head_slot (head_slot)
    );

    // Read pipeline and MAC port

    wire         port_taken;
    wire         beat_valid;
    wire [255:0] beat_data;
    wire         beat_start;
    wire         beat_end;
    wire [4:0]   beat_empty;
    wire         beat_error;
    wire         word_corrected;
    wire         word_uncorrectable;

    buffer_read u_read (
        .clk                 (clk),
        .rst_n               (rst_n),
        .uplink_hold         (uplink_hold),
        .queue_ready         (queue_ready),
        .queue_slot          (head_slot),
        .queue_entry         (fields[head_slot]),
        .pop                 (pop),
        .read_valid          (read_valid),
        .read_address        (read_address),
        .read_word           (read_word),
        .free                (free),
        .free_slot           (free_slot),
        .header_link         (header_link),
        .header_length       (header_length),
        .header_sequence     (header_sequence),
        .header_ip_checksum  (header_ip_checksum),
        .header_udp_checksum (header_udp_checksum),
        .header_first        (header_first),
        .header_second       (header_second),
        .port_taken          (port_taken),
        .beat_valid          (beat_valid),
        .beat_data           (beat_data),
        .beat_start          (beat_start),
        .beat_end            (beat_end),
        .beat_empty          (beat_empty),
        .beat_error          (beat_error),
        .word_corrected      (word_corrected),
        .word_uncorrectable  (word_uncorrectable)
    );

    mac_port u_port (
        .clk            (clk),
        .rst_n          (rst_n),
        .uplink_hold    (uplink_hold),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_start     (beat_start),
        .beat_end       (beat_end),
        .beat_empty     (beat_empty),
        .beat_error     (beat_error),
        .port_taken     (port_taken),
        .mac_valid      (mac_valid),
        .mac_ready      (mac_ready),
        .mac_data       (mac_data),
        .mac_start      (mac_start),
        .mac_end        (mac_end),
        .mac_empty      (mac_empty),
        .mac_error      (mac_error),
        .mac_in_packet  (mac_in_packet),
        .uplink_packets (uplink_packets),
        .uplink_stalls  (uplink_stalls)
    );

    // Counters

    integer counter;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ecc_corrected     <= 32'd0;
            ecc_uncorrectable <= 32'd0;
            link_packets      <= 256'd0;
        end else begin
            if (word_corrected)
                ecc_corrected <= ecc_corrected + 32'd1;
            if (word_uncorrectable)
                ecc_uncorrectable <= ecc_uncorrectable + 32'd1;
            for (counter = 0; counter < 8; counter = counter + 1)
                if (packet_closed && closed_link == counter[2:0])
                    link_packets[32*counter +: 32] <= link_packets[32*counter +: 32] + 32'd1;
        end
    end

    // verilator lint_off UNUSEDSIGNAL
    // The FIFO level is part of the row interface but the framers need only valid.
    wire [79:0] unused_level = row_level;
    // verilator lint_on UNUSEDSIGNAL

endmodule

`default_nettype wire
