# ==============================================================================
#  handoff_model.tcl  Liberty timing model at one corner and mode
# ==============================================================================
source flow/scripts/handoff_corner.tcl

set model_sdc $handoff_dir/model/fdn_core_${mode}_$corner.sdc
if {![file readable $model_sdc]} {
    error "handoff_model: $model_sdc not found, run handoff_sdc.tcl first"
}
read_sdc $model_sdc

set library  fdn_core_${mode}_$corner
set liberty  $handoff_dir/$library.lib
write_timing_model -library_name $library -cell_name fdn_core $liberty

# ------------------------------------------------------------------------------
#  Supply pins and area
# ------------------------------------------------------------------------------
# write_timing_model gives the supply ports as plain inputs, and leaves out
# the semicolon after the cell's area. Both are mended here, so that the
# model's pins match the abstract's.
set channel [open $liberty r]
set text [read $channel]
close $channel

set nominal_voltage [dict get {slow 1.08 fast 1.32} $corner]
set voltage_maps ""
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set pin_type  [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set voltage   [expr {$type eq "POWER" ? $nominal_voltage : 0.0}]
    set supply_pin "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pin_type;\n    \}"
    set pattern [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
    if {[regsub $pattern $text $supply_pin text] != 1} {
        error "handoff_model: supply pin $name not found once in $liberty"
    }
    append voltage_maps "  voltage_map ($name, $voltage);\n"
}
if {$voltage_maps eq ""} {
    error "handoff_model: $build_dir/6_final.odb has no supply port"
}
if {[regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text] != 1} {
    error "handoff_model: no nom_voltage in $liberty"
}
if {[regsub {(\n    area : [0-9.]+) *\n} $text "\\1;\n" text] != 1} {
    error "handoff_model: no cell area in $liberty"
}

set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts "handoff_model: $liberty"
