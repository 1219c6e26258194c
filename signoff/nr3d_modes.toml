# The modes of the 108 MHz grade, shared by releases 1.0 to 2.2.
[[mode]]
name = "func"
sdc = ["constraints/nr3d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nr3d_shift.sdc"]
