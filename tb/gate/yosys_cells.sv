// Yosys models of the fabric cells, read as SystemVerilog because TRELLIS_COMB calls $error

// cells_sim.v is not read whole, because its empty DP16KD would take the place
// of the model in tb/models. Its FF and I/O wrappers are left out with it.
`define NO_INCLUDES
`include "ecp5/common_sim.vh"
`include "ecp5/ccu2c_sim.vh"
`undef NO_INCLUDES
`include "simcells.v"
