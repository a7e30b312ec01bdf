# Layout settings of the 90 MHz base and the revisions built from it, read after flow/settings.tcl

# Timing repair
# Repair before detailed routing keeps 0.2 ns of setup in hand. The detailed routes of the SRAM
# read-back paths into u_coef.access_read_data ran 0.39 ns behind the global routes in svc and
# 1.05 ns in svc_reduced, on nets that leave the coefficient channel round the macros, and the
# routed repair won nothing back on them (runs/restart.rst).
set setup_margin 0.2
