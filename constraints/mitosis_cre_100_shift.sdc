# Mitosis-CRE scan shift mode, sky130, the 100 MHz grade

source constraints/mitosis_cre_shift.sdc

# Clock cap_valid at the port in shift
# In the grade, cap_valid feeds its own register and nothing else. Unclocked, that register's D pin is left
# with no constrained path in shift. The one-period bound and the dropped hold check of the functional inputs
# still apply to it.
set_input_delay {*}$core_arrival 0.0 [get_ports cap_valid]
