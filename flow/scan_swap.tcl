set block [ord::get_db_block]
set scan_cell [[ord::get_db] findMaster $scan_master]

# scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# the scan flop has the plain flop's pins plus SCD and SCE, so each flop is made anew in place
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plain_master} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_cell $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_en_net
  incr swapped
}

# flops that synthesis already mapped to a scan form get the enable too, and lose their tie cells
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master] || $master eq $scan_master} {
    continue
  }
  foreach pin {SCE SCD} {
    [$inst findITerm $pin] disconnect
  }
  [$inst findITerm SCE] connect $scan_en_net
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^sg13g2_(dfrbp|dfrbpq|dlh|dll)}]]
puts "scan swap: $swapped flops to $scan_master, $plain plain registers left"
if {$plain > 0} {
  error "$plain registers have no scan form"
}
