# Every flop of the kit has a scan twin of the same name with an s in front (sg13g2_dfrbpq_1 to
# sg13g2_sdfrbpq_1). The twins have two more pins, so the instance is rebuilt under its own name
# and location rather than swapped in place. The chains are stitched after the first placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin eq "NULL" || $twin eq $master} {
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(df|dl)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "SCAN swapped $swapped flops, $plain flops or latches without a twin left"
if {$plain > 0} {
  error "$plain flops or latches have no scan twin"
}
