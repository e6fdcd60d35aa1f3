# Floorplan and scan check

source [file join [file dirname [info script]] .. flow setup.tcl]
set odb [expr {[info exists ::env(GSE_ODB)] ? $::env(GSE_ODB) : "$build/place/global.odb"}]
puts "check_floorplan: reading $odb"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

# Verdict of one check
proc verdict {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set keepout_box [list [expr {$core_x1 - $keepout}] [expr {$core_y1 - $keepout}] [um [$die xMax]] [um [$die yMax]]]

# Overlap of a box with the keep-out
proc in_keepout {x0 y0 x1 y1} {
  lassign $::keepout_box kx0 ky0 kx1 ky1
  return [expr {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0}]
}

# Flow settings against the targets
verdict settings [expr {$utilization == 0.52 && $aspect == 0.5 && $die_size eq {298.08 150.12} && $keepout == 20.0 && $halo_pin == 5.0 && $halo_other == 2.0
  && $scan_chains == 16 && $signal_layers eq "M2-M7" && $top_signal_layer eq "M7"}] \
  "utilization $utilization, aspect $aspect, die $die_size um, keep-out $keepout um, halos $halo_pin/$halo_other um, $scan_chains chains, signals $signal_layers"

# Outline: the die fixed at RTL freeze, a 2:1 core, and utilization of the core less the keep-out no lower than the
# freeze's 52%, scan flops and macros counted, taps not
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set used [expr {($cell_area + $macro_area) / ($width * $height - $keepout * $keepout)}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
verdict outline [expr {abs($die_width - [lindex $die_size 0]) < 0.001 && abs($die_height - [lindex $die_size 1]) < 0.001}] \
  [format "die %.2f x %.2f um (fixed at %.2f x %.2f um)" $die_width $die_height {*}$die_size]
verdict aspect [expr {abs($width / $height - 2.0) < 0.02}] [format "core %.2f x %.2f um" $width $height]
verdict utilization [expr {$used >= $utilization - 0.01}] [format "%.1f%% of the core less the keep-out (%.0f%% at RTL freeze)" [expr {100 * $used}] [expr {100 * $utilization}]]

# Keep-out: a hard placement blockage, obstructions on M1 to M7, and no cell, pin or signal wire in it
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [um [$box xMin]] <= [lindex $keepout_box 0] && [um [$box yMin]] <= [lindex $keepout_box 1]
      && [um [$box xMax]] >= $core_x1 && [um [$box yMax]] >= $core_y1} { set blocked 1 }
}
set layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= [lindex $keepout_box 0] && [um [$box yMin]] <= [lindex $keepout_box 1]
      && [um [$box xMax]] >= $core_x1 && [um [$box yMax]] >= $core_y1} { lappend layers [[$box getTechLayer] getName] }
}
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} { lappend intruders [$inst getName] }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[in_keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} { lappend intruders [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [in_keepout [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]} {
      lappend intruders [$net getName]
      break
    }
  }
}
set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7} {expr {$layer in $layers ? [continue] : $layer}}]
verdict keepout [expr {$blocked && ![llength $missing] && ![llength $intruders]}] \
  "placement blockage [expr {$blocked ? "present" : "missing"}], obstructions missing on {$missing}, inside: [lrange $intruders 0 4]"

# Pin sides and layers by prefix, and the south edge in lane order
set wrong {}
set south_order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob $name {
    host_* { set edge south; set allowed $south_layers }
    cmd_* - ing_* { set edge west; set allowed $west_layers }
    egr_* { set edge east; set allowed $east_layers }
    default { set edge north; set allowed $north_layers }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" :
                      [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
      if {$side ne $edge || $layer ni $allowed} { lappend wrong "$name $side $layer" }
      if {$edge eq "south"} { lappend south_order [list [$box xMin] $name] }
    }
  }
}
verdict pin_sides [expr {![llength $wrong]}] "[llength $wrong] misplaced: [lrange $wrong 0 3]"

# South order: write lanes, index lane, read lanes 0 to 3, each group contiguous
set widths {}
foreach bterm [$block getBTerms] {
  regexp {^([^\[]*)} [$bterm getName] -> bus
  dict incr widths $bus
}
set groups {}
foreach pin [lsort -integer -index 0 $south_order] {
  set name [lindex $pin 1]
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $name -> bus - bit
  if {[string match host_wr_* $bus] || [string match host_rd_* $bus]} {
    set lane [expr {($bit eq "" ? 0 : $bit) / max(1, [dict get $widths $bus] / 4)}]
    set group [expr {[string match host_wr_* $bus] ? "write$lane" : "read$lane"}]
  } else {
    set group index
  }
  if {[lindex $groups end] ne $group} { lappend groups $group }
}
set expected {write0 write1 write2 write3 index read0 read1 read2 read3}
verdict pin_order [expr {$groups eq $expected}] "south edge west to east: $groups"

# Macros: orientation, pin edge facing a channel, on the track and site grids, inside the core, apart, flush or clear of the edge
set problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend boxes [list $inst [$inst getBBox]] }
}
foreach entry $boxes {
  lassign $entry inst box
  set name [$inst getName]
  set orient [$inst getOrient]
  set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
  if {$orient ni {R0 MY}} { lappend problems "$name is $orient" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name not fixed" }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { lappend problems "$name outside the core" }
  if {[in_keepout $x0 $y0 $x1 $y1]} { lappend problems "$name in the keep-out" }
  if {[$box yMin] % 48 != 0} { lappend problems "$name off the M4 track grid" }
  if {([$box xMin] - [$core xMin]) % 54 != 0} { lappend problems "$name off the site grid" }
  foreach {gap edge} [list [expr {$x0 - $core_x0}] west [expr {$core_x1 - $x1}] east [expr {$y0 - $core_y0}] south [expr {$core_y1 - $y1}] north] {
    if {$gap > 0 && $gap < 14.0} { lappend problems "$name [format %.2f $gap] um from the $edge edge" }
  }
  set pin_x [expr {$orient eq "MY" ? $x1 : $x0}]
  set facing [expr {$orient eq "MY" ? 1 : -1}]
  if {$pin_x == ($facing > 0 ? $core_x1 : $core_x0)} { lappend problems "$name pins against the core edge" }
  foreach other $boxes {
    lassign $other other_inst other_box
    if {$other_inst eq $inst} continue
    set ox0 [um [$other_box xMin]]; set oy0 [um [$other_box yMin]]; set ox1 [um [$other_box xMax]]; set oy1 [um [$other_box yMax]]
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} { lappend problems "$name overlaps [$other_inst getName]" }
    if {$oy0 < $y1 && $oy1 > $y0} {
      set clear [expr {$facing > 0 ? $ox0 - $x1 : $x0 - $ox1}]
      if {$clear >= 0 && $clear < $halo_pin} { lappend problems "$name pins [format %.2f $clear] um from [$other_inst getName]" }
    }
  }
}
verdict macros [expr {![llength $problems]}] "[llength $boxes] macros; [lrange $problems 0 3]"

# Clock port that reaches a clock pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} break
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Scan chains: each from its scan_in through SI and QN to its scan_out, one clock each, balanced, every scan flop on one
set flops {}
foreach inst [$block getInsts] {
  if {[string match ${scan_flop}x* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set problems {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domain ""
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    set name [$next getName]
    if {[dict get $flops $name]} { lappend problems "$name on two chains"; break }
    dict set flops $name 1
    set root [clock_root [$next findITerm CLK]]
    if {$domain eq ""} { set domain $root }
    if {$root ne $domain} { lappend problems "chain $chain mixes $domain and $root" }
    if {[[$next findITerm SE] getNet] eq "NULL"} { lappend problems "$name has no scan enable" }
    incr length
    set last $name
    set net [[$next findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {[$out getNet] ne $net} { lappend problems "chain $chain does not reach scan_out\[$chain\]" }
  if {[regexp {\.(stage|r)1((\\\[[0-9]+\\\])?)\$} $last]} { lappend problems "chain $chain ends on first stage $last" }
  dict lappend lengths $domain $length
}
set loose [llength [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]]
if {$loose} { lappend problems "$loose scan flops on no chain" }
set spread {}
dict for {domain counts} $lengths {
  set difference [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$difference > 3} { lappend problems "$domain chains differ by $difference" }
  lappend spread "$domain [llength $counts] x [tcl::mathfunc::min {*}$counts]..[tcl::mathfunc::max {*}$counts]"
}
verdict chains [expr {![llength $problems]}] "[join $spread {, }]; [lrange $problems 0 3]"

# Routing layers: signals on M2 to M7 only, M8 and M9 carry both supplies
set problems {}
set tech_layer(min) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set tech_layer(max) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {"$tech_layer(min)-$tech_layer(max)" ne $signal_layers} { lappend problems "database routes $tech_layer(min)-$tech_layer(max)" }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend problems "[$bterm getName] on [[$box getTechLayer] getName]" }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} { lappend problems "[$net getName] wired above M7"; break }
  }
}
foreach supply {VDD VSS} {
  set found {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { lappend found [[$box getTechLayer] getName] }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $found} { lappend problems "$supply has no $layer straps" }
  }
}
verdict routing_layers [expr {![llength $problems]}] "signals $tech_layer(min)-$tech_layer(max), supplies on M8 and M9; [lrange $problems 0 3]"

if {$failures} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
