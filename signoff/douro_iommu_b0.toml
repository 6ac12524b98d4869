include = ["signoff/douro_iommu.limits.toml", "signoff/douro_iommu.sources.toml", "signoff/douro_iommu.structure.toml"]
patience = 3
design = "design.json"

# The RTL is A0's, so B0 is proved against A0's synthesized netlist.
[files]
synth = "build/results/asap7/douro_iommu/base/1_2_yosys.v"
odb = "build/b0/results/asap7/douro_iommu/base/6_final.odb"
gds = "build/b0/results/asap7/douro_iommu/base/6_final.gds"

# ECO SCOPE
[frozen]
start = "build/results/asap7/douro_iommu/base/6_final.odb"
keep = ["clock_tree", "logic", "ports", "pins", "outline"]
reason = "B0 is a hold and slew ECO on A0's routed database: cells are added, resized or moved by at most 5 um, and the clock tree, logic, ports and outline stay as A0's"

# B0 TARGETS
# The 110 ps data slew limit is the B0 SDC's, since the limits file already sets max_slew_ns and no
# later file may change it. The electrical check holds every pin to the SDC's limit.
[[timing.clock]]
name = ["core_clk", "cfg_clk"]
uncertainty_ns = [0.010, 0.030]

# At most 4% of A0's cells may be touched. A0's count is B0's less the cells added, and a cell both
# resized and moved counts twice.
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4

[[goal]]
figure = "cells_removed"
max = 0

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
sdc = ["flow/sdc/douro_iommu_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/douro_iommu_b0.sdc"]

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
