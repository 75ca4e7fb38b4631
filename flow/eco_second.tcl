# Routed ECO, second round

set round_number 2
source flow/eco.tcl
