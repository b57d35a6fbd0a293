source flow/setup.tcl
set stage $::env(VIEW_STAGE)
set views $::env(VIEW_DIR)
open_design $build/$stage.odb
source $platform/setRC.tcl

# PARASITICS
# The routed partition is timed on its extracted wires with the tree built,
# so that the views carry its clock insertion. The placed one, which the top
# places against, has estimates and ideal clocks.
if {$stage eq "final"} {
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

# VIEWS
# One corner a session, so that each view keeps its own clock-to-output.
file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $views/$::env(DESIGN)_$corner.lib

# PARTITION CLOCK TREES
# A clock port whose every sink is a partition's clock pin (each clk_dacN)
# gets from write_timing_model only the top's wire to that pin: the model
# stops at the macro pin and leaves out the partition's own tree, which its
# view gives as min_clock_tree_path and max_clock_tree_path on that pin. The
# chip's clock tree needs the whole insertion, so the partition's tree is
# added to the port's arcs, edge by edge, from the partition's view at the
# same corner. A port whose arcs already reach the partition's tree is left
# as written. make handoff-compare checks each figure against the database.
# The pattern of one clock tree path value: KIND is min or max, EDGE rise or
# fall; the groups are the text before the value, the value, and the text
# after it. write_timing_model gives cell_rise ahead of cell_fall; any other
# layout matches nothing and stops the stage.
proc clock_tree_pattern {kind edge} {
  set head {timing_type : KIND_clock_tree_path;\s*}
  if {$edge eq "fall"} {
    append head {cell_rise\(scalar\) \{\s*values\("[-0-9.eE+]+"\);\s*\}\s*}
  }
  return [string map [list KIND $kind] "($head[string map [list EDGE $edge] {cell_EDGE\(scalar\) \{\s*values\(")([-0-9.eE+]+)("\))}]"]
}

# The body of a pin's group in a Liberty text, and its four clock tree path
# values; empty if the pin or a value is missing.
proc view_clock_tree_paths {text pin_name} {
  set pattern [string map [list NAME $pin_name] {\n(\s*)pin\("?NAME"?\) \{\n}]
  if {![regexp -indices $pattern $text match indent]} {
    return {}
  }
  set start [expr {[lindex $match 1] + 1}]
  set indent [string range $text {*}$indent]
  set end [string first "\n$indent\}\n" $text $start]
  if {$end < 0} {
    return {}
  }
  set body [string range $text $start $end]
  set values {}
  foreach kind {min max} {
    foreach edge {rise fall} {
      if {![regexp [clock_tree_pattern $kind $edge] $body -> before value after]} {
        return {}
      }
      dict set values ${kind}_$edge $value
    }
  }
  return [list $start $end $values]
}

# A clock port that reaches registers as well as partition pins (clk_core):
# write_timing_model gives its earliest insertion from the registers but its
# latest from a partition pin alone, without the partition's tree (run 029:
# 184.3 ps latest against 272.1 ps earliest at SS, where the database has
# 374.5 ps). Its four clock tree path values are set here from the database,
# with the derates left out as write_timing_model leaves them out: the
# earliest and latest arrival of each edge over the top's register and SRAM
# clock pins and over each partition pin plus the partition's tree from its
# view at the same corner, the partition pin being the one named as the
# port, and each edge counted from that edge of the clock's waveform. The
# port is left as written if no partition pin is among its sinks.
proc mixed_clock_tree_paths {text clock port partition_text} {
  set early {rise {} fall {}}
  set late {rise {} fall {}}
  set trees {}
  unset_timing_derate
  set edge_time [dict create rise [sta::time_sta_ui [$clock time rise]] fall [sta::time_sta_ui [$clock time fall]]]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set pin_name [get_property $pin lib_pin_name]
    set tree {min_rise 0 min_fall 0 max_rise 0 max_fall 0}
    if {[get_property $cell ref_name] eq "dpd_branch"} {
      # The partition's other clock pins (clk_dac) are no sinks of this one.
      if {$pin_name ne $port} {
        continue
      }
      if {![dict exists $trees $pin_name]} {
        set found [view_clock_tree_paths $partition_text $pin_name]
        if {$found eq {}} {
          continue
        }
        dict set trees $pin_name [lindex $found 2]
      }
      set tree [dict get $trees $pin_name]
    }
    foreach edge {rise fall} {
      set offset [expr {[dict get $tree min_$edge] - [dict get $edge_time $edge]}]
      dict lappend early $edge [expr {[get_property $pin arrival_min_$edge] + $offset}]
      set offset [expr {[dict get $tree max_$edge] - [dict get $edge_time $edge]}]
      dict lappend late $edge [expr {[get_property $pin arrival_max_$edge] + $offset}]
    }
  }
  if {[dict size $trees] == 0} {
    return $text
  }
  set arcs [view_clock_tree_paths $text $port]
  if {$arcs eq {}} {
    error "abstract: no clock tree paths for $port"
  }
  lassign $arcs start end values
  set body [string range $text $start $end]
  foreach edge {rise fall} {
    foreach {kind figure} [list min [tcl::mathfunc::min {*}[dict get $early $edge]] \
                                max [tcl::mathfunc::max {*}[dict get $late $edge]]] {
      set figure [format %.5f $figure]
      if {[regsub [clock_tree_pattern $kind $edge] $body "\\1$figure\\3" body] != 1} {
        error "abstract: $port ${kind}_clock_tree_path $edge not replaced"
      }
      puts "abstract: $port ${kind}_$edge [dict get $values ${kind}_$edge] from write_timing_model, $figure from the database and partition [join [dict keys $trees] {, }]"
    }
  }
  return "[string range $text 0 [expr {$start - 1}]]$body[string range $text [expr {$end + 1}] end]"
}

set partition_view {}
foreach lib $::env(MACRO_LIBS) {
  if {[string match *dpd_branch_CORNER.lib $lib]} {
    set partition_view [string map [list CORNER $corner] $lib]
  }
}
if {$stage eq "final" && $partition_view ne ""} {
  set file [open $partition_view]
  set partition_text [read $file]
  close $file
  set file [open $views/$::env(DESIGN)_$corner.lib]
  set text [read $file]
  close $file
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      continue
    }
    set port [get_name [lindex $sources 0]]
    # The port's sinks, through buffers and inverters; the walk stops at
    # the first sink that is not a partition pin.
    set pin_names {}
    set other 0
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "abstract: clock port $port has no net"
    }
    set nets [get_nets [[$bterm getNet] getName]]
    while {[llength $nets] > 0 && $other == 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set outputs [get_pins -of_objects $cell -filter "direction==output"]
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        if {[get_property $cell ref_name] eq "dpd_branch"} {
          lappend pin_names [get_property $pin lib_pin_name]
        } elseif {[llength $inputs] == 1 && [llength $outputs] == 1 && [regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
          lappend nets [get_nets -of_objects $outputs]
        } else {
          incr other
        }
      }
    }
    set pin_names [lsort -unique $pin_names]
    if {$other > 0} {
      set text [mixed_clock_tree_paths $text $clock $port $partition_text]
      continue
    }
    if {[llength $pin_names] != 1} {
      continue
    }
    set tree [view_clock_tree_paths $partition_text [lindex $pin_names 0]]
    set arcs [view_clock_tree_paths $text $port]
    if {$tree eq {} || $arcs eq {}} {
      error "abstract: no clock tree paths for $port or the partition's [lindex $pin_names 0]"
    }
    lassign $arcs start end values
    set tree_values [lindex $tree 2]
    if {[dict get $values max_rise] >= [dict get $tree_values min_rise]} {
      puts "abstract: $port already carries the partition's tree"
      continue
    }
    set body [string range $text $start $end]
    foreach kind {min max} {
      foreach edge {rise fall} {
        set key ${kind}_$edge
        set sum [format %.5f [expr {[dict get $values $key] + [dict get $tree_values $key]}]]
        if {[regsub [clock_tree_pattern $kind $edge] $body "\\1$sum\\3" body] != 1} {
          error "abstract: $port ${kind}_clock_tree_path $edge not replaced"
        }
        puts "abstract: $port $key [dict get $values $key] + partition [dict get $tree_values $key] = $sum"
      }
    }
    set text "[string range $text 0 [expr {$start - 1}]]$body[string range $text [expr {$end + 1}] end]"
  }
  set file [open $views/$::env(DESIGN)_$corner.lib w]
  puts -nonewline $file $text
  close $file
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef

  # The abstract blocks only the implant layers that its cells occupy, and
  # repair brings SLVT cells in after placement, so the placed and the routed
  # partition would differ in their obstructions. Both block every threshold
  # implant over the outline of their first metal obstruction, so that the
  # top's layout keeps the LEF of the routed partition.
  set file [open $views/$::env(DESIGN).lef]
  set text [read $file]
  close $file
  if {![regexp {\n(\s*)LAYER M1 ;\n(\s*RECT [^\n]*;)\n} [string range $text [string first "OBS" $text] end] -> indent rect]} {
    error "abstract: no M1 obstruction in $views/$::env(DESIGN).lef"
  }
  set implants {}
  foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP} {
    if {![regexp "LAYER $layer ;" $text]} {
      append implants "${indent}LAYER $layer ;\n$rect\n"
    }
  }
  set obstruction [string first "${indent}LAYER M1 ;" $text [string first "OBS" $text]]
  set text "[string range $text 0 [expr {$obstruction - 1}]]$implants[string range $text $obstruction end]"
  set file [open $views/$::env(DESIGN).lef w]
  puts -nonewline $file $text
  close $file
}
