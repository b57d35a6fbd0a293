# Holds a level's database to the specification's floorplan and scan targets.
# Environment: LEVEL (dpd_branch or lemhi_dpd), STAGE (floorplan, for the
# database after the scan swap, or placed),
# ODB, and for the placed stage SCAN_CHAINS (clock and chain index pairs).

set level $::env(LEVEL)
set stage $::env(STAGE)
set failures 0
set checks 0

proc verdict {name ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc buffer_outputs {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
      }
    }
  }
  return $nets
}

# The next scan flop on a chain: an SI pin on the net, or behind buffers.
proc scan_next {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 0} {
    foreach out [buffer_outputs $net] {
      set next [scan_next $out [expr {$depth - 1}]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth > 0} {
    foreach out [buffer_outputs $net] {
      if {[reaches_port $out $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# TARGETS
set targets {
  dpd_branch {
    utilization 0.58 signal_layer M5 supply_layer M5 halo 0.0
    south {clk_dac dac_rst_n dac_tdata* dac_tvalid} east {} partitions {}
  }
  lemhi_dpd {
    utilization 0.52 signal_layer M7 supply_layer M9 halo 2.0
    south {clk_dac* rst_dac* dac*_tdata* dac*_tvalid}
    east {orx_data* orx_sel* clk_orx rst_orx_n} partitions {dpd_branch}
  }
}
if {![dict exists $targets $level]} {
  error "check_floorplan: unknown level $level"
}
set target [dict get $targets $level]
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "check_floorplan: the database holds [$block getName], not $level"
}

# UTILIZATION
# Standard cells and macros over the core less the partitions' footprints,
# taken once the scan flops are in and before placement repair grows the cells.
if {$stage eq "floorplan"} {
  set core_box [$block getCoreArea]
  set core_area [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
  set cell_area 0.0
  set footprint 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact [dict get $target partitions] [$master getName]] >= 0} {
      set footprint [expr {$footprint + [master_area $master]}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  set free [expr {$core_area - $footprint}]
  set utilization [expr {$cell_area / $free}]
  set goal [dict get $target utilization]
  verdict utilization [expr {abs($utilization - $goal) <= 0.015}] \
    [format "%.1f%% of %.0f um2, target %.0f%% within 1.5 points" \
      [expr {100 * $utilization}] $free [expr {100 * $goal}]]
}

if {$stage eq "placed"} {
  set die [$block getDieArea]

  # PIN SIDES
  # South and east ports sit on their edges, all others on the north edge.
  set wrong {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side north
    foreach edge {south east} {
      foreach pattern [dict get $target $edge] {
        if {[string match $pattern $name]} {
          set side $edge
        }
      }
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        switch $side {
          south {set ok [expr {[$box yMin] == [$die yMin]}]}
          east {set ok [expr {[$box xMax] == [$die xMax]}]}
          default {set ok [expr {[$box yMax] == [$die yMax]}]}
        }
        if {!$ok} {
          lappend wrong $name
        }
      }
    }
  }
  verdict pin_sides [expr {$pins > 0 && [llength $wrong] == 0}] \
    "$pins pin shapes, [llength $wrong] on the wrong edge [lrange $wrong 0 4]"

  # ROUTING LAYERS
  set top_signal [lsearch $layers [dict get $target signal_layer]]
  set top_supply [lsearch $layers [dict get $target supply_layer]]
  set high {}
  foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[lsearch $layers [[$box getTechLayer] getName]] > $limit} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[lsearch $layers [[$box getTechLayer] getName]] > $top_supply} {
          lappend high [$net getName]
        }
      }
    }
  }
  verdict routing_layers [expr {[llength $high] == 0}] \
    "signal pins up to [dict get $target signal_layer], supply up to [dict get $target supply_layer]; [llength $high] shapes above [lrange [lsort -unique $high] 0 4]"

  # MACROS
  # Only R0, R180, MX and MY keep the fins and gates in the kit's direction.
  set macros 0
  set turned {}
  set crowded {}
  set halo [expr {int([dict get $target halo] * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
    if {[[$inst getMaster] getName] in [dict get $target partitions]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || [[$other getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        continue
      }
      set cell [$other getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        lappend crowded [$other getName]
      }
    }
  }
  verdict macro_orientation [expr {[llength $turned] == 0}] \
    "$macros macros, [llength $turned] turned [lrange $turned 0 4]"
  verdict keep_outs [expr {[llength $crowded] == 0}] \
    "[llength $crowded] cells within [dict get $target halo] um of a macro [lrange $crowded 0 4]"

  # SCAN CHAINS
  # Walk each chain from its scan_in through SI and QN, and through port
  # buffers, to its scan_out. Every scan flop is on exactly one chain, and
  # only synchronizer stages stay plain.
  set on_chain [dict create]
  foreach {clock index} $::env(SCAN_CHAINS) {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set ended 0
    set broken ""
    while {$net ne "NULL" && $length < 1000000} {
      set next [scan_next $net 3]
      if {$next eq ""} {
        set ended [reaches_port $net "scan_out\[$index\]" 3]
        break
      }
      if {[dict exists $on_chain [$next getName]]} {
        set broken "[$next getName] is on two chains"
        break
      }
      dict set on_chain [$next getName] $index
      incr length
      set net [[$next findITerm QN] getNet]
    }
    verdict chain_$index [expr {$ended && $broken eq "" && $length > 0}] \
      "$clock chain of $length flops, [expr {$ended ? "ends at scan_out\[$index\]" : "does not reach scan_out\[$index\]"}] $broken"
  }
  set loose {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
      lappend loose [$inst getName]
    }
    # Reset synchronizers are the only asynchronous-reset flops.
    if {[string match DFFHQN* $master] && ![string match *sync* [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
  verdict chain_coverage [expr {[llength $loose] == 0 && [llength $plain] == 0}] \
    "[dict size $on_chain] flops on chains, [llength $loose] scan flops off every chain, [llength $plain] plain flops outside synchronizers [lrange $plain 0 4]"
}

puts "check_floorplan $level $stage: [expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0 || $checks == 0} {
  exit 1
}
