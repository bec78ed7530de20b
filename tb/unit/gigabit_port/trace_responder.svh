// Trace store stand-in on the readback handshake, core domain

    // Word at read pointer p, never zero
    function automatic logic [31:0] trace_word(input logic [31:0] pointer);
        return {~pointer[15:0], pointer[15:0]};
    endfunction

    localparam logic [31:0] TRACE_START = 32'h0000_2C00;

    // Stand-in state. The pointer stands for TRACE_READ and moves on every
    // answer that is not busy. Each answer takes its busy flag from the plan
    // that the model fills, and is not busy when the plan is empty.
    logic [31:0] trace_pointer = TRACE_START;
    bit          trace_busy_plan[$];
    int          trace_delay = 0;              // cycles to the ack, 0 for 1 to 40 at random
    bit          trace_pending = 1'b0;
    bit          trace_cut = 1'b0;
    int          trace_remaining = 0;

    // Mark of the request in service, given back on trace_rewind as the
    // store does. A read still waiting at the rewind gets no ack.
    logic [31:0] trace_mark = TRACE_START;
    bit          trace_mark_valid = 1'b0;
    bit          trace_dropping = 1'b0;
    int          trace_dropped = 0;

    // Model side
    typedef enum { TRACE_BUSY_NONE, TRACE_BUSY_ALL, TRACE_BUSY_ALTERNATE } trace_busy_t;

    trace_busy_t trace_busy_mode = TRACE_BUSY_NONE;
    logic [31:0] trace_model_pointer = TRACE_START;
    int          trace_model_reads = 0;

    // Results, cleared by check_transmit
    int    trace_requests = 0;
    int    trace_transfers = 0;
    int    trace_unclaimed = 0;
    int    trace_protocol_errors = 0;
    int    trace_requests_in_reset = 0;
    int    expected_trace_transfers = 0;
    int    expected_trace_unclaimed = 0;

    // Completed operations, b for a host access on the bus and t for a trace read
    string operation_log = "";
    string expected_order = "";

    always @(posedge core_clk) begin
        bit busy;

        // Handshake rules
        if (!port_rst_n) begin
            if (trace_read_req) begin
                trace_requests_in_reset++;
                $display("trace_read_req in port reset at %0.3f us", $realtime / 1000.0);
            end
            if (trace_pending)
                trace_cut = 1'b1;
        end else if (trace_pending && !trace_cut && !trace_read_req) begin
            trace_protocol_errors++;
            trace_cut = 1'b1;
            $display("trace_read_req dropped before trace_read_ack at %0.3f us", $realtime / 1000.0);
        end

        // A request cut by a port reset still gets its ack, which nobody takes
        if (trace_read_ack) begin
            if (trace_read_req) begin
                trace_transfers++;
                operation_log = {operation_log, "t"};
            end else
                trace_unclaimed++;
            trace_pending = 1'b0;
            trace_cut = 1'b0;
        end else begin
            if (!trace_pending && trace_read_req) begin
                trace_pending = 1'b1;
                trace_requests++;
                trace_remaining = (trace_delay > 0) ? trace_delay : $urandom_range(40, 1);
            end
            if (trace_pending)
                trace_remaining--;
        end

        if (trace_release)
            trace_mark_valid = 1'b0;
        if (trace_rewind) begin
            if (trace_mark_valid)
                trace_pointer = trace_mark;
            trace_mark_valid = 1'b0;
            if (trace_pending)
                trace_dropping = 1'b1;
        end

        // Data and busy carry noise outside the ack cycle
        if (trace_pending && !trace_read_ack && trace_dropping && (trace_remaining == 0 || trace_rewind)) begin
            trace_dropped++;
            trace_pending = 1'b0;
            trace_cut = 1'b0;
            trace_dropping = 1'b0;
            trace_read_ack  <= 1'b0;
            trace_read_busy <= 1'($urandom);
            trace_read_data <= $urandom;
        end else if (trace_pending && !trace_read_ack && trace_remaining == 0) begin
            busy = (trace_busy_plan.size() > 0) ? trace_busy_plan.pop_front() : 1'b0;
            trace_read_ack  <= 1'b1;
            trace_read_busy <= busy;
            trace_read_data <= busy ? 32'd0 : trace_word(trace_pointer);
            if (!busy) begin
                if (!trace_mark_valid) begin
                    trace_mark = trace_pointer;
                    trace_mark_valid = 1'b1;
                end
                trace_pointer++;
            end
        end else begin
            trace_read_ack  <= 1'b0;
            trace_read_busy <= 1'($urandom);
            trace_read_data <= $urandom;
        end
    end

    function automatic void trace_clear();
        trace_busy_plan.delete();
        trace_requests = 0;
        trace_transfers = 0;
        trace_unclaimed = 0;
        trace_protocol_errors = 0;
        trace_requests_in_reset = 0;
        trace_dropped = 0;
        expected_trace_transfers = 0;
        expected_trace_unclaimed = 0;
        operation_log = "";
        expected_order = "";
        trace_model_pointer = trace_pointer;
    endfunction

    function automatic void expect_bus_operation();
        expected_order = {expected_order, "b"};
    endfunction

    // Model of one trace read operation
    function automatic operation_t trace_answer(input operation_t operation);
        operation_t answer = operation;
        bit busy = (trace_busy_mode == TRACE_BUSY_ALL) ||
                   (trace_busy_mode == TRACE_BUSY_ALTERNATE && trace_model_reads % 2 == 1);
        trace_model_reads++;
        trace_busy_plan.push_back(busy);
        answer.code = operation.code | DONE | (busy ? BUSY : 8'h00);
        answer.data = busy ? 32'd0 : trace_word(trace_model_pointer);
        if (!busy)
            trace_model_pointer++;
        expected_order = {expected_order, "t"};
        expected_trace_transfers++;
        return answer;
    endfunction
