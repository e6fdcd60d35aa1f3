# Global route of gse

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] trunk_guides.tcl]
set out $build/route
file mkdir $out
open_routed_stage $build/cts/cts.odb

# Signals on M2 to M7. The clock layers apply only to the nets that drive tree buffers, which puts the trunks on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

# Keep room on M2 and M3 for pin access. With 0.25 on every layer, run 16's global route used 53% of M2 and 55% of M3
# but 15% of M6 and 2% of M7, and 47,332 of the detailed router's 84,528 violations after its first pass were on M2.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# Take the data buffers off the paths under zero on the placement estimate before the route, so that the resizer
# buffers them again for timing on the routed estimate. The design repairs after placement and after the tree buffer
# long nets for slew and capacitance alone, and the resizer takes buffers out one at a time. In run 27 one completion
# path (u_cmd.pick to u_cmd.cmd_cpl_data, 34 cells, 26 of them buffers in two chains) held the resizer at -37.1 ps
# here. Removed inside the incremental route, the buffers left a merged net routed to 2 of its 12 pins (RSZ-0074 in
# the slew repair), so they go before the route, which then routes every net whole. Buffers of the clock tree and of
# the ports stay.
proc path_buffers {paths} {
  set block [ord::get_db_block]
  set buffers {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      set slash [string last / $pin]
      if {$slash < 0} continue
      set name [string range $pin 0 [expr {$slash - 1}]]
      if {[dict exists $buffers $name] || [string match input* $name] || [string match output* $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
      set clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
      }
      if {!$clock} { dict set buffers $name 1 }
    }
  }
  return [dict keys $buffers]
}
estimate_parasitics -placement
set late_paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
set late_buffers [path_buffers $late_paths]
note "[llength $late_paths] paths under zero on the placement estimate, [llength $late_buffers] data buffers on them removed"
if {[llength $late_buffers]} { remove_buffers {*}$late_buffers }

# Route and read congestion. Pin access is left to the detailed router, which computes it again: run 15 spent 17.5
# minutes in it ahead of global routing. The router takes the double rule off a congested trunk net only after its
# last iteration; with 30 iterations the overflow left on trunk nets stayed for over 30 minutes, with 3 it was gone in
# under two minutes (23 of 683 trunk nets lost the rule, GRT-0273).
file delete -force $out/congestion.rpt $out/congestion_repair_timing.rpt
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $out/congestion.rpt -verbose]
estimate_parasitics -global_routing
report_stage $out routed_global global_routing

# The congestion picture comes from flow/congestion.tcl, since the routing heat map is filled only with the GUI

# Total overflow of the router's final congestion table; detailed routing starts only from none. The congestion report
# file is kept for reading but not judged: in run 17 it listed three global cells at over 200 of their 17 to 23 tracks
# while the final table had no overflow on any layer, and one of them held 18 guides on its vertical layers.
proc final_overflow {log} {
  set tables [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log]
  if {![llength $tables]} { utl::error FLW 5 "no final congestion table in the global router's output" }
  return [lindex $tables end]
}
set overflow [final_overflow $route_log]
note "global route: total overflow $overflow in the final congestion table"
if {$overflow > 0} {
  write_db $out/grt_overflow.odb
  utl::error FLW 3 "global route left overflow $overflow ($out/congestion.rpt)"
}

# Setup on the routed estimate. Run 20 left -70.7 ps here (u_iter.prep_context to a walker flag, 26 cells) with 3.4% of
# cells in SLVT, since its only swaps were made on the placement estimate after the tree. First the resizer repairs
# the paths under 10 ps with all of its moves (buffer removal, threshold swaps, size-up, pin swaps, buffering,
# cloning); it reroutes the changed nets itself, and the changed cells are legalized with the hold cells below, whose
# incremental route takes the nets of every cell that moves. The resizer runs first in the session: run after the
# swaps below, it stopped with EST-0104 (inconsistent parasitics state). Then the slowest cells of each path still
# under 10 ps go to SLVT; twins share footprint and pins, so the route stays valid. Hold is not guarded here, since the
# padding below reads the misses after both. On run 22's estimate (-98.8 ps), size-up and pin swaps alone left
# -20.9 ps at a walker position register, and all of the moves +10.1 ps.
repair_timing -setup -setup_margin 10 -max_passes 20

# Repair data slew with a tenth of the limit to spare. Run 21 repaired slew only after the tree, and its extraction
# read 33 pins over 100 ps at SS (186 ps at the core reset synchronizer's scan_mode buffer). With a fifth to spare, a
# trial on run 21's tree buffered 1,170 nets (+1.0% of cell area), and setup after the resizer read 10 ps worse.
# The resizer passes over nets that case analysis holds constant, while sign-off judges their slew in every mode: with
# scan_mode held at 0 here, its net from the port buffer to the two reset synchronizers (6 pins) kept 312 ps at SS on
# run 23's placement through every repair, and run 21's sign-off run read 186 ps there. The repair runs with it free.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
# Repair setup again where the slew repair buffered a path that the first repair left under 10 ps
repair_timing -setup -setup_margin 10 -max_passes 20
report_stage $out routed_global_sized global_routing
setup_swaps 10 -1000 4 3
report_stage $out routed_global_swapped global_routing

# Pad the pins that the routed estimate finds under the hold margin at the fast corner, where the setup slack on that
# estimate has room. Each insertion on routed parasitics reroutes its nets (repair_design made no progress in 26 minutes
# here), so the misses are read on the routed estimate and the chains are inserted on placement parasitics, sized by the
# routed miss. Slew was repaired after the tree.
# The margin is 12 ps: the block keeps 5 ps for flat timing at the top, run 21's extraction read the worst hold 3.6 ps
# below this estimate and run 23's 4.8 ps, and 2 ps are spare. A scan input fed by a register on the same leaf reads
# 14 to 15 ps on this estimate at FF, so a margin of 15 ps padded nearly every scan input (10,408 of 12,003 pins in
# run 42, whose incremental global route then overflowed); at 12 ps, 1,583 pins fall under the margin on that estimate.
set hold_margin 12
set setup_guard 10
set hold_cells {HB4xp67_ASAP7_75t_R 36.0 BUFx2_ASAP7_75t_R 14.0}
set misses [hold_pins $hold_margin $setup_guard [lindex $hold_cells 3]]
note "[llength $misses] pins to pad for the $hold_margin ps hold margin on the routed estimate"

# Find the clock drivers whose pins pass 47 ps of slew on the routed estimate. Run 21's estimate read 53.2 ps where its
# extraction read 65.1 ps, at six inputs on one net that a BUFx24 drives over 90 um.
set clock_drivers [clock_slew_drivers 47.0]
estimate_parasitics -placement
global_route -start_incremental
note "[pad_pins $hold_cells $misses 6 route_hold] hold cells inserted"

# Change the clock drivers after the pads: resized ahead of them, the pads' insertion stopped with EST-0104
fix_clock_drivers $clock_drivers
place_hold_cells
# The incremental route prints no congestion table, so its report file is judged: the router writes it only where it
# leaves overflow
global_route -end_incremental -congestion_report_file $out/congestion_repair_timing.rpt
if {[file exists $out/congestion_repair_timing.rpt]} {
  set stream [open $out/congestion_repair_timing.rpt]
  set cells [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  utl::error FLW 4 "incremental global route left $cells overflowing global cells ($out/congestion_repair_timing.rpt)"
}
estimate_parasitics -global_routing

# Repair slew once more on the routed estimate, after the hold pads and clock drivers. Run 23's stage without this pass
# ended with two pins over the limit (159 ps at a buffer that an AND3x1 drives), made after the first repair; each
# such pin would start the routed ECO's cell changes, which reroute the whole block. Buffers that the resizer adds are
# legalized and their nets routed again incrementally, as for the hold pads.
set slew_report [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
set slew_misses [regexp -all -line {\(VIOLATED\)} $slew_report]
note "$slew_misses slew misses after the hold pads and clock drivers"
if {$slew_misses} {
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_mode]
  global_route -start_incremental
  place_hold_cells
  file delete -force $out/congestion_slew.rpt
  global_route -end_incremental -congestion_report_file $out/congestion_slew.rpt
  if {[file exists $out/congestion_slew.rpt]} {
    utl::error FLW 11 "incremental global route after the slew repair left overflow ($out/congestion_slew.rpt)"
  }
  estimate_parasitics -global_routing
}
# Pad hold once more where the first round left a pin under the margin. On run 25's estimate one input path
# (cmd_data[0] to u_cmd.beat_index[0]) kept -15.0 ps: its first pads went on the branch of another input, cmd_data[3],
# which was then the worst path into the same register.
set misses [hold_pins $hold_margin $setup_guard [lindex $hold_cells 3]]
note "[llength $misses] pins to pad in a second round"
if {[llength $misses]} {
  estimate_parasitics -placement
  global_route -start_incremental
  note "[pad_pins $hold_cells $misses 6 route_hold_again] hold cells inserted in the second round"
  place_hold_cells
  file delete -force $out/congestion_hold.rpt
  global_route -end_incremental -congestion_report_file $out/congestion_hold.rpt
  if {[file exists $out/congestion_hold.rpt]} {
    utl::error FLW 16 "incremental global route after the second hold round left overflow ($out/congestion_hold.rpt)"
  }
  estimate_parasitics -global_routing
}
check_placement -verbose
global_connect

# Clock trunk guides on M6 and M7 (flow/trunk_guides.tcl), after the last incremental route, so that the detailed route
# takes them from here. The trunk rule keeps its double spacing on M6 and M7.
set trunks [trunk_nets [ord::get_db_block]]
note [format "trunk guides as routed: %d nets, %.1f um on M6 and M7, %.1f um below, %d nets with guides below M6" \
  [llength $trunks] {*}[trunk_guides $trunks {M6 M7}]]
set raised [raise_trunk_guides [ord::get_db_block] $trunks]
lassign [trunk_guides $trunks {M6 M7}] on off off_nets
note [format "trunk guides raised on %d nets: %.1f um on M6 and M7, %.1f um below (%.1f%% on M6 and M7), %d nets with guides below M6" \
  $raised $on $off [expr {100.0 * $on / max($on + $off, 1e-9)}] $off_nets]
if {$off_nets} { utl::error FLW 15 "$off_nets trunk nets keep wire guides below M6" }

write_db $out/grt.odb
report_stage $out grt global_routing
foreach window [dense_windows 10.0 5] {
  note [format "dense window at %.0f %.0f um: %.0f%% of its free area in cells" {*}[lrange $window 0 1] [expr {100 * [lindex $window 2]}]]
}
