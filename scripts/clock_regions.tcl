source flow/setup.tcl
open_design $::env(REGIONS_ODB)
source $platform/setRC.tcl
if {[info exists ::env(REGIONS_SPEF)]} {
  read_spef $::env(REGIONS_SPEF)
  set parasitics "extracted parasitics"
} else {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc region_line {text} {
  puts "clock_regions: $::corner $text"
}

proc region_fail {text} {
  puts "clock_regions: FAIL $::corner $text"
}

# Clock arrival midway between early and late, as the clock plan counts it.
proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc span {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $low $high $mean]
}

# SINKS
# Everything a clock net reaches through buffers and inverters: register
# clock pins, SRAM clock pins and partition pins. A clock gate ends the walk,
# so that a region's gate starts its own.
proc sinks {net} {
  set found [dict create flops {} srams {} partitions {}]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        lappend pending [[[$load getInst] findITerm Y] getNet]
      } elseif {[string match ICG* $name]} {
        continue
      } elseif {$name eq "dpd_branch"} {
        dict lappend found partitions $load
      } elseif {[$master isBlock]} {
        dict lappend found srams $load
      } elseif {[$master isSequential]} {
        dict lappend found flops $load
      }
    }
  }
  return $found
}

# The partition's own insertion from its pin, from the timing view of this corner.
set view [open [string map [list CORNER $corner] $::env(BRANCH_VIEW)]]
set text [read $view]
close $view
if {![regexp {pin\("clk_core"\).*?min_clock_tree_path.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\).*?max_clock_tree_path.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> tree_early tree_late]} {
  region_fail "no clk_core insertion in the partition's view"
  set tree_early 0.0
  set tree_late 0.0
}

proc report_sinks {label found} {
  set flops [dict get $found flops]
  if {[llength $flops] == 0} {
    region_fail "$label has no flops"
    return
  }
  lassign [span [lmap iterm $flops {arrival $iterm}]] low high mean
  region_line [format "%s: %d top flops, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $label [llength $flops] $low $high $mean [expr {$high - $low}]]
  set srams [dict get $found srams]
  if {[llength $srams]} {
    lassign [span [lmap iterm $srams {arrival $iterm}]] low high mean
    region_line [format "%s: %d SRAM clock pins, %.1f to %.1f ps" $label [llength $srams] $low $high]
  }
  foreach pin [dict get $found partitions] {
    set time [arrival $pin]
    region_line [format "%s: partition pin %s %.1f ps, partition flops %.1f to %.1f ps" \
      $label [[$pin getInst] getName] $time [expr {$time + $::tree_early}] [expr {$time + $::tree_late}]]
  }
}

# REGIONS
region_line "parasitics: $parasitics"
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match {*u_cg_*[/.]*} [$inst getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
if {[llength $gates] != 7} {
  region_fail "[llength $gates] regional gates found, 7 expected"
}
foreach gate $gates {
  regexp {u_cg_([a-z0-9]+)[/.]} [$gate getName] -> region
  lassign [$gate getLocation] x y
  region_line [format "region %s: gate %s at %.2f, %.2f um, its clock at %.1f ps" $region [$gate getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [arrival [$gate findITerm GCLK]]]
  report_sinks "region $region" [sinks [[$gate findITerm GCLK] getNet]]
}

# UNGATED CLOCKS
foreach {clock label} {clk_core "ungated clk_core" clk_axi clk_axi clk_orx clk_orx} {
  report_sinks $label [sinks [[$block findBTerm $clock] getNet]]
}
region_line "done"
