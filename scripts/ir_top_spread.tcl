# Static IR drop of the top with each partition's current spread over its
# supply straps.
#
# Signoff's ir check hands a partition's whole current (24.8 mW, 35 mA a
# rail) to the partition's supply pins at one height, the partition's
# centre, so nearly all of it reaches the top's grid through the two M6
# straps that cross the partition there. The partition's cells draw it all
# over its 81 x 150 um. This analysis keeps everything else of the top as it
# is and replaces each partition's current by sinks on its M5 straps: one
# sink for each strap and each 5.4 um band, carrying the current of the
# partition's cells whose nearest strap of that rail it is (from
# scripts/ir_partition_map.tcl). MODEL=centre keeps the partition's current
# on the partition instance, as signoff does, which calibrates this script
# against signoff's figure; MODEL=lumped puts each partition's current into
# one sink, a bad input that must fail.
#
# Two sessions a model, since the timer knows only the masters that were in
# the database when it was read: PHASE=sinks adds the sinks of both rails to
# the top and writes them to SINKS (a database) and SINKS.power; PHASE=solve
# analyses one rail.
#
# Environment: PHASE; ODB; MODEL (spread, centre or lumped); MAP and SINKS
# for the first phase; POWER (the top signoff run's power/instances.tsv),
# NET (VDD or VSS), VOLTS, LIMIT_PCT, RC (the platform's setRC.tcl), OUT
# (voltage file to write), and MAP (centre) or SINKS (spread, lumped) for
# the second.

proc fail {text} {
  puts "ir_top_spread: FAIL $text"
  exit 1
}

foreach name {PHASE ODB MODEL} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set phase $::env(PHASE)
set model $::env(MODEL)
if {$phase ni {sinks solve}} { fail "unknown PHASE $phase" }
if {$model ni {spread centre lumped}} { fail "unknown MODEL $model" }
if {$phase eq "sinks"} {
  set needed {MAP SINKS}
  set files {ODB MAP}
} else {
  set needed {POWER NET VOLTS LIMIT_PCT RC OUT}
  set files {ODB POWER RC}
  if {$model eq "centre"} {
    lappend needed MAP
    lappend files MAP
  } else {
    lappend needed SINKS
    lappend files SINKS
  }
}
foreach name $needed {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name $files {
  if {![file exists $::env($name)]} { fail "missing $name $::env($name)" }
}

# The solve phase of a spread model reads the database with the sinks.
if {$phase eq "solve" && $model ne "centre"} {
  read_db $::env(SINKS)
} else {
  read_db $::env(ODB)
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne "lemhi_dpd"} {
  fail "the database holds [$block getName], not lemhi_dpd"
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_branch"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partitions in the top, not 4"
}

# PARTITION CURRENT MAP
# Total of the map, and for each rail the share of each strap and band.
proc read_map {path} {
  set stream [open $path]
  set cells {}
  set total 0.0
  while {[gets $stream line] >= 0} {
    if {[scan $line "%f %f %f" x y watts] != 3} {
      fail "unparsed line in $path: $line"
    }
    lappend cells [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $watts]
    set total [expr {$total + $watts}]
  }
  close $stream
  if {$total <= 0.0} { fail "the map $path holds no power" }
  return [list $total $cells]
}

# SINKS
if {$phase eq "sinks"} {
  lassign [read_map $::env(MAP)] map_watts cells
  set master [[lindex $partitions 0] getMaster]
  set lib [odb::dbLib_create $db ir_sinks $tech "/"]
  set layer [$tech findLayer M5]
  set band [ord::microns_to_dbu 5.4]
  set power [open $::env(SINKS).power.tmp w]
  set sinks 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} { fail "no net $net_name" }
    set straps {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] ne $net_name} { continue }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M5"} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set straps [lsort -integer -index 0 $straps]
    if {[llength $straps] < 2} { fail "the partition has [llength $straps] M5 straps on $net_name" }
    set bottom [lindex $straps 0 1]
    set top [lindex $straps 0 3]
    set bands [expr {int(ceil(double($top - $bottom) / $band))}]
    set columns [llength $straps]
    set first [expr {([lindex $straps 0 0] + [lindex $straps 0 2]) / 2.0}]
    set last [expr {([lindex $straps end 0] + [lindex $straps end 2]) / 2.0}]
    set pitch [expr {($last - $first) / double($columns - 1)}]
    array unset share
    foreach cell $cells {
      lassign $cell x y watts
      set column [expr {max(0, min($columns - 1, int(round(($x - $first) / $pitch))))}]
      set row [expr {max(0, min($bands - 1, int(floor(double($y - $bottom) / $band))))}]
      if {$model eq "lumped"} {
        set column [expr {$columns / 2}]
        set row [expr {$bands / 2}]
      }
      if {[info exists share($column,$row)]} {
        set share($column,$row) [expr {$share($column,$row) + $watts}]
      } else {
        set share($column,$row) $watts
      }
    }
    set masters [dict create]
    foreach partition $partitions {
      if {[$partition getOrient] ne "R0"} { fail "[$partition getName] is not upright" }
      set origin_x [[$partition getBBox] xMin]
      set origin_y [[$partition getBBox] yMin]
      foreach key [lsort [array names share]] {
        lassign [split $key ,] column row
        set strap [lindex $straps $column]
        set y0 [expr {$bottom + $row * $band}]
        set y1 [expr {min($top, $y0 + $band)}]
        set width [expr {[lindex $strap 2] - [lindex $strap 0]}]
        set height [expr {$y1 - $y0}]
        set kind "${net_name}_${width}x${height}"
        if {![dict exists $masters $kind]} {
          set sink [odb::dbMaster_create $lib ir_sink_$kind]
          $sink setWidth $width
          $sink setHeight $height
          $sink setType BLOCK
          set mterm [odb::dbMTerm_create $sink $net_name INOUT [$net getSigType]]
          set mpin [odb::dbMPin_create $mterm]
          odb::dbBox_create $mpin $layer 0 0 $width $height
          $sink setFrozen
          dict set masters $kind $sink
        }
        set name "ir_sink_${net_name}_[$partition getName]_${column}_$row"
        set inst [odb::dbInst_create $block [dict get $masters $kind] $name]
        $inst setLocation [expr {$origin_x + [lindex $strap 0]}] [expr {$origin_y + $y0}]
        $inst setPlacementStatus FIRM
        [$inst findITerm $net_name] connect $net
        puts $power "$name\t$share($key)"
        incr sinks
      }
    }
  }
  close $power
  write_db $::env(SINKS)
  file rename -force $::env(SINKS).power.tmp $::env(SINKS).power
  puts [format "ir_top_spread: %s, %d sinks for %.3f mW a partition" $model $sinks [expr {1e3 * $map_watts}]]
  exit 0
}

# RESISTANCES
# The platform's RC table gives ohms per um of a minimum-width wire and ohms
# per cut; the solver takes ohms per square and per cut. M8 and M9 have no
# entry, and take M7's sheet resistance (about 0.4 ohm a square, as signoff
# reads M9).
set net_name $::env(NET)
set volts $::env(VOLTS)
set net [$block findNet $net_name]
if {$net eq "NULL" || $net eq ""} { fail "no net $net_name" }
set sheet [dict create]
set stream [open $::env(RC)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    dict set sheet $layer [expr {1000.0 * $kohm * $width}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    dict set sheet $layer [expr {1000.0 * $kohm}]
  }
}
close $stream
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $sheet $layer]} { fail "$::env(RC) gives no resistance for $layer" }
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}
puts "ir_top_spread: ohms per square or cut: $sheet"

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# POWER
# The top's own cells and SRAMs as signoff's power check gives them (its
# rows for the partitions are zero); each partition's from the map, on the
# instance (centre) or on the sinks.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set scene [sta::cmd_scene]
proc read_power {path with_header} {
  upvar by_name by_name scene scene
  set stream [open $path]
  if {$with_header} {
    set header [split [gets $stream] "\t"]
    set name_column [lsearch -exact $header instance]
    set total_column [lsearch -exact $header total_w]
    if {$name_column < 0 || $total_column < 0} {
      fail "$path has no instance and total_w columns"
    }
  } else {
    set name_column 0
    set total_column 1
  }
  set total 0.0
  set rows 0
  while {[gets $stream line] >= 0} {
    if {$line eq ""} { continue }
    set fields [split $line "\t"]
    set name [lindex $fields $name_column]
    set watts [lindex $fields $total_column]
    if {![string is double -strict $watts]} { fail "unparsed line in $path: $line" }
    if {![dict exists $by_name $name]} { fail "$name of $path is not in the database" }
    set inst [dict get $by_name $name]
    if {[[$inst getMaster] getName] eq "dpd_branch"} { continue }
    psm::set_inst_power $inst $scene $watts
    set total [expr {$total + $watts}]
    incr rows
  }
  close $stream
  return [list $total $rows]
}
lassign [read_power $::env(POWER) 1] top_watts rows
if {$model eq "centre"} {
  lassign [read_map $::env(MAP)] map_watts cells
  foreach partition $partitions {
    psm::set_inst_power $partition $scene $map_watts
  }
  set partition_watts [expr {4 * $map_watts}]
  set sinks 0
} else {
  foreach partition $partitions {
    psm::set_inst_power $partition $scene 0.0
  }
  # Each sink file holds both rails' sinks: half of its total is one rail's.
  lassign [read_power $::env(SINKS).power 0] sink_watts sinks
  set partition_watts [expr {$sink_watts / 2.0}]
}
puts [format "ir_top_spread: %s %s, top cells and SRAMs %.3f mW (%d instances), partitions %.3f mW, %d sinks" \
  $net_name $model [expr {1e3 * $top_watts}] $rows [expr {1e3 * $partition_watts}] $sinks]

analyze_power_grid -net $net_name -voltage_file $::env(OUT)

# WORST DROP
# From the solver's voltage at every instance terminal of the net.
set stream [open $::env(OUT)]
gets $stream
set worst ""
set where ""
set terminals 0
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6} { fail "unparsed line in $::env(OUT): $line" }
  set voltage [lindex $fields 5]
  if {![string is double -strict $voltage]} { fail "unparsed line in $::env(OUT): $line" }
  incr terminals
  if {$net_name eq "VDD"} { set drop [expr {$volts - $voltage}] } else { set drop $voltage }
  if {$worst eq "" || $drop > $worst} {
    set worst $drop
    set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
  }
}
close $stream
if {$terminals == 0} { fail "no terminal voltage in $::env(OUT)" }
set pct [expr {100.0 * $worst / $volts}]
puts [format "ir_top_spread: %s %s worst drop %.2f mV, %.3f%% at %s, %d terminals" \
  $net_name $model [expr {1e3 * $worst}] $pct $where $terminals]
if {$pct > $::env(LIMIT_PCT)} {
  fail [format "%s %s %.3f%% above %.1f%%" $net_name $model $pct $::env(LIMIT_PCT)]
}
puts [format "ir_top_spread: PASS %s %s %.3f%% within %.1f%%" $net_name $model $pct $::env(LIMIT_PCT)]
