`default_nettype none

// Protocol engine of the gigabit port, in the core domain. It takes one
// committed frame at a time from the receive buffer, parses its first 14
// words, and answers an ARP request for PORT_IP or runs a register request
// operation by operation through the host master. Reply words go to the reply
// buffer as they are known, the header last, with both checksums summed on the
// way, and the finished reply is handed to the transmit side by a toggle. A
// request is answered from the addresses in its own header, which matched the
// settings when it was parsed, and an ARP reply from the settings of the moment.

module gigabit_engine (
    input  wire        core_clk,
    input  wire        rst_n,

    input  wire [47:0] port_mac,
    input  wire [31:0] port_ip,
    input  wire [15:0] port_udp,

    output reg         buffer_read_enable,
    output reg  [9:0]  buffer_read_address,
    input  wire [31:0] buffer_read_data,
    input  wire [10:0] commit_gray,
    output reg  [10:0] read_gray,

    output reg         host_req,
    output reg         host_we,
    output reg  [15:0] host_addr,
    output reg  [31:0] host_wdata,
    input  wire        host_ack,
    input  wire [31:0] host_rdata,
    input  wire        host_busy,

    output reg         trace_read_req,
    input  wire        trace_read_ack,
    input  wire [31:0] trace_read_data,
    input  wire        trace_read_busy,

    output reg         reply_write_enable,
    output reg  [8:0]  reply_write_address,
    output reg  [31:0] reply_write_data,
    output reg         reply_toggle,
    output reg  [10:0] reply_length,
    input  wire        reply_done_toggle,
    input  wire        reply_sent_toggle,
    output wire        reply_sent_sync,
    output reg         request_start,

    output reg  [31:0] requests,
    output reg  [31:0] request_errors,
    output reg  [31:0] arp_replies
);

    localparam [3:0] IDLE      = 4'd0;
    localparam [3:0] PARSE     = 4'd1;
    localparam [3:0] DECIDE    = 4'd2;
    localparam [3:0] OP_FETCH  = 4'd3;
    localparam [3:0] OP_BUS    = 4'd4;
    localparam [3:0] OP_ECHO   = 4'd5;
    localparam [3:0] OP_DATA   = 4'd6;
    localparam [3:0] HEADER    = 4'd7;
    localparam [3:0] HAND_OFF  = 4'd8;
    localparam [3:0] FINISH    = 4'd9;
    localparam [3:0] OP_TRACE  = 4'd10;

    localparam [3:0]  PARSE_WORDS  = 4'd13;
    localparam [3:0]  HEADER_STEPS = 4'd15;
    localparam [10:0] ARP_LENGTH   = 11'd42;

    // Pointer crossings
    wire [10:0] commit_gray_sync;

    cell_sync2 #(.WIDTH(11)) commit_sync (
        .clk (core_clk),
        .d   (commit_gray),
        .q   (commit_gray_sync)
    );

    wire reply_done_sync;

    cell_sync2 #(.WIDTH(2)) done_sync (
        .clk (core_clk),
        .d   ({reply_sent_toggle, reply_done_toggle}),
        .q   ({reply_sent_sync, reply_done_sync})
    );

    function [10:0] gray_to_binary(input [10:0] gray);
        integer position;
        begin
            gray_to_binary[10] = gray[10];
            for (position = 9; position >= 0; position = position - 1)
                gray_to_binary[position] = gray_to_binary[position + 1] ^ gray[position];
        end
    endfunction

    reg  [10:0] commit_pointer;
    reg  [10:0] read_pointer;
    reg  [10:0] read_published;
    reg  [2:0]  settle_count;

    // The committed pointer steps towards its target, so after a frame
    // skipped quickly the read pointer can be ahead of it for a while.
    wire [10:0] committed_words = commit_pointer - read_pointer;

    wire settled         = (settle_count == 3'd7);
    wire frame_available = (committed_words != 11'd0) && (committed_words <= 11'd1024);
    wire reply_free      = (reply_toggle == reply_done_sync);

    // The read pointer is published one word per cycle, as the committed
    // pointer is, so that its Gray code changes one bit at a time. The
    // synchronizers and the register bus stage can hold values from before
    // a short reset, so we wait eight cycles before using either.
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pointer <= 11'd0;
            read_published <= 11'd0;
            read_gray      <= 11'd0;
            settle_count   <= 3'd0;
        end else begin
            commit_pointer <= gray_to_binary(commit_gray_sync);
            if (read_published != read_pointer)
                read_published <= read_published + 11'd1;
            read_gray <= read_published ^ {1'b0, read_published[10:1]};
            if (!settled)
                settle_count <= settle_count + 3'd1;
        end
    end

    // Engine state
    reg  [3:0]  state;
    reg  [3:0]  fetch_word;
    reg         data_valid;
    reg  [3:0]  data_word;
    reg  [1:0]  fetch_count;
    reg  [3:0]  header_step;
    reg  [7:0]  op_index;

    // Parsed fields
    reg  [10:0] frame_length;
    reg         dst_high_mine;
    reg         dst_high_broadcast;
    reg         dst_mine;
    reg         dst_broadcast;
    reg         is_ipv4;
    reg         is_arp;
    reg         ip_header_ok;
    reg         arp_ok;
    reg         port_mine;
    reg         magic_ok;
    reg  [47:0] peer_mac;
    reg  [47:0] own_mac;
    reg  [31:0] own_ip;
    reg  [15:0] own_udp;
    reg  [31:0] peer_ip;
    reg  [15:0] peer_port;
    reg  [15:0] ip_total_length;
    reg  [15:0] udp_length;
    reg  [15:0] request_count;
    reg  [15:0] identification;

    // Operation in progress
    reg  [31:0] op_word;
    reg  [31:0] op_data;
    reg         op_busy;

    wire [7:0]  op_code    = op_word[31:24];
    wire        op_read    = (op_code == 8'h01);
    wire        op_write   = (op_code == 8'h02);
    wire        op_trace   = (op_code == 8'h03);
    wire        op_unknown = !op_read && !op_write && !op_trace;

    // Checksums, summed from the reply write register one cycle after the
    // word is chosen, which during the parse carries every word read
    reg         sum_to_ip;
    reg         sum_to_udp;
    reg         sum_fold;
    reg  [19:0] ip_sum;
    reg  [25:0] udp_sum;

    wire [16:0] word_halves = {1'b0, reply_write_data[31:16]} + {1'b0, reply_write_data[15:0]};

    wire [15:0] ip_checksum  = ~ip_sum[15:0];
    wire [15:0] udp_inverted = ~udp_sum[15:0];
    wire [15:0] udp_checksum = (udp_inverted == 16'd0) ? 16'hFFFF : udp_inverted;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            ip_sum  <= 20'd0;
            udp_sum <= 26'd0;
        end else begin
            if (state == IDLE || state == DECIDE)
                ip_sum <= 20'd0;
            else if (sum_fold)
                ip_sum <= {4'd0, ip_sum[15:0]} + {16'd0, ip_sum[19:16]};
            else if (sum_to_ip)
                ip_sum <= ip_sum + {3'd0, word_halves};

            // Protocol field of the pseudo-header
            if (state == IDLE)
                udp_sum <= 26'd17;
            else if (sum_fold)
                udp_sum <= {10'd0, udp_sum[15:0]} + {16'd0, udp_sum[25:16]};
            else if (sum_to_udp)
                udp_sum <= udp_sum + {9'd0, word_halves};
        end
    end

    // Decision
    wire [16:0] count_length  = {request_count[13:0], 3'b000} + 17'd16;
    wire [16:0] ip_needed     = {1'b0, udp_length} + 17'd20;
    wire [16:0] frame_needed  = {1'b0, ip_total_length} + 17'd18;
    wire        count_ok      = (request_count != 16'd0) && (request_count <= 16'd128);
    wire        arp_request   = is_arp && arp_ok && (dst_mine || dst_broadcast);
    wire        ip_request    = is_ipv4 && dst_mine && ip_header_ok && port_mine &&
                                (ip_sum[15:0] == 16'hFFFF);
    wire        request_good  = magic_ok && count_ok && (count_length == {1'b0, udp_length}) &&
                                ({1'b0, ip_total_length} >= ip_needed) &&
                                ({6'd0, frame_length} >= frame_needed);

    // Header words, and their checksum sums
    reg  [15:0] header_high;
    reg  [15:0] header_low;
    reg  [8:0]  header_address;

    wire [31:0] header_word = {header_high, header_low};

    always @(*) begin
        header_address = {5'd0, header_step};
        case ({is_arp, header_step})
            5'h00, 5'h10: begin header_high = 16'd0;            header_low = peer_mac[47:32]; end
            5'h01, 5'h11: begin header_high = peer_mac[31:16];  header_low = peer_mac[15:0];  end
            5'h02:        begin header_high = own_mac[47:32];   header_low = own_mac[31:16];  end
            5'h12:        begin header_high = port_mac[47:32];  header_low = port_mac[31:16]; end
            5'h03:        begin header_high = own_mac[15:0];    header_low = 16'h0800;        end
            5'h13:        begin header_high = port_mac[15:0];   header_low = 16'h0806;        end
            5'h04:        begin header_high = 16'h4500;         header_low = ip_needed[15:0]; end
            5'h14:        begin header_high = 16'h0001;         header_low = 16'h0800;        end
            5'h05:        begin header_high = identification;   header_low = 16'h4000;        end
            5'h15:        begin header_high = 16'h0604;         header_low = 16'h0002;        end
            5'h06:        begin header_high = 16'h4011;         header_low = 16'h0000;        end
            5'h16:        begin header_high = port_mac[47:32];  header_low = port_mac[31:16]; end
            5'h07:        begin header_high = own_ip[31:16];    header_low = own_ip[15:0];    end
            5'h17:        begin header_high = port_mac[15:0];   header_low = port_ip[31:16];  end
            5'h08:        begin header_high = peer_ip[31:16];   header_low = peer_ip[15:0];   end
            5'h18:        begin header_high = port_ip[15:0];    header_low = peer_mac[47:32]; end
            5'h09:        begin header_high = own_udp;          header_low = peer_port;       end
            5'h19:        begin header_high = peer_mac[31:16];  header_low = peer_mac[15:0];  end
            // The checksum field carries the UDP length of the pseudo-header
            // until the final word, so that one write sums both.
            5'h0A:        begin header_high = udp_length;       header_low = udp_length;      end
            5'h1A:        begin header_high = peer_ip[31:16];   header_low = peer_ip[15:0];   end
            5'h0E: begin
                header_high    = 16'h4011;
                header_low     = ip_checksum;
                header_address = 9'd6;
            end
            default: begin
                header_high    = udp_length;
                header_low     = udp_checksum;
                header_address = 9'd10;
            end
        endcase
    end

    wire header_write = (header_step <= 4'd10) || (header_step >= 4'd14);
    wire header_to_ip  = (header_step >= 4'd4) && (header_step <= 4'd8);
    wire header_to_udp = (header_step >= 4'd7) && (header_step <= 4'd10);
    wire header_last   = is_arp ? (header_step == 4'd10) : (header_step == HEADER_STEPS);

    // Frame words with the length word, two bytes of offset and the FCS
    wire [8:0]  frame_words   = frame_length[10:2] + ((frame_length[1:0] == 2'd3) ? 9'd3 : 9'd2);

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            state               <= IDLE;
            read_pointer        <= 11'd0;
            fetch_word          <= 4'd0;
            data_valid          <= 1'b0;
            data_word           <= 4'd0;
            fetch_count         <= 2'd0;
            header_step         <= 4'd0;
            op_index            <= 8'd0;
            buffer_read_enable  <= 1'b0;
            buffer_read_address <= 10'd0;
            frame_length        <= 11'd0;
            dst_high_mine       <= 1'b0;
            dst_high_broadcast  <= 1'b0;
            dst_mine            <= 1'b0;
            dst_broadcast       <= 1'b0;
            is_ipv4             <= 1'b0;
            is_arp              <= 1'b0;
            ip_header_ok        <= 1'b0;
            arp_ok              <= 1'b0;
            port_mine           <= 1'b0;
            magic_ok            <= 1'b0;
            peer_mac            <= 48'd0;
            own_mac             <= 48'd0;
            own_ip              <= 32'd0;
            own_udp             <= 16'd0;
            peer_ip             <= 32'd0;
            peer_port           <= 16'd0;
            ip_total_length     <= 16'd0;
            udp_length          <= 16'd0;
            request_count       <= 16'd0;
            identification      <= 16'd0;
            op_word             <= 32'd0;
            op_data             <= 32'd0;
            op_busy             <= 1'b0;
            host_req            <= 1'b0;
            trace_read_req      <= 1'b0;
            request_start       <= 1'b0;
            host_we             <= 1'b0;
            host_addr           <= 16'd0;
            host_wdata          <= 32'd0;
            reply_write_enable  <= 1'b0;
            reply_write_address <= 9'd0;
            reply_write_data    <= 32'd0;
            reply_toggle        <= 1'b0;
            reply_length        <= 11'd0;
            sum_to_ip           <= 1'b0;
            sum_to_udp          <= 1'b0;
            sum_fold            <= 1'b0;
            requests            <= 32'd0;
            request_errors      <= 32'd0;
            arp_replies         <= 32'd0;
        end else begin
            buffer_read_enable <= 1'b0;
            reply_write_enable <= 1'b0;
            sum_to_ip          <= 1'b0;
            sum_to_udp         <= 1'b0;
            sum_fold           <= 1'b0;
            request_start      <= 1'b0;
            data_valid         <= buffer_read_enable;
            data_word          <= fetch_word;

            case (state)
                IDLE:
                    if (settled && frame_available && reply_free) begin
                        state               <= PARSE;
                        fetch_word          <= 4'd0;
                        buffer_read_enable  <= 1'b1;
                        buffer_read_address <= read_pointer[9:0];
                    end

                PARSE: begin
                    if (fetch_word != PARSE_WORDS) begin
                        fetch_word          <= fetch_word + 4'd1;
                        buffer_read_enable  <= 1'b1;
                        buffer_read_address <= buffer_read_address + 10'd1;
                    end

                    if (data_valid) begin
                        case (data_word)
                            4'd0: frame_length <= buffer_read_data[10:0];
                            4'd1: begin
                                dst_high_mine      <= (buffer_read_data[15:0] == port_mac[47:32]);
                                dst_high_broadcast <= (buffer_read_data[15:0] == 16'hFFFF);
                                own_mac[47:32]     <= buffer_read_data[15:0];
                            end
                            4'd2: begin
                                dst_mine      <= dst_high_mine && (buffer_read_data == port_mac[31:0]);
                                dst_broadcast <= dst_high_broadcast && (buffer_read_data == 32'hFFFF_FFFF);
                                own_mac[31:0] <= buffer_read_data;
                            end
                            4'd3: peer_mac[47:16] <= buffer_read_data;
                            4'd4: begin
                                peer_mac[15:0] <= buffer_read_data[31:16];
                                is_ipv4        <= (buffer_read_data[15:0] == 16'h0800);
                                is_arp         <= (buffer_read_data[15:0] == 16'h0806);
                            end
                            4'd5: begin
                                ip_header_ok    <= (buffer_read_data[31:24] == 8'h45);
                                ip_total_length <= buffer_read_data[15:0];
                                arp_ok          <= (buffer_read_data == 32'h0001_0800);
                            end
                            4'd6: begin
                                ip_header_ok <= ip_header_ok && (buffer_read_data[13:0] == 14'd0);
                                arp_ok       <= arp_ok && (buffer_read_data == 32'h0604_0001);
                            end
                            4'd7: begin
                                ip_header_ok <= ip_header_ok && (buffer_read_data[23:16] == 8'd17);
                                if (is_arp)
                                    peer_mac[47:16] <= buffer_read_data;
                            end
                            4'd8:
                                if (is_arp) begin
                                    peer_mac[15:0]  <= buffer_read_data[31:16];
                                    peer_ip[31:16]  <= buffer_read_data[15:0];
                                end else begin
                                    peer_ip <= buffer_read_data;
                                end
                            4'd9: begin
                                ip_header_ok <= ip_header_ok && (buffer_read_data == port_ip);
                                own_ip       <= buffer_read_data;
                                if (is_arp)
                                    peer_ip[15:0] <= buffer_read_data[31:16];
                            end
                            4'd10: begin
                                peer_port <= buffer_read_data[31:16];
                                port_mine <= (buffer_read_data[15:0] == port_udp);
                                own_udp   <= buffer_read_data[15:0];
                            end
                            4'd11: begin
                                udp_length <= buffer_read_data[31:16];
                                arp_ok     <= arp_ok && (buffer_read_data == port_ip);
                            end
                            4'd12:
                                magic_ok <= (buffer_read_data[31:8] == 24'h4B_5101);
                            default: begin
                                request_count <= buffer_read_data[15:0];
                                state         <= DECIDE;
                            end
                        endcase

                        // IPv4 header sum, folded twice before the decision
                        reply_write_data <= buffer_read_data;
                        sum_to_ip        <= (data_word >= 4'd5) && (data_word <= 4'd9);
                        sum_fold         <= (data_word == 4'd10) || (data_word == 4'd11);

                        // Payload header echoed into the reply
                        if (data_word >= 4'd12) begin
                            reply_write_enable  <= 1'b1;
                            reply_write_address <= {5'd0, data_word - 4'd1};
                            sum_to_udp          <= 1'b1;
                        end
                    end
                end

                DECIDE: begin
                    op_index    <= 8'd0;
                    fetch_count <= 2'd0;
                    header_step <= 4'd0;
                    if (arp_request)
                        state <= HEADER;
                    else if (ip_request && request_good) begin
                        state         <= OP_FETCH;
                        request_start <= 1'b1;
                    end
                    else begin
                        state <= FINISH;
                        if (ip_request)
                            request_errors <= request_errors + 32'd1;
                    end
                end

                // Operation word and data word of operation op_index
                OP_FETCH: begin
                    fetch_count <= fetch_count + 2'd1;
                    if (fetch_count[1] == 1'b0) begin
                        buffer_read_enable  <= 1'b1;
                        buffer_read_address <= buffer_read_address + 10'd1;
                    end
                    if (data_valid) begin
                        if (fetch_count == 2'd2)
                            op_word <= buffer_read_data;
                        else begin
                            op_data    <= buffer_read_data;
                            host_we    <= op_write;
                            host_addr  <= op_word[15:0];
                            host_wdata <= buffer_read_data;
                            op_busy    <= 1'b0;
                            if (op_unknown)
                                state <= OP_ECHO;
                            else if (op_trace) begin
                                trace_read_req <= 1'b1;
                                state          <= OP_TRACE;
                            end else begin
                                host_req <= 1'b1;
                                state    <= OP_BUS;
                            end
                        end
                    end
                end

                OP_BUS:
                    if (host_ack) begin
                        host_req <= 1'b0;
                        op_busy  <= host_busy;
                        if (!op_write)
                            op_data <= host_rdata;
                        state <= OP_ECHO;
                    end

                OP_TRACE:
                    if (trace_read_ack) begin
                        trace_read_req <= 1'b0;
                        op_busy        <= trace_read_busy;
                        op_data        <= trace_read_data;
                        state          <= OP_ECHO;
                    end

                OP_ECHO: begin
                    reply_write_enable  <= 1'b1;
                    reply_write_address <= reply_write_address + 9'd1;
                    reply_write_data    <= {op_code | {1'b1, op_busy, op_unknown, 5'd0}, op_word[23:0]};
                    sum_to_udp          <= 1'b1;
                    state               <= OP_DATA;
                end

                OP_DATA: begin
                    reply_write_enable  <= 1'b1;
                    reply_write_address <= reply_write_address + 9'd1;
                    reply_write_data    <= op_unknown ? 32'd0 : op_data;
                    sum_to_udp          <= 1'b1;
                    fetch_count         <= 2'd0;
                    op_index            <= op_index + 8'd1;
                    if (op_index + 8'd1 == request_count[7:0])
                        state <= HEADER;
                    else
                        state <= OP_FETCH;
                end

                HEADER: begin
                    header_step         <= header_step + 4'd1;
                    reply_write_enable  <= header_write;
                    reply_write_address <= header_address;
                    reply_write_data    <= header_word;
                    sum_to_ip           <= header_to_ip;
                    sum_to_udp          <= header_to_udp;
                    sum_fold            <= (header_step == 4'd11) || (header_step == 4'd12);
                    if (header_last)
                        state <= HAND_OFF;
                end

                HAND_OFF: begin
                    state        <= FINISH;
                    reply_toggle <= !reply_toggle;
                    if (is_arp) begin
                        reply_length <= ARP_LENGTH;
                        arp_replies  <= arp_replies + 32'd1;
                    end else begin
                        reply_length   <= udp_length[10:0] + 11'd34;
                        requests       <= requests + 32'd1;
                        identification <= identification + 16'd1;
                    end
                end

                default: begin
                    state        <= IDLE;
                    read_pointer <= read_pointer + {2'd0, frame_words};
                end
            endcase
        end
    end

endmodule

`default_nettype wire
