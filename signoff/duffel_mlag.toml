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

# Port bits that the interface leaves fixed or unread (doc/interface.rst, Peer-link streams)
[[allow]]
what = "constant_output"
names = ["tx_data[80]", "tx_data[81]", "tx_data[82]", "tx_data[83]", "tx_data[84]", "tx_data[85]",
         "tx_data[86]", "tx_data[87]", "tx_data[88]", "tx_data[90]", "tx_data[126]", "tx_data[127]"]
reason = "the north stream sends only one-beat messages of types 1 to 7, so som (bit 127) is always 1 and the type's top bit (126) always 0; no north message has a field in bits 88:80, and a response's status is 0 or 1, so bit 90 is 0; fields not listed are sent as 0"

[[allow]]
what = "unread_input"
names = ["rx_data[64]", "rx_data[65]", "rx_data[66]", "rx_data[67]", "rx_data[68]", "rx_data[69]",
         "rx_data[70]", "rx_data[71]", "rx_data[72]", "rx_data[73]", "rx_data[74]", "rx_data[75]",
         "rx_data[76]", "rx_data[77]", "rx_data[80]", "rx_data[81]", "rx_data[82]", "rx_data[83]",
         "rx_data[84]", "rx_data[85]", "rx_data[86]", "rx_data[87]", "rx_data[88]", "rx_data[89]",
         "rx_data[90]"]
reason = "no south message has a field in bits 90:80, and bits 77:64 carry only a received learn event's port and flags, which need no local action (a configuration message's data ends at bit 63); fields not listed are ignored on receipt"

# Mirroring rules that the protocol models found (L7, L9), each broken in a copy of the RTL
[[fault]]
patch = "tests/cases/mirror_clear_at_pick.patch"
fails = "bench:run/test=mirror"

[[fault]]
patch = "tests/cases/mirror_read_into_merge.patch"
fails = "bench:run/test=mirror"

# Turns of the two update-queue sources (doc/interface.rst, Table updates), broken in a copy of the RTL
[[fault]]
patch = "tests/cases/enqueue_turn_stuck.patch"
fails = "bench:run/test=backpressure"

# Interface rules of the slots and the session (doc/interface.rst, Empty slots and Sync session), broken in a copy of the RTL
[[fault]]
patch = "tests/cases/granted_slot_unchecked.patch"
fails = "bench:run/test=slots"

[[fault]]
patch = "tests/cases/slot_spacing_reset.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/cases/nak_not_counted.patch"
fails = "bench:run/test=loss"
