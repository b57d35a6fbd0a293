source flow/setup.tcl
open_design $build/eco.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# THRESHOLD ECO
# Setup and hold are repaired on the routed and extracted ECO database by
# threshold swaps alone. A swap keeps the cell's footprint and pins, so it needs no
# legalization and no new wire, and the extracted parasitics stay those of
# the routed wires: what this stage measures is what the final extraction
# reads. At the top the ECO's repair reached +20.3 ps on its own estimate and
# -25.7 ps once its new cells were routed (run 012). The margin
# (ECO_SETUP_MARGIN, ps) is kept above zero slack.
#
# The wires are extracted from a copy of the database in a session of its own
# (flow/extract.tcl), since extraction drops the router's patches.
write_db $build/eco_vt_extract.odb
exec env EXTRACT_ODB=$build/eco_vt_extract.odb EXTRACT_SPEF=$build/eco_vt.spef \
  openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/extract.tcl >@ stdout 2>@ stderr
file delete $build/eco_vt_extract.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/eco_vt.spef
}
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

# Data-path cells of a path end: instance, output pin and stage delay.
proc vt_path_cells {end} {
  set cells {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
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
    foreach cell [vt_path_cells $end] {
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

# Every change must be a swap between flavours of one cell.
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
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
if {[llength [$block getInsts]] != [dict size $before]} {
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
write_db $build/eco_vt.odb
