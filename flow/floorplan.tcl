# Floorplan of gse

source [file join [file dirname [info script]] setup.tcl]
set out $build/floorplan
file mkdir $out

# Read the netlist
load_libraries
read_verilog $build/synth/$design.v
link_design $design
set block [ord::get_db_block]

# Sum cell and macro areas, each flop counted at the area of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster "${scan_flop}x${drive}_ASAP7_75t_$flavour"]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core of the fixed outline. Its height is a whole number of rows that puts the top edge on the M4 track grid, so that
# macros flush with it have their pins on track.
set row_height 0.27
set site_width 0.054
set core_width [expr {[lindex $die_size 0] - 2 * $die_margin}]
set core_height [expr {[lindex $die_size 1] - 2 * $die_margin}]
set rows [expr {round($core_height / $row_height)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || $rows % 8 != 4} { error "gse: core height $core_height um is not 8n + 4 rows" }
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout * $keepout)}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set core_x [expr {$die_margin}]
set core_y [expr {$die_margin}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_flow_options
note [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $start_utilization}]]

# Swap flops to scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Place a macro with its lower left corner at x y, on the M4 track grid in y
proc place_at {inst x y orient} {
  set y [expr {0.048 * round($y / 0.048)}]
  set x [expr {0.054 * round(($x - $::core_x) / 0.054) + $::core_x}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Index buffer ring in the north-west, both pin edges facing the channel between the two macros
set ring_even [find_macros fakeram7_64x256 *ring_even*]
set ring_odd [find_macros fakeram7_64x256 *ring_odd*]
if {[llength $ring_even] != 1 || [llength $ring_odd] != 1} { error "gse: index ring macros not found" }
set ram_width [um [[$ring_even getMaster] getWidth]]
set ram_height [um [[$ring_even getMaster] getHeight]]
set ram_y [expr {$core_top - $ram_height}]
place_at $ring_even $core_x $ram_y MY
place_at $ring_odd [expr {$core_x + $ram_width + $ring_channel}] $ram_y R0
set ring_right [expr {$core_x + 2 * $ram_width + $ring_channel}]

# Group metadata and reorder banks in a row in the north centre, pairs back to back and pin edges facing channels
set meta [find_macros fakeregfile_128x64 *u_meta*]
set reorder [find_macros fakeregfile_128x64 *u_reorder*]
if {[llength $meta] != 1 || [llength $reorder] != 4} { error "gse: tracker macros not found" }
set rf_width [um [[$meta getMaster] getWidth]]
set rf_height [um [[$meta getMaster] getHeight]]
set row_width [expr {5 * $rf_width + 2 * $macro_gap}]
set rf_y [expr {$core_top - $rf_height}]
set x [expr {max($ring_right + 2 * $halo_other, $core_x + ($core_width - $row_width) / 2)}]
set meta_left $x
place_at $meta $x $rf_y MY
set x [expr {$x + $rf_width + $macro_gap}]
set rf_step [expr {0.054 * ceil($rf_width / 0.054)}]
foreach {left right} $reorder {
  place_at $left $x $rf_y R0
  place_at $right [expr {$x + $rf_step}] $rf_y MY
  set x [expr {$x + 2 * $rf_step + $macro_gap}]
}

# Crossing FIFO as a 2 x 2 group at the east edge below the keep-out: write pins west toward the packer, read pins east toward egress
set banks [find_macros fakeregfile_64x64 *u_bank*]
if {[llength $banks] != 4} { error "gse: crossing FIFO macros not found" }
set fifo_width [um [[[lindex $banks 0] getMaster] getWidth]]
set fifo_height [um [[[lindex $banks 0] getMaster] getHeight]]
set egress_channel 15.0
set fifo_x [expr {$core_right - $egress_channel - 2 * $fifo_width}]
set fifo_top [expr {$core_top - $keepout - $halo_other}]
set fifo_step [expr {0.048 * ceil($fifo_height / 0.048)}]
set fifo_column [expr {0.054 * ceil($fifo_width / 0.054)}]
set fifo_bottom [expr {0.048 * floor(($fifo_top - 2 * $fifo_step) / 0.048)}]
foreach {west east} $banks row {1 0} {
  set y [expr {$fifo_bottom + $row * $fifo_step}]
  place_at $west $fifo_x $y R0
  place_at $east [expr {$fifo_x + $fifo_column}] $y MY
}

# Halos: pin edges 5 um, other edges 2 um, none against the core edge or another macro. Soft blockages keep logic out
# during global placement and still admit repair buffers.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set west [expr {[dbu [expr {$pins_east ? $halo_other : $halo_pin}]]}]
  set east [expr {[dbu [expr {$pins_east ? $halo_pin : $halo_other}]]}]
  set edge [dbu $halo_other]
  foreach other $macro_boxes {
    if {[$other yMin] < $y1 && [$other yMax] > $y0} {
      if {[$other xMax] == $x0} { set west 0 }
      if {[$other xMin] == $x1} { set east 0 }
    }
  }
  set south $edge
  set north $edge
  foreach other $macro_boxes {
    if {[$other xMin] < $x1 && [$other xMax] > $x0} {
      if {[$other yMax] == $y0} { set south 0 }
      if {[$other yMin] == $y1} { set north 0 }
    }
  }
  set cx0 [dbu $core_x]; set cy0 [dbu $core_y]; set cx1 [dbu $core_right]; set cy1 [dbu $core_top]
  set bx0 [expr {max($cx0, $x0 - $west)}]
  set bx1 [expr {min($cx1, $x1 + $east)}]
  set by0 [expr {max($cy0, $y0 - $south)}]
  set by1 [expr {min($cy1, $y1 + $north)}]
  foreach {ax0 ay0 ax1 ay1} [list $bx0 $by0 $x0 $by1  $x1 $by0 $bx1 $by1  $x0 $by0 $x1 $y0  $x0 $y1 $x1 $by1] {
    if {$ax1 > $ax0 && $ay1 > $ay0} {
      [odb::dbBlockage_create $block $ax0 $ay0 $ax1 $ay1] setSoft
    }
  }
}

# Keep-out at the north-east corner: no cell, pin or signal wire on M1 to M7
set keepout_box [list [dbu [expr {$core_right - $keepout}]] [dbu [expr {$core_top - $keepout}]] [dbu $die_width] [dbu $die_height]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# Cut the rows that run into the keep-out
set keepout_x [lindex $keepout_box 0]
set keepout_y [lindex $keepout_box 1]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} continue
  set site [$row getSite]
  set sites [expr {($keepout_x - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Cut rows around macros and insert taps and end caps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_other -halo_width_y $halo_other

# Spread the ports of one edge evenly over a span, in order, on a track of the first layer, or alternating with the second where the pitch is short
proc place_edge {ports edge from to layers} {
  set tech [ord::get_db_tech]
  set count [llength $ports]
  if {$count == 0} return
  set step [expr {($to - $from) / $count}]
  set first [$tech findLayer [lindex $layers 0]]
  set track [um [$first getPitch]]
  set both [expr {$step < 2 * $track && [llength $layers] > 1}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$both ? $index % 2 : 0}]]
    set width [um [[$tech findLayer $layer] getWidth]]
    set pitch [um [[$tech findLayer $layer] getPitch]]
    set offset [expr {$layer in {M4 M5} ? 0.012 : 0.016}]
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    switch $edge {
      south { set location [list $along 0.096]; set size [list $width 0.192] }
      north { set location [list $along [expr {[um [[$::block getDieArea] yMax]] - 0.096}]]; set size [list $width 0.192] }
      west { set location [list 0.096 $along]; set size [list 0.192 $width] }
      east { set location [list [expr {[um [[$::block getDieArea] xMax]] - 0.096}] $along]; set size [list 0.192 $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Ports of the buses whose names match a pattern, bus by bus and bit by bit
proc bus_bits {pattern} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    regexp {^([^\[]*)(\[([0-9]+)\])?$} [$bterm getName] -> bus - bit
    if {[string match $pattern $bus]} {
      lappend bits [list [$bterm getName] $bus [expr {$bit eq "" ? 0 : $bit}]]
    }
  }
  return [lmap bit [lsort -index 1 [lsort -integer -index 2 $bits]] {lindex $bit 0}]
}

# Ports of one lane of a lane bus (lane k holds the k-th slice)
proc lane_bits {name lane lanes} {
  set bits [bus_bits $name]
  set width [expr {[llength $bits] / $lanes}]
  return [lrange $bits [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
}

# South edge, west to east: write lanes, index lane, read lanes 0 to 3, each lane's request and response together
set south {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach bus {host_wr_valid host_wr_addr host_wr_data host_wr_mask host_wr_op host_wr_credit} {
    lappend south {*}[lane_bits $bus $lane 4]
  }
}
foreach bus {host_active host_idx_req_valid host_idx_req_addr host_idx_req_tag host_idx_req_credit host_idx_rsp_valid host_idx_rsp_tag host_idx_rsp_data host_idx_rsp_error} {
  lappend south {*}[bus_bits $bus]
}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach bus {host_rd_req_valid host_rd_req_addr host_rd_req_size host_rd_req_tag host_rd_req_credit host_rd_rsp_valid host_rd_rsp_tag host_rd_rsp_data host_rd_rsp_error} {
    lappend south {*}[lane_bits $bus $lane 4]
  }
}
place_edge $south south [expr {$core_x + 1}] [expr {$core_right - 1}] $south_layers

# West edge below the index ring, ingress to the south and commands above it
set west [concat [bus_bits ing_*] [bus_bits cmd_*]]
place_edge $west west [expr {$core_y + 1}] [expr {$ram_y - $halo_pin}] $west_layers

# East edge beside the crossing FIFO, below the keep-out
set east [bus_bits egr_*]
place_edge $east east $fifo_bottom [expr {$fifo_bottom + 2 * $fifo_step}] $east_layers

# North edge, in the two gaps of the macro row. Scan chains are cut into strips from west to east, so the western chains'
# scan ports go between the index ring and the group metadata, and the rest with the clocks, resets and scan controls
# between the reorder banks and the keep-out.
set west_chains [expr {$scan_chains / 2 - 1}]
set north_west {}
set north_east {core_clk core_rst_n port_clk port_rst_n scan_en scan_mode}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < $west_chains} { lappend north_west {*}$pair } else { lappend north_east {*}$pair }
}
place_edge $north_west north [expr {$ring_right + $halo_other + 1}] [expr {$meta_left - $halo_pin - 1}] $north_layers
place_edge $north_east north [expr {$x + $halo_pin}] [expr {$core_right - $keepout - 1}] $north_layers

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "gse: port [$bterm getName] has no place" }
}

write_db $out/floorplan.odb
note "floorplan written"
