# Layout settings of revision B of the 100 MHz grade: the grade's, and the output hold step

source flow/settings_mitosis_cre_100.tcl

# Output hold step
# The port budgets count from the sign-off's reference register, which on revision B is a read data flop behind
# a memory output gate. Its clock arrives with a wider early-to-late spread than the base's reference register,
# and a hold check of an output counts the late arrival less the shared part of the clock path. On the flow's
# timing of the routed layout, cap_ready then read +0.0415 ns of hold at ff, where the base reads +0.0926 ns,
# and the hand-off constraints read it 14 ps under the sign-off's worst hold, which times an output's hold
# against the reference register's early arrival. Every output is in the step, and one under 0.08 ns gets a
# buffer ahead of its port buffer; on revision B that is cap_ready alone (next: res_data[5], +0.165 ns).
set output_hold_ports {*}
