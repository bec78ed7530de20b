`default_nettype none

// Speed bridge of the prototype shell. It takes every beat of the slice's MAC
// client port and checks each packet in a five-stage pipeline: header fields
// and checksums from beats 0 and 1, the link's sequence number and crossings
// against its previous packet, and every 28-byte payload word against the
// emulator pattern, seen through a window shifted by two bytes so that words
// start on 4-byte units. Per-link results are added to counters in a LUT RAM,
// and ready follows BRIDGE_STALL. The framed beats and each packet's result
// also go to the forward path.

module speed_bridge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bx_restart,

    input  wire         mac_valid,
    output wire         mac_ready,
    input  wire [255:0] mac_data,
    input  wire         mac_start,
    input  wire         mac_end,
    input  wire [4:0]   mac_empty,
    input  wire         mac_error,
    input  wire         mac_renumbered,

    output wire         tap_valid,
    output wire [255:0] tap_data,
    output wire         tap_start,
    output wire         tap_end,
    output wire [4:0]   tap_empty,
    output wire         result_valid,
    output wire         result_good,

    input  wire [47:0]  cfg_mac_dst,
    input  wire [47:0]  cfg_mac_src,
    input  wire [31:0]  cfg_ip_src,
    input  wire [31:0]  cfg_ip_dst,
    input  wire [15:0]  cfg_udp_base_port,
    input  wire [15:0]  cfg_udp_dst_port,
    input  wire [7:0]   cfg_ip_ttl,
    input  wire [5:0]   cfg_ip_dscp,

    input  wire         shell_req,
    input  wire         shell_we,
    input  wire [7:0]   shell_addr,
    input  wire [31:0]  shell_wdata,
    output reg          shell_ack,
    output reg  [31:0]  shell_rdata
);

    localparam [31:0] K1 = 32'h9E37_79B9;
    localparam [31:0] K2 = 32'h3C6E_F372;
    localparam [31:0] K3 = 32'hDAA6_6D2B;
    localparam [31:0] K4 = 32'h78DD_E6E4;
    localparam [31:0] K5 = 32'h1715_609D;
    localparam [31:0] K6 = 32'hB54C_DA56;

    localparam [7:0] ADDR_STALL    = 8'h00;
    localparam [7:0] ADDR_PACKETS  = 8'h01;

    // Filler constant of unit u of a payload word. Unit 0 is the frame count and
    // unit 1 starts with the link byte, so both have no constant in byte 0.
    function [31:0] unit_key(input [2:0] unit);
        case (unit)
            3'd1:    unit_key = {8'h00,     K1[31:8]};
            3'd2:    unit_key = {K1[7:0],   K2[31:8]};
            3'd3:    unit_key = {K2[7:0],   K3[31:8]};
            3'd4:    unit_key = {K3[7:0],   K4[31:8]};
            3'd5:    unit_key = {K4[7:0],   K5[31:8]};
            3'd6:    unit_key = {K5[7:0],   K6[31:8]};
            default: unit_key = 32'd0;
        endcase
    endfunction

    function [2:0] unit_of(input [2:0] phase, input [2:0] position);
        reg [3:0] sum;
        begin
            sum = {1'b0, phase} + {1'b0, position};
            unit_of = (sum >= 4'd7) ? sum[2:0] - 3'd7 : sum[2:0];
        end
    endfunction

    function [31:0] rotate8(input [31:0] value);
        rotate8 = {value[7:0], value[31:8]};
    endfunction

    function [15:0] fold(input [19:0] sum);
        reg [16:0] partial;
        begin
            partial = {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
            fold = partial[15:0] + {15'd0, partial[16]};
        end
    endfunction

    // Register window decode

    wire       read_request  = shell_req && !shell_we;
    wire       write_request = shell_req && shell_we;

    // Stall pattern and counter clear

    // The counter RAM has no reset, so after a checker reset we hold ready low
    // for eight more cycles and write zeros to every link's word.
    reg        clearing;
    reg [2:0]  clear_link;
    reg [31:0] bridge_stall;
    reg        stall_low_phase;
    reg [15:0] stall_remaining;

    wire stall_off = (bridge_stall[15:0] == 16'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing        <= 1'b1;
            clear_link      <= 3'd0;
            bridge_stall    <= 32'd0;
            stall_low_phase <= 1'b0;
            stall_remaining <= 16'd0;
        end else begin
            if (clearing) begin
                clear_link <= clear_link + 3'd1;
                if (clear_link == 3'd7)
                    clearing <= 1'b0;
            end

            if (write_request && shell_addr == ADDR_STALL) begin
                bridge_stall    <= shell_wdata;
                stall_low_phase <= 1'b1;
                stall_remaining <= shell_wdata[15:0];
            end else if (stall_remaining > 16'd1) begin
                stall_remaining <= stall_remaining - 16'd1;
            end else if (stall_low_phase && bridge_stall[31:16] != 16'd0) begin
                stall_low_phase <= 1'b0;
                stall_remaining <= bridge_stall[31:16];
            end else begin
                stall_low_phase <= 1'b1;
                stall_remaining <= bridge_stall[15:0];
            end
        end
    end

    assign mac_ready = !clearing && (stall_off || !stall_low_phase);

    wire take = mac_valid && mac_ready;

    // Stage 1: beat capture and packet framing

    reg         s1_valid;
    reg [255:0] s1_data;
    reg         s1_start;
    reg         s1_end;
    reg [4:0]   s1_empty;
    reg         s1_error;
    reg         s1_renumbered;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s1_valid <= 1'b0;
        else
            s1_valid <= take;
    end

    always @(posedge clk) begin
        if (take) begin
            s1_data  <= mac_data;
            s1_start <= mac_start;
            s1_end   <= mac_end;
            s1_empty <= mac_empty;
            s1_error <= mac_error;
            s1_renumbered <= mac_renumbered;
        end
    end

    // A start beat while a packet is open aborts that packet, which is then
    // never counted because its end beat never comes.
    reg        packet_open;
    reg [11:0] beat_count;
    reg [2:0]  next_phase;

    wire        s1_in    = s1_valid && (s1_start || packet_open);
    wire [11:0] s1_index = s1_start ? 12'd0 : beat_count;
    wire        s1_beat0 = s1_in && s1_start;
    wire        s1_beat1 = s1_in && !s1_start && beat_count == 12'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_open <= 1'b0;
            beat_count  <= 12'd0;
            next_phase  <= 3'd0;
        end else if (s1_in) begin
            packet_open <= !s1_end;
            if (s1_index != 12'hFFF)
                beat_count <= s1_index + 12'd1;
            if (s1_start)
                next_phase <= 3'd1;
            else if (next_phase == 3'd6)
                next_phase <= 3'd0;
            else
                next_phase <= next_phase + 3'd1;
        end
    end

    // Header record, written from beats 0 and 1

    wire [15:0] port_offset = s1_data[239:224] - cfg_udp_base_port;

    wire beat0_fault = s1_data[255:208] != cfg_mac_dst
                    || s1_data[207:160] != cfg_mac_src
                    || s1_data[159:144] != 16'h0800
                    || s1_data[143:128] != {8'h45, cfg_ip_dscp, 2'b00}
                    || s1_data[95:80]   != 16'h4000
                    || s1_data[79:64]   != {cfg_ip_ttl, 8'd136}
                    || s1_data[47:16]   != cfg_ip_src
                    || s1_data[15:0]    != cfg_ip_dst[31:16];

    wire beat1_fault = s1_data[255:240] != cfg_ip_dst[15:0]
                    || port_offset[15:3] != 13'd0
                    || s1_data[223:208] != cfg_udp_dst_port
                    || s1_data[207:192] != 16'h0014;

    wire [15:0] udp_length = s1_data[127:112] - 16'd20;

    wire [17:0] address_sum = {2'b00, s1_data[47:32]} + {2'b00, s1_data[31:16]}
                            + {2'b00, s1_data[15:0]};

    reg        s2_beat1;

    reg        header_fault;
    reg [15:0] total_length;
    reg [15:0] sequence_number;
    reg [15:0] ip_checksum;
    reg [15:0] udp_checksum;
    reg [19:0] ip_sum;
    reg [19:0] udp_sum;
    reg [2:0]  link;
    reg [31:0] first_crossing;
    reg [15:0] crossing_span;
    reg [18:0] slice_sum;
    reg        renumbered;

    always @(posedge clk) begin
        if (s1_beat0) begin
            header_fault    <= beat0_fault;
            total_length    <= s1_data[127:112];
            sequence_number <= s1_data[111:96];
            ip_checksum     <= s1_data[63:48];
            ip_sum          <= {2'b00, address_sum} + {4'd0, s1_data[143:128]}
                             + {4'd0, s1_data[127:112]} + {4'd0, s1_data[111:96]}
                             + {4'd0, s1_data[95:80]} + {4'd0, s1_data[79:64]};
            udp_sum         <= {2'b00, address_sum} + {4'd0, udp_length} + 20'h00088;
            renumbered      <= s1_renumbered;
        end
        if (s1_beat1) begin
            header_fault <= header_fault || beat1_fault;
            udp_checksum <= s1_data[191:176];
            ip_sum       <= ip_sum + {4'd0, s1_data[255:240]};
            udp_sum      <= udp_sum + {4'd0, s1_data[255:240]} + {4'd0, s1_data[239:224]}
                          + {4'd0, s1_data[223:208]} + {4'd0, s1_data[207:192]};
            first_crossing <= s1_data[175:144];
            crossing_span  <= s1_data[143:128];
            slice_sum      <= {3'b000, s1_data[175:160]} + {3'b000, s1_data[159:144]}
                            + {3'b000, s1_data[143:128]} + {3'b000, s1_data[127:112]}
                            + {3'b000, s1_data[111:96]} + {3'b000, s1_data[95:80]};
            // An out-of-range port is a header fault, and the packet is then
            // counted on the link named in its first payload word.
            link         <= (port_offset[15:3] == 13'd0) ? port_offset[2:0] : s1_data[42:40];
        end

        // Slice header words join the UDP-Lite sum a cycle later to keep the
        // beat-1 adder short. A packet ending on beat 1 misses them, but it
        // is a length fault anyway.
        if (s2_beat1 && !s1_beat0)
            udp_sum <= udp_sum + {1'b0, slice_sum};
    end

    // Stage 2: two-byte shifted window, sequence check, packet tail

    reg         s2_in;
    reg         s2_start;
    reg         s2_end;
    reg         s2_payload;
    reg [255:16] s2_data;
    reg [15:0]  s2_previous;
    reg [15:0]  previous_bytes;
    reg [2:0]   s2_phase;
    reg [4:0]   s2_empty;
    reg         s2_error;
    reg [11:0]  s2_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_in      <= 1'b0;
            s2_start   <= 1'b0;
            s2_end     <= 1'b0;
            s2_beat1   <= 1'b0;
            s2_payload <= 1'b0;
        end else begin
            s2_in      <= s1_in;
            s2_start   <= s1_beat0;
            s2_end     <= s1_in && s1_end;
            s2_beat1   <= s1_beat1;
            s2_payload <= s1_in && !s1_start;
        end
    end

    always @(posedge clk) begin
        if (s1_in) begin
            s2_data        <= s1_data[255:16];
            s2_previous    <= previous_bytes;
            previous_bytes <= s1_data[15:0];
            s2_phase       <= next_phase;
            s2_empty       <= s1_empty;
            s2_error       <= s1_error;
            s2_index       <= s1_index;
        end
    end

    wire [255:0] window = {s2_previous, s2_data[255:16]};

    reg [255:0] keyed;
    integer position;

    always @(*) begin
        for (position = 0; position < 8; position = position + 1)
            keyed[255 - 32 * position -: 32] = window[255 - 32 * position -: 32]
                                            ^ unit_key(unit_of(s2_phase, position[2:0]));
    end

    // Units valid in this window: all but the header units of the first one,
    // and on the last beat only those inside the bytes received.
    wire [5:0] last_bytes = 6'd34 - {1'b0, s2_empty};
    wire [3:0] valid_units = (s2_end && last_bytes < 6'd32) ? {1'b0, last_bytes[4:2]} : 4'd8;
    wire [3:0] first_unit  = s2_beat1 ? 4'd6 : 4'd0;

    // Frame counts of the words that start in this window. Word B starts at
    // position 7 - phase, and at phase 0 word A starts at position 0 as well.
    wire [2:0]  start_position = 3'd7 - s2_phase;
    wire [31:0] start_count    = window[255 - 32 * start_position -: 32];
    wire [31:0] head_count     = window[255:224];

    // Per-link state of the previous packet
    reg [143:0] link_state [0:7];
    reg [7:0]   link_seen;
    reg [7:0]   crossing_known;

    wire [143:0] state_word             = link_state[link];
    wire [15:0]  last_sequence          = state_word[143:128];
    wire [31:0]  last_frame             = state_word[127:96];
    wire [31:0]  previous_first         = state_word[95:64];
    wire [31:0]  previous_crossing      = state_word[63:32];
    wire [31:0]  previous_last_crossing = state_word[31:0];

    wire [15:0] sequence_step  = sequence_number - last_sequence;
    wire        step_normal    = link_seen[link] && sequence_step == 16'd1;
    wire        step_gap       = link_seen[link] && sequence_step == 16'd2;
    wire        step_error     = link_seen[link] && !step_normal && !step_gap;

    // Every word must be past the word before it by 1 to 2^31 - 1. The first
    // word of a packet is compared with the last word of the link's previous
    // packet after a step of one or two.
    function ahead(input [31:0] difference);
        ahead = difference != 32'd0 && !difference[31];
    endfunction

    reg  [31:0] s3_start_count;
    reg  [31:0] first_count;

    wire [31:0] previous_word = s2_beat1 ? last_frame
                              : (s2_phase == 3'd0) ? head_count : s3_start_count;
    wire        start_behind  = s2_beat1 ? (step_normal || step_gap) && !ahead(start_count - last_frame)
                                         : !ahead(start_count - previous_word);
    wire        head_behind   = s2_phase == 3'd0 && !ahead(head_count - s3_start_count);

    // Distance from the first word, for the span check at the end beat
    wire [31:0] start_distance = start_count - first_count;
    wire [31:0] head_distance  = head_count - first_count;

    // Crossing rules against the previous packet, in three steps from beat 1
    // to the end beat. A packet of three beats reaches its end beat two
    // cycles after beat 1, which is just in time.
    wire crossing_rules = crossing_known[link] && !renumbered && !bx_restart
                       && (step_normal || step_gap);

    reg        s3_step_gap;
    reg        s3_step_error;
    reg        rules_on;
    reg        rules_two_sided;
    reg        order_behind;
    reg [31:0] crossing_advance;
    reg [31:0] frame_advance;
    reg        packet_restarted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_step_gap   <= 1'b0;
            s3_step_error <= 1'b0;
        end else if (s2_beat1) begin
            s3_step_gap   <= step_gap;
            s3_step_error <= step_error;
        end
    end

    always @(posedge clk) begin
        if (s2_beat1) begin
            rules_on         <= crossing_rules;
            rules_two_sided  <= step_normal;
            order_behind     <= first_crossing - previous_last_crossing > 32'h7FFF_FFFF;
            crossing_advance <= first_crossing - previous_crossing;
            frame_advance    <= start_count - previous_first;
            first_count      <= start_count;
        end
    end

    // Any bx_restart from beat 1 to the end beat keeps the packet from
    // starting an expectation, since its crossings may be of either count.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            packet_restarted <= 1'b0;
        else if (s2_beat1)
            packet_restarted <= bx_restart;
        else if (bx_restart)
            packet_restarted <= 1'b1;
    end

    reg        s3_first;
    reg [31:0] advance_error;
    reg [31:0] advance_limit;

    always @(posedge clk) begin
        if (s3_first) begin
            advance_error <= crossing_advance - frame_advance;
            advance_limit <= {11'd0, frame_advance[31:11]} + 32'd2;
        end
    end

    wire advance_low  = advance_error + advance_limit > 32'h7FFF_FFFF;
    wire advance_high = advance_limit - advance_error > 32'h7FFF_FFFF;
    wire crossing_rule_fault = rules_on && (order_behind || advance_low
                                         || (rules_two_sided && advance_high));

    // Packet tail, taken with the end beat

    wire [16:0] received_bytes = {s2_index, 5'd0} + 17'd32 - {12'd0, s2_empty};

    reg         s3_start;
    reg         s3_end;
    reg         s3_payload;
    reg [255:0] s3_keyed;
    reg [2:0]   s3_phase;
    reg [3:0]   s3_valid_units;
    reg [3:0]   s3_first_unit;
    reg [31:0]  s3_head_count;
    reg         s3_start_behind;
    reg         s3_head_behind;
    reg [31:0]  s3_start_distance;
    reg [31:0]  s3_head_distance;
    reg         tail_linked;
    reg         tail_fault;
    reg         tail_checksum_fault;
    reg         tail_error;
    reg [2:0]   tail_link;
    reg [15:0]  tail_sequence;
    reg [15:0]  tail_length;
    reg [31:0]  tail_crossing;
    reg [31:0]  tail_last_crossing;
    reg [15:0]  tail_span;

    wire [15:0] ip_expected  = ~fold(ip_sum);
    wire [15:0] udp_folded   = ~fold(udp_sum);
    wire [15:0] udp_expected = (udp_folded == 16'd0) ? 16'hFFFF : udp_folded;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_start   <= 1'b0;
            s3_end     <= 1'b0;
            s3_first   <= 1'b0;
            s3_payload <= 1'b0;
        end else begin
            s3_start   <= s2_start;
            s3_end     <= s2_end;
            s3_first   <= s2_beat1;
            s3_payload <= s2_payload;
        end
    end

    always @(posedge clk) begin
        if (s2_in) begin
            s3_keyed          <= keyed;
            s3_phase          <= s2_phase;
            s3_valid_units    <= valid_units;
            s3_first_unit     <= first_unit;
            s3_start_count    <= start_count;
            s3_head_count     <= head_count;
            s3_start_behind   <= start_behind;
            s3_head_behind    <= head_behind;
            s3_start_distance <= s2_beat1 ? 32'd0 : start_distance;
            s3_head_distance  <= head_distance;
        end
        if (s2_end) begin
            tail_linked         <= !s2_start;
            tail_fault          <= header_fault || s2_index < 12'd2
                                || received_bytes != {1'b0, total_length} + 17'd14;
            tail_checksum_fault <= ip_checksum != ip_expected || udp_checksum != udp_expected;
            tail_error          <= s2_error;
            tail_link           <= link;
            tail_sequence       <= sequence_number;
            tail_length         <= total_length;
            tail_crossing       <= first_crossing;
            tail_last_crossing  <= first_crossing + {16'd0, crossing_span};
            tail_span           <= crossing_span;
        end
    end

    // Stage 3: payload word check

    reg [31:0] word_count;
    reg [31:0] word_distance;

    wire [31:0] frame_a     = (s3_phase == 3'd0) ? s3_head_count : word_count;
    wire [31:0] frame_b     = s3_start_count;
    wire [31:0] link_word   = {4{5'b00000, link}};
    wire [31:0] base_b      = rotate8(frame_b ^ link_word);
    wire [31:0] step_ab     = rotate8(frame_a ^ frame_b);
    wire [2:0]  split       = 3'd7 - s3_phase;

    reg [7:0] mismatch;
    reg [7:0] in_word_a;
    reg [7:0] unit_valid;
    reg [31:0] unit;
    reg [31:0] difference;
    reg [2:0]  unit_index;
    integer slot;

    // Unit 0 is the word's own frame count, so only the order checks cover it
    always @(*) begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
            unit       = s3_keyed[255 - 32 * slot -: 32];
            unit_index = unit_of(s3_phase, slot[2:0]);
            in_word_a[slot]  = slot[2:0] < split;
            unit_valid[slot] = slot[3:0] < s3_valid_units && slot[3:0] >= s3_first_unit;
            difference = unit ^ base_b ^ (in_word_a[slot] ? step_ab : 32'd0);
            if (unit_index == 3'd0)
                mismatch[slot] = 1'b0;
            else if (unit_index == 3'd1)
                mismatch[slot] = unit[31:24] != {5'b00000, link} || difference[23:0] != 24'd0;
            else
                mismatch[slot] = difference != 32'd0;
        end
    end

    reg         word_carry;
    reg [15:0]  packet_words;
    reg [15:0]  packet_errors;

    wire head_seen  = s3_phase == 3'd0 && unit_valid[0];
    wire start_seen = unit_valid[split];

    wire error_a   = word_carry || |(mismatch & unit_valid & in_word_a)
                  || (s3_phase == 3'd0 && s3_head_behind);
    wire error_b   = |(mismatch & unit_valid & ~in_word_a) || s3_start_behind;
    wire done_a    = !s3_first && unit_valid[split - 3'd1];
    wire done_b    = s3_phase == 3'd6 && unit_valid[7];
    wire [1:0] words_now  = {1'b0, done_a} + {1'b0, done_b};
    wire [1:0] errors_now = {1'b0, done_a && error_a} + {1'b0, done_b && error_b};

    wire [15:0] words_total  = packet_words + {14'd0, words_now};
    wire [15:0] errors_total = packet_errors + {14'd0, errors_now};

    // Count and distance of the last word whose unit 0 has arrived
    wire [31:0] count_next    = start_seen ? s3_start_count
                              : head_seen ? s3_head_count : word_count;
    wire [31:0] distance_next = start_seen ? s3_start_distance
                              : head_seen ? s3_head_distance : word_distance;

    always @(posedge clk) begin
        if (s3_payload) begin
            word_count    <= count_next;
            word_distance <= distance_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_carry    <= 1'b0;
            packet_words  <= 16'd0;
            packet_errors <= 16'd0;
        end else if (s3_start) begin
            word_carry    <= 1'b0;
            packet_words  <= 16'd0;
            packet_errors <= 16'd0;
        end else if (s3_payload) begin
            word_carry    <= (s3_phase != 3'd6) && error_b;
            packet_words  <= words_total;
            packet_errors <= errors_total;
        end
    end

    // Link state is written with the end beat, before the next packet's
    // beat 1 can reach stage 2 and read it.
    always @(posedge clk)
        if (s3_end && tail_linked)
            link_state[tail_link] <= {tail_sequence, count_next, first_count, tail_crossing,
                                      tail_last_crossing};

    // A core reset restarts the crossing count and empties the slice, so no
    // link keeps an expectation across bx_restart. A clear is seen per link
    // instead (mac_renumbered), because packets of the old numbering can
    // still leave the slice after it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_seen      <= 8'd0;
            crossing_known <= 8'd0;
        end else begin
            if (s3_end && tail_linked)
                link_seen[tail_link] <= 1'b1;
            if (bx_restart)
                crossing_known <= 8'd0;
            else if (s3_end && tail_linked)
                crossing_known[tail_link] <= !packet_restarted;
        end
    end

    // Stage 4: packet result

    reg        s4_valid;
    reg        s4_linked;
    reg [2:0]  s4_link;
    reg        s4_header_fault;
    reg        s4_checksum_fault;
    reg        s4_gap;
    reg        s4_sequence_error;
    reg        s4_error;
    reg [15:0] s4_words;
    reg [15:0] s4_errors;
    reg [15:0] s4_length;
    reg [31:0] s4_last;
    reg        s4_rule_fault;
    reg [15:0] s4_span;
    reg [31:0] s4_distance;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s4_valid <= 1'b0;
        else
            s4_valid <= s3_end;
    end

    always @(posedge clk) begin
        if (s3_end) begin
            s4_linked         <= tail_linked;
            s4_link           <= tail_link;
            s4_header_fault   <= tail_fault;
            s4_checksum_fault <= tail_checksum_fault;
            s4_gap            <= s3_step_gap;
            s4_sequence_error <= s3_step_error;
            s4_error          <= tail_error;
            s4_words          <= words_total;
            s4_errors         <= errors_total;
            s4_length         <= tail_length;
            s4_last           <= {count_next[15:0], tail_sequence};
            s4_rule_fault     <= crossing_rule_fault;
            s4_span           <= tail_span;
            s4_distance       <= distance_next;
        end
    end

    wire [15:0] words_length = {s4_words[10:0], 5'd0} - {s4_words[13:0], 2'd0} + 16'd40;
    wire        length_fault = s4_words == 16'd0 || s4_words[15:11] != 5'd0
                            || s4_length != words_length;
    wire        header_bad   = s4_header_fault || length_fault;
    wire        payload_bad  = s4_errors != 16'd0;

    // Span against the frame count advance over the packet, within D(d)
    wire [31:0] span_error = {16'd0, s4_span} - s4_distance;
    wire [31:0] span_limit = {11'd0, s4_distance[31:11]} + 32'd2;
    wire        span_low   = span_error + span_limit > 32'h7FFF_FFFF;
    wire        span_high  = span_limit - span_error > 32'h7FFF_FFFF;
    wire        crossing_bad = s4_words != 16'd0 && (s4_rule_fault || span_low || span_high);

    wire        packet_good  = !header_bad && !s4_checksum_fault && !s4_sequence_error
                            && !payload_bad && !s4_error && !crossing_bad;

    // Packets as framed here and their results, for the forward path
    assign tap_valid    = s1_in;
    assign tap_data     = s1_data;
    assign tap_start    = s1_start;
    assign tap_end      = s1_end;
    assign tap_empty    = s1_empty;
    assign result_valid = s4_valid;
    assign result_good  = packet_good;

    // Stage 5: counter update

    reg         s5_valid;
    reg [2:0]   s5_link;
    reg [6:0]   s5_counts;
    reg         s5_crossing;
    reg [15:0]  s5_errors;
    reg [31:0]  s5_last;
    reg [31:0]  checker_packets;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid        <= 1'b0;
            checker_packets <= 32'd0;
        end else begin
            s5_valid <= s4_valid && s4_linked;
            if (s4_valid)
                checker_packets <= checker_packets + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (s4_valid) begin
            s5_link   <= s4_link;
            s5_counts <= {s4_error, 1'b0, s4_sequence_error, s4_gap, s4_checksum_fault,
                          header_bad, packet_good};
            s5_errors   <= s4_errors;
            s5_last     <= s4_last;
            s5_crossing <= crossing_bad;
        end
    end

    // Counters of one link side by side, field f in bits 32f + 31 to 32f,
    // with CHECK_CROSSING_ERR as field 8. The single read port serves stage 5
    // first and register reads otherwise, which is never two cycles running
    // because a linked packet has two beats.
    reg  [287:0] counters [0:7];
    reg          read_pending;
    reg  [7:0]   pending_address;

    wire [7:0]   read_address    = read_pending ? pending_address : shell_addr;
    wire [5:0]   read_offset     = read_address[5:0] - 6'h10;
    wire         read_crossing   = read_address[7:3] == 5'b01010;
    wire [2:0]   read_link       = read_crossing ? read_address[2:0] : read_offset[5:3];
    wire [3:0]   read_field      = read_crossing ? 4'd8 : {1'b0, read_offset[2:0]};
    wire [2:0]   counter_address = s5_valid ? s5_link : read_link;
    wire [287:0] counter_word    = counters[counter_address];

    reg  [287:0] counter_update;
    integer field;

    always @(*) begin
        for (field = 0; field < 7; field = field + 1)
            counter_update[32 * field +: 32] = counter_word[32 * field +: 32]
                + ((field == 5) ? {16'd0, s5_errors} : {31'd0, s5_counts[field]});
        counter_update[255:224] = s5_last;
        counter_update[287:256] = counter_word[287:256] + {31'd0, s5_crossing};
    end

    always @(posedge clk) begin
        if (clearing)
            counters[clear_link] <= 288'd0;
        else if (s5_valid)
            counters[s5_link] <= counter_update;
    end

    // Register window

    wire read_now     = (read_pending || read_request) && !s5_valid;
    wire read_counter = (read_address >= 8'h10 && read_address < 8'h50) || read_crossing;

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (read_address == ADDR_STALL)
            read_value = bridge_stall;
        else if (read_address == ADDR_PACKETS)
            read_value = checker_packets;
        else if (read_counter && !clearing)
            read_value = counter_word[32 * read_field +: 32];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending    <= 1'b0;
            pending_address <= 8'd0;
            shell_ack    <= 1'b0;
            shell_rdata  <= 32'd0;
        end else begin
            shell_ack <= write_request || read_now;
            if (read_now)
                shell_rdata <= read_value;
            if (read_request && s5_valid) begin
                read_pending    <= 1'b1;
                pending_address <= shell_addr;
            end else if (read_now) begin
                read_pending <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
