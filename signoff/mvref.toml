include = "signoff/mvref.limits.toml"
design = "design.json"

# The final database and GDS by default; another stage or run by its name for a partial check.
[vars]
stage = "6_final"

[files]
synth = "build/mvref/1_synth.v"
odb = "build/mvref/$stage.odb"
gds = "build/mvref/$stage.gds"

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "no reset or clock needs a bypass in shift, so the test mode has no load"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers sit at word addresses, and no writable field reaches above bit 24"

[[allow]]
what = "constant_output"
names = ["apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register field reaches above bit 24, and the ID value has zeros in these four bits"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.rst_out_n", "u_core_reset_sync.stage1", "u_core_reset_sync.port_rst_n"]
reason = "the core reset asserts asynchronously and is released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.rst_out_n", "u_apb_reset_sync.stage1", "u_apb_reset_sync.port_rst_n"]
reason = "the APB reset asserts asynchronously and is released through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge", "u_apb_regs.config_valid"]
reason = "four-phase commit handshake and the configuration-valid level, each a single level into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.rst_out_n", "u_apb_reset_sync.rst_out_n"]
reason = "each side learns that the other side is out of reset from the other's synchronized reset, a level into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held*"]
to = ["u_apb_regs.core_config"]
reason = "held configuration registers, stable from the commit request until its acknowledge; the core copies them only on the synchronized request"
