# SLVT cluster in a partition copy

# Swap every cell in the west half of the core to its SLVT twin, which lifts the share well past its limit.
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set east_edge [expr {[$core xMin] + [$core dx] / 2}]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [[$inst getBBox] xMax] > $east_edge} {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_75t_(R|L)$} [$master getName] {_75t_SL}]]
  if {$twin ne "NULL" && $twin ne $master} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(OUT)
