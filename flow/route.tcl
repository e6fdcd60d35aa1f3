# Detailed route and fill of gse

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] corners.tcl]
set out $build/route
open_routed_stage $out/grt.odb
set_routing_layers -signal M2-M7 -clock M6-M7
set_thread_count $route_threads

# Route with the router's own checker, a report every fifth pass. GSE_ROUTE_ITERATIONS=N stops the router after its
# iteration N (counted from 0), for a first routed database with its violations counted; without it the router runs to
# its own end (64).
set end_iteration [expr {[info exists ::env(GSE_ROUTE_ITERATIONS)] ? $::env(GSE_ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $end_iteration -verbose 1

# Keep the route before the steps after it, so that a failure there costs no second route
write_db $out/routed_unfilled.odb

# The kit has no antenna rules; the check still runs
check_antennas -report_file $out/antennas.rpt

# Fill the gaps in the rows, with fillers of each threshold voltage: the placer takes the implant of the neighbours
# and stops (DPL-0050) where it has no filler for one
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

write_db $out/routed.odb
