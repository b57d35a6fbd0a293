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
