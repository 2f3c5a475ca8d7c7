# each plain flop becomes its scan twin under the same name; both store D and drive QN, so the
# function and the register names stay, and scan_en reaches every SE pin
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set twins [dict create {*}$kit_scan_twins]
set swapped 0
set unswapped {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> kind vt]} continue
  if {[$master findMTerm QN] eq "NULL" || [$master findMTerm CLK] eq "NULL"} continue
  if {![dict exists $twins $kind]} {
    if {[string match DFF* $kind]} {
      lappend unswapped [$inst getName]
    }
    continue
  }
  set twin [$db findMaster [dict get $twins $kind]_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND}} continue
    $iterm disconnect
    [$scan findITerm [$mterm getName]] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  # until the chains are stitched each flop shifts its own output
  [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

if {[llength $unswapped]} {
  error "flops without a scan twin: [lrange $unswapped 0 9]"
}
global_connect
puts "scan swap: $swapped flops"
