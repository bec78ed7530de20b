// Frame builders, CRC and checksums of the gigabit port testbench

    typedef struct {
        logic [47:0] mac;
        logic [31:0] ip;
        logic [15:0] port;
    } host_t;

    typedef struct packed {
        logic [7:0]  code;
        logic [15:0] address;
        logic [31:0] data;
    } operation_t;

    typedef operation_t operations_t[$];

    // Byte helpers

    function automatic void put(ref bytes_t data, input logic [63:0] value, input int count);
        for (int i = count - 1; i >= 0; i--)
            data.push_back(value[8 * i +: 8]);
    endfunction

    function automatic void set16(ref bytes_t data, input int offset, input logic [15:0] value);
        data[offset]     = value[15:8];
        data[offset + 1] = value[7:0];
    endfunction

    function automatic logic [15:0] get16(input bytes_t data, input int offset);
        return {data[offset], data[offset + 1]};
    endfunction

    function automatic logic [31:0] get32(input bytes_t data, input int offset);
        return {data[offset], data[offset + 1], data[offset + 2], data[offset + 3]};
    endfunction

    function automatic bytes_t random_bytes(input int count);
        bytes_t data;
        for (int i = 0; i < count; i++)
            data.push_back(8'($urandom));
        return data;
    endfunction

    // Ethernet CRC-32, reflected, sent low byte first

    function automatic logic [31:0] crc32(input bytes_t data);
        logic [31:0] crc = 32'hFFFF_FFFF;
        foreach (data[i]) begin
            crc ^= {24'd0, data[i]};
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        end
        return ~crc;
    endfunction

    function automatic bytes_t with_fcs(input bytes_t data, input logic [31:0] flip = 32'd0);
        bytes_t frame = data;
        logic [31:0] fcs = crc32(data) ^ flip;
        for (int i = 0; i < 4; i++)
            frame.push_back(fcs[8 * i +: 8]);
        return frame;
    endfunction

    // Ones' complement sum of a byte range, odd tail padded with zero
    function automatic logic [31:0] ones_add(input logic [31:0] total, input bytes_t data,
                                             input int first, input int count);
        for (int i = 0; i < count; i += 2)
            total += {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
        return total;
    endfunction

    function automatic logic [15:0] ones_fold(input logic [31:0] total);
        while (total >> 16)
            total = (total & 32'hFFFF) + (total >> 16);
        return total[15:0];
    endfunction

    // IPv4 header checksum over the header length in byte 14
    function automatic void seal_ip(ref bytes_t frame);
        int header = 4 * int'(frame[14] & 8'h0F);
        set16(frame, 24, 16'd0);
        set16(frame, 24, ~ones_fold(ones_add(0, frame, 14, header)));
    endfunction

    // UDP checksum of a frame with a 20-byte IPv4 header
    // Complement of the sum over pseudo-header, header and payload as they stand
    function automatic logic [15:0] udp_sum(input bytes_t frame);
        logic [15:0] length = get16(frame, 38);
        logic [31:0] total = 0;
        total = ones_add(total, frame, 26, 8);
        total += 32'h0011 + length;
        total = ones_add(total, frame, 34, 8);
        total = ones_add(total, frame, 42, int'(length) - 8);
        return ~ones_fold(total);
    endfunction

    function automatic logic [15:0] udp_checksum(input bytes_t frame);
        bytes_t blank = frame;
        logic [15:0] sum;
        set16(blank, 40, 16'd0);
        sum = udp_sum(blank);
        return (sum == 16'd0) ? 16'hFFFF : sum;
    endfunction

    function automatic void seal_udp(ref bytes_t frame);
        set16(frame, 40, 16'd0);
        set16(frame, 40, udp_checksum(frame));
    endfunction

    // Ethernet, IPv4 and UDP headers around a payload, checksums sealed
    function automatic bytes_t udp_frame(input logic [47:0] destination_mac, input logic [47:0] source_mac,
                                         input logic [31:0] source_ip, input logic [31:0] destination_ip,
                                         input logic [15:0] source_port, input logic [15:0] destination_port,
                                         input logic [15:0] identification, input logic [15:0] flags,
                                         input bytes_t payload);
        bytes_t frame;
        put(frame, destination_mac, 6);
        put(frame, source_mac, 6);
        put(frame, 16'h0800, 2);
        put(frame, 16'h4500, 2);
        put(frame, 16'(28 + payload.size()), 2);
        put(frame, identification, 2);
        put(frame, flags, 2);
        put(frame, 16'h4011, 2);
        put(frame, 16'h0000, 2);
        put(frame, source_ip, 4);
        put(frame, destination_ip, 4);
        put(frame, source_port, 2);
        put(frame, destination_port, 2);
        put(frame, 16'(8 + payload.size()), 2);
        put(frame, 16'h0000, 2);
        foreach (payload[i])
            frame.push_back(payload[i]);
        seal_ip(frame);
        seal_udp(frame);
        return frame;
    endfunction

    // Register protocol payload
    function automatic bytes_t protocol_payload(input logic [15:0] tag, input operations_t operations,
                                                input logic [7:0] status = 8'h00);
        bytes_t payload;
        put(payload, 16'h4B51, 2);
        put(payload, 8'h01, 1);
        put(payload, status, 1);
        put(payload, tag, 2);
        put(payload, 16'(operations.size()), 2);
        foreach (operations[i]) begin
            put(payload, operations[i].code, 1);
            put(payload, 8'h00, 1);
            put(payload, operations[i].address, 2);
            put(payload, operations[i].data, 4);
        end
        return payload;
    endfunction

    function automatic operation_t read_op(input logic [15:0] address);
        operation_t op;
        op.code = OP_READ;
        op.address = address;
        op.data = 32'd0;
        return op;
    endfunction

    function automatic operation_t write_op(input logic [15:0] address, input logic [31:0] value);
        operation_t op;
        op.code = OP_WRITE;
        op.address = address;
        op.data = value;
        return op;
    endfunction

    function automatic operation_t trace_op(input logic [15:0] address = 16'h0000);
        operation_t op;
        op.code = OP_TRACE;
        op.address = address;
        op.data = 32'd0;
        return op;
    endfunction

    function automatic operation_t other_op(input logic [7:0] code, input logic [15:0] address,
                                            input logic [31:0] value);
        operation_t op;
        op.code = code;
        op.address = address;
        op.data = value;
        return op;
    endfunction

    // Register model of the bus and the port settings

    logic [31:0] registers[logic [15:0]];
    bit          core_reset_model = 1'b0;

    function automatic void registers_reset();
        registers.delete();
        registers[16'h0000] = ID_VALUE;
        registers[16'h0001] = VERSION_VALUE;
        registers[16'h0004] = 32'd320;
        registers[16'h0005] = 32'd200;
        registers[16'h0006] = 32'd256;
        registers[16'h0008] = 32'h0000_0002;
        registers[16'h0009] = 32'h0000_0001;
        registers[16'h000A] = 32'h0000_0002;
        registers[16'h000B] = 32'h0000_0002;
        registers[16'h000C] = 32'hC0A8_0A02;
        registers[16'h000D] = 32'hC0A8_0A01;
        registers[16'h000E] = 32'hC000_0FA0;
        registers[16'h000F] = 32'h0000_0040;
        registers[PORT_MAC_HI] = 32'h0000_0002;
        registers[PORT_MAC_LO] = 32'h0000_0010;
        registers[PORT_IP]     = 32'hC0A8_0A10;
        registers[PORT_UDP]    = 32'h0000_4B51;
    endfunction

    function automatic logic [31:0] model_read(input logic [15:0] address);
        if (address == 16'h0003)
            return STATUS_VALUE;
        if (address >= 16'h0184 && address <= 16'h018A)
            $display("testbench: counter 0x%04h read in a request has no model value", address);
        return registers.exists(address) ? registers[address] : 32'd0;
    endfunction

    function automatic void model_write(input logic [15:0] address, input logic [31:0] value);
        case (address)
            16'h0004: registers[address] = (value < 147) ? 147 : (value > 320) ? 320 : value;
            16'h0005: registers[address] = (value == 0) ? 1 : (value > 234) ? 234 : value;
            16'h0006, 16'h0009, 16'h000B, 16'h000C, 16'h000D, 16'h000E,
            PORT_MAC_LO, PORT_IP:
                registers[address] = value;
            16'h0008, 16'h000A, PORT_MAC_HI, PORT_UDP:
                registers[address] = value & 32'h0000_FFFF;
            16'h000F: registers[address] = value & 32'h0000_3FFF;
            default: ;
        endcase
    endfunction

    function automatic logic [47:0] port_mac();
        return {registers[PORT_MAC_HI][15:0], registers[PORT_MAC_LO]};
    endfunction

    function automatic logic [31:0] port_ip();
        return registers[PORT_IP];
    endfunction

    function automatic logic [15:0] port_udp();
        return registers[PORT_UDP][15:0];
    endfunction

    // Requests and replies

    function automatic bytes_t request_frame(input host_t host, input logic [15:0] tag,
                                             input operations_t operations);
        return udp_frame(port_mac(), host.mac, host.ip, port_ip(), host.port, port_udp(),
                         16'(tag * 3), 16'h0000, protocol_payload(tag, operations));
    endfunction

    function automatic bytes_t reply_frame(input host_t host, input logic [15:0] tag,
                                           input operations_t answers, input logic [15:0] identification);
        return udp_frame(host.mac, port_mac(), port_ip(), host.ip, port_udp(), host.port,
                         identification, 16'h4000, protocol_payload(tag, answers));
    endfunction

    // Bus accesses a request makes, in order
    typedef struct packed {
        bit          write;
        logic [15:0] address;
        logic [31:0] data;
    } access_t;

    access_t expected_accesses[$];

    // Runs the operations on the model and returns the answers
    function automatic operations_t run_operations(input operations_t operations, input bit busy);
        operations_t answers;
        foreach (operations[i]) begin
            operation_t answer = operations[i];
            access_t access;
            answer.code = operations[i].code | DONE;
            access.address = operations[i].address;
            access.data = operations[i].data;
            case (operations[i].code)
                OP_READ: begin
                    answer.data = busy ? 32'd0 : model_read(operations[i].address);
                    access.write = 1'b0;
                    access.data = 32'd0;
                    expected_accesses.push_back(access);
                    expect_bus_operation();
                end
                OP_WRITE: begin
                    if (!busy)
                        model_write(operations[i].address, operations[i].data);
                    access.write = 1'b1;
                    expected_accesses.push_back(access);
                    expect_bus_operation();
                end
                OP_TRACE:
                    answer = trace_answer(operations[i]);
                default: begin
                    answer.code |= UNKNOWN;
                    answer.data = 32'd0;
                end
            endcase
            if (busy && (operations[i].code == OP_READ || operations[i].code == OP_WRITE))
                answer.code |= BUSY;
            answers.push_back(answer);
        end
        return answers;
    endfunction

    // ARP

    function automatic bytes_t arp_frame(input logic [47:0] destination, input logic [47:0] sender_mac,
                                         input logic [31:0] sender_ip, input logic [47:0] target_mac,
                                         input logic [31:0] target_ip, input logic [15:0] operation);
        bytes_t frame;
        put(frame, destination, 6);
        put(frame, sender_mac, 6);
        put(frame, 16'h0806, 2);
        put(frame, 16'h0001, 2);
        put(frame, 16'h0800, 2);
        put(frame, 16'h0604, 2);
        put(frame, operation, 2);
        put(frame, sender_mac, 6);
        put(frame, sender_ip, 4);
        put(frame, target_mac, 6);
        put(frame, target_ip, 4);
        return frame;
    endfunction

    function automatic bytes_t padded(input bytes_t data, input int size = 60);
        bytes_t frame = data;
        while (frame.size() < size)
            frame.push_back(8'h00);
        return frame;
    endfunction

    // Names the reply field at a byte offset, for failure messages
    function automatic string field_name(input bytes_t frame, input int offset);
        if (offset < 6) return "destination MAC";
        if (offset < 12) return "source MAC";
        if (offset < 14) return "EtherType";
        if (get16(frame, 12) == 16'h0806) begin
            if (offset < 22) return "ARP fixed fields";
            if (offset < 28) return "ARP sender MAC";
            if (offset < 32) return "ARP sender IP";
            if (offset < 38) return "ARP target MAC";
            if (offset < 42) return "ARP target IP";
            return "padding";
        end
        case (offset)
            14: return "IPv4 version and length";
            15: return "DSCP";
            16, 17: return "IPv4 total length";
            18, 19: return "identification";
            20, 21: return "flags and offset";
            22: return "TTL";
            23: return "protocol";
            24, 25: return "IPv4 checksum";
            34, 35: return "UDP source port";
            36, 37: return "UDP destination port";
            38, 39: return "UDP length";
            40, 41: return "UDP checksum";
            42, 43: return "magic";
            44: return "version";
            45: return "status";
            46, 47: return "tag";
            48, 49: return "count";
            default: ;
        endcase
        if (offset < 30) return "IPv4 source";
        if (offset < 34) return "IPv4 destination";
        case ((offset - 50) % 8)
            0: return $sformatf("op code of operation %0d", (offset - 50) / 8);
            1: return $sformatf("reserved byte of operation %0d", (offset - 50) / 8);
            2, 3: return $sformatf("address of operation %0d", (offset - 50) / 8);
            default: return $sformatf("data of operation %0d", (offset - 50) / 8);
        endcase
    endfunction
