set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set label "$mode $corner"
set started [clock seconds]
file mkdir $out

proc stop {message} {
  puts "flat_timing: FAIL $::label, $message"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# INPUTS
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set branch_netlist $::env(BRANCH_NETLIST)
set branch_spef $::env(BRANCH_SPEF)
set top_sdc constraints/lemhi_dpd_$mode.sdc
if {[info exists ::env(TOP_SDC)]} {
  set top_sdc $::env(TOP_SDC)
}
set branch_sdc constraints/dpd_branch_$mode.sdc
foreach file [list $top_netlist $top_spef $branch_netlist $branch_spef $top_sdc $branch_sdc] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

# LIBRARIES
# The SRAMs have typical views only, and the top's SDC derates them by 10%.
sta::suppress_msg 1212
foreach flavour {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# NETLISTS
# Taps, fillers and decaps have no Liberty view. They get empty modules, so
# that any other cell without a view stops the link.
set stream [open $out/physical_cells.v w]
foreach flavour {L R SL} {
  foreach cell {DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10 FILLER FILLERxp5 TAPCELL TAPCELL_WITH_FILLER} {
    puts $stream "module ${cell}_ASAP7_75t_$flavour ();\nendmodule"
  }
}
close $stream
read_verilog $out/physical_cells.v
read_verilog $branch_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes lemhi_dpd]} {
  stop "the netlists do not link"
}
foreach branch {0 1 2 3} {
  set instance [get_cells -quiet u_branch$branch]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "dpd_branch"
      || ![get_property $instance is_hierarchical]} {
    stop "u_branch$branch is not linked to the partition netlist"
  }
}
puts "flat_timing: $label, linked at [expr {[clock seconds] - $started}] s"

# PARASITICS
# The partition's SPEF is read once for each copy, below its instance. The
# nets that cross a partition pin are joined there.
read_spef $top_spef
foreach branch {0 1 2 3} {
  read_spef -path u_branch$branch $branch_spef
}

# A port that nothing reads has no wire in either SPEF, and is the only
# driver that may stay unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  set loads 1
  if {[llength $net] == 1} {
    sta::redirect_string_begin
    report_net [get_full_name $net]
    regexp {Number of loads: (\d+)} [sta::redirect_string_end] -> loads
  }
  if {$loads > 0} {
    lappend unannotated $name
  }
}
set stream [open $out/unannotated.txt w]
puts $stream $annotation
close $stream
if {[llength $unannotated] > 0} {
  stop "[llength $unannotated] driven nets without parasitics (first [lindex $unannotated 0]), see $out/unannotated.txt"
}
puts "flat_timing: $label, parasitics read at [expr {[clock seconds] - $started}] s"

# SHIFT MODE GATES
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift mode. The gates are open
# in that mode either way, so their SE pins are held at 0 here instead.
if {$mode eq "shift"} {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }
}

# CONSTRAINTS
# The clocks are propagated, so the port budgets count from the mean register
# clock, as at sign-off after the tree. Sign-off measures that mean over the
# top's own registers, the partitions being macros there, and the integration
# notes give it as the top's rows; in this session the partitions' registers
# are registers of the design as well, and at_mean_arrival would take its
# mean over them too (run 029: a reference at 382.1 ps at SS against the top
# registers' mean of 316.6 ps). So the top's SDC and the files it sources
# from constraints/ are read from copies in which flat_at_mean_arrival stands
# for at_mean_arrival: the reference is the top register nearest the mean of
# the top's registers, each at the midpoint of its earliest and latest
# rising clock arrival, leaving out every register inside a partition, every
# SRAM and every clock gate.
proc flat_at_mean_arrival {clock} {
  foreach other [sta::all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} {
      sta::set_propagated_clock $other
    }
  }
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_branch*/* [get_full_name $pin]] || [regexp {^(fakeram|fakeregfile|ICG)} [get_property $cell ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    dict set times [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  if {[dict size $times] == 0} {
    # As at sign-off, a clock with no register of the top's own counts its
    # budgets from its edge at the port.
    puts "flat_timing: $::label, $clock has no top register, its budgets count from the port"
    return [list -clock $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set best ""
  dict for {name time} [lsort -stride 2 -index 0 $times] {
    if {$best eq "" || abs($time - $mean) < $best_off} {
      set best $name
      set best_off [expr {abs($time - $mean)}]
    }
  }
  puts [format "flat_timing: %s, %s budgets count from %s, %.1f ps, mean of %d top registers %.1f ps" \
    $::label $clock $best [dict get $times $best] [dict size $times] $mean]
  return [list -clock $clock -reference_pin [get_pins $best]]
}
proc flat_sdc_copy {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set copy $::out/sdc/[file tail $file]
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\s*)source\s+(constraints/\S+)\s*$} $line -> indent included]} {
      set line "${indent}source [flat_sdc_copy $included]"
    }
    lappend lines [string map {{[at_mean_arrival } {[flat_at_mean_arrival }} $line]
  }
  file mkdir $::out/sdc
  set stream [open $copy w]
  puts -nonewline $stream [join $lines "\n"]
  close $stream
  return $copy
}
set ::clock_tree_built 1
read_sdc [flat_sdc_copy $top_sdc]

# PARTITION CROSSINGS
# The top's SDC bounds only the crossings at the top. Those inside each copy
# come from the partition's own SDC: its pin patterns are taken below the
# instance, a port becomes a -through at the instance pin, and the
# partition's clk_dac is the top's clk_dacN of that copy. A variable that the
# partition's SDC sets to a query (set NAME [get_pins ...]) stands for that
# query in the exceptions after it.
set sdc_queries {}
proc exception_lines {file} {
  set lines {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^source\s+(\S+)} $line -> included]} {
      lappend lines {*}[exception_lines $included]
    } elseif {[regexp {^set\s+(\w+)\s+(\[get_(?:pins|ports|clocks)\s.*\])\s*$} $line -> name query]} {
      dict set ::sdc_queries $name $query
    } elseif {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line]} {
      foreach name [regexp -all -inline -- {\$\w+} $line] {
        set name [string range $name 1 end]
        if {![dict exists $::sdc_queries $name]} {
          stop "the partition constraint '$line' names \$$name, which is not set to a query"
        }
        set line [string map [list "\$$name" [dict get $::sdc_queries $name]] $line]
      }
      lappend lines $line
    }
  }
  close $stream
  return $lines
}

# The patterns of a query, each taken below the instance, as one list.
proc scoped {instance patterns} {
  return [list [lmap pattern [string trim $patterns "{}"] {string cat $instance/ $pattern}]]
}
proc scope_line {line instance branch} {
  set command $line
  while {[regexp -indices -- {-(?:from|to|through) \[get_ports (\{[^\}]*\}|[^]\s]+)\]} $command whole patterns]} {
    set text [string range $command {*}$patterns]
    set command [string replace $command {*}$whole "-through \[get_pins [scoped $instance $text]\]"]
  }
  while {[regexp -indices -- {\[get_pins -hierarchical (\{[^\}]*\}|[^]\s]+)\]} $command whole patterns]} {
    set text [string range $command {*}$patterns]
    set command [string replace $command {*}$whole "\[get_pins [scoped $instance $text]\]"]
  }
  set command [string map [list {[get_clocks clk_dac]} "\[get_clocks clk_dac$branch\]"] $command]
  return $command
}

set partition_exceptions [exception_lines $branch_sdc]
foreach line $partition_exceptions {
  foreach branch {0 1 2 3} {
    set instance u_branch$branch
    set command [scope_line $line $instance $branch]
    if {[regexp {get_ports|get_clocks clk_dac\]} $command]} {
      stop "the partition constraint '$line' has no counterpart at the top"
    }
    foreach query [regexp -all -inline {get_pins [^]]+} $command] {
      if {[llength [eval [regsub {^get_pins } $query {get_pins -quiet }]]] == 0} {
        stop "the partition constraint '$line' matches nothing in $instance"
      }
    }
    eval $command
  }
}
puts "flat_timing: $label, [llength $partition_exceptions] partition exceptions in each copy"

# SLACK
set setup_worst [ps [sta::worst_slack_cmd max]]
set setup_total [ps [sta::total_negative_slack_cmd max]]
set hold_worst [ps [sta::worst_slack_cmd min]]
set hold_total [ps [sta::total_negative_slack_cmd min]]
puts "flat_timing: $label setup WNS $setup_worst ps TNS $setup_total ps hold WNS $hold_worst ps TNS $hold_total ps"

set report $out/timing.rpt
set stream [open $report w]
puts $stream "$label, flat: [file tail $top_netlist] with [file tail $branch_netlist] in u_branch0 to u_branch3\n"
close $stream
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -fields {fanout capacitance slew} -format full_clock_expanded -digits 1 >> $report

# PARTITION BOUNDARIES
# The worst path of each kind that crosses a partition pin, at both checks.
set crossing_report $out/crossings.rpt
close [open $crossing_report w]
set crossings {
  crossbar {-through {u_branch*/xbar_out_*} -through {u_branch*/xbar_in_*}}
  table {-through {u_branch*/tbl_*}}
  actuator {-through {u_branch*/act_*}}
  samples {-through {u_branch*/smp_*}}
}
foreach {name through} $crossings {
  set arguments {}
  foreach {option pattern} $through {
    lappend arguments $option [get_pins $pattern]
  }
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "flat_timing: FAIL $label, no $name path for $check"
      continue
    }
    set end [lindex $ends 0]
    puts [format "flat_timing: %s %s %s slack %.1f ps, %s to %s" $label $name $check [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    report_checks {*}$arguments -path_delay $delay -format full_clock_expanded -digits 1 >> $crossing_report
  }
}

# COVERAGE
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_check [sta::redirect_string_end]
set stream [open $out/check_setup.txt w]
puts $stream $setup_check
close $stream
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_check -> count]} {
  puts "flat_timing: FAIL $label, $count unconstrained endpoints, see $out/check_setup.txt"
}
if {[regexp {There (?:is|are) (\d+) unclocked register} $setup_check -> count]} {
  puts "flat_timing: FAIL $label, $count registers without a clock, see $out/check_setup.txt"
}

# VERDICT
foreach {check worst total} [list setup $setup_worst $setup_total hold $hold_worst $hold_total] {
  if {$worst < 0} {
    puts "flat_timing: FAIL $label, $check WNS $worst ps, TNS $total ps, see $report"
  }
}
puts "flat_timing: $label, timed at [expr {[clock seconds] - $started}] s"

if {[info exists ::env(CLOCK_PLAN)]} {
  source scripts/clock_plan.tcl
}
puts "flat_timing: $label, done"
