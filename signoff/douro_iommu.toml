include = ["signoff/douro_iommu.limits.toml", "signoff/douro_iommu.sources.toml", "signoff/douro_iommu.structure.toml"]
patience = 3
design = "design.json"

[files]
synth = "build/results/asap7/douro_iommu/base/1_2_yosys.v"
odb = "build/results/asap7/douro_iommu/base/6_final.odb"
gds = "build/results/asap7/douro_iommu/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/douro_iommu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/douro_iommu.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the sixteen chains stitched after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.x_req"]
reason = "four-phase request from cfg_clk, taken by a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.x_ack"]
reason = "four-phase acknowledge from core_clk, taken by a two-flop synchronizer in the cfg domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.x_write", "u_cfg_port.x_addr", "u_cfg_port.x_wdata"]
reason = "access fields are loaded with x_req and held while it is high; the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.x_rdata"]
reason = "read data is held while x_ack is high; cfg_port takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous resets, released through reset synchronizers in each domain that uses them"
