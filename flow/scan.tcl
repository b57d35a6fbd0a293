source flow/setup.tcl
open_design $build/pdn.odb

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive under the same name, since the
# stock scan insertion crashes on this kit. SDFH has only QN, so the chains
# invert at every stage. Synchronizer stages stay plain and off the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded [split [string trim $::env(SCAN_EXCLUDE)]]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    incr kept
    continue
  }

  $inst rename ${name}_plain
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept synchronizer stages kept"
if {$swapped == 0} {
  error "scan: no flop was swapped"
}
global_connect

write_db $build/scan.odb
