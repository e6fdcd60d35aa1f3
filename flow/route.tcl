# Detailed route and fill of gse

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] memory.tcl]
set out $build/route
set iterations $out/iterations

# Start from the newest route of this pin access database: an iteration that the router saved, or the routed database
# when only the steps after routing failed. Pin access empties the iterations folder when it runs again.
set saved [glob -nocomplain $iterations/drt_iter*.odb]
if {[file exists $out/routed_unfilled.odb] && [file mtime $out/routed_unfilled.odb] > [file mtime $out/access.odb]} {
  lappend saved $out/routed_unfilled.odb
}
set saved [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $saved]
set start [expr {[llength $saved] ? [lindex $saved end] : "$out/access.odb"}]
note "detailed route from $start"
open_routed_stage $start
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# Check memory before routing (flow/memory.tcl)
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set tiles [expr {int(ceil(ceil($columns / 7.0) / 2) * ceil(ceil($rows / 7.0) / 2))}]
set instances [llength [$block getInsts]]
set peak_gb [router_peak_gb $instances]
set free_gb [memory_available_gb]
note [format "router memory: %d instances, %d tiles a pass, expected peak %.1f GB, %.1f GB free" \
  $instances $tiles $peak_gb $free_gb]
if {![router_fits $instances $free_gb] && !([info exists ::env(GSE_ROUTE_SWAP)] && $::env(GSE_ROUTE_SWAP))} {
  utl::error FLW 7 [format "the detailed route would need about %.1f GB with %.1f GB free; free memory or set GSE_ROUTE_SWAP=1" \
    $peak_gb $free_gb]
}
set_thread_count $threads

# The trunk rule of the tree stage doubles spacing and width. The global router keeps both, so that its guides leave
# the trunks room, but twice the default width is in no width table of M2 to M7 (M6 and M7 allow 0.032, 0.16, 0.288
# um and so on), and where such a wire met a via or a pin of default width, the union was no rectangle on layers that
# allow only rectangles. In run 21 the router's checker put Rect Only markers on the trunk nets after every
# iteration, hardly fewer after the fourth than after the first (M5 6,239 and 5,760, M4 2,762 and 2,280, M2 2,222 and
# 1,491), 10,354 of the 11,559 violations left. The detailed route therefore draws the trunks at the default width,
# with the double spacing kept. A route started again from an iteration saved with the old width draws those nets
# again: their wires are removed, and their guides stay.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule ne "NULL"} {
  set narrowed 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] == [$layer getWidth]} continue
    $layer_rule setWidth [$layer getWidth]
    incr narrowed
  }
  set redrawn 0
  if {$narrowed} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_trunk"} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      odb::dbWire_destroy $wire
      incr redrawn
    }
  }
  note "trunk rule: width set to the default on $narrowed layers, $redrawn routed trunk nets to draw again"
}

# Route with the router's own checker, a report every fifth pass, and the database saved after every iteration, so that
# a route that stops can start again from there (make route). A route started again runs the router's schedule from
# its first iteration, the first three in its incremental mode, which in a window of run 17 went on lowering the
# violations. GSE_ROUTE_ITERATIONS=N stops the router after its iteration N (counted from 0 in each session); without
# it the router runs to its own end (64).
set end_iteration [expr {[info exists ::env(GSE_ROUTE_ITERATIONS)] ? $::env(GSE_ROUTE_ITERATIONS) : 64}]
file mkdir $iterations
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $iterations
detailed_route -no_pin_access -output_drc $out/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $end_iteration \
  -verbose 1

# Keep the route before the steps after it, so that a failure there costs no second route, then drop the saved
# iterations (about 0.3 GB each)
write_db $out/routed_unfilled.odb
file delete {*}[glob -nocomplain $iterations/drt_iter*.odb]

# The kit has no antenna rules; the check still runs
check_antennas -report_file $out/antennas.rpt

# Fill the gaps in the rows, with fillers of each threshold voltage: the placer takes the implant of the neighbours
# and stops (DPL-0050) where it has no filler for one
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

write_db $out/routed.odb
