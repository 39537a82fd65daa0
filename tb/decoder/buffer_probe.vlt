`verilator_config
// Code buffer pointers, read by the testbench's free-space check
public_flat_rd -module "rme_decoder_code_buffer" -var "open"
public_flat_rd -module "rme_decoder_code_buffer" -var "write_pointer"
public_flat_rd -module "rme_decoder_code_buffer" -var "read_pointer"
// Lane phase, read by the testbench to see a placement wait for its mask bank
public_flat_rd -module "rme_decoder_lane" -var "phase"
