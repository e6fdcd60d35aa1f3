# Hold and slew ECO on the routed gse, by threshold-voltage swaps
#
# Each fix swaps a cell for its twin of another threshold voltage. The twins share the footprint and pins, so the
# routing stays as it is and no cell moves. Hold misses at the fast corner take slower (RVT) cells on their data path,
# where setup at the slow corner has room; slew misses take a faster (SLVT) driver. An ECO that inserted buffers on a
# trial routed database left nets near the new cells open in detailed routing (DRT-0206), so the routed block takes no
# new cells here: hold buffers go in at the global route stage, with a margin.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
set out $build/route
open_routed_stage $out/routed.odb
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# Time on extracted wires at both corners, from the SPEF that flow/extract.tcl wrote in a session of its own, since
# extraction drops the router's patches from the database that this stage hands on. Without the SPEF read into each
# corner, run 16 was timed here with no wire load (+20.1 ps of setup slack at SS, where sign-off read -296.3 ps).
foreach corner {slow fast} { read_spef -corner $corner $out/eco.spef }
report_stage $out routed extracted

# Hold: for each endpoint under the margin at the fast corner, swap up to two cells of its data path, nearest the
# endpoint first, to RVT, where each keeps setup slack over the guard at the slow corner
proc hold_swaps {margin guard rounds} {
  set swapped 0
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
        if {[flavour_twin $master R] eq ""} continue
        dict set chosen [$inst getName] $inst
        incr count
        if {$count >= 2} break
      }
    }
    set done 0
    foreach inst [dict values $chosen] {
      incr done [swap_flavour $inst R]
    }
    incr swapped $done
    note "hold round $round: $endpoints endpoints under $margin ps, $done cells swapped to RVT"
    if {$done == 0} break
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

# Hold at 5 ps: a block's registers read 4 to 6 ps less hold slack in flat timing at the top than alone (closing traps
# of the sign-off command, asap7 at size), so the block leaves that much
set hold_margin 5
set setup_guard 40
set hold_guard 15
setup_swaps 0 $hold_guard 4 3
hold_swaps $hold_margin $setup_guard 3
slew_swaps
report_stage $out final extracted

# Hand-off files of the routed block
write_db $out/final.odb
write_def $out/gse.def
write_verilog $out/gse.v
write_sdc $out/gse.sdc
