# ==============================================================================
#  handoff_readback.tcl  hand-off views read back in OpenROAD and OpenSTA
# ==============================================================================
# Run by scripts/handoff_readback.sh, one step a session. Every result is a
# line "PASS|FAIL item detail", and any error stops the session.
set step        $::env(READBACK_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set work        $::env(READBACK_DIR)
set mode        [expr {[info exists ::env(READBACK_MODE)]   ? $::env(READBACK_MODE)   : ""}]
set corner      [expr {[info exists ::env(READBACK_CORNER)] ? $::env(READBACK_CORNER) : ""}]
set flow_home   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

set platform_dir $flow_home/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros  {
    RM_IHPSG13_1P_2048x64_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_2P_1024x32_c2_bm_bist
}
set corner_libraries {
    slow {1p08V_125C 1p08V_125C}
    fast {1p32V_m40C 1p32V_m55C}
}

# ------------------------------------------------------------------------------
#  Tolerance of the timing model
# ------------------------------------------------------------------------------
# The model's arcs are the block's own timing, written out by OpenSTA. Port
# slews are ideal on both sides, so the setup and hold values are scalars and
# the output delays are read from load tables at 1 and 23.4 fF around the
# 20 fF port load. Only rounding and that interpolation may differ.
#
# write_timing_model leaves the SDC's derates out. A top's derates reach the
# model's delays but not its setup and hold values, so the hand-off adds the
# derated share of the block's own paths to those values and lists it in
# model/fdn_core_MODE_CORNER_derate.txt. Each arc is compared twice: as
# constrained, where the model must equal the flat block, and with the
# derates set to 1, where an input's setup or hold must differ from the flat
# block by its listed share and an output's delay not at all.
set tolerance_ns 0.005

# Ports compared in each mode, inputs then outputs, with a chain of each
# shift group in shift
set compared_ports {
    func  {{ain_valid ain_data[0] aout_ready jtag_tdi jtag_tms}
           {ain_ready aout_valid aout_data[0] jtag_tdo scan_out[0]}}
    shift {{scan_in[0] scan_in[5] scan_in[6] scan_in[8] ain_valid jtag_tdi}
           {scan_out[0] scan_out[5] scan_out[6] scan_out[8] aout_valid jtag_tdo}}
}

proc item {ok name detail} {
    puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# ", what: first names" for a list that is not empty
proc listed {what names} {
    if {![llength $names]} {
        return ""
    }
    return ", [llength $names] $what: [join [lrange $names 0 4] {, }]"
}

proc read_lines {path} {
    if {![file readable $path]} {
        error "handoff_readback: $path not found"
    }
    set channel [open $path r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

proc read_corner_libraries {} {
    global platform_dir sram_dir sram_macros corner_libraries corner
    lassign [dict get $corner_libraries $corner] cell_suffix sram_suffix
    read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}_$cell_suffix.lib
    foreach macro $sram_macros {
        read_liberty $sram_dir/lib/${macro}_${corner}_$sram_suffix.lib
    }
}

# Ports of the plain netlist, from its port declarations: {name direction width}
proc netlist_ports {netlist} {
    set ports {}
    foreach line [read_lines $netlist] {
        if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);} $line -> direction high low name]} {
            set width [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
            lappend ports [list $name $direction $width]
        } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
            break
        }
    }
    if {![llength $ports]} {
        error "handoff_readback: no port declaration in $netlist"
    }
    return $ports
}

# Bit names of those ports, with their direction
proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port name direction width
        if {$width == 1} {
            dict set bits $name $direction
        } else {
            for {set bit 0} {$bit < $width} {incr bit} {
                dict set bits "$name\[$bit\]" $direction
            }
        }
    }
    return $bits
}

# Worst slack of each compared arc, in ns, as {port edge kind} slack
proc arc_slacks {inputs outputs} {
    set slacks {}
    foreach port $inputs {
        foreach edge {rise fall} {
            foreach {kind delay} {setup max hold min} {
                set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay]
                set slack [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
                dict set slacks [list $port $edge $kind] $slack
            }
        }
    }
    foreach port $outputs {
        foreach edge {rise fall} {
            foreach {kind delay} {output_max max output_min min} {
                set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay]
                set slack [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
                dict set slacks [list $port $edge $kind] $slack
            }
        }
    }
    return $slacks
}

# Slacks as read, then with the derates set to 1
proc both_slacks {inputs outputs} {
    set derated [arc_slacks $inputs $outputs]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set nominal [arc_slacks $inputs $outputs]
    return [list $derated $nominal]
}

# Messages of a command: errors stop, warnings are returned
proc captured {script} {
    set log [file tempfile path]
    close $log
    sta::redirect_file_begin $path
    set failed [catch {uplevel 1 $script} message]
    sta::redirect_file_end
    set text [join [read_lines $path] \n]
    file delete $path
    if {$failed} {
        error "$message\n$text"
    }
    return $text
}

if {$step ni {lef netlist sdc flat model}} {
    error "handoff_readback: no step $step"
}

# ------------------------------------------------------------------------------
#  Abstract LEF with the kit's technology LEF (openroad)
# ------------------------------------------------------------------------------
if {$step eq "lef"} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $handoff_dir/fdn_core.lef
    set master [[ord::get_db] findMaster fdn_core]
    if {$master eq "NULL"} {
        error "handoff_readback: $handoff_dir/fdn_core.lef defines no fdn_core"
    }
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set width  [expr {[$master getWidth] / double($micron)}]
    set height [expr {[$master getHeight] / double($micron)}]
    item [expr {[$master getType] eq "BLOCK"}] lef/class "[$master getType], $width x $height um"

    set pins {}
    set tap_layers {}
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr shapes
                if {$type in {POWER GROUND}} {
                    dict set tap_layers [$mterm getName] [[$box getTechLayer] getName] 1
                }
            }
        }
        if {$shapes == 0} {
            item 0 lef/pin/[$mterm getName] "no shape"
        }
        lappend pins "[$mterm getName] [string tolower [$mterm getIoType]] $type"
    }
    write_lines $work/lef_pins.txt $pins

    set supplies [lsearch -all -inline -regexp $pins { (POWER|GROUND)$}]
    item [expr {[llength $supplies] == 2}] lef/supply_pins [join $supplies ", "]
    foreach supply [dict keys $tap_layers] {
        set layers [dict keys [dict get $tap_layers $supply]]
        item [expr {"TopMetal2" in $layers}] lef/taps/$supply "layers [lsort $layers]"
    }

    set blocked {}
    foreach box [$master getObstructions] {
        dict set blocked [[$box getTechLayer] getName] 1
    }
    item [expr {[dict size $blocked] > 0}] lef/obstructions "layers [lsort [dict keys $blocked]]"
    puts "lef: [llength $pins] pins"
}

# ------------------------------------------------------------------------------
#  Physical netlist against the kit's LEFs and the abstract (openroad)
# ------------------------------------------------------------------------------
if {$step eq "netlist"} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach macro $sram_macros {
        read_lef $sram_dir/lef/$macro.lef
    }
    read_verilog $handoff_dir/fdn_core_physical.v
    link_design fdn_core
    set block [ord::get_db_block]

    set counts {}
    foreach inst [$block getInsts] {
        dict incr counts [[$inst getMaster] getType]
    }
    set total [llength [$block getInsts]]
    set physical 0
    foreach type {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} {
        if {[dict exists $counts $type]} {
            incr physical [dict get $counts $type]
        }
    }
    item [expr {$physical > 0}] netlist/physical_cells "$physical of $total instances"
    write_lines $work/netlist_counts.txt [list "instances $total" "physical $physical"]

    set ports {}
    foreach bterm [$block getBTerms] {
        lappend ports "[$bterm getName] [string tolower [$bterm getIoType]]"
    }
    # A netlist has no supply type, so pins compare by name and direction.
    set lef_pins [lmap pin [read_lines $work/lef_pins.txt] {join [lrange $pin 0 1]}]
    set missing [lmap pin $lef_pins {expr {$pin in $ports ? [continue] : $pin}}]
    set extra   [lmap port $ports {expr {$port in $lef_pins ? [continue] : $port}}]
    item [expr {![llength $missing] && ![llength $extra]}] netlist/physical_against_lef \
        "[llength $ports] ports[listed {LEF pins missing} $missing][listed {ports not in the LEF} $extra]"

    # The plain netlist has no supply ports.
    set signal_pins [lmap pin [read_lines $work/lef_pins.txt] {
        expr {[lindex $pin 2] in {POWER GROUND} ? [continue] : [join [lrange $pin 0 1]]}
    }]
    set plain {}
    dict for {bit direction} [port_bits [netlist_ports $handoff_dir/fdn_core.v]] {
        lappend plain "$bit $direction"
    }
    set missing [lmap pin $signal_pins {expr {$pin in $plain ? [continue] : $pin}}]
    set extra   [lmap port $plain {expr {$port in $signal_pins ? [continue] : $port}}]
    item [expr {![llength $missing] && ![llength $extra]}] netlist/plain_against_lef \
        "[llength $plain] port bits[listed {LEF pins missing} $missing][listed {ports not in the LEF} $extra]"
}

# ------------------------------------------------------------------------------
#  Flat SDC on the plain netlist (sta)
# ------------------------------------------------------------------------------
if {$step eq "sdc"} {
    read_corner_libraries
    read_verilog $handoff_dir/fdn_core.v
    link_design fdn_core

    set flat_sdc $handoff_dir/fdn_core_${mode}_$corner.sdc
    set messages [captured {read_sdc $flat_sdc}]
    set warnings [lsearch -all -inline -regexp [split $messages \n] {^Warning}]
    item [expr {![llength $warnings]}] sdc/${mode}_$corner/read \
        "[llength $warnings] warnings[expr {[llength $warnings] ? ", the first: [lindex $warnings 0]" : ""}]"

    # Written again, the constraints must come out as they went in.
    write_sdc -no_timestamp -digits 4 $work/sdc_${mode}_$corner.sdc
    set original [lsearch -all -inline -not -regexp [read_lines $flat_sdc] {^#}]
    set again    [lsearch -all -inline -not -regexp [read_lines $work/sdc_${mode}_$corner.sdc] {^#}]
    set differ 0
    foreach before $original after $again {
        if {$before ne $after} {
            incr differ
        }
    }
    item [expr {$differ == 0 && [llength $original] > 0}] sdc/${mode}_$corner/round_trip \
        "[llength $original] lines, $differ differ, [llength [all_clocks]] clocks"
}

# ------------------------------------------------------------------------------
#  Flat block with its SPEF (sta)
# ------------------------------------------------------------------------------
# The comparison constraints are the model's own, with every port delay
# counted from the clock edge at the port. A model cannot see the reference
# register that sign-off counts from.
if {$step eq "flat"} {
    read_corner_libraries
    set messages [captured {read_verilog $handoff_dir/fdn_core_physical.v}]
    append messages [captured {link_design fdn_core}]
    # The kit's Liberty has no supply pins, so the physical netlist's supply
    # connections are reported unknown.
    set other [regexp -all -line {^Warning(?!.* port (VDD|VSS|VDD!|VSS!|VDDARRAY!) not found)} $messages]
    item [expr {$other == 0}] netlist/physical_in_sta/${mode}_$corner "$other warnings besides unknown supply pins"

    set spef $handoff_dir/fdn_core_$corner.spef
    set messages [captured {read_spef $spef}]
    set warnings [regexp -all -line {^Warning} $messages]
    set annotation [captured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "handoff_readback: no parasitic annotation report\n$annotation"
    }

    # A driver without wires is fine on a net without loads, such as an
    # unused output.
    set listed [string range $annotation [string first "unannotated drivers." $annotation] \
        [string first "partially unannotated" $annotation]]
    set bare 0
    foreach line [lrange [split $listed \n] 1 end-1] {
        set name [string trim $line]
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet $name]] > 1} {
            incr bare
        }
    }
    item [expr {$warnings == 0 && $partial == 0 && $bare == 0}] spef/$corner/read/$mode \
        "$warnings warnings, $unannotated drivers without wires ($bare of them with loads), $partial partly annotated"

    set unit [lsearch -inline -regexp [lrange [read_lines $spef] 0 40] {^\*C_UNIT}]
    set report [captured {report_net -digits 6 ain_valid}]
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $report -> wire_cap]} {
        error "handoff_readback: no wire capacitance for ain_valid\n$report"
    }
    write_lines $work/spef_$corner.txt [list $unit "wire_cap ain_valid $wire_cap"]

    set model_sdc $handoff_dir/model/fdn_core_${mode}_$corner.sdc
    # A command may run across lines (write_sdc breaks long object lists
    # with a backslash), so the lines are joined into whole commands first.
    # The wrapper holds only commands that name no inner object.
    set commands {}
    set command ""
    foreach line [read_lines $model_sdc] {
        append command $line
        if {[string index $line end] eq "\\"} {
            append command \n
            continue
        }
        lappend commands $command
        set command ""
    }
    if {$command ne ""} {
        error "handoff_readback: $model_sdc ends inside a command: [string range $command 0 200]"
    }
    set compared {}
    set wrapped {}
    foreach command $commands {
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command {} command
        lappend compared $command
        if {[regexp {get_(pins|cells|nets)} $command]} {
            continue
        }
        lappend wrapped $command
    }
    write_lines $work/compare_${mode}_$corner.sdc $compared
    write_lines $work/wrapper_${mode}_$corner.sdc $wrapped

    read_sdc $work/compare_${mode}_$corner.sdc
    set_operating_conditions -analysis_type on_chip_variation
    lassign [dict get $compared_ports $mode] inputs outputs
    lassign [both_slacks $inputs $outputs] derated nominal
    set lines {}
    dict for {arc slack} $derated {
        lappend lines [list {*}$arc $slack [dict get $nominal $arc]]
    }
    write_lines $work/flat_${mode}_$corner.txt $lines
    puts "flat: [llength $lines] arcs"
}

# ------------------------------------------------------------------------------
#  Timing model in a wrapper, against the flat block (sta)
# ------------------------------------------------------------------------------
if {$step eq "model"} {
    set liberty $handoff_dir/fdn_core_${mode}_$corner.lib
    set messages [captured {read_liberty $liberty}]
    set warnings [regexp -all -line {^Warning} $messages]
    set cell [get_lib_cells -quiet fdn_core_${mode}_$corner/fdn_core]
    item [expr {$warnings == 0 && [llength $cell] == 1}] lib/${mode}_$corner/read "$warnings warnings"

    # Pins of the model against the plain netlist's ports
    set ports [netlist_ports $handoff_dir/fdn_core.v]
    set bits  [port_bits $ports]
    set pins {}
    foreach pin [get_lib_pins fdn_core_${mode}_$corner/fdn_core/*] {
        dict set pins [get_property $pin name] 1
    }
    set missing [lmap bit [dict keys $bits] {expr {[dict exists $pins $bit] ? [continue] : $bit}}]
    set supplies [lmap name [read_lines $work/lef_pins.txt] {
        expr {[lindex $name 2] in {POWER GROUND} ? [lindex $name 0] : [continue]}
    }]
    # OpenSTA lists no supply pin, so those are found in the text.
    set text [join [read_lines $liberty] \n]
    set supply_pins [lmap name $supplies {expr {[string first "pg_pin(\"$name\")" $text] >= 0 ? [continue] : $name}}]
    item [expr {![llength $missing] && ![llength $supply_pins]}] lib/${mode}_$corner/pins \
        "[expr {[dict size $bits] - [llength $missing]}] of [dict size $bits] port bits, supply pins [join $supplies /][listed {port bits missing} $missing][listed {supply pins missing} $supply_pins]"

    # A top holding the model alone
    set names [lmap port $ports {lindex $port 0}]
    set wrapper [list "module fdn_core_top ([join $names {, }]);"]
    foreach port $ports {
        lassign $port name direction width
        set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
        lappend wrapper " $direction $range$name;"
    }
    lappend wrapper " fdn_core u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);" endmodule
    write_lines $work/wrapper.v $wrapper
    read_verilog $work/wrapper.v
    link_design fdn_core_top

    set messages [captured {read_sdc $work/wrapper_${mode}_$corner.sdc}]
    set other [regexp -all -line {^Warning(?!.*current_design for other than top cell)} $messages]
    if {$other > 0} {
        error "handoff_readback: wrapper constraints\n$messages"
    }
    set_operating_conditions -analysis_type on_chip_variation
    lassign [dict get $compared_ports $mode] inputs outputs
    lassign [both_slacks $inputs $outputs] derated nominal

    # Derated shares of the input setup and hold values
    set shares {}
    foreach line [read_lines $handoff_dir/model/fdn_core_${mode}_${corner}_derate.txt] {
        if {[string match "#*" $line]} continue
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
            error "handoff_readback: unreadable share line: $line"
        }
        dict set shares [lrange $line 0 2] [lindex $line 3]
    }

    # Comparison
    # One Liberty arc holds one delay, the longest path's, so an output's
    # shortest path is shown but not judged. The nominal column is the model
    # less the flat block with the derates at 1, less the listed share.
    puts [format "%-14s %-4s %-10s %9s %9s %8s %8s %8s" port edge check flat model diff share nominal]
    set failed 0
    set failed_nominal 0
    foreach line [read_lines $work/flat_${mode}_$corner.txt] {
        lassign $line port edge kind flat flat_nominal
        set arc [list $port $edge $kind]
        set model [dict get $derated $arc]
        set model_nominal [dict get $nominal $arc]
        if {"none" in [list $flat $model $flat_nominal $model_nominal]} {
            item 0 lib/${mode}_$corner/$port/$edge/$kind "flat $flat, model $model"
            incr failed
            continue
        }
        set share 0.0
        if {$kind in {setup hold}} {
            if {![dict exists $shares $arc]} {
                item 0 lib/${mode}_$corner/$port/$edge/$kind "no derated share listed"
                incr failed_nominal
                continue
            }
            set share [dict get $shares $arc]
        }
        set diff [expr {$model - $flat}]
        # The share makes the model's setup or hold value larger, and so its
        # slack smaller, with the derates at 1.
        set diff_nominal [expr {$model_nominal - $flat_nominal + $share}]
        if {$kind ne "output_min" && abs($diff_nominal) > $tolerance_ns} {
            incr failed_nominal
        }
        set row [format "%-14s %-4s %-10s %9.4f %9.4f %8.4f %8.4f %8.4f" $port $edge $kind $flat $model $diff $share $diff_nominal]
        if {$kind eq "output_min"} {
            puts "$row  not judged"
        } elseif {abs($diff) <= $tolerance_ns} {
            puts "$row"
        } else {
            puts "$row  beyond"
            incr failed
        }
    }
    item [expr {$failed_nominal == 0}] lib/${mode}_$corner/arcs_nominal "$failed_nominal arcs beyond $tolerance_ns ns, derates set to 1, input shares taken off"
    item [expr {$failed == 0}] lib/${mode}_$corner/arcs "$failed arcs beyond $tolerance_ns ns, derates as in the SDC"
}
