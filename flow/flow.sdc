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

# Hold margin on the scan inputs
# A chain's first flop is an ordinary register anywhere in the tree's spread (up to 80 ps of
# skew), while the scan inputs' budgets count from the mean arrival. In run r5 the flow's repair
# left scan_in[0] to u_lane1.stage1_key[114]/SI at its 10 ps margin or more on the global-route
# estimate, and sign-off found -20.5 ps on the extracted design, with the capture clock 66 ps
# after the mean. The flow therefore repairs these eight paths as if the data came 50 ps early.
# Setup on them has the whole cycle less the 424 ps budget, so the extra buffers cost nothing
# there. Sign-off reads constraints/func.sdc and shift.sdc, which keep the minimum delay at 0.
set_input_delay {*}$outside -min -50 [get_ports {scan_in[*]}]
