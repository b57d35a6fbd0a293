source flow/setup.tcl
open_design $build/eco.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
file mkdir $reports

# THRESHOLD ECO
# Setup and hold are repaired on the routed and extracted ECO database by
# threshold swaps alone. A swap keeps the cell's footprint and pins, so it needs no
# legalization and no new wire, and the extracted parasitics stay those of
# the routed wires: what this stage measures is what the final extraction
# reads. At the top the ECO's repair reached +20.3 ps on its own estimate and
# -25.7 ps once its new cells were routed (run 012). The margin
# (ECO_SETUP_MARGIN, ps) is kept above zero slack. Only the clock slew step
# below routes a few clock nets again, ahead of the swaps.
#
# The wires are extracted from a copy of the database in a session of its own
# (flow/extract.tcl), since extraction drops the router's patches.
proc vt_extract {spef} {
  global build
  write_db $build/eco_vt_extract.odb
  exec env EXTRACT_ODB=$build/eco_vt_extract.odb EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/extract.tcl >@ stdout 2>@ stderr
  file delete $build/eco_vt_extract.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
vt_extract $build/eco_vt.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
proc vt_unrouted {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unrouted_before [vt_unrouted $block]

# A level's own clock trim (ECO_VT_CLOCK_TCL) swaps flavours of clock
# buffers first, so that the setup swaps see its clock.
if {[info exists ::env(ECO_VT_CLOCK_TCL)]} {
  source $::env(ECO_VT_CLOCK_TCL)
}

# CLOCK SLEW
# signoff holds every register clock pin to 60 ps at TT, and no swap mends a
# pin whose edge is slow from its wire. Run 017 left 12 pins at up to 69.5 ps
# behind two leaves whose sinks the ECO's clock round had split by count,
# which left five and seven registers about 40 um from their driver, next to
# a sibling leaf. Pins over ECO_SLEW_TARGET at ECO_SLEW_CORNER (54 ps at TT,
# so that the swaps after this step keep some room) are repaired here, only
# the nets touched are routed again, and a fresh extraction confirms them,
# for at most ECO_SLEW_ROUNDS rounds. The corner must be among CORNERS.
set slew_target [expr {[info exists ::env(ECO_SLEW_TARGET)] ? $::env(ECO_SLEW_TARGET) : 54.0}]
set slew_corner [expr {[info exists ::env(ECO_SLEW_CORNER)] ? $::env(ECO_SLEW_CORNER) : "TT"}]
set slew_rounds [expr {[info exists ::env(ECO_SLEW_ROUNDS)] ? $::env(ECO_SLEW_ROUNDS) : 2}]
if {$slew_corner ni $::env(CORNERS)} {
  error "ECO slew: corner $slew_corner is not loaded (CORNERS = $::env(CORNERS))"
}

# Slew of a pin at that corner, rise or fall, in ps.
proc slew_at {pin} {
  set vertex [lindex [$pin vertices] 0]
  set scenes [list [sta::find_scene $::slew_corner]]
  set worst 0.0
  foreach transition {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $transition $scenes max 0 3])}]
  }
  return $worst
}
proc slew_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc slew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc slew_distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [ord::dbu_to_microns [expr {abs($x - $other_x) + abs($y - $other_y)}]]
}

# Register clock pins over a bound, worst first, as {slew iterm}. Macro
# clock pins are held to their own Liberty limits instead.
proc slew_over {bound} {
  set over {}
  set ::slew_pin_count 0
  foreach pin [all_registers -clock_pins] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    incr ::slew_pin_count
    set slew [slew_at $pin]
    if {$slew > $bound} {
      lappend over [list $slew $iterm]
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}
proc slew_report {label over} {
  if {[llength $over] == 0} {
    puts [format "ECO slew: %s, no register clock pin over %.1f ps at %s" $label $::slew_target $::slew_corner]
    return
  }
  lassign [lindex $over 0] slew iterm
  puts [format "ECO slew: %s, %d of %d register clock pins over %.1f ps at %s, worst %.1f ps at %s/%s" $label \
    [llength $over] $::slew_pin_count $::slew_target $::slew_corner $slew [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
proc slew_wire_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set shapes [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $shapes
}

set leaf_sizes {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set slew_changed {}
set slew_added 0
set over [slew_over $slew_target]
set first_over $over
slew_report before $over
for {set round 1} {$round <= $slew_rounds && [llength $over] > 0} {incr round} {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set shapes_before [slew_wire_shapes $block]
  set touched {}

  set_flow_routing_layers
  global_route -start_incremental

  set by_net {}
  foreach entry $over {
    lassign $entry slew iterm
    dict lappend by_net [[$iterm getNet] getName] $entry
  }
  dict for {net_name entries} $by_net {
    set net [$block findNet $net_name]
    set driver [slew_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "ECO slew: $net_name is not driven by a clock buffer"
    }
    set worst [lindex $entries 0 0]
    set driver_slew [slew_at [slew_sta_pin [$driver findITerm Y]]]
    set input_net [[$driver findITerm A] getNet]

    # LOAD SPLIT
    # Where the wire adds more than the driver's own edge, each pin over the
    # target moves to the nearest leaf buffer on the same parent net that
    # stands nearer than its own driver. The pins left get a copy of their
    # driver at their centre.
    if {$worst - $driver_slew > $driver_slew} {
      set siblings {}
      foreach iterm [$input_net getITerms] {
        set sibling [$iterm getInst]
        if {$sibling eq $driver || [$iterm isOutputSignal] || ![string match BUF* [[$sibling getMaster] getName]]} {
          continue
        }
        set leaf 1
        foreach load [[[$sibling findITerm Y] getNet] getITerms] {
          if {![$load isOutputSignal] && ![[[$load getInst] getMaster] isSequential]} {
            set leaf 0
          }
        }
        if {$leaf} {
          lappend siblings $sibling
        }
      }
      set left {}
      foreach entry $entries {
        lassign $entry slew iterm
        set register [$iterm getInst]
        set best ""
        set best_distance [slew_distance $register $driver]
        foreach sibling $siblings {
          set distance [slew_distance $register $sibling]
          if {$distance < $best_distance} {
            set best $sibling
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          lappend left $iterm
          continue
        }
        set target_net [[$best findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $target_net
        dict set touched [$target_net getName] 1
        puts [format "ECO slew: %s (%.1f ps, %.1f um from %s) to %s, %.1f um away" [$register getName] $slew \
          [slew_distance $register $driver] [$driver getName] [$best getName] $best_distance]
      }
      if {[llength $left] > 0} {
        set xs [lmap iterm $left {lindex [[$iterm getInst] getLocation] 0}]
        set ys [lmap iterm $left {lindex [[$iterm getInst] getLocation] 1}]
        set name "[$driver getName]_slew$round"
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output
        foreach iterm $left {
          $iterm disconnect
          $iterm connect $output
        }
        $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $buffer setPlacementStatus PLACED
        dict set slew_changed $name 1
        incr slew_added
        dict set touched [$output getName] 1
        dict set touched [$input_net getName] 1
        puts "ECO slew: $name added for [llength $left] registers of $net_name"
      }
      dict set touched $net_name 1
      continue
    }

    # DRIVE
    # Otherwise the driver is sized up until its pins meet the target, and
    # then its own driver, whose edge is the driver's input.
    set sinks [lmap entry $entries {slew_sta_pin [lindex $entry 1]}]
    foreach buffer [list $driver [slew_driver $input_net]] {
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set original [[$buffer getMaster] getName]
      set best $original
      set best_slew $worst
      foreach size [lrange $leaf_sizes [expr {[lsearch $leaf_sizes $original] + 1}] end] {
        $buffer swapMaster [$db findMaster $size]
        set trial [tcl::mathfunc::max {*}[lmap pin $sinks {slew_at $pin}]]
        if {$trial < $best_slew - 0.5} {
          set best $size
          set best_slew $trial
        }
        if {$trial <= $slew_target} {
          break
        }
      }
      $buffer swapMaster [$db findMaster $best]
      if {$best ne $original} {
        dict set slew_changed [$buffer getName] 1
      }
      puts [format "ECO slew: %s %s to %s, %s %.1f to %.1f ps" [$buffer getName] $original $best $net_name $worst $best_slew]
      set worst $best_slew
      if {$worst <= $slew_target} {
        break
      }
    }
  }

  # Only new and resized cells may move in legalization.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  if {[llength $changed] > 0} {
    detailed_placement
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }

  # REROUTE
  set destroyed 0
  foreach net_name [dict keys $touched] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO slew: round $round, [llength $changed] new or resized cells, [dict size $touched] nets touched, $destroyed wires destroyed"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_slew$round.rpt

  # The router can stop on a pin without an access point (DRT-1231) on a net
  # that was not touched. That net's wire is destroyed as well and the route
  # is run again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $reports/eco_slew${round}_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$message ne "DRT-1231" || $attempt >= 3 || [llength $pins] == 0} {
      error "ECO slew: detailed route failed ($message)"
    }
    foreach {line pin_name} $pins {
      set separator [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO slew: DRT-1231 names $pin_name, which is not in the database"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set touched [$net getName] 1
        puts "ECO slew: DRT-1231 at $pin_name, [$net getName] routed again"
      }
    }
  }
  if {[check_antennas -report_file $reports/eco_slew${round}_antennas.rpt] > 0} {
    error "ECO slew: antenna violations"
  }
  if {![design_is_routed]} {
    error "ECO slew: unrouted nets"
  }
  if {[vt_unrouted $block] != $unrouted_before} {
    error "ECO slew: [expr {[vt_unrouted $block] - $unrouted_before}] nets lost their wires"
  }
  set moved 0
  dict for {net_name shape} [slew_wire_shapes $block] {
    if {![dict exists $touched $net_name] && [dict exists $shapes_before $net_name]
        && [dict get $shapes_before $net_name] ne $shape} {
      incr moved
    }
  }
  puts "ECO slew: round $round, $moved nets that were not touched have new wires"

  vt_extract $build/eco_vt_slew$round.spef
  set over [slew_over $slew_target]
  slew_report "after round $round" $over
}
foreach entry $first_over {
  lassign $entry slew iterm
  puts [format "ECO slew: %s/%s %.1f ps before, %.1f ps after, on %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $slew [slew_at [slew_sta_pin $iterm]] [[$iterm getNet] getName]]
}

puts "ECO vt: before"
report_worst_slack -max
report_worst_slack -min

# SWAPS
# The resizer's swaps go through the incremental global router, which drops
# the wires of every net on a swapped cell, and those nets then reach the
# final database unrouted (run 015: 61 swaps, 135 nets). The swaps here are
# made on the database directly, which keeps every wire. Setup: on the worst
# path the LVT cell with the longest stage goes to SLVT. Hold: on the worst
# hold path the cell with the most setup slack at its output goes one
# flavour slower. A swap stays only if its endpoint gains and the other
# check's worst slack stays above the lower of its value before the pass and
# its goal; each cell is tried once a pass. The goals are ECO_SETUP_MARGIN
# and ECO_HOLD_MARGIN (default 3 ps) above zero slack.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]

proc vt_other {master flavour} {
  set name [regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$flavour"]
  if {$name eq $master || [[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Data-path cells of a path end: instance, output pin and stage delay. With
# ECO_VT_REGISTERS=1 a setup path's launch register counts too, its stage
# being clock to output: run 029's top stopped at -1.04 ps on a multiplier
# path whose only LVT cell left was its launch register, 61.4 ps from clock
# to output. A path's first point is the launch register's output, so that
# stage is read from the register's clock pin.
set vt_registers [expr {[info exists ::env(ECO_VT_REGISTERS)] && $::env(ECO_VT_REGISTERS)}]
proc vt_path_cells {end kind} {
  set cells {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {$previous eq "" && $kind eq "max" && $::vt_registers && [$master isSequential] && ![$master isBlock]} {
        foreach clock_pin [get_pins -of_objects $cell -filter "direction==input"] {
          if {[get_property $clock_pin is_register_clock]} {
            lappend cells [list $inst $pin [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]]
            break
          }
        }
      } elseif {$previous ne "" && ![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend cells [list $inst $pin [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $cells
}
proc vt_worst {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

foreach {kind goal other other_goal} [list max $setup_margin min $hold_margin min $hold_margin max $setup_margin] {
  set floor [expr {min($other_goal, [vt_worst $other])}]
  set tried {}
  set count 0
  for {set step 0} {$step < 400} {incr step} {
    set end [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
    if {$end eq "" || [get_property $end slack] >= $goal} {
      break
    }
    set slack [get_property $end slack]
    set endpoint [get_property $end endpoint]
    set best ""
    set best_rank -1e30
    foreach cell [vt_path_cells $end $kind] {
      lassign $cell inst pin delay
      if {[dict exists $tried [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
      if {$kind eq "max"} {
        set target [expr {$flavour eq "L" ? [vt_other $master SL] : ""}]
        set rank $delay
      } else {
        set slower [dict get {SL L L R R ""} $flavour]
        set target [expr {$slower eq "" ? "" : [vt_other $master $slower]}]
        set rank [get_property $pin slack_max]
      }
      if {$target ne "" && $rank > $best_rank} {
        set best [list $inst $master $target]
        set best_rank $rank
      }
    }
    if {$best eq ""} {
      puts [format "ECO vt: %s endpoint %s at %.1f ps has no cell left to swap" $kind [get_full_name $endpoint] $slack]
      break
    }
    lassign $best inst master target
    dict set tried [$inst getName] 1
    $inst swapMaster [[ord::get_db] findMaster $target]
    set after [get_property [lindex [find_timing_paths -to $endpoint -path_delay $kind -group_path_count 1] 0] slack]
    if {$after <= $slack || [vt_worst $other] < $floor} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    incr count
  }
  puts "ECO vt: $count swaps for [expr {$kind eq "max" ? "setup" : "hold"}]"
}

# Every change must be a swap between flavours of one cell, apart from the
# buffers that the clock slew step added or sized.
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $slew_changed $name]} {
    continue
  }
  if {![dict exists $before $name]} {
    error "ECO vt: $name was added"
  }
  set old [dict get $before $name]
  if {$old ne $master} {
    if {[regsub {_ASAP7_75t_[A-Z]+$} $old {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
      error "ECO vt: $name changed from $old to $master, not a threshold swap"
    }
    incr swaps
  }
}
if {[llength [$block getInsts]] != [dict size $before] + $slew_added} {
  error "ECO vt: cells were removed"
}
puts "ECO vt: $swaps threshold swaps"
if {[vt_unrouted $block] != $unrouted_before} {
  error "ECO vt: [expr {[vt_unrouted $block] - $unrouted_before}] nets lost their wires"
}
puts "ECO vt: after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
slew_report after [slew_over $slew_target]
write_db $build/eco_vt.odb
