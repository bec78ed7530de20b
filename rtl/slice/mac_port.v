`default_nettype none

// Output FIFO and MAC client port of the packet buffer

module mac_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         uplink_hold,

    input  wire         beat_valid,
    input  wire [255:0] beat_data,
    input  wire         beat_start,
    input  wire         beat_end,
    input  wire [4:0]   beat_empty,
    input  wire         beat_error,
    input  wire         beat_renumbered,
    output wire         port_taken,

    output wire         mac_valid,
    input  wire         mac_ready,
    output wire [255:0] mac_data,
    output wire         mac_start,
    output wire         mac_end,
    output wire [4:0]   mac_empty,
    output wire         mac_error,
    output wire         mac_renumbered,
    output reg          mac_in_packet,

    output reg  [31:0]  uplink_packets,
    output reg  [31:0]  uplink_stalls
);

    // Eight beats, enough for the pipeline to run at full rate
    reg [264:0] beats [0:7];
    reg [3:0]   write_pointer;
    reg [3:0]   read_pointer;

    always @(posedge clk)
        if (beat_valid)
            beats[write_pointer[2:0]] <= {beat_renumbered, beat_data, beat_start, beat_end,
                                          beat_empty, beat_error};

    wire [264:0] head = beats[read_pointer[2:0]];

    // The flags are forced low while the FIFO is empty, so they are never
    // unknown after a reset, before the FIFO memory was first written.
    wire present = (write_pointer != read_pointer);

    assign mac_data  = head[263:8];
    assign mac_start = present && head[7];
    assign mac_end   = present && head[6];
    assign mac_empty = present ? head[5:1] : 5'd0;
    assign mac_error = present && head[0];
    assign mac_renumbered = present && head[264];

    // Port gate
    // uplink_hold keeps a start beat back, unless it is already shown and
    // waiting for ready, because a shown beat must hold.

    reg shown;

    assign mac_valid  = present && (!(mac_start && uplink_hold) || shown);
    assign port_taken = mac_valid && mac_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer  <= 4'd0;
            read_pointer   <= 4'd0;
            shown          <= 1'b0;
            mac_in_packet  <= 1'b0;
            uplink_packets <= 32'd0;
            uplink_stalls  <= 32'd0;
        end else begin
            if (beat_valid)
                write_pointer <= write_pointer + 4'd1;
            if (port_taken)
                read_pointer <= read_pointer + 4'd1;

            shown <= mac_valid && !mac_ready;

            if (port_taken && mac_end)
                mac_in_packet <= 1'b0;
            else if (port_taken && mac_start)
                mac_in_packet <= 1'b1;

            if (port_taken && mac_end)
                uplink_packets <= uplink_packets + 32'd1;
            if (mac_valid && !mac_ready)
                uplink_stalls <= uplink_stalls + 32'd1;
        end
    end

endmodule

`default_nettype wire
