// Yosys cell models, read as SystemVerilog because one of them calls $error in a generate block

`include "ecp5/cells_sim.v"
`include "simcells.v"
