# Reconnects the SI pin of a flop in the middle of chain 0 to the SI net of the
# flop before it, so that the chain skips one flop. scan_shift must fail.
read_db $::env(ODB)
set block [ord::get_db_block]

# CHAIN 0 FROM SCAN_OUT BACK
set flops {}
set net [[$block findBTerm "scan_out\[0\]"] getNet]
while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "broken_chain: chain 0 is already open at [$net getName]"
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    lappend flops $driver
    set net [[$driver findITerm SI] getNet]
  } else {
    set net [[$driver findITerm A] getNet]
  }
}

# SKIP ONE FLOP
set middle [expr {[llength $flops] / 2}]
set flop [lindex $flops $middle]
set skipped [lindex $flops [expr {$middle + 1}]]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$skipped findITerm SI] getNet]
puts "broken_chain: [$flop getName] now skips [$skipped getName], [llength $flops] flops on chain 0"

write_db $::env(BAD_ODB)
