set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# TIMING LIBRARIES
# The slow corner, unless LIB_CORNER asks for the typical or the fast one. A
# macro library named with CORNER in its path has a view for each corner.
# CORNERS loads several corners at once, for repair after the clock tree.
proc read_corner {corner args} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
    read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty {*}$args [string map [list CORNER $corner] $lib]
  }
}

suppress_message STA 1212
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    read_corner $corner -corner $corner
  }
} else {
  set corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
  read_corner $corner
}

# A database, or the netlist for the floorplan. Repair adds no DFFHQx4, which
# has no scan twin, and sizes RVT cells up to LVT only.
proc open_design {file} {
  if {[file extension $file] eq ".odb"} {
    read_db $file
  } else {
    read_verilog $file
    link_design $::env(DESIGN)
  }
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* *_ASAP7_75t_R}]
  if {$::env(SLVT_ALLOWED) == 0} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
}

# Clock arrival at the register clock pins of each clock and corner, counted
# from the clock port. It needs the signoff SDC helpers, which every SDC reads.
proc report_clock_arrivals {} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set lines {}
  dict for {clock pins} $arrivals {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "%-10s %-4s %5d registers  min %6.1f  max %6.1f  mean %6.1f  spread %5.1f ps" \
        $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
    }
  }
  return [join $lines "\n"]
}

# ROUTING LAYERS
# Signals start on M2, since M1 carries the cell pins and rails. A clock-tree
# stage that routes its trunks on layers of their own under a double-width
# rule leaves those layers on the block as the property clock_layers. They
# replace the level's clock layers in every stage that routes, global or
# incremental, so that no reroute moves a trunk or a leaf onto other layers,
# and they keep all their tracks for the trunks.
proc set_flow_routing_layers {} {
  set clock_layers $::env(CLOCK_LAYERS)
  set trunk_layers {}
  set property [odb::dbStringProperty_find [ord::get_db_block] clock_layers]
  if {$property ne "NULL"} {
    set clock_layers [$property getValue]
    lassign [split $clock_layers -] low high
    set tech [ord::get_db_tech]
    for {set level [[$tech findLayer $low] getRoutingLevel]} {$level <= [[$tech findLayer $high] getRoutingLevel]} {incr level} {
      lappend trunk_layers [[$tech findRoutingLayer $level] getName]
    }
  }
  puts "Clock layers $clock_layers"
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $clock_layers
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer [expr {$layer in $trunk_layers ? 0.0 : $adjustment}]
  }
}
