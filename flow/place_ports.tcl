# ============================================================================
# place_ports.tcl : port buffers drawn next to their pins
# ============================================================================

# Global placement puts each port buffer near its register, which can be
# far from the pin. The level above then sees the whole wire as pin load,
# so every buffer is moved to the core row nearest its pin, and detailed
# placement makes it legal.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![[$inst getMaster] isCore] || ![string match {BUF*} [[$inst getMaster] getName]]} {
    continue
  }

  set pin  [$bterm getBBox]
  set x    [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set y    [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x    [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y    [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  incr moved
}

puts "port buffers: $moved moved next to their pins"
