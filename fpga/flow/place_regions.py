# Pack, hold the link sides to their regions and place, without routing
ctx.pack()  # noqa: F821
exec(open("fpga/flow/regions.py").read())
ctx.place()  # noqa: F821
REGIONS_STAGE = "restore"
exec(open("fpga/flow/regions.py").read())
