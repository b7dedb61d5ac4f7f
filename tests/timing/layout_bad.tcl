# ==============================================================================
# layout_bad.tcl
# Breaks copies of final databases for the layout check
# ==============================================================================

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [list $db [[$db getChip] getBlock]]
}

# ==============================================================================
# Partition: SLVT over the cap, a wire on M7 and a rail without vias
# ==============================================================================
lassign [open_block $::env(CASE_PARTITION)] db block

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    lappend cells $inst
  }
}
set wanted  [expr {int(0.35 * [llength $cells])}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "CASE swapped $swapped of [llength $cells] cells to SLVT"

set net     [odb::dbNet_create $block case_m7_wire]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
set core    [$block getCoreArea]
$encoder begin $wire
$encoder newPath [[$block getTech] findLayer M7] ROUTED
$encoder addPoint [$core xMin] [$core yMin]
$encoder addPoint [$core xMin] [expr {[$core yMin] + 10000}]
$encoder end
puts "CASE added a signal wire on M7"
# The vias that join one VDD rail near the middle of the core to its straps
# are removed, so that the rail is fed from nowhere.
set rail_y {}
set rail_box {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"
        && ($rail_box eq "" || abs([$box yMin] - ([$core yMin] + [$core yMax]) / 2) < abs([lindex $rail_box 0] - ([$core yMin] + [$core yMax]) / 2))} {
      set rail_box [list [$box yMin] [$box yMax]]
    }
  }
}
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$centre >= [lindex $rail_box 0] && $centre <= [lindex $rail_box 1]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "CASE removed $removed vias from the VDD rail at y = [expr {[lindex $rail_box 0] / 1000.0}] um"
odb::write_db $db $::env(CASE_PARTITION_OUTPUT)

# ==============================================================================
# Top: a bank moved off its channel and another turned
# ==============================================================================
if {[info exists ::env(CASE_TOP)]} {
  lassign [open_block $::env(CASE_TOP)] db block
  set moved [$block findInst u_bank1]
  lassign [$moved getLocation] x y
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 5000}] $y
  set turned [$block findInst u_bank0]
  lassign [$turned getLocation] x y
  $turned setPlacementStatus PLACED
  $turned setOrient MX
  $turned setLocation $x $y
  puts "CASE moved u_bank1 5 um east and mirrored u_bank0"
  odb::write_db $db $::env(CASE_TOP_OUTPUT)
}
