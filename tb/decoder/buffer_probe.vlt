`verilator_config
// Code buffer pointers, read by the testbench's free-space check
public_flat_rd -module "rme_decoder_code_buffer" -var "open"
public_flat_rd -module "rme_decoder_code_buffer" -var "write_pointer"
public_flat_rd -module "rme_decoder_code_buffer" -var "read_pointer"
