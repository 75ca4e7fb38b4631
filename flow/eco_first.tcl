# Routed ECO, first round

set round_number 1
source flow/eco.tcl
