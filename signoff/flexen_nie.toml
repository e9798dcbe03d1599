include = "signoff/flexen_nie.limits.toml"
design = "design.json"

# A partial run on an earlier stage names it, as in -D layout=7_detail_place.
[vars]
layout = "final"

[files]
synth = "build/flexen_nie/synth/synth.v"
def = "build/flexen_nie/$layout.def"
gds = "build/flexen_nie/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/flexen_nie.lef"
built = "build/flexen_nie/views/flexen_nie.lef"

[[rebuilt]]
committed = "views/flexen_nie.sdc"
built = "build/flexen_nie/views/flexen_nie.sdc"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, each sampled only by its domain's reset synchronizer while test_mode is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.reg_req"]
reason = "the APB access request enters clk through the bridge's req synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_ack"]
reason = "the register block's acknowledge returns to pclk through the bridge's ack synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_in_reset"]
reason = "the core's reset state reaches pclk through a synchronizer, so that an access during a core reset ends with PSLVERR"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.reg_addr", "u_apb_bridge.reg_write", "u_apb_bridge.reg_wdata"]
reason = "access registers load only while req and the synchronized ack are both low, and the clk side reads them only after its req synchronizer has seen req"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata", "u_regs.reg_err"]
reason = "read data and error are held while ack is high, and pclk reads them only after its ack synchronizer has seen ack"
