# Scan chain order after the clock tree

# Each chain keeps its flops, its ends and its length, and is threaded again leaf buffer by leaf buffer, so that a shift
# path crosses between leaf nets only where the chain moves to the next leaf. Stitched by location alone (run 16),
# 6,789 scan inputs needed hold buffers, most of them between flops of neighbouring leaves.

# Buffers that repair put on a net, followed to the pins that they drive
proc driven_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend pins {*}[driven_pins $out] }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# Scan input driven from a net, through buffers
proc next_scan_input {net} {
  foreach iterm [driven_pins $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  return ""
}

# Remove buffers left without a load, and their output nets
proc remove_idle_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] + [llength [$out getBTerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Leaf net of a flop and the place of its driver
proc leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return [list [$net getName] 0 0] }
  lassign [[$driver getInst] getLocation] x y
  return [list [$net getName] $x $y]
}

# Units of a chain: a synchronizer's stages stay together, in order, as scan_stitch.tcl placed them
proc chain_units {flops} {
  set units {}
  set unit {}
  set previous_key ""
  foreach flop $flops {
    set name [$flop getName]
    if {[regexp {^(.*)\.(?:stage|r)([0-9])((?:\\\[[0-9]+\\\])?)\$} $name -> prefix stage bit]} {
      regsub {\.g_third$} $prefix {} prefix
      set key "$prefix|$bit"
    } else {
      set key $name
    }
    if {$key ne $previous_key && [llength $unit]} {
      lappend units $unit
      set unit {}
    }
    lappend unit $flop
    set previous_key $key
  }
  if {[llength $unit]} { lappend units $unit }
  return $units
}

proc restitch_chains {chains band record_in record_out} {
  set block [ord::get_db_block]
  set domains {}
  set handle [open $record_in]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 6} { dict set domains [lindex $line 1] [lindex $line 2] }
  }
  close $handle
  set record [open $record_out w]
  set crossings_before 0
  set crossings_after 0
  set total 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    # Read the chain from its scan input port
    set port [$block findBTerm "scan_in\[$chain\]"]
    set head_net [$port getNet]
    set flops {}
    set iterm [next_scan_input $head_net]
    while {$iterm ne ""} {
      set flop [$iterm getInst]
      lappend flops $flop
      set iterm [next_scan_input [[$flop findITerm QN] getNet]]
    }
    if {[llength $flops] == 0} { error "gse: no scan flop follows scan_in\[$chain\]" }
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set driver [[$out_port getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "gse: no buffer drives scan_out\[$chain\]"
    }
    set out_buffer [$driver getInst]

    # Group the chain's units by the leaf net of their first flop
    set leaves {}
    foreach unit [chain_units $flops] {
      lassign [leaf_of [lindex $unit 0]] leaf x y
      if {![dict exists $leaves $leaf]} { dict set leaves $leaf [list $x $y {}] }
      lassign [dict get $leaves $leaf] x y members
      lappend members $unit
      dict set leaves $leaf [list $x $y $members]
    }

    # Snake through the leaves by bands, and through each leaf's units nearest first
    set ordered_leaves {}
    dict for {leaf value} $leaves {
      lassign $value x y members
      set row [expr {$y / $band}]
      lappend ordered_leaves [list $row [expr {$row % 2 ? -$x : $x}] $members]
    }
    set order {}
    set last_x ""
    set last_y ""
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered_leaves]] {
      set members [lindex $entry 2]
      while {[llength $members]} {
        set best 0
        if {$last_x ne ""} {
          set best_distance ""
          for {set i 0} {$i < [llength $members]} {incr i} {
            lassign [[lindex $members $i 0] getLocation] x y
            set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
              set best $i
              set best_distance $distance
            }
          }
        }
        set unit [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order {*}$unit
        lassign [[lindex $unit end] getLocation] last_x last_y
      }
    }
    if {[llength $order] != [llength $flops]} { error "gse: chain $chain lost flops in reordering" }

    # Count the shift paths between two leaf nets, before and after
    foreach list [list $flops $order] name {before after} {
      set previous ""
      foreach flop $list {
        set leaf [lindex [leaf_of $flop] 0]
        if {$previous ne "" && $leaf ne $previous} { incr crossings_$name }
        set previous $leaf
      }
    }

    # Thread the scan inputs again, and hang the scan output buffer on the new last flop
    set previous_net $head_net
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$flop findITerm QN] getNet]
    }
    set input [$out_buffer findITerm A]
    $input disconnect
    $input connect $previous_net
    puts $record "chain $chain [dict get $domains $chain] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    incr total [llength $order]
  }
  close $record
  set removed [remove_idle_buffers $block]
  note "scan chains threaded by leaf: $total flops, shift paths between leaf nets $crossings_before before and $crossings_after after, $removed idle buffers removed"
}
