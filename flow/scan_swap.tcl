# ============================================================================
# scan_swap.tcl : plain flops swapped for their scan twins
# ============================================================================

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# Instances under this pattern keep their plain flops
set keep_plain {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set keep_plain $::env(SCAN_EXCLUDE)
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan twin has the data, clock and output pins of the plain flop and
# adds SE and SI. Until the chains are stitched, each SI is tied to its own
# QN, which gives every flop output the one load that its chain will add.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge drive vt]} {
    continue
  }
  if {$keep_plain ne {} && [string match $keep_plain $name]} {
    incr kept
    continue
  }
  set twin   [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D]   getNet]
  set output [[$inst findITerm QN]  getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  [$inst findITerm CLK] connect $clock
  if {$data ne "NULL"} {
    [$inst findITerm D] connect $data
  }
  [$inst findITerm QN]  connect $output
  [$inst findITerm SE]  connect $enable
  [$inst findITerm SI]  connect $output
  incr swapped
}

puts "scan swap: $swapped flops take their scan twin, $kept stay plain"
