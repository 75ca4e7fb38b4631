# Routed ECO, third round

set round_number 3
source flow/eco.tcl
