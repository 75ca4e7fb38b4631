# Detailed routing

source flow/load.tcl
read_db $build/10_grt.odb
source $platform_dir/setRC.tcl

# Route Metal2 to TopMetal1 on the global route's guides
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route \
  -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Check the antennas on the finished wires
check_antennas -report_file $build/reports/antenna.rpt

write_db $build/11_drt.odb
