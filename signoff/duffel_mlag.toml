# Duffel-MLAG sign-off
include = ["signoff/duffel_mlag.limits.toml", "signoff/duffel_mlag.bumps.toml"]
design = "design.json"

# Tools get three times their time-outs at this size (about 60,000 placed cells, flat)
patience = 3

[files]
synth = "build/duffel_mlag/results/1_2_yosys.v"
odb = "build/duffel_mlag/results/6_final.odb"
gds = "build/duffel_mlag/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops at the floorplan and stitched into chains by location after global placement"

# Power at the workload, fed from the bumps
[power]
mode = "func"
