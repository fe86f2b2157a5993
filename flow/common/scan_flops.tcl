# Scan flop swap

# Swap each plain flop for its scan twin of the same size and flavour.
# SI takes the flop's own QN until the chains are stitched, so that every QN already carries its chain load.
proc swap_to_scan_flops {block scan_enable} {
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} continue
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $connections QN]
    incr swapped
  }

  # Require every flop to be a scan flop now
  set plain 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  puts "swapped $swapped flops to scan flops, $plain plain flops left"
  if {$plain > 0} {
    error "$plain flops have no scan twin"
  }
}
