# ============================================================================
# slvt_swap.tcl
# Routed database with cells swapped to SLVT past the limit
# ============================================================================

source scripts/check_session.tcl

set fault_dir $::env(FAULT_DIR)
require_file $check_odb
read_db $check_odb
set block [ord::get_db_block]
set db    [ord::get_db]

# Cells of the other flavors take their SLVT twin, in database order, until
# 40% of the standard cells are SLVT.
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match "CORE*" [$master getType]] ||
      [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lappend cells $inst
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}
set wanted [expr {int(ceil(0.40 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
if {$slvt < $wanted} {
  error "only $slvt of [llength $cells] cells could be made SLVT"
}
puts "swapped $swapped cells, $slvt of [llength $cells] are SLVT"
write_db $fault_dir/slvt_swap.odb
