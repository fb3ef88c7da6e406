# Mangaia-QEP timing modes of the 1.0 GHz releases, shared by release 1.0
# and its ECO. The constraints take their default periods.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
