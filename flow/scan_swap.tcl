# Scan flop swap

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^DFF[HL]Qx4_} $master]} {
    error "flow: $master has no scan twin, so synthesis must not use it ([$inst getName])"
  } else {
    if {[regexp {^DFF|^SDF} $master]} {
      dict incr kept $master
    }
    continue
  }

  # Rebuild the flop on the scan master with the same name and nets
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL" && $net ne ""} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "flow: $swapped flops swapped to scan flops"
dict for {master count} $kept {
  puts "flow: kept $count $master"
}
