# Stops the flow on a database that sign-off would reject early: constraints
# that match nothing, unconstrained endpoints, illegal macros and
# supplies that are not connected. Environment: ODB, SDC, and what
# flow/setup.tcl reads. scripts/flow_gate.sh judges the log.
source flow/setup.tcl
read_db $::env(ODB)
read_sdc $::env(SDC)

# CONSTRAINTS
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# MACROS
# Each lies inside the core, is fixed, keeps the kit's fin direction and
# overlaps no other macro. Standard cells are legalized later.
set illegal 0
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "flow_gate: macro $name lies outside the core"
    incr illegal
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "flow_gate: macro $name is not fixed ([$inst getPlacementStatus])"
    incr illegal
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    puts "flow_gate: macro $name is turned [$inst getOrient]"
    incr illegal
  }
  foreach other $macros {
    if {[$other getName] <= $name} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
      puts "flow_gate: macros $name and [$other getName] overlap"
      incr illegal
    }
  }
}
puts "flow_gate: [llength $macros] macros, $illegal illegal"
if {$illegal > 0} {
  error "flow_gate: $illegal illegal macros"
}

# SUPPLIES
# Every supply pin sits on a supply net, and each net has its grid. The rails
# reach the cells only once they are legalized, so grid connectivity is checked
# after detailed placement.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr loose
      if {$loose <= 5} {
        puts "flow_gate: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    puts "flow_gate: $name has no grid"
    incr loose
  }
}
puts "flow_gate: $loose unconnected supply pins or nets"
if {$loose > 0} {
  error "flow_gate: unconnected supplies"
}
puts "flow_gate: database checks done"
