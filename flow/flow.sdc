# Flow constraints

# Function mode with the scan enable left free
# The flow buffers and repairs only nets and paths that it times, so scan_en must not be constant
# here. Its tree to every SE and clock-gate test pin and the shift paths into every SI pin are
# then built and hold-repaired with the rest. Sign-off holds scan_en at 0 in function and frees
# it in shift.
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Give scan_en paths six cycles (5.66 ns), a little inside the 6 ns that shift mode leaves after its
# 4 ns input delay. scan_en changes only between shift and capture, never at the functional rate.
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]
