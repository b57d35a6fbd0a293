set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set name $::env(NAME)
file mkdir $out

# TYPICAL LIBRARIES
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# PLAIN NAMES
# Flattening leaves '/', '.', '[' and '$' in instance and net names. The SAIF
# reader looks up each instance scope by its plain name and splits on '/', so
# every such name is rewritten to letters, digits and '_' before the netlist
# goes to both the simulation and the power analysis. Port nets keep their
# names.
proc plain_names {kind objects taken} {
  set renamed 0
  foreach object $objects {
    set old [$object getName]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $old]} {
      continue
    }
    if {$kind eq "net" && [llength [$object getBTerms]] > 0} {
      continue
    }
    set base [regsub -all {[^A-Za-z0-9_]} $old _]
    if {![regexp {^[A-Za-z_]} $base]} {
      set base n$base
    }
    set new $base
    set suffix 0
    while {[dict exists $taken $new]} {
      set new ${base}_[incr suffix]
    }
    dict set taken $new 1
    $object rename $new
    incr renamed
  }
  return $renamed
}

set taken [dict create]
foreach inst [$block getInsts] {
  dict set taken [$inst getName] 1
}
set instances [plain_names instance [$block getInsts] $taken]
set taken [dict create]
foreach net [$block getNets] {
  dict set taken [$net getName] 1
}
set nets [plain_names net [$block getNets] $taken]
puts "power_netlist: $name, $instances instances and $nets nets renamed"

# NETLIST
write_verilog $out/$name.v

# PARASITICS
# Placement estimates leave out the wires of ideal clock nets, so the clocks
# are propagated first. No tree is built yet, and each clock net is then one
# Steiner tree over its sinks.
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $out/$name.spef

# PHYSICAL CELLS
# Taps and fillers have no signal pin, and the simulation gets an empty module
# for each.
set physical [open $out/${name}_physical.txt w]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    puts $physical $master
  }
}
close $physical
puts "power_netlist: [llength [$block getInsts]] instances written to $out/$name.v"
