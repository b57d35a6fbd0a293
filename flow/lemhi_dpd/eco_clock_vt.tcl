# Partition pin trim, sourced by flow/eco_vt.tcl on the extracted ECO
# database before its setup swaps.
#
# The clock ECO (flow/lemhi_dpd/eco_clock.tcl) balances the four partitions'
# clk_core pins at the slow corner before the repair round, whose reroute
# then moves them again: run 013 ended with the pins 8.1 ps apart at SS and
# 11.4 ps at FF (clock plan), against 10 ps. Here the buffers of each
# partition's own trunk chain (between the pin and its regional gate, each
# driving the next alone) change threshold flavour only, LVT, SLVT or RVT of
# the same cell, which keeps every wire and so the extracted parasitics.
# Delay moves about twice as far at SS as at FF on a gate and less on a
# wire, so the chains, which differ in their mix of gates and wire, can
# bring both corners together. Each step takes the one swap that most
# lowers the larger of the two spreads, the slow corner read as the latest
# arrival and the fast one as the earliest, and the steps end when no swap
# gains 0.2 ps. A swap may not raise a chain's worst slew above its own
# before the trim or 50 ps. If the trim leaves the worst hold slack below
# the smaller of its value before and ECO_CLOCK_VT_HOLD ps (default 3), it
# is undone.
#
# A cost that also counted each pin's distance below the latest pin (so
# that slowing one of two pins tied earliest counts as a step) was tried in
# run 030 (run 029's routed top from its ECO on): the pins came 2.1 ps apart
# at SS but 15.8 ps at FF, where the chains' flavours run out, and the near
# partitions' pins, about 13 ps later, cost flat timing 3.2 ps of hold on a
# scan input into u_branch1 (-3.2 ps at func SS). It is not used.

set trim_hold [expr {[info exists ::env(ECO_CLOCK_VT_HOLD)] ? $::env(ECO_CLOCK_VT_HOLD) : 3.0}]
set trim_db [ord::get_db]
set trim_block [ord::get_db_block]

proc trim_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc trim_flavours {master} {
  set stem [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
  set found {}
  foreach flavour {L SL R} {
    if {[[ord::get_db] findMaster ${stem}_ASAP7_75t_$flavour] ne "NULL"} {
      lappend found ${stem}_ASAP7_75t_$flavour
    }
  }
  return $found
}

# The chains, from each partition's pin up to the first cell that is not a
# buffer driving the chain alone.
set trim_chains {}
foreach inst [$trim_block getInsts] {
  if {[[$inst getMaster] getName] ne "dpd_branch"} {
    continue
  }
  set iterm [$inst findITerm clk_core]
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [trim_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    if {[llength [[[$driver findITerm Y] getNet] getITerms]] != 2} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  dict set trim_chains [$inst getName] [list [trim_sta_pin $iterm] $chain]
}
if {[dict size $trim_chains] != 4} {
  error "ECO clock trim: [dict size $trim_chains] partition pins, not 4"
}

proc trim_spreads {} {
  set slow {}
  set fast {}
  dict for {name chain} $::trim_chains {
    lappend slow [get_property [lindex $chain 0] arrival_max_rise]
    lappend fast [get_property [lindex $chain 0] arrival_min_rise]
  }
  return [list [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
    [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]]
}
proc trim_cost {} {
  return [tcl::mathfunc::max {*}[trim_spreads]]
}
proc trim_chain_slew {chain} {
  lassign $chain pin buffers
  set worst [get_property $pin slew_max]
  foreach buffer $buffers {
    set worst [expr {max($worst, [get_property [trim_sta_pin [$buffer findITerm A]] slew_max])}]
  }
  return $worst
}
proc trim_report {label} {
  set line "ECO clock trim: $label"
  dict for {name chain} $::trim_chains {
    set pin [lindex $chain 0]
    append line [format "  %s %.1f/%.1f" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  lassign [trim_spreads] slow fast
  puts [format "%s ps (SS/FF), spread %.1f ps at SS, %.1f ps at FF" $line $slow $fast]
}

set hold_before [sta::worst_slack_cmd min]
set originals {}
set slew_bounds {}
dict for {name chain} $trim_chains {
  foreach buffer [lindex $chain 1] {
    dict set originals [$buffer getName] [[$buffer getMaster] getName]
  }
  dict set slew_bounds $name [expr {max(50.0, [trim_chain_slew $chain])}]
}
trim_report before
set cost [trim_cost]
set swaps 0
while {$swaps < 40} {
  set best_cost [expr {$cost - 0.2}]
  set best_buffer ""
  set best_master ""
  dict for {name chain} $trim_chains {
    foreach buffer [lindex $chain 1] {
      set current [[$buffer getMaster] getName]
      foreach master [trim_flavours $current] {
        if {$master eq $current} {
          continue
        }
        $buffer swapMaster [$trim_db findMaster $master]
        set trial [trim_cost]
        if {$trial < $best_cost && [trim_chain_slew $chain] <= [dict get $slew_bounds $name]} {
          set best_cost $trial
          set best_buffer $buffer
          set best_master $master
        }
      }
      $buffer swapMaster [$trim_db findMaster $current]
    }
  }
  if {$best_buffer eq ""} {
    break
  }
  puts [format "ECO clock trim: %s %s to %s, larger spread %.1f to %.1f ps" [$best_buffer getName] \
    [[$best_buffer getMaster] getName] $best_master $cost $best_cost]
  $best_buffer swapMaster [$trim_db findMaster $best_master]
  set cost $best_cost
  incr swaps
}
trim_report after
set hold_after [sta::worst_slack_cmd min]
set hold_floor [expr {min($hold_before, $trim_hold * 1e-12)}]
puts [format "ECO clock trim: %d swaps, worst hold slack %.1f ps before, %.1f ps after" \
  $swaps [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
if {$hold_after < $hold_floor} {
  dict for {name master} $originals {
    [$trim_block findInst $name] swapMaster [$trim_db findMaster $master]
  }
  puts "ECO clock trim: undone, since hold fell below [format %.1f [expr {$hold_floor * 1e12}]] ps"
  trim_report undone
}

# TAP TRIM
# The region taps of clk_core are balanced by delay chains that the
# clock-tree stage sized on global-route estimates, and the ECO's clock round
# balances leaves only within a tap. Run 017 routed the branch3 tap's
# registers about 60 ps after the others, which put the lane 3 ingress
# registers 58 ps off the mean of the clk_core port registers, against
# signoff's 44 ps. Each tap's chain (the tap itself, the buffers ahead of it
# and behind it that each drive the next alone, so its own launch and its
# delay buffers) changes flavour here until the tap's mean register arrival
# comes nearest its goal at SS and FF together, in steps of at least 0.5
# ps. A region with one tap aims at the median of the regions' means, as
# before. A region with several taps (clk_NAME1_tap, clk_NAME2_tap and on,
# since the tree stage splits a region's leaves into groups) aims each at the
# median of its own taps, since its flops exchange data mostly among
# themselves: in run 027 the estimator's taps came 8 to 58 ps apart on
# global route, and every setup miss lay in its multiplier between taps.
proc trim_tap_registers {tap} {
  set registers {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend registers [trim_sta_pin $iterm]
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}
proc trim_tap_means {registers} {
  set slow 0.0
  set fast 0.0
  foreach pin $registers {
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$slow / [llength $registers]}] [expr {$fast / [llength $registers]}]]
}
proc trim_median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]]
    : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}
proc trim_only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

# The clk_core taps by name, each with its region: clk_core_tap or
# clk_coren_tap for the ungated registers, clk_REGION_tap or clk_REGIONn_tap
# behind a gate.
set tap_regions {}
set trim_regions {core branch0 branch1 branch2 branch3 estimator capture loader}
foreach inst [$trim_block getInsts] {
  foreach region $trim_regions {
    if {[regexp "^clk_${region}\[0-9\]*_tap\$" [$inst getName]]} {
      dict lappend tap_regions $region $inst
    }
  }
}
foreach region $trim_regions {
  if {![dict exists $tap_regions $region]} {
    error "ECO clock trim: no tap of region $region"
  }
}

set tap_trims {}
dict for {region taps} $tap_regions {
  foreach tap $taps {
    set chain [list $tap]
    set net [[$tap findITerm A] getNet]
    while {1} {
      set driver [trim_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
          || [llength [[[$driver findITerm Y] getNet] getITerms]] != 2} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    set next [trim_only_load [[$tap findITerm Y] getNet]]
    while {$next ne ""} {
      lappend chain $next
      set next [trim_only_load [[$next findITerm Y] getNet]]
    }
    set registers [trim_tap_registers $tap]
    if {[llength $registers] == 0} {
      error "ECO clock trim: no register behind [$tap getName]"
    }
    dict set tap_trims [$tap getName] [list $region $chain $registers]
  }
}

# Goals: the median of the single-tap regions' means and the several-tap
# regions' means (each region's registers together) for a region of one
# tap, the median of its own taps' means for a region of several.
set region_means {}
dict for {region taps} $tap_regions {
  set registers {}
  foreach tap $taps {
    lappend registers {*}[lindex [dict get $tap_trims [$tap getName]] 2]
  }
  dict set region_means $region [trim_tap_means $registers]
}
set block_slow [trim_median [lmap {region means} $region_means {lindex $means 0}]]
set block_fast [trim_median [lmap {region means} $region_means {lindex $means 1}]]
puts [format "ECO clock trim: tap goal of one-tap regions %.1f ps at SS, %.1f ps at FF" $block_slow $block_fast]
set tap_goals {}
dict for {region taps} $tap_regions {
  if {[llength $taps] == 1} {
    dict set tap_goals $region [list $block_slow $block_fast]
  } else {
    set means [lmap tap $taps {trim_tap_means [lindex [dict get $tap_trims [$tap getName]] 2]}]
    dict set tap_goals $region [list [trim_median [lmap m $means {lindex $m 0}]] [trim_median [lmap m $means {lindex $m 1}]]]
    puts [format "ECO clock trim: tap goal of region %s (%d taps) %.1f ps at SS, %.1f ps at FF" \
      $region [llength $taps] {*}[dict get $tap_goals $region]]
  }
}
set tap_hold_before [sta::worst_slack_cmd min]
set tap_originals {}
dict for {name trim} $tap_trims {
  lassign $trim region chain registers
  lassign [dict get $tap_goals $region] ::goal_slow ::goal_fast
  foreach buffer $chain {
    dict set tap_originals [$buffer getName] [[$buffer getMaster] getName]
  }
  proc trim_tap_cost {registers} {
    lassign [trim_tap_means $registers] slow fast
    return [expr {max(abs($slow - $::goal_slow), abs($fast - $::goal_fast))}]
  }
  lassign [trim_tap_means $registers] slow_before fast_before
  set cost [trim_tap_cost $registers]
  set swaps 0
  while {$swaps < 30} {
    set best_cost [expr {$cost - 0.5}]
    set best_buffer ""
    foreach buffer $chain {
      set current [[$buffer getMaster] getName]
      foreach master [trim_flavours $current] {
        if {$master eq $current} {
          continue
        }
        $buffer swapMaster [$trim_db findMaster $master]
        set trial [trim_tap_cost $registers]
        if {$trial < $best_cost} {
          set best_cost $trial
          set best_buffer $buffer
          set best_master $master
        }
      }
      $buffer swapMaster [$trim_db findMaster $current]
    }
    if {$best_buffer eq ""} {
      break
    }
    $best_buffer swapMaster [$trim_db findMaster $best_master]
    set cost $best_cost
    incr swaps
  }
  lassign [trim_tap_means $registers] slow fast
  puts [format "ECO clock trim: tap %-18s %4d registers, %2d chain buffers, %2d swaps, %.1f/%.1f ps before, %.1f/%.1f ps after (SS/FF)" \
    $name [llength $registers] [llength $chain] $swaps $slow_before $fast_before $slow $fast]
}
set tap_hold_after [sta::worst_slack_cmd min]
puts [format "ECO clock trim: taps, worst hold slack %.1f ps before, %.1f ps after" \
  [expr {$tap_hold_before * 1e12}] [expr {$tap_hold_after * 1e12}]]
