source constraints/top.func.sdc

# The flow frees scan_enable so that the shift paths get their hold repair.
# Through the input clamps it then reaches each slice's scan_enable pin, whose
# view asks 1.34 ns of setup for the slice's own enable tree, which only the
# shift mode's 10 ns period has to meet. The functional constraints hold
# scan_enable at 0, so sign-off never times this path at speed.
set_false_path -setup -to [get_pins u_slice_*/scan_enable]
