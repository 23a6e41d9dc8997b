set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port == "NULL"} {
  utl::error FLW 901 "scan_en port not found"
}
set enable_net [$enable_port getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# flops without a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![string match DFFHQN* $master_name] && ![string match ICG* $master_name]} {
    utl::error FLW 902 "[$inst getName] is a $master_name, which has no scan twin"
  }
}

# swap DFFHQN for SDFH
# swapMaster refuses masters with other pins, so each flop is rebuilt under its own name and its nets moved over
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_${flavour}]
  if {$scan_master == "NULL"} {
    utl::error FLW 903 "no SDFH${drive}_ASAP7_75t_${flavour} in the libraries"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  $inst rename ${name}_swapped
  if {$module != "NULL" && $module != [$block getTopModule]} {
    set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  } else {
    set scan_inst [odb::dbInst_create $block $scan_master $name]
  }
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
utl::info FLW 904 "swapped $swapped flops for scan flops"
