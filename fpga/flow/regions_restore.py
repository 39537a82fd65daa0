# Link side cells back into their regions after placement
REGIONS_STAGE = "restore"
exec(open("fpga/flow/regions.py").read())
