# Detailed routing stage
source flow/lib.tcl

read_platform_corners {SS FF}
read_db $build/5_1_grt.odb
set_layers

detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $route_iterations -verbose 1
report_route_violations $build/reports/5_route_drc.rpt
save_stage 5_route
