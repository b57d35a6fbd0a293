source flow/setup.tcl
open_design $build/route.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $build/reports

# ROUNDS
# ECO_ROUNDS lists the rounds, each on a fresh extraction of the routed
# wires, read for each corner as signoff does: 'repair' mends slew, setup and
# hold, and 'clock' runs the level's own clock ECO (ECO_CLOCK_TCL) with no
# data-path repair, so that the repair of the next round sees the new clock
# wires extracted. The default is one repair round.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : "repair"}]
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all"}]
# ECO_SETUP_MARGIN (ps) is kept above zero slack in the setup repair, for
# what the reroute after it costs: the top's first ECO reached +1.7 ps on its
# own estimate and -16.6 ps once routed and extracted (run 011).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]

# The wires are extracted from a copy of the database in a session of its
# own (flow/extract.tcl), since extraction drops the router's patches, which
# the wires kept by an incremental reroute still need.
proc eco_extract {spef} {
  global build
  write_db $build/eco_extract.odb
  exec env EXTRACT_ODB=$build/eco_extract.odb EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/extract.tcl >@ stdout 2>@ stderr
  file delete $build/eco_extract.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
}

# Every signal net is routed again. The partition also routes every net again
# in the incremental global route; at the top that overflowed (GRT-0232, run
# 011), so ECO_REROUTE=guides keeps the old guides of the unchanged nets.
# ECO_REROUTE=changed routes again only the nets of new, resized or moved
# cells, and keeps every other wire.
proc destroy_signal_wires {nets} {
  set count 0
  foreach net $nets {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  puts "ECO: $count nets rerouted"
}

# Nets on a non-default rule wider than a layer's minimum width are routed
# again with the changed nets. In run 028 the detailed route of the ECO put a
# rerouted leaf net 0.032 um beside the far partition's launch, which it had
# kept, 0.160 um wide on M6, where the kit's spacing table asks 0.072 um of a
# wire that wide, and reported no violation; signoff's routing check found
# the two markers. The route stage, which routes both together, left none.
proc wide_rule_nets {} {
  set wide {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
        lappend wide $net
        break
      }
    }
  }
  return $wide
}

# The detailed route of an ECO can stop on DRT-1231, a pin without an access
# point, on a net whose wires were kept: the top's repair round of run 023
# stopped so on the scan input of an estimator register that it had not
# touched, beside cells that it had moved. The router names each such pin in
# its log ("Pin NAME does not have access point"), which is kept for the
# round; the wires of every net on those
# pins' cells are destroyed as well, and the route runs again, at most
# twice. The error message itself holds only the code. Any other error, or
# a stop that names no pin, ends the stage.
proc eco_detailed_route {round_index} {
  global block reports
  for {set attempt 1} {1} {incr attempt} {
    set log $reports/eco${round_index}_route$attempt.log
    utl::teeFileBegin $log
    set failed [catch {
      detailed_route \
        -output_drc $reports/eco${round_index}_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) (?:has no|does not have) access point} $text] {set pin}]]
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= 3} {
      error "ECO: detailed route stopped ($message)"
    }
    set nets {}
    foreach pin $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: no cell for the pin $pin"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set nets [$iterm getNet] 1
        }
      }
    }
    puts "ECO: [llength $pins] pins without access point, their cells' nets routed again: [join $pins {, }]"
    destroy_signal_wires [dict keys $nets]
  }
}

set round_index 0
foreach round $rounds {
  incr round_index
  set spef [expr {$round_index == 1 ? "$build/route.spef" : "$build/eco_round$round_index.spef"}]
  eco_extract $spef

  puts "ECO: round $round_index ($round), before"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  # Cells that the round leaves alone are locked, so that legalization moves
  # only new, resized and moved ones.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  set_flow_routing_layers
  global_route -start_incremental
  if {$round eq "clock"} {
    source $::env(ECO_CLOCK_TCL)
  } else {
    # Signoff's extraction reads slew on long nets about 22% above this
    # one's, so the slew repair keeps a 25% margin.
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 25 -cap_margin 10
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -repair_tns 100 -max_passes 10 -setup_margin $setup_margin
    repair_timing -hold -hold_margin 10 -max_buffer_percent 5
  }

  # A changed cell that the tree stage left FIRM, such as a resized or moved
  # clock buffer, is legalized as well and FIRM again after: run 024's ECO
  # left ten resized clock buffers overlapping their locked neighbours, and
  # its placement check stopped the stage (DPL-0033).
  set changed {}
  set firm {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
      if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend firm $inst
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
  puts "ECO: round $round_index, [llength $changed] new, resized or moved cells"

  # REROUTE
  if {$reroute eq "changed"} {
    set nets {}
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set nets [$iterm getNet] 1
        }
      }
    }
    foreach net [wide_rule_nets] {
      dict set nets $net 1
    }
    destroy_signal_wires [dict keys $nets]
    global_route -end_incremental -congestion_report_file $reports/congestion_eco$round_index.rpt
  } elseif {$reroute eq "guides"} {
    global_route -end_incremental -congestion_report_file $reports/congestion_eco$round_index.rpt
    destroy_signal_wires [$block getNets]
  } else {
    destroy_signal_wires [$block getNets]
    global_route -end_incremental -congestion_report_file $reports/congestion_eco$round_index.rpt
  }

  eco_detailed_route $round_index
  if {[check_antennas -report_file $reports/eco${round_index}_antennas.rpt] > 0} {
    error "ECO: antenna violations"
  }
  if {![design_is_routed]} {
    error "ECO: unrouted nets"
  }
}

check_placement -verbose
write_db $build/eco.odb

# The last round's result, extracted, for the log.
eco_extract $build/eco.spef
puts "ECO: after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
