# Writes the die, macros, partitions and standard cells of a database as boxes
# in microns, one per line: KIND X0 Y0 X1 Y1. Environment: ODB, BOXES.
read_db $::env(ODB)
set block [ord::get_db_block]
set stream [open $::env(BOXES) w]

proc emit {stream kind box} {
  puts $stream [format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

emit $stream die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "dpd_branch"} {
    emit $stream partition [$inst getBBox]
  } elseif {[$master isBlock]} {
    emit $stream macro [$inst getBBox]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  } elseif {[string match ICG* [$master getName]]} {
    emit $stream gate [$inst getBBox]
  } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    emit $stream flop [$inst getBBox]
  } else {
    emit $stream cell [$inst getBBox]
  }
}
close $stream
