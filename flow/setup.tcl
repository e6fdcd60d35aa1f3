# Flow setup for gse

# Paths
set design gse
set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(GSE_BUILD)] ? $::env(GSE_BUILD) : "$root/build/flow"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $build/lib

# Libraries
set flavours {LVT SLVT RVT}
set base_flavour LVT
set cell_groups {AO INVBUF OA SEQ SIMPLE}
set cell_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set macros {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

# Flops keep their size until the clock tree is built. Resizing one changes the load of an ideal clock net with 20,000
# pins, which made repair ten times slower.
set placement_dont_use {SDFH*}

# Floorplan
set utilization 0.52
set aspect 0.5
set die_margin 1.08
# Outline fixed at RTL freeze (1e6d1bc), where it gave the core 52% starting utilization. Later repairs of the RTL are
# placed into the same outline.
set die_size {298.08 150.12}
set keepout 20.0
set halo_pin 5.0
set halo_other 2.0
set macro_gap 10.0
# The index ring's two macros face each other with 2 x 530 data and address pins on M4. In a 10 um channel the global
# route of run 15 overflowed at the channel's mouth (ring read and write data), before any hold buffer was added there.
set ring_channel 30.0
set south_layers {M5 M7}
set west_layers {M4 M6}
set east_layers {M4 M6}
set north_layers {M5}
set tap_distance 25
set region_limit 0.60

# Regions for the free-area check, a partition of the core in fractions of its width and height, with the units that
# each holds. Each unit is in the region that holds the most of its cell area in a global placement of the current RTL
# (runs/region_check.rst, *Regions from a placement*), where 76% of the cell area falls in its unit's region. The
# index address unit shares the west with the command decoder, and sits between the ring macros and the west pins; the
# tracker's logic and the contexts go east of its register files, beside the packer.
set regions {
  west_north    {0.00 0.30 0.30 1.00} {u_cmd u_idx_addr}
  west_south    {0.00 0.00 0.30 0.30} {u_unpacker}
  centre_north  {0.30 0.38 0.64 1.00} {u_idx_fetch}
  centre_south  {0.30 0.00 0.64 0.38} {u_iter}
  east          {0.64 0.00 1.00 1.00} {u_ctx u_tracker u_packer u_xfifo u_egress}
}

# Power grid
set bump_pitch 50.0
set bump_stagger 25.0
set bump_origin 12.5
set bump_pad 16.0
set macro_power_mw {fakeram7_64x256 2.0 fakeregfile_128x64 1.5 fakeregfile_64x64 1.5}
set typical_volts 0.70

# Scan
set scan_chains 16
set port_chains {15}
set scan_flop SDFH

# Routing
set signal_layers M2-M7
set clock_layers M2-M7
set top_signal_layer M7

# Placement and repair, on the thread count given to openroad (make THREADS=N)
set threads [expr {[llength [info commands thread_count]] ? [thread_count] : 1}]
set place_density 0.62
set setup_margin 0

# Bump centres of each rail: a lattice at the bump pitch from the die's lower left corner, the second rail staggered,
# every pad wholly on the die
proc bump_sites {die_width die_height} {
  set sites {}
  foreach net {VDD VSS} start [list $::bump_origin [expr {$::bump_origin + $::bump_stagger}]] {
    set points {}
    for {set x $start} {$x + $::bump_pad / 2 <= $die_width} {set x [expr {$x + $::bump_pitch}]} {
      for {set y $start} {$y + $::bump_pad / 2 <= $die_height} {set y [expr {$y + $::bump_pitch}]} {
        lappend points $x $y
      }
    }
    dict set sites $net $points
  }
  return $sites
}

# Run-time Liberty copy of a cell group at one corner and flavour
proc cell_lib {group flavour corner} {
  return "$::libdir/asap7_${group}_${flavour}_${corner}.lib"
}

# Every cell library of one corner
proc corner_libs {corner {flavours ""}} {
  if {$flavours eq ""} { set flavours $::flavours }
  set libs {}
  foreach flavour $flavours {
    foreach group $::cell_groups { lappend libs [cell_lib $group $flavour $corner] }
  }
  return $libs
}

# Macro Liberty without power groups
proc macro_lib {macro} {
  return "$::libdir/$macro.lib"
}

# Read technology, cells and macros
proc load_libraries {{corner SS}} {
  suppress_message STA 1212
  suppress_message ODB 394
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $::flavours {
    set tag [string map {LVT L SLVT SL RVT R} $flavour]
    read_lef $::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::macros { read_lef $::platform/lef/$macro.lef }
  foreach lib [corner_libs $corner] { read_liberty $lib }
  foreach macro $::macros { read_liberty [macro_lib $macro] }
}

# Wire parasitics, flow settings and dont-use cells
proc set_flow_options {} {
  set_thread_count $::threads
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
  set_dont_use $::placement_dont_use
}

# Open a stage database with libraries and constraints
proc open_stage {odb {sdc constraints/func.sdc}} {
  load_libraries
  read_db $odb
  set_flow_options
  if {$sdc ne ""} { read_constraints $sdc }
}

# Read an SDC from the project root, leaving scan_en free
proc read_constraints {sdc} {
  set ::scan_en_free 1
  read_sdc $::root/$sdc
}

# Macros of one master whose instance names match a pattern
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Nanometres from microns
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Microns from nanometres
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Stage log line
proc note {text} {
  puts "gse: $text"
}
