# Threshold-voltage swaps

# Name of a cell's twin in another flavour (L, SL or R), or "" where the cell has none
proc flavour_twin {master tag} {
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $master "_ASAP7_75t_$tag" twin]} { return "" }
  if {$twin eq $master || [[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

# Swap one instance to another flavour; returns 1 where it did
proc swap_flavour {inst tag} {
  set twin [flavour_twin [[$inst getMaster] getName] $tag]
  if {$twin eq ""} { return 0 }
  replace_cell [$inst getName] $twin
  return 1
}

# Setup: for each endpoint under the margin at the slow corner, swap the slowest cells of its path to SLVT, at most
# per_path of them, where each keeps hold slack over the guard (ps). The twins share footprint and pins, so nothing
# moves and the routing stays.
proc setup_swaps {margin guard per_path rounds} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Read every path's stages before any other query, which would invalidate the paths found
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
    set endpoints [llength $paths]
    set path_stages {}
    foreach path $paths {
      set stages {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend stages [list $pin [expr {$arrival - $previous}]]
        }
        set previous $arrival
      }
      lappend path_stages [lsort -real -decreasing -index 1 $stages]
    }
    unset paths

    # Choose every swap of the round, then make them
    set chosen {}
    foreach stages $path_stages {
      set count 0
      foreach stage $stages {
        if {$count >= $per_path} break
        set pin [lindex $stage 0]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[dict exists $chosen [$inst getName]]} {
          incr count
          continue
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [flavour_twin $master SL] eq ""} continue
        set hold [get_property $pin slack_min]
        if {[string is double -strict $hold] && $hold < $guard} continue
        dict set chosen [$inst getName] $inst
        incr count
      }
    }
    set done 0
    foreach inst [dict values $chosen] {
      incr done [swap_flavour $inst SL]
    }
    incr swapped $done
    note "setup round $round: $endpoints endpoints under $margin ps, $done cells swapped to SLVT"
    if {$done == 0} break
  }
  return $swapped
}
