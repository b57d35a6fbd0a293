read_db $::env(ODB)
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

# NETLIST
write_verilog $out/netlist.v

# Partitions named in BLACK_BOXES get an empty module with their pins, so that
# their scan outputs float and only the chains of this level are judged.
set boxes [open $out/black_boxes.v w]
foreach name [split [string trim [expr {[info exists ::env(BLACK_BOXES)] ? $::env(BLACK_BOXES) : ""}]]] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan_netlist: no master $name for a black box"
  }
  set ports [dict create]
  foreach mterm [$master getMTerms] {
    set direction [string tolower [$mterm getIoType]]
    if {$direction eq "inout"} {
      continue
    }
    set pin [$mterm getName]
    set bit 0
    if {![regexp {^(.*)\[([0-9]+)\]$} $pin -> pin bit]} {
      set bit -1
    }
    if {[dict exists $ports $pin]} {
      dict set ports $pin [list $direction [expr {max($bit, [lindex [dict get $ports $pin] 1])}]]
    } else {
      dict set ports $pin [list $direction $bit]
    }
  }
  set declarations {}
  dict for {pin info} $ports {
    lassign $info direction high
    lappend declarations [expr {$high < 0 ? "  $direction $pin" : "  $direction \[$high:0\] $pin"}]
  }
  puts $boxes "module $name ("
  puts $boxes "[join $declarations ",\n"]"
  puts $boxes ");"
  puts $boxes "endmodule"
}

# Cells without a signal pin (taps, fill, decap) get empty modules too. Every
# such cell of the libraries is written, because a linked partition netlist
# can hold some that this level does not.
set physical [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      dict set physical [$master getName] 1
    }
  }
}
foreach name [dict keys $physical] {
  puts $boxes "module $name;"
  puts $boxes "endmodule"
}
close $boxes

# CLOCK DOMAINS
# Count every scan flop that each clock port reaches through buffers,
# inverters and clock gates. The chains must hold exactly these flops.
proc domain_flops {block clock} {
  set nets [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  set flops 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        incr flops
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $flops
}

# PARTITION CHAINS
# With a partition's own chain table, a chain of this level that runs through
# the partition counts the flops that the partition's run found on it.
set partition_chains [dict create]
if {[info exists ::env(PARTITION_CHAINS)] && $::env(PARTITION_CHAINS) ne ""} {
  set table [open $::env(PARTITION_CHAINS)]
  foreach {index flops inversions} [read $table] {
    dict set partition_chains $index [list $flops $inversions]
  }
  close $table
}

# CHAIN TRACE
# Walk back from scan_out through buffers and inverters to scan_in, counting
# flops. SDFH has only QN, so each flop inverts as well.
proc trace_chain {block index partition_chains} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  set inversions 0
  set partitions {}
  while {1} {
    if {$net eq "NULL"} {
      return [list $flops $inversions "an unconnected pin" $partitions]
    }
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
      }
    }
    if {$driver ne ""} {
      if {$driver eq "scan_in\[$index\]"} {
        return [list $flops $inversions complete $partitions]
      }
      return [list $flops $inversions "port $driver" $partitions]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list $flops $inversions "undriven net [$net getName]" $partitions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^scan_out\[([0-9]+)\]$} [[$driver getMTerm] getName] -> port]
              && [dict exists $partition_chains $port]} {
      lassign [dict get $partition_chains $port] count inverts
      incr flops $count
      incr inversions $inverts
      lappend partitions "[$inst getName]:$port"
      set net [[$inst findITerm "scan_in\[$port\]"] getNet]
    } else {
      return [list $flops $inversions "[$inst getName] ($master)" $partitions]
    }
  }
}

# A chain named INSTANCE:PORT in SCAN_CHAINS must pass through that port of
# that partition and nothing else. Any other name is a clock port.
set chains [open $out/chains.svh w]
set counts [open $out/chain_counts.txt w]
set number 0
foreach {clock index} $::env(SCAN_CHAINS) {
  lassign [trace_chain $block $index $partition_chains] flops inversions end partitions
  if {[regexp {^(.+):([0-9]+)$} $clock -> instance port]} {
    set expected [lindex [dict get $partition_chains $port] 0]
    if {$partitions ne [list $clock]} {
      set end "partitions [list $partitions]"
    }
  } else {
    set expected [domain_flops $block $clock]
    if {[llength $partitions] > 0} {
      set end "partitions [list $partitions]"
    }
  }
  if {$end eq "complete" && $flops == $expected} {
    set parity [expr {$inversions % 2}]
    puts "scan_netlist: chain $index ($clock) traced, $flops flops, [expr {$parity ? "inverting" : "not inverting"}]"
  } else {
    # The simulation still runs on the expected count, to show the break.
    set parity [expr {$expected % 2}]
    set start [expr {$end eq "complete" ? "scan_in\[$index\]" : $end}]
    puts "scan_netlist: chain $index ($clock) broken, $expected flops expected, $flops traced back to $start"
  }
  puts $chains "    chain_port\[$number\] = $index;"
  puts $chains "    chain_length\[$number\] = $expected;"
  puts $chains "    chain_inverts\[$number\] = $parity;"
  puts $chains "    chain_traced\[$number\] = [expr {$end eq "complete" && $flops == $expected}];"
  puts $counts "$index $expected $parity"
  incr number
}
close $chains
close $counts

# DUT INSTANCE
# Every clock port gets the shift clock, resets are held off and every other
# functional input is held at 0.
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regexp {^([^\[]+)} $name -> name
  dict set ports $name [$bterm getIoType]
}
set connections {}
foreach name [lsort [dict keys $ports]] {
  set direction [dict get $ports $name]
  if {$direction eq "INOUT"} {
    continue
  }
  if {$direction eq "OUTPUT"} {
    set value [expr {$name eq "scan_out" ? "scan_out" : ""}]
  } elseif {[string match clk* $name]} {
    set value shift_clock
  } elseif {[string match *rst*_n $name]} {
    set value "'1"
  } elseif {$name in {scan_en test_mode scan_in}} {
    set value $name
  } else {
    set value "'0"
  }
  lappend connections "    .$name ($value)"
}
set dut [open $out/dut.svh w]
puts $dut "  localparam int CHAINS = $number;"
set width 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    set width [expr {max($width, $bit + 1)}]
  }
}
puts $dut "  localparam int SCAN_WIDTH = $width;"
puts $dut "  logic \[SCAN_WIDTH-1:0\] scan_in;"
puts $dut "  wire \[SCAN_WIDTH-1:0\] scan_out;"
puts $dut "  [$block getName] dut ("
puts $dut [join $connections ",\n"]
puts $dut "  );"
close $dut
puts "scan_netlist: [llength [$block getInsts]] instances written to $out/netlist.v"
