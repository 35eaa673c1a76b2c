# Settings of the bad floorplan case

source flow/settings.tcl

# Let signals use met5, which the check must refuse
set signal_layers met1-met5
