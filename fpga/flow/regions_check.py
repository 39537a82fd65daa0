# Pack and apply the link side regions, without placing
ctx.pack()  # noqa: F821
exec(open("fpga/flow/regions.py").read())
