# Layout settings of the 100 MHz speed grade, read after flow/settings.tcl

# Floorplan
# A register left in the west end of the coefficient channel lay 526 um from the nearest spare
# cluster, beyond the spares' reach, so the first 45 um of that end get no rows. From there on
# every place in the channel lies within 500 um of a cluster above or below the coefficient macros.
set dead_end_cut 45.0

# Placement
# Timing-driven placement keeps none of its own buffers and sizes. Those that it kept, planned at
# an overflow of 0.3, added 24,754 um2 and put the function's cells at 46.0% of the free area; the
# repair stages then add only what the placed design needs.
set place_keep_resize 0

# Clock tree
# The fabric tree's port delay drives the long wire to the tree's root, so it takes the delay
# cells of double drive. A single clkdlybuf4s25_1 left 0.89 ns of slew at the root at ss.
set clock_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}

# Delay cells that the alignment of the routed trees' means may take as well, where the slew at
# their output stays within the routed slew limit. In svc_reduced_fast the cells of double drive
# step the fabric tree's mean by 0.13 to 0.42 ns at ss and left it 0.127 ns after the sample
# tree's, so the shift mode, which drives both trees from one clock, spread 0.205 ns at ss.
# clkdlybuf4s25_1 there leaves 0.03 ns and 0.52 ns of slew at the fabric tree's root.
set clock_align_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1}

# Slew at the register clock pins that the balance of the routed trees holds at the slow corner
# (flow/clock_balance.tcl). Unbounded, it took svc_fast's worst clock pin from 0.195 to 0.223 ns at
# ss, and sign-off read 152.75 ps at tt against its limit of 150 ps. In the reduced outline the
# unbounded balance also stopped at a spread of 0.330 ns, where the bounded one reached 0.155 ns
# (runs/restart.rst).
set clock_balance_slew 0.20

# Timing repair
# Setup repair changes only the cells of failing paths. Repair of the whole design sized up about
# 6,000 cells after the tree and 4,400 at global route, most on paths that met.
set setup_repair_scope failing

# The routed repair after the tree balance aims at 0.5% of the period of setup slack. With none,
# it left svc_fast's worst path at +0.012 ns, and sign-off's extraction read it at -0.007 ns.
set balance_setup_margin 0.05

# Global route
# Detailed routing starts within 3% of the sample period of setup, and with hold met. On this
# block the global routes' estimate read setup 0.30 to 0.40 ns worse than sign-off's extraction
# after the routed repair (-0.214 ns against +0.090 ns on the base, +0.342 ns against +0.739 ns on
# the first trial), so 1% would stop layouts that meet.
set route_setup_allowance 0.30

# Routed repair
# Setup slack beyond 1% of the period is given back for area.
set routed_recover_margin 0.10
