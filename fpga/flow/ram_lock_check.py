# Pack and apply the held block RAM locations, without placing
ctx.pack()  # noqa: F821
exec(open("fpga/flow/ram_lock.py").read())
