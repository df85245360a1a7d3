# laypnr: every step and report aims at the sign-off's reading of timing (its RC corners, coupling and ports),
# which read the first routed layout 0.5 ns worse than the layout tool's plain reports did
set_signoff_aim

# repair may spend area for period: the core keeps about a third of its rows free
set_opt_config -area_per_period 10

# every port keeps a buffer of its own, which the sign-off asks for and the aim above would otherwise leave out
set_opt_config -keep_port_buffers 1
