`verilator_config

// The partition is verilated once as its own block and used for all eight copies at the top.
hier_block -module "ipte_part"
