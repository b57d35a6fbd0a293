set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set window $::env(WINDOW)

# TYPICAL LIBRARIES
# The SRAMs have typical views only.
foreach flavour {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# BOTH NETLISTS
read_verilog $out/branch.v
read_verilog $out/top.v
link_design lemhi_dpd
read_sdc constraints/lemhi_dpd_func.sdc
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
read_spef $out/top.spef
foreach branch {0 1 2 3} {
  read_spef -path u_branch$branch $out/branch.spef
}

# Top ports are left out, because the unused ones (the low AXI address bits)
# have no parasitics. Any cell that drives a net without them fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found [0-9]+ unannotated drivers} $annotation]} {
  puts "power_report: $window, no parasitic annotation report"
  exit 1
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name] && [llength [get_ports -quiet $name]] == 0} {
    lappend unannotated $name
  }
}
puts "power_report: $window parasitics, [llength $unannotated] cell drivers without them"
if {[llength $unannotated] > 0} {
  puts "power_report: $window, no parasitics on [lrange $unannotated 0 9]"
  exit 1
}

# ACTIVITY
# Before the SAIF is read, every counted pin is unannotated. Top ports are
# counted there too, and are left out of the share.
sta::redirect_string_begin
report_activity_annotation
set before [sta::redirect_string_end]
if {![regexp {unannotated\s+([0-9]+)} $before -> pins]} {
  puts "power_report: $window, no pin count"
  exit 1
}
set leaf_pins [expr {$pins - [llength [get_ports *]]}]

read_saif -scope lemhi_tb/dut $out/$window.saif
report_activity_annotation -report_unannotated > $out/${window}_unannotated.txt
set missing 0
set stream [open $out/${window}_unannotated.txt]
set listing 0
while {[gets $stream line] >= 0} {
  if {$line eq "Unannotated pins:"} {
    set listing 1
  } elseif {$listing && [string match */* [string trim $line]]} {
    incr missing
  }
}
close $stream

# POWER
# The groups come as internal, switching, leakage and total for the design,
# then for sequential, combinational, clock, macro and pad cells. Macro is
# the 14 SRAMs, and the standard cells are the rest.
report_power > $out/${window}_power.txt
set groups [sta::design_power [sta::cmd_scene]]
set total [lindex $groups 3]
set macro [lindex $groups 19]
set sram 0.0
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set sram [expr {$sram + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
puts [format "power_report: %s total %.4f mW, SRAM %.4f mW (macro group %.4f mW), standard cells %.4f mW" \
  $window [expr {$total * 1e3}] [expr {$sram * 1e3}] [expr {$macro * 1e3}] [expr {($total - $sram) * 1e3}]]
puts [format "power_report: %s annotated %d of %d leaf pins, %.2f%%" \
  $window [expr {$leaf_pins - $missing}] $leaf_pins [expr {100.0 * ($leaf_pins - $missing) / $leaf_pins}]]
