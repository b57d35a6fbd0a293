source flow/setup.tcl
open_design $build/dplace.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and M5, so it is sized with M5 (19 ohm/um).
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

# IDLE GATE
# The clk_dac idle gate stands against the partition's clk_dac pin, so that
# the gated tree and the few ungated flops both start at the pin.
set dac_pin [$block findBTerm clk_dac]
set idle_gate ""
foreach iterm [[$dac_pin getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set idle_gate [$iterm getInst]
  }
}
if {$idle_gate eq ""} {
  error "cts: no clock gate on the clk_dac pin"
}
set pin_box [[lindex [$dac_pin getBPins] 0] getBBox]
set gate_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$idle_gate getMaster] getWidth] / 2}]
set gate_y [[$block getCoreArea] yMin]
$idle_gate setLocation $gate_x $gate_y
$idle_gate setPlacementStatus PLACED
detailed_placement
puts "Idle gate [$idle_gate getName] at [ord::dbu_to_microns [lindex [$idle_gate getLocation] 0]] [ord::dbu_to_microns [lindex [$idle_gate getLocation] 1]] um"

# TREES
# clk_core is one tree from the north pin, clk_dac one from the south pin
# through the idle gate. Strong buffers and clusters of 30 flops keep the
# clk_core tree at five stages, which places its flops 150 to 210 ps behind
# the pin when a clock buffer of the top drives it. The SDC's BUFx2 port
# driver adds about 75 ps on the long root wire. The tree gets no dummy loads.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load \
  -repair_clock_nets
detailed_placement

# SCAN CHAINS
# The chains were stitched before legalization, and the tree's legalization
# moves flops again by a few sites. Where that changes the snake order of a
# chain, it is stitched again between its first SI net and the net that
# leads to its scan_out buffer.
foreach {clock index} $::env(SCAN_CHAINS) {
  set chain {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head ""
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" && $head eq ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set net [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    if {$head eq ""} {
      set head $net
    }
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  set tail $net

  set flops {}
  foreach inst $chain {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / 10.0)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $along $inst]
  }
  set order {}
  foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
    lappend order [lindex $flop 2]
  }
  set links {}
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    dict set links "$from $to" 1
  }
  set changed 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {![dict exists $links "$from $to"]} {
      incr changed
    }
  }
  puts "Chain $index ($clock): [llength $chain] flops, $changed links out of location order"
  if {$changed == 0} {
    continue
  }

  set out_loads {}
  foreach iterm [$tail getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set driven [[[$iterm getInst] findITerm Y] getNet]
      foreach bterm [$driven getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          lappend out_loads $iterm
        }
      }
    }
  }
  foreach bterm [$tail getBTerms] {
    if {[$bterm getName] eq "scan_out\[$index\]"} {
      lappend out_loads $bterm
    }
  }
  if {[llength $out_loads] != 1} {
    error "cts: chain $index has no single path to scan_out\[$index\]"
  }
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_load [lindex $out_loads 0]
  $out_load disconnect
  $out_load connect $previous
}

# REPAIR
# The port budgets follow the built tree, so the SDC is read again with
# propagated clocks. The estimate must come first, because it leaves out the
# wires of ideal clock nets. Setup is repaired at the slow corner, hold at both.
# The hold margin covers the few picoseconds that flat timing of the whole
# block reads worse than the partition alone.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
puts [report_clock_arrivals]

unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [report_clock_arrivals]
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
write_db $build/cts.odb
