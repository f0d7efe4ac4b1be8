# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================
# SDFHxN has the pins of DFFHQNxN plus SE and SI, so odb can't swap the master
# in place. Each flop is rebuilt under its own name, with its nets, and SE on
# scan_en. SI stays open until the chains are stitched after placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "scan_swap.tcl: no SDFHx$drive for [$flop getName]"
  }

  set name [$flop getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  $flop rename ${name}_unscanned

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $flop
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} {
  utl::error FLW 912 "scan_swap.tcl: $left flops have no scan twin"
}
utl::info FLW 913 "scan_swap.tcl: $swapped flops now scan flops"
