# Timing repair and detailed placement of gse

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set out $build/place
open_stage $out/global.odb
set block [ord::get_db_block]
estimate_parasitics -placement
report_stage $out global

# Buffer every port; scan_mode is held by case analysis, which buffer_ports passes over
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_mode -buffer_name input_scan_mode

# Keep repair off the clock nets, which the tree builder buffers from the port
foreach net [sta::find_all_clk_nets] { $net setDoNotTouch 1 }

# Split tie fan-out and repair slew, capacitance and fan-out at the slow corner. The margin leaves room for routed
# wires: repaired to the limit on placement parasitics, run 16 had 9,242 pins over 100 ps at SS once routed.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_design -slew_margin 20 -cap_margin 20

# Repair setup at the slow corner with the end-of-life derates, the worst tenth of the violating endpoints first
repair_timing -setup -setup_margin $setup_margin -repair_tns 10
detailed_placement
optimize_mirroring
foreach net [sta::find_all_clk_nets] { $net setDoNotTouch 0 }
check_placement -verbose
global_connect

write_db $out/placed.odb
report_stage $out placed
