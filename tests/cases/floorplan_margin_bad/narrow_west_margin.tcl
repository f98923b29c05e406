# ==============================================================================
#  narrow_west_margin.tcl  placed database with the core's west margin halved
# ==============================================================================
# Reads CASE_ODB and writes CASE_OUT with the core starting one site (0.48 um)
# from the die's west edge in place of the flow's two. Nothing else changes:
# the memories stay flush with the core's east, south and north edges.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set west  [expr {round(0.48 * $dbu)}]
if {[$core xMin] <= $west} {
    error "narrow_west_margin: core already starts at [expr {double([$core xMin]) / $dbu}] um"
}
$block setCoreArea [odb::new_Rect $west [$core yMin] [$core xMax] [$core yMax]]
write_db $::env(CASE_OUT)
