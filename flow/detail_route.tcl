# First detailed routing, for extraction

source flow/load.tcl
read_db $build/10_grt.odb
source $platform_dir/setRC.tcl

# Route Metal2 to TopMetal1 on the global route's guides, stopping after the router's first two passes
# These wires serve only the extraction on which the ECO stage repairs slew, load, setup and hold. That stage then
# takes every wire off and routes the whole block again, since the router cannot read back a routed
# database of this flow: it reports wires that turn into an extended point as non-orthogonal (DRT-1010) and stops.
# These leave every net routed, with local rule violations (6,000 of them on the first layout of this flow)
# that the ECO stage's routing clears.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route \
  -output_drc $build/reports/route_drc.rpt -droute_end_iter 1 -verbose 1

write_db $build/11_drt.odb
