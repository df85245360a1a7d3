# laypnr: timing, repairs and reports read the layout as the sign-off does, by the libraries' tables alone, with
# no share, coupling or port growth on top of the constraints' derates. Its default aim (share 1.15 and coupling
# 2 here, for the clock gates) read the routed layout of run r14 1.1 ns worse than the sign-off did, and its
# repair added buffers that no check needed.
set_signoff_aim -placed

# every port keeps a buffer of its own, which the sign-off asks for and the aim above would otherwise leave out
set_opt_config -keep_port_buffers 1
