`default_nettype none

// Prototype write-data stage in front of a group of cell_sram_2p instances with
// STAGED_DATA set. The FPGA SRAM writes on the falling edge from registered
// inputs, and one register shared by the nine packet buffer banks could not
// reach all of their blocks in that half cycle, so each group of banks gets a
// copy of its own. The hierarchy is kept through synthesis, because Yosys
// would merge identical copies. The chip macro takes its inputs at the edge,
// and there this cell is a wire.
(* keep_hierarchy *)
module cell_sram_stage #(
    parameter WIDTH = 36
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk)
        q <= d;

endmodule

`default_nettype wire
