# SCAN CHAINS
# The chains were stitched before legalization, and the tree's legalization
# moves flops again by a few sites. Where that changes the snake order of a
# chain, it is stitched again between its first SI net and the net that
# leads to its scan_out buffer.
#
# Placement repair may put buffers on a link (a long one, or a flop output
# that also drives logic), so a link is followed through buffers. A buffer
# that drives nothing once the chain is stitched again is removed.

# The nets reached from a net through buffers, the net itself first.
proc scan_buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# The scan flop whose SI a net reaches, directly or through buffers.
proc scan_next_flop {net} {
  foreach reached [scan_buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

foreach {clock index} $::env(SCAN_CHAINS) {
  set chain {}
  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  set net $head
  while {1} {
    set next [scan_next_flop $net]
    if {$next eq ""} {
      break
    }
    if {![llength $chain]} {
      set head [[$next findITerm SI] getNet]
    }
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  set tail $net

  set flops {}
  foreach inst $chain {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / 10.0)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $along $inst]
  }
  set order {}
  foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
    lappend order [lindex $flop 2]
  }
  set links {}
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    dict set links "$from $to" 1
  }
  set changed 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {![dict exists $links "$from $to"]} {
      incr changed
    }
  }
  puts "Chain $index ($clock): [llength $chain] flops, $changed links out of location order"
  if {$changed == 0} {
    continue
  }

  # The load on the tail net that leads to scan_out: the port itself, or the
  # first buffer of the buffers that lead to it.
  set out_loads {}
  foreach bterm [$tail getBTerms] {
    if {[$bterm getName] eq "scan_out\[$index\]"} {
      lappend out_loads $bterm
    }
  }
  foreach iterm [$tail getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach reached [scan_buffered_nets [[[$iterm getInst] findITerm Y] getNet]] {
        foreach bterm [$reached getBTerms] {
          if {[$bterm getName] eq "scan_out\[$index\]"} {
            lappend out_loads $iterm
          }
        }
      }
    }
  }
  if {[llength $out_loads] != 1} {
    error "cts: chain $index has no single path to scan_out\[$index\]"
  }
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_load [lindex $out_loads 0]
  $out_load disconnect
  $out_load connect $previous

  # Buffers left driving nothing go, with their output nets.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }
  if {$removed} {
    puts "Chain $index: $removed buffers left without loads removed"
  }
}
