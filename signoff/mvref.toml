include = "signoff/mvref.limits.toml"
design = "design.json"

# The final database by default; an earlier stage's for a check that needs no routing.
[vars]
stage = "6_final"

[files]
synth = "build/mvref/1_synth.v"
odb = "build/mvref/$stage.odb"
gds = "build/mvref/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mvref_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvref_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
