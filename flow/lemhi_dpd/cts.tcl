source flow/setup.tcl
open_design $build/dplace.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set db [ord::get_db]
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree builder sizes
# its trees with M5 (19 ohm/um), and the balancing below reads the global
# route instead.
set_wire_rc -clock -layer M5

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# A buffer of the given cell in front of the loads of a net, at a location in
# microns. It returns the buffer.
proc insert_clock_buffer {net loads cell name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

# OBJECTS
# The seven regional gates are the clock gates on the clk_core port's net.
# The partitions are the instances of dpd_branch, each fed by one gate.
set root_port [$block findBTerm clk_core]
set root_net [$root_port getNet]
set gates {}
foreach iterm [$root_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_branch"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $gates] != 7 || [llength $partitions] != 4} {
  error "cts: [llength $gates] clock gates and [llength $partitions] partitions found, 7 and 4 expected"
}

set band_bottom 0
foreach partition $partitions {
  set band_bottom [expr {max($band_bottom, [microns [[$partition getBBox] yMax]])}]
}
set core [$block getCoreArea]
set band_top [microns [$core yMax]]
set pin_box [[lindex [$root_port getBPins] 0] getBBox]
set root_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# PARTITION INPUTS
# The partition's constraints assume a BUFx2 at each of its inputs, and its
# timing view gives a pin's capacitance without the partition's own wire to
# its input buffer. A crossbar select's NOR2x1 that drove such a pin missed
# setup by 52 ps in flat timing (run 013), so every data input of a partition
# gets a BUFx4 beside its pin. The nets from the buffers to the pins are kept
# from repair, so that no buffer is taken out again.
set input_buffers {}
set input_nets {}
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
        || [regexp {^(clk_|scan_|test_mode|dac_idle_req)|rst_n$} $name]} {
      continue
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[microns [[$partition getBBox] yMax]] + 0.5}]
    regsub -all {[^A-Za-z0-9]+} "[$partition getName]_$name" _ label
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] ${label}_input]
    set output [odb::dbNet_create $block ${label}_input_net]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    lappend input_buffers [$buffer getName]
    lappend input_nets [$output getName]
  }
}
set_dont_touch [get_nets $input_nets]
puts "[llength $input_buffers] partition inputs buffered beside their pins"

# GATE CLUSTER
# The gates stand in one column under the clk_core port, halfway down the
# band, each with its enable register and the inverter between them on its
# left in the same row. The enable then travels a few microns only.
set row_height 0.27
set cluster_y [expr {floor(($band_bottom + $band_top) / 2 / $row_height) * $row_height}]
set row 0
foreach gate $gates {
  set y [expr {$cluster_y + $row * $row_height}]
  set x $root_x
  $gate setLocation [dbu $x] [dbu $y]
  $gate setPlacementStatus PLACED
  set enable [[[$gate findITerm ENA] getNet] getITerms]
  set chain {}
  foreach iterm $enable {
    if {[$iterm isOutputSignal]} {
      set inverter [$iterm getInst]
      lappend chain $inverter
      foreach input [$inverter getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach source [[$input getNet] getITerms] {
            if {[$source isOutputSignal] && [[[$source getInst] getMaster] isSequential]} {
              lappend chain [$source getInst]
            }
          }
        }
      }
    }
  }
  foreach inst $chain {
    set x [expr {$x - [microns [[$inst getMaster] getWidth]] - 0.216}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
  }
  puts "Gate [$gate getName] at [format %.2f $root_x] [format %.2f $y] um with [join [lmap inst $chain {$inst getName}] {, }]"
  incr row 2
}

# ROOT
# The port's driver sees one buffer right at the pin, which drives the gates
# and the ungated feed. Every gate is sized up to ICGx4, since the x1 cell of
# the wrapper took 170 ps to drive its two buffers at SS.
set root_y [expr {$band_top - 1.0}]
set root [insert_clock_buffer $root_net [$root_net getITerms] BUFx12_ASAP7_75t_L clk_core_root $root_x $root_y]
set root_net [[$root findITerm Y] getNet]
foreach gate $gates {
  $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
}

# TRUNK RULE
# Every trunk from the gate cluster runs on M6 and M7 at twice the spacing
# and the minimum width. Twice the width is barred on these layers: the
# kit's width table for M6 and M7 allows 0.032, 0.160, 0.288, 0.416 and
# 0.544 um only, and its rules M6.W.3 and M7.W.3 forbid any even multiple of
# the minimum width. The next width allowed, 0.160 um, takes four tracks a
# trunk against two, and global route then gave up the rule on the far
# partition's launch to relieve congestion (GRT-0273 on
# clk_branch0_west_launch_net) and needed all its congestion passes at every
# refresh. The minimum width keeps the track use of the trials of run 018,
# whose estimates took every clock wire at the layer's own resistance, that
# is at the minimum width. The router gives the clock layers to every clock
# net that drives no register, the trunks and the upper levels of the trees
# alike, so those layers are the clock layers of the level from here on, and
# they keep all their tracks. The global route stage reads them back from
# the block.
create_ndr -name clock_trunk \
  -width {M1:M5 *1 M6:M7 *1 M8:Pad *1} \
  -spacing {M1:M5 *1 M6:M7 *2 M8:Pad *1}
odb::dbStringProperty_create $block clock_layers M6-M7
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M6-M7
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer [expr {$layer in {M6 M7} ? 0.0 : $adjustment}]
}

# Buffer sites are kept off the SRAMs and the partitions, which the trunk
# wires cross on M6 and M7.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
proc clear_site {x y} {
  set halo 1.5
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
        set moves [list [list [expr {$x - $x0 + $halo}] [expr {$x0 - $halo}] $y] \
          [list [expr {$x1 + $halo - $x}] [expr {$x1 + $halo}] $y] \
          [list [expr {$y - $y0 + $halo}] $x [expr {$y0 - $halo}]] \
          [list [expr {$y1 + $halo - $y}] $x [expr {$y1 + $halo}]]]
        set moves [lsort -real -index 0 [lmap move $moves {
          lassign $move cost to_x to_y
          if {$to_x < $::core_x0 || $to_x > $::core_x1 || $to_y < $::core_y0 || $to_y > $::core_y1} continue
          set move
        }]]
        lassign [lindex $moves 0] cost x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}
set core_x0 [expr {[microns [$core xMin]] + 1.0}]
set core_y0 [expr {[microns [$core yMin]] + 1.0}]
set core_x1 [expr {[microns [$core xMax]] - 1.0}]
set core_y1 [expr {[microns [$core yMax]] - 1.0}]

# The buffer beside a register or macro clock pin is fixed on the nearest
# free site of the rows around the pin. Left to the legalizer, those beside
# the SRAM pins at the top of the band went 45 to 85 um away, where the
# rows between the SRAMs are short and taken, and their pins saw 90 to
# 106 ps of slew at TT (run 018).
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc pin_site {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set target_x [dbu $x]
  set target_y [dbu $y]
  set reach [dbu 10.0]
  set nearby {}
  foreach fixed $::fixed_boxes {
    lassign $fixed x0 y0 x1 y1
    if {$x1 > $target_x - $reach && $x0 < $target_x + $reach && $y1 > $target_y - $reach && $y0 < $target_y + $reach} {
      lappend nearby $fixed
    }
  }
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] >= $width && abs([$box yMin] - $target_y) < [dbu 6.0]} {
      lappend rows [list [expr {abs([$box yMin] - $target_y)}] $row]
    }
  }
  set best ""
  set best_cost inf
  foreach entry $rows {
    lassign $entry row_cost row
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set first [expr {[$box xMin] + max(0, ($target_x - [$box xMin]) / $site) * $site}]
    set first [expr {min($first, [$box xMax] - $width)}]
    for {set step 0} {$step < 60} {incr step} {
      foreach candidate [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set cost [expr {abs($candidate - $target_x) + $row_cost}]
        if {$cost >= $best_cost} {
          continue
        }
        set free 1
        foreach fixed $nearby {
          lassign $fixed x0 y0 x1 y1
          if {$candidate < $x1 && $candidate + $width > $x0 && [$box yMin] < $y1 && [$box yMin] + $height > $y0} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $candidate [$box yMin] [$row getOrient]]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    error "cts: no free site beside [$inst getName]"
  }
  lassign $best site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# TRUNKS
# A trunk follows a path of corner points from its source to its load. Its
# first buffer stands at the source and drives the wire, further buffers
# split the path into equal spans of at most trunk_span, and with last set a
# small buffer stands beside the load, so that the wire into a register or
# macro clock pin stays short. The long nets between them carry the trunk
# rule. It returns the input of the first buffer.
set trunk_span 200.0
set trunk_nets {}

proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $length
}

proc point_along {points along} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$along <= $step || $b eq [lindex $points end]} {
      set fraction [expr {$step > 0 ? min(1.0, $along / $step) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set along [expr {$along - $step}]
  }
}

# Trunks that leave from the gate cluster itself start from buffers spread
# 3 um apart on its west, east and south sides, by the heading of each
# trunk, so that their wide nets do not all start in the same few
# routing cells beside the gates.
set launches {}
proc launch_site {to_x to_y} {
  set centre_y [expr {$::cluster_y + 1.6}]
  set dx [expr {$to_x - $::root_x}]
  set dy [expr {$to_y - $centre_y}]
  set side [expr {abs($dx) < abs($dy) ? "south" : ($dx > 0 ? "east" : "west")}]
  dict incr ::launches $side
  set count [dict get $::launches $side]
  set offset [expr {3.0 * ($count / 2) * ($count % 2 ? -1 : 1)}]
  switch $side {
    east {return [list [expr {$::root_x + 15.0}] [expr {$centre_y + $offset}]]}
    west {return [list [expr {$::root_x - 15.0}] [expr {$centre_y + $offset}]]}
    south {return [list [expr {$::root_x + $offset}] [expr {$::cluster_y - 10.0}]]}
  }
}

proc build_trunk {load points name last {spans 0}} {
  lassign [lindex $points 0] x y
  if {abs($x - $::root_x) + abs($y - $::cluster_y) < 8.0} {
    set points [lreplace $points 0 0 [launch_site {*}[lindex $points end]]]
  }
  set length [path_length $points]
  if {$spans == 0} {
    set spans [expr {max(1, int(ceil($length / $::trunk_span)))}]
  }
  set net [$load getNet]
  set sites {}
  for {set span 0} {$span < $spans} {incr span} {
    lappend sites [list [point_along $points [expr {$length * $span / $spans}]] BUFx24_ASAP7_75t_L]
  }
  if {$last} {
    lappend sites [list [lindex $points end] BUFx16f_ASAP7_75t_L]
  }
  set index [llength $sites]
  foreach site [lreverse $sites] {
    lassign $site point cell
    lassign [clear_site {*}$point] x y
    set buffer [insert_clock_buffer $net [list $load] $cell ${name}_trunk$index $x $y]
    if {!$last || $index < [llength $sites]} {
      lappend ::trunk_nets [[$buffer findITerm Y] getNet]
    } else {
      pin_site $buffer {*}$point
    }
    set load [$buffer findITerm A]
    incr index -1
  }
  puts [format "Trunk %s: %.0f um, %d spans, %d buffers" $name $length $spans [llength $sites]]
  return $load
}

# CHANNEL LAUNCHES
# The band's M6 is full along the partitions' north edges and through the
# estimator and capture logic, where global routing cleared the overflow
# only by dropping the rule on the longest trunks. Over the partitions it is
# nearly empty. So a gate whose trunks go to the east or west of the band
# drives one buffer at the top of the channel beside the partition under the
# cluster, and its trunks leave from there over the partitions.
set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set channel_x {}
foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
  set west_edge [microns [[$west getBBox] xMax]]
  set east_edge [microns [[$east getBBox] xMin]]
  if {$west_edge < $root_x && $east_edge > $root_x} {
    error "cts: the clk_core port stands over a channel, not over a partition"
  } elseif {$east_edge < $root_x} {
    dict set channel_x west [expr {($west_edge + $east_edge) / 2}]
  } elseif {$west_edge > $root_x && ![dict exists $channel_x east]} {
    dict set channel_x east [expr {($west_edge + $east_edge) / 2}]
  }
}
set channel_launches {}

proc side_of {x} {
  if {$x > [dict get $::channel_x east] - 8.0} {
    return east
  } elseif {$x < [dict get $::channel_x west] + 8.0} {
    return west
  }
  return ""
}

# Launches stand in two columns, 5.4 um apart, alternately west and east of
# the channel's centre. Stacked in one column, the wide-rule nets leaving
# them shared the gcells above each other, and the global router's usage of
# one edge wrapped below zero (GRT-0229 at the first refresh of run 036's
# tree stage; in two columns that route ends).
proc stagger {index} {
  return [expr {$index % 2 ? 2.7 : -2.7}]
}

proc channel_launch {gate side} {
  set key "[$gate getName] $side"
  if {![dict exists $::channel_launches $key]} {
    set index [llength [lsearch -all [dict keys $::channel_launches] "* $side"]]
    set x [expr {[dict get $::channel_x $side] + [stagger $index]}]
    set y [expr {$::band_bottom - 3.0 - 3.0 * $index}]
    set gclk [source_net $gate]
    set region [source_region $gate]
    set buffer [insert_clock_buffer $gclk {} BUFx24_ASAP7_75t_L clk_${region}_${side}_launch $x $y]
    lappend ::trunk_nets $gclk [[$buffer findITerm Y] getNet]
    dict set ::channel_launches $key $buffer
    puts [format "Launch %s %s at %.1f %.1f um" $region $side $x $y]
  }
  return [dict get $::channel_launches $key]
}

# A load on a channel launch, with a small buffer beside it where last is set.
# It returns the head of the load, where delay buffers go in.
proc ride {load point gate side name last} {
  set net [[[channel_launch $gate $side] findITerm Y] getNet]
  if {$last} {
    lassign [clear_site {*}$point] x y
    set buffer [insert_clock_buffer [$load getNet] [list $load] BUFx16f_ASAP7_75t_L ${name}_trunk1 $x $y]
    pin_site $buffer {*}$point
    set load [$buffer findITerm A]
  }
  $load disconnect
  $load connect $net
  return $load
}

# TAPS
# The ungated clk_core flops hang from a feed buffer beside the gates, which
# stands in for a gate, and the clk_axi flops from one buffer at their port.
# The leaves of each region, the ungated ones among them, are split into
# groups, none of whose leaves lies more than group_radius from the group's
# centre. A group whose farthest leaf lies more than 100 um from the gate
# gets a tap at its centre, fed by a trunk, and the others a tap beside the
# gate. The tree builder grows a tree under each tap and leaves the trunks
# above it alone. The ungated flops had one tap beside the gates until run
# 028: its tree reached the lane 2 and 3 ingress registers beside the east
# partitions, about 190 um away, through 110 ps of wire, and they came 113
# ps after the mean of the clk_core port registers on the final extraction.
set group_radius 75.0
set taps {}
set tap_region {}
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend loads $iterm
  }
}
set core_feed [insert_clock_buffer $root_net $loads BUFx12_ASAP7_75t_L clk_core_feed [expr {$root_x + 4.0}] $cluster_y]

# The output net of a gate, or of the ungated feed, and its region's name.
proc source_net {gate} {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$gate findITerm Y]
  }
  return [$output getNet]
}
proc source_region {gate} {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    return core
  }
  set region [lindex [split [$gate getName] /.] end-1]
  regsub {^u_cg_} $region {} region
  return $region
}

# Groups of loads by k-means on their locations, from k equal slices in x,
# with k raised until every group fits the radius.
proc leaf_groups {loads radius} {
  set points [lmap iterm $loads {location [$iterm getInst]}]
  set order [lsort -real -indices [lmap point $points {lindex $point 0}]]
  for {set k 1} {$k <= 6} {incr k} {
    set centres {}
    for {set group 0} {$group < $k} {incr group} {
      set slice [lrange $order [expr {$group * [llength $order] / $k}] [expr {($group + 1) * [llength $order] / $k - 1}]]
      lappend centres [list [mean [lmap index $slice {lindex $points $index 0}]] [mean [lmap index $slice {lindex $points $index 1}]]]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
      set members [lrepeat $k {}]
      foreach point $points index [lsearch -all $points *] {
        lassign $point x y
        set best 0
        set best_distance inf
        foreach centre $centres group [lsearch -all $centres *] {
          set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
          if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
          }
        }
        lset members $best [concat [lindex $members $best] $index]
      }
      set members [lmap group $members {if {![llength $group]} continue; set group}]
      set moved [lmap group $members {
        list [mean [lmap index $group {lindex $points $index 0}]] [mean [lmap index $group {lindex $points $index 1}]]
      }]
      if {$moved eq $centres} {
        break
      }
      set centres $moved
    }
    set widest 0.0
    foreach group $members centre $centres {
      foreach index $group {
        lassign [lindex $points $index] x y
        set widest [expr {max($widest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
      }
    }
    if {$widest <= $radius} {
      break
    }
  }
  return [lmap group $members centre $centres {list [lmap index $group {lindex $loads $index}] {*}$centre}]
}

# A channel launch whose partition pin lies more than far_ride away takes
# the far rule below, 0.160 um wide on M6 and M7: at the minimum width the
# far partition's pin hung on about 130 um of M6 and came 24 ps after the
# others (run 023); on the rule it came at 174.8 ps. A shared launch never
# takes the rule: on the estimator's, which four taps shared up to 133 um
# away, global route ended congested (GRT-0115) at every refresh of the
# tree stage (a trial on run 024's routed partition). Far taps have wires
# of their own instead (tap_launch below).
set far_ride 100.0
set far_nets {}
proc far_check {gate side x y what} {
  set launch [channel_launch $gate $side]
  lassign [location $launch] launch_x launch_y
  set length [expr {abs($x - $launch_x) + abs($y - $launch_y)}]
  if {$length > $::far_ride} {
    lappend ::far_nets [[$launch findITerm Y] getNet]
    puts [format "%s rides %.0f um from its launch on the far rule" $what $length]
  }
}

# A tap that rides more than own_launch from its channel launch gets a
# launch buffer of its own in the channel, below the gates' launches, and a
# wire of its own to the tap on the default rule. In run 024 the
# estimator's four far taps and six SRAM trunks hung on one launch net of
# 272 um with 11 loads. On its first extraction the far taps' inputs saw 227
# to 303 ps of slew (149 to 184 ps on global route) and came 16 to 31 ps
# later than global route had them, and their own cells took 40 to 60 ps
# more behind that slew; the delay buffers and sizes of one tap also moved
# the others on the shared net. The own wires carry no wider rule: several
# rule nets leaving the same channel cells stopped global route on a usage
# count that wrapped below zero (GRT-0228, GRT-0229; trials of this stage on
# run 024's placement). Repeaters along the wire were tried as well and
# came later: the site search pushed them out of the partitions' boxes to
# the band's bottom rows, where M6 is full (run 026's record).
set own_launch 80.0
set tap_launches {}
set plain_nets {}
proc tap_launch {gate side name to_x to_y} {
  set root [channel_launch $gate $side]
  set x [dict get $::channel_x $side]
  set length [expr {abs($to_x - $x) + abs($to_y - $::band_bottom)}]
  if {$length <= $::own_launch} {
    return [[$root findITerm Y] getNet]
  }
  dict incr ::tap_launches $side
  set y [expr {$::band_bottom - 15.0 - 1.5 * [dict get $::tap_launches $side]}]
  set buffer [insert_clock_buffer [[$root findITerm Y] getNet] {} BUFx24_ASAP7_75t_L \
    clk_${name}_launch [expr {$x + [stagger [dict get $::tap_launches $side]]}] $y]
  set net [[$buffer findITerm Y] getNet]
  lappend ::trunk_nets $net
  lappend ::plain_nets $net
  puts [format "Tap %s: own launch, %.0f um" $name $length]
  return $net
}

set lane_y [expr {$band_bottom + 1.0}]
set partition_pins {}
set region_ends {}
foreach gate [concat $gates [list $core_feed]] {
  set region [source_region $gate]
  set gclk [source_net $gate]
  set loads {}
  foreach iterm [$gclk getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dpd_branch"} {
      dict set partition_pins $region $iterm
    } elseif {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  lassign [location $gate] gate_x gate_y
  set groups [leaf_groups $loads $group_radius]
  set index 0
  foreach group $groups {
    lassign $group members centre_x centre_y
    set name [expr {[llength $groups] > 1 ? "$region[incr index]" : $region}]
    set far [tcl::mathfunc::max {*}[lmap iterm $members {
      lassign [location [$iterm getInst]] x y
      expr {abs($x - $gate_x) + abs($y - $gate_y)}
    }]]
    if {$far > 100.0} {
      lassign [clear_site $centre_x $centre_y] tap_x tap_y
      set tap [insert_clock_buffer $gclk $members BUFx12_ASAP7_75t_L clk_${name}_tap $tap_x $tap_y]
      set side [side_of $tap_x]
      if {$side ne ""} {
        set input [$tap findITerm A]
        $input disconnect
        $input connect [tap_launch $gate $side $name $tap_x $tap_y]
      } else {
        set points [list [list [expr {$gate_x + 3.0}] $gate_y] [list [expr {$gate_x + 3.0}] $tap_y] [list $tap_x $tap_y]]
        build_trunk [$tap findITerm A] $points clk_${name}_tap 0
      }
      dict lappend region_ends $region [list [[$tap findITerm A] getNet] $tap_x $tap_y]
    } else {
      set tap [insert_clock_buffer $gclk $members BUFx12_ASAP7_75t_L clk_${name}_tap [expr {$gate_x + 3.0}] $gate_y]
      lassign [location $tap] tap_x tap_y
      dict lappend region_ends $region [list $gclk $gate_x $gate_y]
    }
    puts [format "Tap %-10s %4d leaves, at %.1f %.1f um, farthest leaf %.0f um from the gate" $name [llength $members] $tap_x $tap_y $far]
    dict set taps $name $tap
    dict set tap_region $name $region
  }
}

set axi_port [$block findBTerm clk_axi]
set axi_box [[lindex [$axi_port getBPins] 0] getBBox]
set axi_x [microns [expr {([$axi_box xMin] + [$axi_box xMax]) / 2}]]
set axi_net [$axi_port getNet]
dict set taps axi [insert_clock_buffer $axi_net [$axi_net getITerms] BUFx12_ASAP7_75t_L clk_axi_tap $axi_x [expr {$band_top - 3.0}]]

# clk_orx keeps the short tree that the builder gives it, so that the
# orx_data inputs need little hold delay against the pin.
set orx_port [$block findBTerm clk_orx]
set orx_box [[lindex [$orx_port getBPins] 0] getBBox]
set orx_net [$orx_port getNet]
set loads {}
foreach iterm [$orx_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend loads $iterm
  }
}
set orx_tap [insert_clock_buffer $orx_net $loads BUFx12_ASAP7_75t_L clk_orx_tap \
  [expr {[microns [$core xMax]] - 3.0}] [microns [$orx_box yMin]]]

proc gate_of {gates region} {
  foreach gate $gates {
    if {[string match "*u_cg_${region}\[/.\]*" [$gate getName]]} {
      return $gate
    }
  }
  error "cts: no gate for $region"
}

# PARTITION TRUNKS
# The partitions east and west of the cluster take their clk_core from the
# channel launches, with a small buffer beside each pin. The one under the
# cluster has a short trunk of its own, with the same number of stages.
dict for {region pin} $partition_pins {
  set gate [gate_of $gates $region]
  lassign [location $gate] gate_x gate_y
  set box [$pin getBBox]
  set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set side [side_of $pin_x]
  if {$side ne ""} {
    ride $pin [list $pin_x $lane_y] $gate $side clk_$region 1
    far_check $gate $side $pin_x $lane_y "Partition $region"
  } else {
    build_trunk $pin [list [list [expr {$gate_x + 3.0}] $gate_y] [list [expr {$gate_x + 3.0}] $lane_y] [list $pin_x $lane_y]] clk_$region 1
  }
}

# SRAM CLOCKS
# Each SRAM clock pin takes 25 fF, and the tree builder would put the SRAMs
# on a macro tree of their own, clocked well before their flops. Each pin gets
# a trunk of its own instead, from the nearest end of its region's trunks or
# from the clk_orx port, and is balanced against the flops below.
set sram_heads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "dpd_branch"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set driver ""
    foreach source [$net getITerms] {
      if {[$source isOutputSignal]} {
        set driver [$source getInst]
      }
    }
    if {$driver ne ""} {
      set clock [lindex [split [$driver getName] /.] end-1]
      regsub {^u_cg_} $clock {} clock
      set ends [lsort -real -index 0 [lmap end [dict get $region_ends $clock] {
        lassign $end feed from_x from_y
        list [expr {abs($pin_x - $from_x) + abs($pin_y - $from_y)}] {*}$end
      }]]
      lassign [lindex $ends 0] distance feed from_x from_y
      if {$feed ne $net} {
        $iterm disconnect
        $iterm connect $feed
      }
    } else {
      set port [lindex [$net getBTerms] 0]
      set box [[lindex [$port getBPins] 0] getBBox]
      set from_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set from_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set from_x [expr {min($from_x, [microns [$core xMax]] - 2.0)}]
      set clock [$port getName]
    }
    set macro [$inst getBBox]
    set to_x [expr {abs($pin_x - [microns [$macro xMin]]) < abs($pin_x - [microns [$macro xMax]]) ? $pin_x - 3.0 : $pin_x + 1.0}]
    regsub -all {[^A-Za-z0-9]+} "[$inst getName]_[[$iterm getMTerm] getName]" _ label
    set points [list [list $from_x $from_y] [list $to_x $from_y] [list $to_x $pin_y]]
    dict set sram_heads $label [list [build_trunk $iterm $points $label 1] $iterm $clock]
  }
}
puts "[dict size $sram_heads] SRAM clock pins on trunks of their own"

set trunk_nets [lsort -unique $trunk_nets]
foreach net $trunk_nets {
  if {$net ni $plain_nets} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
  }
}
puts "[expr {[llength $trunk_nets] - [llength $plain_nets]}] trunk nets on the wide trunk rule, [llength $plain_nets] own tap launch nets on the default rule"
create_ndr -name clock_far \
  -width {M1:M5 *1 M6:M7 *5 M8:Pad *1} \
  -spacing {M1:M5 *1 M6:M7 *2 M8:Pad *1}
foreach net [lsort -unique $far_nets] {
  $net setNonDefaultRule [$block findNonDefaultRule clock_far]
}
puts "[llength [lsort -unique $far_nets]] launch nets on the far rule"

# The trunk nets are kept from repair after the trees, and free while the
# delay buffers go in.
proc keep_trunks {flag} {
  foreach net $::trunk_nets {
    $net setDoNotTouch $flag
  }
}
keep_trunks 1

detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# TREES
# The trees get no non-default rule of their own, since the tracks that it
# takes are the ones that the trunks need. The builder repairs no long
# clock wires: the only ones it found were the trunks, which it would split
# with one more buffer.
repair_clock_inverters
set tap_nets [lmap inst [concat [dict values $taps] $orx_tap] {[[$inst findITerm Y] getNet] getName}]
clock_tree_synthesis \
  -clk_nets $tap_nets \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load \
  -apply_ndr none
detailed_placement
keep_trunks 0

# ROUTED ESTIMATES
# The trunks and trees are balanced on the global route, because placement
# estimates take every clock wire at one layer's resistance and width. Each
# change is routed afresh: an incremental route left the wide trunk nets
# that had been touched with detours, which put the far partition pin 50 ps
# later than a fresh route of the same cells (run 018).
proc refresh {} {
  detailed_placement
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
refresh

# Clock latency at a pin in ps, midway between early and late at one corner,
# as the clock plan counts it.
set slow_corner [lindex $::env(CORNERS) 0]
proc latency {pin {corner ""}} {
  if {$corner eq ""} {
    set corner $::slow_corner
  }
  get_property $pin arrival_max_rise
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get [lindex [dict values $found] 0] $corner]]
}

# BALANCE
# Delay buffers go in behind the first cell of a tap or a partition pin, and
# ahead of the buffer beside an SRAM pin. A pass adds what the gap asks for
# at the measured delay of the head's own delay buffers (40 ps until there
# are some), rounded down, and takes buffers out again where a head came out
# late. The head's own cell then takes the size that comes closest.
set delay_cell BUFx2_ASAP7_75t_L
set delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set count 0

proc add_delay {head buffers name} {
  for {set index 0} {$index < $buffers} {incr index} {
    lassign [location [$head getInst]] x y
    set buffer [insert_clock_buffer [$head getNet] [list $head] $::delay_cell ${name}_delay[incr ::count] $x $y]
    set head [$buffer findITerm A]
  }
  return $head
}

# Takes out the delay buffer whose input is the head, and returns the new head.
proc remove_delay {head} {
  set buffer [$head getInst]
  set input [$head getNet]
  set output [[$buffer findITerm Y] getNet]
  set next ""
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
      set next $load
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $next
}

proc is_delay {head name} {
  return [string match ${name}_delay* [[$head getInst] getName]]
}

proc sinks_mean {sinks} {
  return [mean [lmap sink $sinks {latency $sink}]]
}

# The mean delay of the delay buffers in front of a head.
proc delay_step {head name} {
  set delays {}
  while {[is_delay $head $name]} {
    set buffer [$head getInst]
    lappend delays [expr {[latency [get_pins [$buffer getName]/Y]] - [latency [get_pins [$buffer getName]/A]]}]
    set head [lindex [lmap load [[[$buffer findITerm Y] getNet] getITerms] {if {![$load isInputSignal]} continue; set load}] 0]
  }
  return [expr {[llength $delays] ? max(10.0, [mean $delays]) : 40.0}]
}

# Gives a buffer the size that brings the mean of the sinks closest to the
# target, and returns the gap that is left.
proc size_to_target {buffer sinks target {floor BUFx2_ASAP7_75t_L}} {
  set best [[$buffer getMaster] getName]
  set best_gap [expr {abs($target - [sinks_mean $sinks])}]
  foreach size [lrange $::delay_sizes [lsearch $::delay_sizes $floor] end] {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    set gap [expr {abs($target - [sinks_mean $sinks])}]
    if {$gap < $best_gap} {
      set best $size
      set best_gap $gap
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  return $best_gap
}

# A head whose first cell hangs on a launch that other heads share keeps that
# net as it is: its delay goes in behind the cell, in front of a buffer that
# takes all the cell's loads. Changing the loads of a shared launch moved the
# other heads on it by 20 to 40 ps once it was routed again (run 018).
proc hold_after {cell} {
  set net [[$cell findITerm Y] getNet]
  set loads [lmap load [$net getITerms] {if {![$load isInputSignal]} continue; set load}]
  lassign [location $cell] x y
  set buffer [insert_clock_buffer $net $loads $::delay_cell [$cell getName]_hold $x $y]
  return [$buffer findITerm A]
}

proc floor_of {pin anchor} {
  if {$anchor ne "" && [$pin getInst] eq $anchor} {
    return BUFx12_ASAP7_75t_L
  }
  return BUFx2_ASAP7_75t_L
}

# Each head is a list of its first pin, its sinks, its target and, for a
# head on a shared launch, the cell behind which its delay goes in. The mean
# latency of the sinks is moved to the target.
proc balance {heads} {
  for {set pass 0} {$pass < 6} {incr pass} {
    set moved 0
    dict for {name head} $heads {
      lassign $head pin sinks target anchor
      set step [delay_step $pin $name]
      set gap [expr {$target - [sinks_mean $sinks]}]
      if {$gap >= $step} {
        set buffers [expr {int(floor($gap / $step))}]
        if {$anchor ne "" && [$pin getInst] eq $anchor} {
          set pin [hold_after $anchor]
          incr buffers -1
        }
        set pin [add_delay $pin $buffers $name]
        set moved 1
      } elseif {$gap < -0.6 * $step && [is_delay $pin $name]} {
        for {set index [expr {max(1, int(round(-$gap / $step)))}]} {$index > 0 && [is_delay $pin $name]} {incr index -1} {
          set pin [remove_delay $pin]
        }
        set moved 1
      }
      dict set heads $name [list $pin $sinks $target $anchor]
    }
    if {!$moved} {
      break
    }
    refresh
  }

  # The head's own cell is sized first, and a further delay buffer only
  # comes in where sizing leaves the head early. A tap's own cell, which
  # drives the root of its tree, keeps at least the size it was given: in
  # run 024 the estimator5 tap went down to a BUFx2 and took 117 ps on the
  # first extraction.
  set early {}
  dict for {name head} $heads {
    lassign $head pin sinks target anchor
    set gap [expr {abs($target - [sinks_mean $sinks])}]
    if {$gap > 3.0} {
      set gap [size_to_target [$pin getInst] $sinks $target [floor_of $pin $anchor]]
      if {$gap > 3.0 && [sinks_mean $sinks] < $target} {
        if {$anchor ne "" && [$pin getInst] eq $anchor} {
          set pin [hold_after $anchor]
        } else {
          set pin [add_delay $pin 1 $name]
        }
        dict set heads $name [list $pin $sinks $target $anchor]
        dict set early $name $gap
      }
    }
  }
  if {[dict size $early]} {
    refresh
    dict for {name before} $early {
      lassign [dict get $heads $name] pin sinks target anchor
      if {[size_to_target [$pin getInst] $sinks $target [floor_of $pin $anchor]] > $before} {
        set hold [string match *_hold [[$pin getInst] getName]]
        set next [remove_delay $pin]
        if {$hold} {
          set next [$anchor findITerm A]
        }
        dict set heads $name [list $next $sinks $target $anchor]
      }
    }
    refresh
  }
  return $heads
}

# PARTITION PINS
# The pins go to 185 ps, inside the specification's 180 to 190 ps, by delay
# buffers behind the buffer beside each pin.
set pin_goal 185.0
set pins {}
set pin_heads {}
dict for {region pin} $partition_pins {
  dict set pins $region [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  foreach source [[$pin getNet] getITerms] {
    if {[$source isOutputSignal]} {
      dict set pin_heads $region [list [[$source getInst] findITerm A] [list [dict get $pins $region]] $pin_goal [$source getInst]]
    }
  }
}
set pin_heads [balance $pin_heads]
dict for {region pin} $pins {
  puts [format "Partition pin %-8s %6.1f ps at SS, %6.1f ps at FF" $region [latency $pin] [latency $pin FF]]
}

# The sinks of each tap are the register clock pins under it.
proc tap_sinks {tap} {
  set sinks {}
  set pending [list [[$tap findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend pending [[[$load getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend sinks [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# LEAVES
# The tree builder ends its H-tree once a branch holds 15 clusters or fewer,
# and drives them all from one buffer, so the far leaves of a wide tap come
# late. Within each tap, every leaf is brought to the tap's latest leaf, by
# delay buffers ahead of it and then by its own size.
proc tap_leaves {tap} {
  set leaves {}
  set pending [list $tap]
  while {[llength $pending]} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [[[$driver findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend pending [$load getInst]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && $driver ne $tap} {
        dict lappend leaves [$driver getName] [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
  }
  return $leaves
}

# A BUFx2 ahead of a leaf adds 20 to 40 ps there. A loop that chased the
# latest leaf with whole buffers overshot it, and raised the estimator's tree
# by 110 ps in eight rounds (a trial of this pass). So each tap keeps the target of its
# latest leaf as first measured, a leaf takes only the buffers that cannot
# overshoot it, and the leaf's own size trims the rest.
set leaf_goals {}
dict for {region tap} [dict merge $taps [dict create orx $orx_tap]] {
  set leaves [tap_leaves $tap]
  if {[dict size $leaves] < 2} {
    continue
  }
  set index 0
  dict for {leaf sinks} $leaves {
    dict set leaf_goals ${region}_leaf[incr index] [list [$block findInst $leaf] $sinks $region]
  }
}
proc leaf_latest {goals} {
  set latest {}
  dict for {name goal} $goals {
    lassign $goal leaf sinks region
    set now [sinks_mean $sinks]
    if {![dict exists $latest $region] || $now > [dict get $latest $region]} {
      dict set latest $region $now
    }
  }
  return $latest
}
set heads {}
dict for {name goal} $leaf_goals {
  dict set heads $name [[lindex $goal 0] findITerm A]
}
set targets [leaf_latest $leaf_goals]
foreach {round step} {0 40.0 1 32.0} {
  set added 0
  dict for {name goal} $leaf_goals {
    lassign $goal leaf sinks region
    set gap [expr {[dict get $targets $region] - [sinks_mean $sinks]}]
    set buffers [expr {int(floor($gap / $step))}]
    if {$buffers > 0} {
      dict set heads $name [add_delay [dict get $heads $name] $buffers $name]
      incr added $buffers
    }
  }
  puts "Leaf round $round: $added delay buffers"
  refresh
}

set leaf_sizes {BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
dict for {name goal} $leaf_goals {
  lassign $goal leaf sinks region
  set goal_time [dict get $targets $region]
  set best [[$leaf getMaster] getName]
  set best_gap [expr {abs($goal_time - [sinks_mean $sinks])}]
  if {$best_gap < 2.0} {
    continue
  }
  foreach size $leaf_sizes {
    $leaf swapMaster [$db findMaster $size]
    set gap [expr {abs($goal_time - [sinks_mean $sinks])}]
    if {$gap < $best_gap} {
      set best $size
      set best_gap $gap
    }
  }
  $leaf swapMaster [$db findMaster $best]
}
refresh
puts "[dict size $leaf_goals] leaves balanced within their taps"
set spread {}
dict for {name goal} $leaf_goals {
  lassign $goal leaf sinks region
  dict lappend spread $region [sinks_mean $sinks]
}
dict for {region means} $spread {
  puts [format "Leaves %-10s %3d  means %6.1f to %6.1f ps, target %6.1f ps" $region [llength $means] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [dict get $targets $region]]
}

# TOP WINDOW
# The top's clk_core taps and SRAM pins are balanced to the top window, never
# to the partitions' flops. Each region's taps go to the latest of them, at
# least 320 ps, the middle of the specification's 285 to 350 ps, and at most
# top_ceiling, since delay buffers can only make a tap later: with one goal
# of 320 ps for all, the estimator's farthest taps stayed at 338 and 348 ps
# by their trunks alone while its others came to 320, and setup missed by
# 55.6 ps between them (run 023). The goals are set once: a second pass,
# which took them again from the taps after the first, raised the
# estimator's goal to 340 ps, and its farthest taps, which the others'
# delay buffers and sizes on their shared launch make later, went to 361
# and 378 ps (a trial on run 024's routed partition). The partitions' flops land about 30 ps
# after the top's, at the pins plus the partition's own tree, which stays
# inside the 90 ps across the block.
set top_goal 320.0
set top_ceiling 340.0
set region_goals {}
dict for {name tap} $taps {
  if {$name eq "axi"} {
    continue
  }
  set region [dict get $tap_region $name]
  set natural [sinks_mean [tap_sinks $tap]]
  puts [format "Tap %-10s before the window %6.1f ps" $name $natural]
  if {![dict exists $region_goals $region] || $natural > [dict get $region_goals $region]} {
    dict set region_goals $region $natural
  }
}
dict for {region latest} $region_goals {
  dict set region_goals $region [expr {min(max($top_goal, $latest), $top_ceiling)}]
  puts [format "Region %-10s goal %6.1f ps" $region [dict get $region_goals $region]]
}
set heads {}
dict for {name tap} $taps {
  if {$name ne "axi"} {
    dict set heads $name [list [$tap findITerm A] [tap_sinks $tap] [dict get $region_goals [dict get $tap_region $name]] $tap]
  }
}
set orx_sinks [tap_sinks $orx_tap]
set orx_mean [sinks_mean $orx_sinks]
dict for {label entry} $sram_heads {
  lassign $entry head iterm clock
  if {$clock eq "clk_orx"} {
    set goal $orx_mean
  } elseif {[dict exists $region_goals $clock]} {
    set goal [dict get $region_goals $clock]
  } else {
    set goal $top_goal
  }
  foreach source [[$iterm getNet] getITerms] {
    if {[$source isOutputSignal]} {
      set head [[$source getInst] findITerm A]
    }
  }
  dict set heads $label [list $head [list [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] $goal ""]
}
set heads [balance $heads]

# CLK_AXI
# The clk_axi flops exchange data with the register file on the ungated
# clk_core taps, so the clk_axi root is delayed to the mean of those flops.
set partners {}
dict for {name tap} $taps {
  if {$name ne "axi" && [dict get $tap_region $name] eq "core"} {
    lappend partners {*}[tap_sinks $tap]
  }
}
set partners [sinks_mean $partners]
set axi_tap [dict get $taps axi]
set axi_heads [balance [dict create axi [list [$axi_tap findITerm A] [tap_sinks $axi_tap] $partners $axi_tap]]]
dict set heads axi [dict get $axi_heads axi]

dict set heads orx [list "" $orx_sinks $orx_mean]
dict for {region head} $heads {
  set times [lmap pin [lindex $head 1] {latency $pin}]
  set fast [lmap pin [lindex $head 1] {latency $pin FF}]
  puts [format "Tap %-10s %5d registers  SS min %6.1f  max %6.1f  mean %6.1f  FF min %6.1f  max %6.1f ps" $region \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}
puts "$count delay buffers in the trunks and taps"

source flow/scan_order.tcl
refresh
keep_trunks 1

# The clock buffers stay where they are from here on. An incremental route
# of a clock net whose cell the legalizer had moved took no notice of the
# clock layers, and put the estimator's launch on M4 and M5 at single width,
# 40 ps later at its far taps (run 018).
# The repair below leaves them as they are too: in run 035 it cloned the
# clk_orx tap next to the capture's control registers, 178 um from the port,
# and the clone's input slew came to 468 ps at sign-off against 320 ps.
set clock_cells {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
    lappend clock_cells $inst
  }
}

# REPAIR
# The port budgets follow the built trees, so the SDC is read again with
# propagated clocks. Setup is repaired at the slow corner, hold at both, on
# the routed estimates, and only moved and new cells are routed again. The
# placement estimate goes first because only it clears the nets that the
# edits above marked, and the resizer stops on them (EST-0104).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
puts [report_clock_arrivals]

unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
global_route -start_incremental
detailed_placement
optimize_mirroring
global_route -end_incremental
check_placement -verbose

global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
puts [report_clock_arrivals]
report_worst_slack -max
report_tns
report_worst_slack -min
write_db $build/cts.odb
