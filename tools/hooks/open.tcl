# laypnr: every step and report aims at the sign-off's reading of timing (its RC corners, coupling and ports),
# which read the first routed layout 0.5 ns worse than the layout tool's plain reports did
set_signoff_aim

# repair may spend area for period: the core keeps about a third of its rows free
set_opt_config -area_per_period 10
