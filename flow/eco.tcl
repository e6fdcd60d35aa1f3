# Timing, slew and hold ECO on the routed gse
#
# Two parts. First, threshold-voltage swaps: each fix swaps a cell for its twin of another threshold voltage, which
# shares footprint and pins, so the routing stays as it is and no cell moves. Hold misses at the fast corner take slower
# (RVT) cells on their data path, where setup at the slow corner has room; slew misses take a faster (SLVT) driver.
# Second, what swaps leave: the driver of each net still over the data slew target gets twice its drive or more, clock
# pins over the tree's slew target get a stronger driver, and hold misses get delay cells. The unchanged cells are
# locked while the new and resized ones are legalized, the wires of every net whose pins changed or moved are destroyed,
# and the global and detailed routers route them again incrementally. In run 21 the swaps alone left hold at -13.4 ps at
# the fast corner (459 endpoints, scan inputs fed by the previous flop of the chain), 33 data pins over 100 ps of slew
# at the slow corner, and six clock pins at 65.1 ps. An earlier trial that inserted buffers on a routed database and
# routed without destroying the wires of the nets nearby left nets open (DRT-0206); the router's pin-access stop
# (DRT-1231) is met by destroying the wires of the nets it names and routing again.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] memory.tcl]
set out $build/route
open_routed_stage $out/routed.odb
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# Time on extracted wires at both corners, from the SPEF that flow/extract.tcl wrote in a session of its own, since
# extraction drops the router's patches from the database that this stage hands on. Without the SPEF read into each
# corner, run 16 was timed here with no wire load (+20.1 ps of setup slack at SS, where sign-off read -296.3 ps).
foreach corner {slow fast} { read_spef -corner $corner $out/eco.spef }
report_stage $out routed extracted

# Data slew is repaired to 95 ps, 5 ps under the limit, since the cell changes below move the slew of nets that they
# do not touch. In run 37 two pins under the limit before them read 101.4 and 101.8 ps on the extraction after them.
set_max_transition 95 [current_design]

# Hold: for each endpoint under the margin at the fast corner, swap up to two cells of its data path, nearest the
# endpoint first, to RVT, where each keeps setup slack over the guard at the slow corner
proc hold_swaps {margin guard rounds {per_path 2} {keep_setup ""}} {
  set swapped 0
  set taken_back {}
  for {set round 0} {$round < $rounds} {incr round} {
    # Choose every swap of the round first: a swap changes the timing graph under the paths found
    # Read every path's pins before any other query: a setup slack query invalidates the hold paths found
    set chosen {}
    set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
    set endpoints [llength $paths]
    set path_pins [lmap path $paths {lreverse [lmap point [get_property $path points] {get_property $point pin}]}]
    unset paths
    foreach pins $path_pins {
      set count 0
      foreach pin $pins {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || ![regexp {_ASAP7_75t_(L|SL)$} $master]} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $guard} continue
        if {[flavour_twin $master R] eq "" || [dict exists $taken_back [$inst getName]]} continue
        dict set chosen [$inst getName] $inst
        incr count
        if {$count >= $per_path} break
      }
    }
    set done 0
    set undone 0
    foreach inst [dict values $chosen] {
      set flavour [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] ""]
      if {![swap_flavour $inst R]} continue
      # With keep_setup, take a swap back where it left the cell's output under that setup slack (ps)
      if {$keep_setup ne ""} {
        set output [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        set slack [expr {[llength $output] ? [get_property [lindex $output 0] slack_max] : ""}]
        if {[string is double -strict $slack] && $slack < $keep_setup} {
          swap_flavour $inst $flavour
          dict set taken_back [$inst getName] 1
          incr undone
          continue
        }
      }
      incr done
    }
    incr swapped $done
    note "hold round $round: $endpoints endpoints under $margin ps, $done cells swapped to RVT, $undone taken back"
    if {$done == 0 && $undone == 0} break
  }
  return $swapped
}

# Slew: the driver of each pin over its limit, swapped to SLVT
proc slew_swaps {} {
  set report [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
  set done 0
  foreach inst [dict values $drivers] {
    incr done [swap_flavour $inst SL]
  }
  note "slew: [dict size $drivers] drivers of pins over the limit, $done swapped to SLVT"
  return $done
}

# Nets with a pin over the slew limit
proc slew_miss_nets {} {
  set report [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  return [dict values $nets]
}

# Room in a row for a wider cell where it stands. A resized cell that does not fit is moved by the legalizer, and then
# its nets are routed again from the new place: in run 41, cells resized for slew moved up to 16.7 um, the rerouted
# net in front of one such inverter went from 3.6 to 6.7 fF, and its pin read 116.1 ps against 100 ps. The free sites
# beside each placed cell are read once, with the fillers out, and a cell fits where its new width is no more than the
# gap that it stands in; each resize then claims its sites.
proc row_neighbours {} {
  set rows {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {y cells} $rows {
      if {$y >= [$box yMin] && $y < [$box yMax]} { dict lappend rows $y [list [$box xMin] [$box xMax] ""] }
    }
  }
  set ::row_limits {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_limits [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set ::row_cells {}
  dict for {y cells} $rows { dict set ::row_cells $y [lsort -integer -index 0 $cells] }
}
# Free extent of the row around a cell: the left and right ends of the gap that it stands in, or {} if it overlaps
proc free_extent {inst} {
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $::row_cells $y] || ![dict exists $::row_limits $y]} { return {} }
  set left ""
  foreach extent [dict get $::row_limits $y] {
    lassign $extent x0 x1
    if {$x0 <= [$box xMin] && $x1 >= [$box xMax]} { lassign $extent left right }
  }
  if {$left eq ""} { return {} }
  foreach cell [dict get $::row_cells $y] {
    lassign $cell x0 x1 name
    if {$name eq [$inst getName]} continue
    if {$x1 <= [$box xMin]} { set left [expr {max($left, $x1)}] }
    if {$x0 >= [$box xMax]} { set right [expr {min($right, $x0)}]; break }
    if {$x0 < [$box xMax] && $x1 > [$box xMin]} { return {} }
  }
  return [list $left $right]
}
proc fits_in_place {inst master} {
  set extent [free_extent $inst]
  if {![llength $extent]} { return 0 }
  lassign $extent left right
  return [expr {[$master getWidth] <= $right - $left}]
}
# Record the sites that a cell will take once it has a wider master: to the right where there is room, else pushed
# left by what the right side lacks. Called before the swap.
proc claim_room {inst master} {
  set extent [free_extent $inst]
  if {![llength $extent]} return
  lassign $extent left right
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y [$box yMin]
  set width [$master getWidth]
  if {$x0 + $width > $right} { set x0 [expr {max($left, $right - $width)}] }
  set cells {}
  foreach cell [dict get $::row_cells $y] {
    if {[lindex $cell 2] eq [$inst getName]} { set cell [list $x0 [expr {$x0 + $width}] [$inst getName]] }
    lappend cells $cell
  }
  dict set ::row_cells $y [lsort -integer -index 0 $cells]
}

# Raise the driver of each data net to the first size of its kind and threshold voltage with at least twice its drive,
# or else to the largest size above it, among the sizes that fit where the driver stands. Run 39 left 13 nets over the
# target whose drivers were registers (SDFHx1) and gates of one size, which buffers and inverters alone could not
# raise. A data net whose driver has no larger size with room gets a buffer beside the driver for all its loads, so
# that the driver sees a short net. Clock nets are left to the tree's repair (flow/clock_slew.tcl), which sizes up by
# one step or splits the net.
# A net that has had its buffer keeps its extracted wire in this session, now ending at the buffer beside the driver,
# so its slew here no longer stands for the net, and it is not buffered again.
set eco_slew_buffers 0
set eco_slew_buffered {}
proc upsize_slew_drivers {nets} {
  set ladders {BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}}
  set resized 0
  set buffered 0
  foreach net $nets {
    if {[$net getSigType] eq "CLOCK" || [dict exists $::eco_slew_buffered [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    set larger ""
    set flavour SL
    if {[regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> kind drive - flavour]} {
      set sizes [expr {[dict exists $ladders $kind] ? [dict get $ladders $kind] : {2 3 4 5 6 8 10 12 16 24}}]
      set above ""
      foreach size $sizes {
        set candidate "${kind}x${size}_ASAP7_75t_$flavour"
        set master [[ord::get_db] findMaster $candidate]
        if {$master eq "NULL" || [string trimright $size f] <= $drive} continue
        set unusable 0
        foreach pattern $::dont_use {
          if {[string match $pattern $candidate]} { set unusable 1 }
        }
        if {$unusable || ![fits_in_place $inst $master]} continue
        set above $master
        if {[string trimright $size f] >= 2 * $drive} {
          set larger $master
          break
        }
      }
      if {$larger eq ""} { set larger $above }
    }
    if {$larger ne ""} {
      claim_room $inst $larger
      $inst swapMaster $larger
      note "slew: [$inst getName] on [$net getName], $name to [$larger getName]"
      incr resized
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {![llength $loads]} continue
    lassign [$driver getAvgXY] found x y
    set number $::eco_slew_buffers
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$flavour -net [$net getName] -load_pins $loads \
      -location [list [um $x] [um $y]] -buffer_name eco_slew_$number -net_name eco_slew_${number}_net
    note "slew: [$net getName] ($name) buffered for its [llength $loads] loads"
    dict set ::eco_slew_buffered [$net getName] 1
    incr ::eco_slew_buffers
    incr buffered
  }
  return [expr {$resized + $buffered}]
}

# Hold misses that no data-path cell can take: the capture register's leaf buffer goes to SLVT, which clocks its
# registers a few ps earlier. A swap stays where it raises the block's worst hold slack and keeps its worst setup slack
# at the lower of its value before and the guard; otherwise it is taken back. In run 25 one input path (cmd_data[3] to
# u_cmd.beat_index[0]) kept -0.3 ps after every data-path swap that setup allowed; its leaf buffer in SLVT gave +3.4 ps.
proc capture_swaps {guard} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  set endpoints [lmap path $paths {$path pin}]
  unset paths
  set done 0
  foreach pin $endpoints {
    if {[get_property $pin is_port]} continue
    set clock [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF*_ASAP7_75t_L [[$buffer getMaster] getName]]} continue
    set hold_before [sta::worst_slack -min]
    set setup_before [sta::worst_slack -max]
    if {![swap_flavour $buffer SL]} continue
    if {[sta::worst_slack -min] > $hold_before && [sta::worst_slack -max] >= min($setup_before, $guard)} {
      incr done
      note [format "capture clock: %s to SLVT for %s, worst hold %.1f to %.1f ps" [$buffer getName] [get_full_name $pin] \
        $hold_before [sta::worst_slack -min]]
    } else {
      swap_flavour $buffer L
    }
  }
  note "capture clock: [llength $endpoints] endpoints under 0 ps, $done leaf buffers swapped to SLVT"
  return $done
}

# Endpoints under the hold margin at the slow corner, where the larger insertion delay can leave a path short that
# passes at the fast one (run 21: 16 endpoints at SS, -7.0 ps), each taking one buffer at the endpoint where setup has
# room for its delay at the slow corner. Pins that the fast corner's list already pads are left out.
proc slow_hold_pins {margin guard pad_delay fast_misses} {
  set padded {}
  foreach miss $fast_misses { dict set padded [lindex $miss 0] 1 }
  set paths [find_timing_paths -path_delay min -corner slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
  set endpoints [lmap path $paths {$path pin}]
  unset paths
  set pins {}
  foreach pin $endpoints {
    if {[get_property $pin is_port] || [dict exists $padded [get_full_name $pin]]} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack < $pad_delay + $guard} continue
    lappend pins [list [get_full_name $pin] 1.0]
  }
  return $pins
}

# Snapshot of every instance: master, location and orientation
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Instances that are new, or whose master, location or orientation changed since a snapshot
proc changed_instances {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the new and resized cells with every other cell locked, each new cell with a site of room on each side,
# then give the locked cells back their status
proc place_changed {snapshot} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
      set status [$inst getPlacementStatus]
      if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  set new [get_cells -quiet eco_*]
  if {[llength $new]} { set_placement_padding -instances $new -left 1 -right 1 }
  detailed_placement -max_displacement {1500 300}
  if {[llength $new]} { set_placement_padding -instances $new -left 0 -right 0 }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  note "[llength $locked] unchanged cells held in place while the changed ones were legalized"
}

# Swaps first. Hold at 5 ps: a block's registers read 4 to 6 ps less hold slack in flat timing at the top than alone
# (closing traps of the sign-off command, asap7 at size), so the block leaves that much.
set hold_margin 5
set setup_guard 40
set hold_guard 15
# Where the guard leaves a path under zero, smaller guards follow: a swap to SLVT takes a few ps of hold at FF, and the
# hold swaps below take other cells, with setup room, back to RVT. In run 23 one path (-2.6 ps, 25 cells) kept its
# miss at the guard of 15 ps, and that miss alone started a reroute of the whole block.
foreach guard [list $hold_guard 8 4 0] {
  if {[sta::worst_slack -max] >= 0.0} break
  setup_swaps 0 $guard 4 3
}

# The path swaps start at the launch register's output, so its clock-to-output is never a candidate. In run 23 the one
# path left (-2.6 ps) had every data cell in SLVT, and its launch register (78.6 ps from clock to QN at SS) in LVT.
# Each launch register of a path still under zero goes to SLVT where its output keeps hold slack over the guard.
proc launch_swaps {guard} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set starts [lmap path $paths {get_property [lindex [get_property $path points] 0] pin}]
  unset paths
  set chosen {}
  foreach pin $starts {
    if {[get_property $pin is_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set hold [get_property $pin slack_min]
    if {[string is double -strict $hold] && $hold < $guard} continue
    dict set chosen [$inst getName] $inst
  }
  set done 0
  foreach inst [dict values $chosen] { incr done [swap_flavour $inst SL] }
  note "launch registers: [llength $starts] paths under 0 ps, $done registers swapped to SLVT"
}
if {[sta::worst_slack -max] < 0.0} { launch_swaps 4 }
hold_swaps $hold_margin $setup_guard 3
# A second pass with half the setup guard, one cell of a path a round, each swap taken back where it leaves less than
# 5 ps of setup slack, and the next cell of the path tried in its place. In run 25 one input path (cmd_data[3] to u_cmd.beat_index[0]) kept -0.4 ps with 31 ps of setup
# slack on its remaining LVT and SLVT cells, where no pad fits; two swaps chosen in one round took its setup below zero.
hold_swaps $hold_margin [expr {$setup_guard / 2}] 6 1 5.0
slew_swaps
if {[sta::worst_slack -min] < 0.0} { capture_swaps 10.0 }
report_stage $out eco_swapped extracted

# Then the cell changes, where the swaps left misses: setup by sizing, data slew at 10% under the limit, since rerouted
# nets read differently once extracted, clock pins over 55 ps, and hold under the margin at either corner
set slew_report [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
set slew_misses [regexp -all -line {\(VIOLATED\)} $slew_report]
set clock_drivers [clock_slew_drivers 55.0]
set hold_cells {HB4xp67_ASAP7_75t_R 36.0 BUFx2_ASAP7_75t_R 14.0}
set misses [hold_pins $hold_margin 20 [lindex $hold_cells 3]]
lappend misses {*}[slow_hold_pins $hold_margin 20 55.0 $misses]
set setup_misses [expr {[sta::worst_slack -max] < 0.0}]
set hold_misses [expr {[sta::worst_slack -min] < 0.0}]
note "after the swaps: $slew_misses slew misses, [llength $clock_drivers] clock drivers, [llength $misses] hold pins\
  under the margin, hold [expr {$hold_misses ? "missed" : "met"}], setup [expr {$setup_misses ? "missed" : "met"}]"
# Cells change only for a miss against a limit. A hold slack between zero and the margin alone does not start them:
# in run 22 six endpoints left at +2.0 to +5 ps by the swaps started a reroute of the whole block that had not ended
# after 3 hours (an incremental detailed route here costs about as much as the route stage). Where cells change for
# another miss, the hold pads still bring every pin up to the margin.
# GSE_ECO_SWAPS_ONLY=1 (make ECO_SWAPS_ONLY=1) stops here with the misses left, for a sign-off run in a session without room for the reroute
set swaps_only [expr {[info exists ::env(GSE_ECO_SWAPS_ONLY)] && $::env(GSE_ECO_SWAPS_ONLY)}]
set rerouted 0
# A hold miss starts the cell changes only where a pad fits the setup room: with none to insert, the route would run
# over the whole block and change nothing
set hold_changes [expr {$hold_misses && [llength $misses]}]
if {$hold_misses && !$hold_changes} {
  note "hold missed at pins where no pad fits the setup room; no cell change made for it"
}
if {($slew_misses || [llength $clock_drivers] || $hold_changes || $setup_misses) && $swaps_only} {
  note "GSE_ECO_SWAPS_ONLY=1: no cell change made; the misses above stay in the routed block"
} elseif {$slew_misses || [llength $clock_drivers] || $hold_changes || $setup_misses} {
  set rerouted 1

  # Change cells with the fillers out and the global router's incremental mode open
  remove_fillers
  # Stop before routing where the router would not fit the memory free, as in the route stage (flow/memory.tcl), unless
  # GSE_ROUTE_SWAP=1. The estimate counts the instances with the fillers out, as the route stage sees them.
  set instances [llength [[ord::get_db_block] getInsts]]
  set free_gb [memory_available_gb]
  note [format "router memory: %d instances, expected peak %.1f GB, %.1f GB free, %.1f GB held by this session" \
    $instances [router_peak_gb $instances] $free_gb [session_resident_gb]]
  if {![router_fits $instances $free_gb] && !([info exists ::env(GSE_ROUTE_SWAP)] && $::env(GSE_ROUTE_SWAP))} {
    utl::error FLW 10 [format "the ECO's route would need about %.1f GB with %.1f GB free; free memory or set GSE_ROUTE_SWAP=1" \
      [router_peak_gb $instances] $free_gb]
  }

  set snapshot [placement_snapshot]
  global_route -start_incremental
  # Slew misses left by the swaps: the driver of each net goes to twice its drive or more. The resizer's design repair
  # is not used here, since it times on its own estimates and not on the SPEF. Left free in run 36, it judged the
  # block by wire-load models and resized 33 cells, hold pads among them (HB4xp67 to BUFx2), which left -17.9 ps of
  # hold at FF on host_rd_rsp_tag[4]; on placement estimates it saw no miss at all on the two nets over the limit.
  # A larger driver loads the net in front of it, which can then pass the limit. The timing session keeps each net's
  # extracted wires while its pins change, so the sizing is repeated, one stage further back each round, until no data
  # net is over the target.
  row_neighbours
  if {$slew_misses} {
    for {set round 0} {$round < 6} {incr round} {
      set data_nets {}
      foreach net [slew_miss_nets] {
        if {[$net getSigType] ne "CLOCK"} { lappend data_nets $net }
      }
      if {![llength $data_nets]} break
      set changes [upsize_slew_drivers $data_nets]
      note "slew round $round: [llength $data_nets] data nets over the target, $changes drivers changed"
      if {!$changes} break
    }
  }
  if {$setup_misses} { repair_timing -setup -sequence "sizeup,swap" -setup_margin 5 -max_passes 20 }
  note "[pad_pins $hold_cells $misses 6 eco_hold] hold cells inserted"
  # A clock driver is made stronger only where the stronger cell fits where it stands. A buffer without that room, or
  # already the strongest, has its net split, with a second buffer of its size at the far half of its loads.
  set placed_drivers {}
  set split_nets {}
  foreach inst $clock_drivers {
    set master [[$inst getMaster] getName]
    set stronger [stronger_clock_cell $master]
    if {$stronger eq ""} {
      lappend placed_drivers $inst
    } elseif {[fits_in_place $inst [[ord::get_db] findMaster $stronger]]} {
      claim_room $inst [[ord::get_db] findMaster $stronger]
      lappend placed_drivers $inst
    } elseif {[string match BUF* $master]} {
      note "clock slew: no room for $stronger at [$inst getName]"
      lappend split_nets {*}[split_clock_net $inst]
    } else {
      note "clock slew: no room for $stronger at [$inst getName]; its pins keep their slew"
    }
  }
  lappend split_nets {*}[fix_clock_drivers $placed_drivers]
  place_changed $snapshot
  set changed [changed_instances $snapshot]
  note "[llength $changed] cells new, resized or moved"
  destroy_wires_of $changed
  foreach net $split_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
  if {[file exists $out/eco_congestion.rpt]} {
    utl::error FLW 9 "the ECO's incremental global route left overflow ($out/eco_congestion.rpt)"
  }
  write_db $out/eco_placed.odb
  route_changes $out/eco_drc.rpt 3 "the ECO's detailed route"

  # Fill as the route stage does, and check
  filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement -verbose
}
note [expr {$rerouted ? "cells changed and routed again" : "no cell changed after the swaps"}]

set_max_transition 100 [current_design]
report_stage $out final [expr {$rerouted ? "global_routing" : "extracted"}]

# Hand-off files of the routed block
write_db $out/final.odb
write_def $out/gse.def
write_verilog $out/gse.v
write_sdc $out/gse.sdc
