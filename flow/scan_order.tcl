# SCAN CHAINS
# The chains were stitched before legalization, and the tree's legalization
# moves flops again by a few sites. Where that changes the snake order of a
# chain, it is stitched again between its first SI net and the net that
# leads to its scan_out buffer.
foreach {clock index} $::env(SCAN_CHAINS) {
  set chain {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head ""
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" && $head eq ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set net [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    if {$head eq ""} {
      set head $net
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

  set out_loads {}
  foreach iterm [$tail getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set driven [[[$iterm getInst] findITerm Y] getNet]
      foreach bterm [$driven getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          lappend out_loads $iterm
        }
      }
    }
  }
  foreach bterm [$tail getBTerms] {
    if {[$bterm getName] eq "scan_out\[$index\]"} {
      lappend out_loads $bterm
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
}
