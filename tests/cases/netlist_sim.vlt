// Netlist simulation settings

`verilator_config

// Build the tile once and share it between its instances
hier_block -module "tmu_tile"
