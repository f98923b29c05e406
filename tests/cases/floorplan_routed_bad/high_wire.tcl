# ======================================================================
# high_wire.tcl
# Copy of a routed database with one signal wire on TopMetal1
# ======================================================================
# CASE_ODB names the database and CASE_OUT the copy. The wire belongs to a
# net of its own, 20 um long, in the middle of the core.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set core  [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]

set net [odb::dbNet_create $block case_high_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
$encoder end
puts "high_wire: net case_high_wire on [$layer getName] at ($x, $y)"
write_db $::env(CASE_OUT)
