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
#  Derated share of the input setup and hold values
# ------------------------------------------------------------------------------
# handoff_share.tcl measured the share in a session of its own; it is added
# here to every setup or hold value of its bit and data edge. A value
# without a share stops the session.
set share_file $handoff_dir/model/${library}_derate.txt
if {![file readable $share_file]} {
    error "handoff_model: $share_file not found, run handoff_share.tcl first"
}
set shares {}
set channel [open $share_file r]
foreach line [split [read $channel] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
        error "handoff_model: unreadable line in $share_file: $line"
    }
    dict set shares [lrange $line 0 2] [lindex $line 3]
}
close $channel

set channel [open $liberty r]
set lines [split [read $channel] \n]
close $channel

set pin ""
set kind ""
set edge ""
set changed 0
set result {}
foreach line $lines {
    if {[regexp {^(\s*comment\s*: )"";$} $line -> head]} {
        set line "$head\"input setup and hold values carry the block's derated share, see model/${library}_derate.txt\";"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set kind ""
    } elseif {[regexp {^\s*timing_type : (setup|hold)_(rising|falling);} $line -> kind]} {
    } elseif {[regexp {^\s*timing_type :} $line]} {
        set kind ""
    } elseif {$kind ne "" && [regexp {^\s*(rise|fall)_constraint\((\S+)\)} $line -> edge template]} {
        if {$template ne "scalar"} {
            error "handoff_model: $pin $kind $edge constraint is a table ($template), only scalars are handled"
        }
    } elseif {$kind ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
        set arc [list $pin $edge $kind]
        if {![dict exists $shares $arc]} {
            error "handoff_model: $pin has a $kind $edge value but no such path in flat timing"
        }
        set line [format "%s%.5f%s" $head [expr {$value + [dict get $shares $arc]}] $tail]
        set edge ""
        incr changed
    }
    lappend result $line
}
if {$changed == 0} {
    error "handoff_model: no input setup or hold value in $liberty"
}
set channel [open $liberty w]
puts -nonewline $channel [join $result \n]
close $channel

puts "handoff_model: $changed setup and hold values carry the derated share, from $share_file"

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
