`default_nettype none

// Packet buffer, 4,608 words of 288 bits in nine banks of 512

module buffer_ram (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         write_valid,
    input  wire [12:0]  write_address,
    input  wire [287:0] write_data,

    input  wire         read_valid,
    input  wire [12:0]  read_address,
    output reg  [287:0] read_word
);

    localparam BANKS  = 9;
    localparam GROUPS = 3;

    wire [BANKS*288-1:0] bank_data;

    // Write data, one stage cell per three banks
    wire [GROUPS*288-1:0] staged_data;

    genvar group;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : write_stages
            cell_sram_stage #(
                .WIDTH (288)
            ) u_stage (
                .clk (clk),
                .d   (write_data),
                .q   (staged_data[288*group +: 288])
            );
        end
    endgenerate

    genvar bank;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : banks
            cell_sram_2p #(
                .WIDTH       (288),
                .OUTPUT_REG  (1),
                .SPREAD      (1),
                .STAGED_DATA (1)
            ) u_sram (
                .wr_clk  (clk),
                .wr_en   (write_valid && (write_address[12:9] == bank)),
                .wr_addr (write_address[8:0]),
                .wr_data (staged_data[288*(bank/(BANKS/GROUPS)) +: 288]),
                .rd_clk  (clk),
                .rd_en   (read_valid && (read_address[12:9] == bank)),
                .rd_addr (read_address[8:0]),
                .rd_data (bank_data[288*bank +: 288])
            );
        end
    endgenerate

    // Bank of the word now at the RAM outputs, one-hot

    reg [3:0]       bank_read;
    reg [BANKS-1:0] bank_output;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read   <= 4'd0;
            bank_output <= {BANKS{1'b0}};
        end else begin
            bank_read   <= read_address[12:9];
            bank_output <= {{(BANKS-1){1'b0}}, 1'b1} << bank_read;
        end
    end

    // Select stage
    // An AND-OR with a one-hot select maps to six LUT4 per bit, against
    // eight for a binary nine-way mux.

    reg [287:0] selected;

    integer index;

    always @* begin
        selected = 288'd0;
        for (index = 0; index < BANKS; index = index + 1)
            selected = selected | (bank_data[288*index +: 288] & {288{bank_output[index]}});
    end

    always @(posedge clk)
        read_word <= selected;

endmodule

`default_nettype wire
