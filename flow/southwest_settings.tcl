# Layout settings of svc_southwest, read after flow/settings.tcl

# Floorplan
# The notch takes the southwest corner, and the delay row runs along the north edge, where the
# first global routes of both candidates found it better (runs/southwest.rst).
set notch_corner southwest
set delay_row north

# Placement
# The release 1.2 netlist places at 44.8% of the free area, about 0.2 point under the floorplan
# check's bound, so timing-driven placement keeps none of its own buffers and sizes.
set place_keep_resize 0

# Timing repair
# Setup repair changes only the cells of failing paths, which keeps it off the paths that meet.
set setup_repair_scope failing

# Routed repair
# Setup slack beyond 1% of the sample period is given back for area.
set routed_recover_margin 0.111
# On the bus net that runs 775 um down the pair gap, where the halos leave no row for a repeater,
# sign-off's extraction read 0.752 ns of slew where the flow's read 0.653 ns, 15% more, so the
# last repair after the recovery holds the limit over 1.2.
set routed_slew_limit 0.62
