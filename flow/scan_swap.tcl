# swap every flop but the synchronizer stages for its scan twin; SDFH keeps the QN polarity of DFFHQN

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} continue
  set scan_master [scan_twin $inst]
  if {$scan_master eq ""} {
    lappend plain "[$inst getName] ($master)"
    continue
  }

  # the twin has two more pins, which the database will not swap in place, so the flop is rebuilt under its name
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "$name.scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# every flop left plain is listed, so that none falls out of the chains unnoticed
puts "scan flops $swapped, plain flops [llength $plain]:"
foreach entry $plain {
  puts "  $entry"
}
