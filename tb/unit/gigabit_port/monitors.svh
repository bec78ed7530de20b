// Bus and window monitors

    access_t host_log[$];
    int      host_protocol_errors = 0;
    int      window_late = 0;
    int      window_stray = 0;

    // Host accesses as the bus runs them

    // Host master holds its request and fields until host_ack
    logic        host_pending = 1'b0;
    logic        host_last_we;
    logic [15:0] host_last_addr;
    logic [31:0] host_last_wdata;

    always @(posedge core_clk) begin
        if (bus.stage_done && !bus.stage_spi) begin
            access_t access;
            access.write = bus.stage_write;
            access.address = bus.stage_address;
            access.data = bus.stage_write ? bus.stage_wdata : 32'd0;
            host_log.push_back(access);
            operation_log = {operation_log, "b"};
        end
        if (port_rst_n && host_pending &&
            (!host_req || host_we != host_last_we || host_addr != host_last_addr ||
             (host_we && host_wdata != host_last_wdata))) begin
            host_protocol_errors++;
            $display("host master dropped or changed its request before host_ack at %0.3f us",
                     $realtime / 1000.0);
        end
        host_pending    <= host_req && !host_ack && port_rst_n;
        host_last_we    <= host_we;
        host_last_addr  <= host_addr;
        host_last_wdata <= host_wdata;
    end

    // Window answers within 3 cycles of reg_req (the bus gives up after that)
    int window_age = -1;

    always @(posedge core_clk) begin
        if (reg_ack && window_age < 0 && !reg_req) begin
            window_stray++;
            $display("reg_ack without reg_req at %0.3f us", $realtime / 1000.0);
        end
        if (reg_req) begin
            if (window_age >= 0) begin
                window_late++;
                $display("reg_req while 0x%02h is unanswered", reg_addr);
            end
            window_age <= reg_ack ? -1 : 0;
        end else if (window_age >= 0) begin
            if (reg_ack)
                window_age <= -1;
            else if (window_age == 2) begin
                window_late++;
                window_age <= -1;
                $display("reg_ack later than 3 cycles at %0.3f us", $realtime / 1000.0);
            end else
                window_age <= window_age + 1;
        end
    end
