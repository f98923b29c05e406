# ==============================================================================
#  ir_drop.tcl  static IR drop of both rails at the supply taps
# ==============================================================================
# Run by scripts/ir_drop.sh, one step per session: netlist, power (once per
# case) and grid. IR_WORK holds the files that pass between steps.

set step     $::env(IR_STEP)
set work     $::env(IR_WORK)
set config   $::env(IR_CONFIG)
set database $::env(IR_ODB)

proc stop {message} {
    puts "ir_drop: $message"
    puts "IR DROP FAIL"
    exit 2
}

foreach path [list $config $database] {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}

# ------------------------------------------------------------------------------
#  Sign-off settings
# ------------------------------------------------------------------------------
# Single-line TOML values only, which is all this check reads. Keys go in as
# table.key, and [[array]] tables are skipped.
proc read_toml {path} {
    set values {}
    set table ""
    set file [open $path r]
    while {[gets $file line] >= 0} {
        set line [string trim [regsub {\s+#[^"]*$} $line ""]]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^\[\[(.+)\]\]$} $line -> name]} {
            set table "\[\[$name\]\]"
        } elseif {[regexp {^\[(.+)\]$} $line -> name]} {
            set table $name
        } elseif {[regexp {^([A-Za-z0-9_.]+)\s*=\s*(.+)$} $line -> key value]} {
            if {[string match {\[\[*} $table]} continue
            dict set values [expr {$table eq "" ? $key : "$table.$key"}] $value
        }
    }
    close $file
    return $values
}

set settings [read_toml $config]
set limit_file $config
if {[dict exists $settings include]} {
    set include [string trim [dict get $settings include] {"}]
    if {![file readable $include]} {
        stop "cannot read $include, included by $config"
    }
    set included [read_toml $include]
    if {[dict exists $included limits.ir_drop_pct]} {
        set limit_file $include
    }
    set settings [dict merge $settings $included]
}

if {![dict exists $settings limits.ir_drop_pct]
    || ![string is double -strict [dict get $settings limits.ir_drop_pct]]} {
    stop "no ir_drop_pct in \[limits\] of $config or its include"
}
set limit_pct [dict get $settings limits.ir_drop_pct]

# The limits name no corner for IR drop, so it is judged at the typical one.
if {[llength [dict keys $settings limits.*corner*]] > 0} {
    stop "the limits name a corner for IR drop, and only the typical one is set up here"
}
set corner  typ_1p20V_25C
set supply  1.20

set taps {}
foreach net {VDD VSS} {
    if {![dict exists $settings power.sources.$net]} {
        stop "no sources.$net in \[power\] of $config"
    }
    set text [dict get $settings power.sources.$net]
    set pattern {\[\s*"([A-Za-z0-9_]+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]}
    set points {}
    foreach {match layer x y} [regexp -all -inline $pattern $text] {
        lappend points [list $layer $x $y]
    }
    set rest [regsub -all $pattern $text ""]
    if {[llength $points] == 0 || ![regexp {^[\s\[\],]*$} $rest]} {
        stop "cannot read sources.$net = $text"
    }
    dict set taps $net $points
}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros  {
    RM_IHPSG13_1P_2048x64_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_2P_1024x32_c2_bm_bist
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_$corner.lib
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Netlist for the shift simulation
# ------------------------------------------------------------------------------
# Every net that is not a port gets a plain name, because the simulator
# leaves nets out of its waveform whose names begin with an underscore or
# hold a dot. The routed database also gives some buffers and their nets the
# same name, which Verilator rejects. The map lets the power step rename the
# nets the same way.
if {$step eq "netlist"} {
    set map [open $work/net_names.txt w]
    set index 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getBTerms]] > 0} continue
        set name "irnet$index"
        incr index
        puts $map "$name [$net getName]"
        $net rename $name
    }
    close $map
    write_verilog $work/fdn_core_plain.v
    puts "ir_drop: netlist $work/fdn_core_plain.v, $index nets renamed"
    exit 0
}

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------
set spef $::env(IR_SPEF)
if {![file readable $spef]} {
    stop "cannot read $spef"
}
if {[file mtime $spef] < [file mtime $database]} {
    stop "$spef is older than $database"
}
read_spef $spef

# ------------------------------------------------------------------------------
#  Switching activity
# ------------------------------------------------------------------------------
# Shift: a zero-delay VCD of the netlist over the last shift cycles, net by
# net, set on each net's driver. Glitches are not in it, and the vector ports
# (scan_in among them) keep the default input activity.
proc shift_activity {vcd_path map_path} {
    global block
    set map [open $map_path r]
    while {[gets $map line] >= 0} {
        if {![regexp {^(\S+) (.+)$} $line -> plain original]} {
            stop "cannot read $map_path: $line"
        }
        set net [$block findNet $original]
        if {$net eq "NULL"} {
            stop "net $original of $map_path is not in the database"
        }
        $net rename $plain
    }
    close $map

    # Header: the dut's variables, by identifier code
    set file [open $vcd_path r]
    fconfigure $file -buffersize 1048576
    set scope {}
    set timescale ""
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[string match {$enddefinitions*} $line]} break
        if {[regexp {^\$scope \S+ (\S+)} $line -> name]} {
            lappend scope $name
        } elseif {[string match {$upscope*} $line]} {
            set scope [lrange $scope 0 end-1]
        } elseif {[regexp {^\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)} $line -> number unit]} {
            set timescale [expr {$number * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
        } elseif {[regexp {^\$var \S+ (\d+) (\S+) (\S+)} $line -> width code name]
                  && $scope eq {scan_shift_tb dut} && $width == 1} {
            lappend names($code) $name
        }
    }
    if {$timescale eq "" || [array size names] == 0} {
        stop "no timescale or no one-bit dut net in $vcd_path"
    }

    # Value changes of the one-bit codes
    set start ""
    set now 0
    while {[gets $file line] >= 0} {
        set first [string index $line 0]
        if {$first eq "#"} {
            set now [string range $line 1 end]
            if {$start eq ""} {
                set start $now
            }
        } elseif {$first in {0 1 x z}} {
            set code [string range $line 1 end]
            if {![info exists names($code)]} continue
            if {[info exists value($code)]} {
                set previous $value($code)
                if {$previous ne $first && $previous in {0 1} && $first in {0 1}} {
                    incr toggles($code)
                }
                if {$previous eq "1"} {
                    set high($code) [expr {$high($code) + $now - $since($code)}]
                }
            } else {
                set toggles($code) 0
                set high($code) 0
            }
            set value($code) $first
            set since($code) $now
        }
    }
    close $file
    set duration [expr {$now - $start}]
    if {$start eq "" || $duration <= 0} {
        stop "no value changes in $vcd_path"
    }
    foreach code [array names value] {
        if {$value($code) eq "1"} {
            set high($code) [expr {$high($code) + $now - $since($code)}]
        }
    }

    set seconds [expr {$duration * $timescale}]
    set annotated 0
    set missing 0
    foreach code [array names value] {
        set density [expr {$toggles($code) / $seconds}]
        set duty    [expr {double($high($code)) / $duration}]
        foreach name $names($code) {
            set net [get_nets -quiet $name]
            if {$net eq ""} {
                incr missing
                continue
            }
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
                sta::set_power_pin_activity $pin $density $duty
                incr annotated
            }
            set port [get_ports -quiet $name]
            if {$port ne "" && [get_property $port direction] eq "input"
                && ![sta::is_clock_src [sta::get_port_pin $port]]} {
                sta::set_power_input_port_activity $port $density $duty
                incr annotated
            }
        }
    }
    if {$missing > 0} {
        stop "$missing nets of $vcd_path are not in the netlist"
    }
    return [format "%d drivers annotated from %s over %.0f ns" $annotated [file tail $vcd_path] [expr {$seconds * 1e9}]]
}

# Workload: the RTL testbench's workload run, dumped as SAIF from time zero
# to two returns. The difference of the two files is the window between
# them, in which every slot runs. Register outputs take the toggle rate of
# the register bit of the same name, and clock gate, clock mux and memory
# outputs that of the same RTL port. The flow keeps the RTL register names
# (name$_TYPE_), and the rest of the logic takes activity propagated from
# these pins and the input ports.
proc read_saif {path} {
    set totals {}
    set duration ""
    set timescale ""
    set stack {}
    set file [open $path r]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*\(DURATION (\d+)\)} $line -> duration]} continue
        if {[regexp {^\s*\(TIMESCALE\s*(\d+)\s*(s|ms|us|ns|ps|fs)\)} $line -> number unit]} {
            set timescale [expr {$number * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
            continue
        }
        if {[regexp {^\s*\(INSTANCE (\S+)} $line -> name]} {
            lappend stack $name
        } elseif {[regexp {^\s*\(NET\s*$} $line]} {
            lappend stack ""
        } elseif {[regexp {^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$} $line -> name t0 t1 tc]} {
            set path_names [lsearch -all -inline -not -exact [lrange $stack 2 end] ""]
            set key [string map {\\ ""} [join [concat $path_names [list $name]] .]]
            dict set totals $key [list $t1 $tc]
        } elseif {[regexp {^\s*\)\s*$} $line]} {
            set stack [lrange $stack 0 end-1]
        }
    }
    close $file
    if {$duration eq "" || $timescale eq "" || [dict size $totals] == 0} {
        stop "cannot read $path"
    }
    return [list $timescale [expr {$duration * $timescale}] $totals]
}

proc workload_activity {first_path last_path} {
    lassign [read_saif $first_path] first_timescale first_duration first_totals
    lassign [read_saif $last_path] timescale last_duration last_totals
    set seconds [expr {$last_duration - $first_duration}]
    if {$seconds <= 0 || $first_timescale != $timescale} {
        stop "$last_path does not continue $first_path"
    }
    set window {}
    dict for {key totals} $last_totals {
        if {![dict exists $first_totals $key]} {
            stop "$key of $last_path is not in $first_path"
        }
        lassign $totals last_high last_toggles
        lassign [dict get $first_totals $key] first_high first_toggles
        dict set window $key [list [expr {($last_toggles - $first_toggles) / $seconds}] \
                                   [expr {($last_high - $first_high) * $timescale / $seconds}]]
    }

    # Synthesis flattens some arrays of registers into other indices than the
    # waveform's. Such a bit takes the mean rate of its RTL signal.
    set signals {}
    dict for {key activity} $window {
        dict lappend signals [regsub -all {\[[0-9]+\]} $key ""] $activity
    }
    dict for {signal activities} $signals {
        set density_sum 0.0
        set duty_sum 0.0
        foreach activity $activities {
            set density_sum [expr {$density_sum + [lindex $activity 0]}]
            set duty_sum    [expr {$duty_sum + [lindex $activity 1]}]
        }
        set count [llength $activities]
        dict set signals $signal [list [expr {$density_sum / $count}] [expr {$duty_sum / $count}]]
    }

    set registers 0
    set matched 0
    set averaged 0
    foreach pin [all_registers -output_pins] {
        set instance [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
        set port [get_property $pin lib_pin_name]
        if {$port ni {Q Q_N}} continue
        if {$port eq "Q"} {
            incr registers
        }
        if {![regexp {^(.+)\$_[A-Z0-9_]+_$} $instance -> register]} continue
        set signal [regsub -all {\[[0-9]+\]} $register ""]
        if {[dict exists $window $register]} {
            lassign [dict get $window $register] density duty
            set count matched
        } elseif {[dict exists $signals $signal]} {
            lassign [dict get $signals $signal] density duty
            set count averaged
        } else {
            continue
        }
        if {$port eq "Q_N"} {
            set duty [expr {1.0 - $duty}]
        } else {
            incr $count
        }
        sta::set_power_pin_activity $pin $density $duty
    }

    set cells 0
    set cell_pins 0
    foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_* || ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_1"] {
        set instance [string map {\\ ""} [get_full_name $cell]]
        set found 0
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set key "$instance.[get_property $pin lib_pin_name]"
            if {![dict exists $window $key]} continue
            lassign [dict get $window $key] density duty
            sta::set_power_pin_activity $pin $density $duty
            incr cell_pins
            set found 1
        }
        incr cells $found
    }

    # A memory's clock gate opens only when its enable is high, so every gated
    # edge is an access. The power engine would weigh each edge by the duty
    # of the enables instead, which counts the gating twice. The enables of
    # each memory port are therefore taken as high at the edges, which charges
    # every edge the kit's read-and-write energy, the highest it lists.
    set enables 0
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] \
                     -filter "direction == input"] {
        if {![regexp {^[AB]_(MEN|WEN|REN)$} [get_property $pin lib_pin_name]]} continue
        set key "[string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]].[get_property $pin lib_pin_name]"
        if {![dict exists $window $key]} {
            stop "no $key in the workload run"
        }
        sta::set_power_pin_activity $pin [lindex [dict get $window $key] 0] 1.0
        incr enables
    }

    set ports 0
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "input" || ![dict exists $window $name]
            || [sta::is_clock_src [sta::get_port_pin $port]]} continue
        lassign [dict get $window $name] density duty
        sta::set_power_input_port_activity $port $density $duty
        incr ports
    }

    if {$registers == 0 || $matched + $averaged < 0.99 * $registers} {
        stop "only [expr {$matched + $averaged}] of $registers registers match a register of the workload run"
    }
    return [format "%d of %d registers by bit and %d by signal, %d outputs of %d gates, memories and clock muxes, %d memory enables, %d input ports, over %.0f ns" \
        $matched $registers $averaged $cell_pins $cells $enables $ports [expr {$seconds * 1e9}]]
}

# ------------------------------------------------------------------------------
#  Power of one case
# ------------------------------------------------------------------------------
set modes {shift constraints/fdn_core_shift.sdc workload constraints/fdn_core_func.sdc}

proc case_power {case} {
    global modes work
    read_sdc [dict get $modes $case]
    if {$case eq "shift"} {
        set summary [shift_activity $work/shift.vcd $work/net_names.txt]
    } else {
        set summary [workload_activity $work/workload_first.saif $work/workload_last.saif]
    }
    puts "ir_drop: $case activity: $summary"
    report_activity_annotation
    report_power
    return [lindex [sta::design_power [sta::cmd_scene]] 3]
}

if {$step eq "power"} {
    set case $::env(IR_CASE)
    set power [case_power $case]
    set file [open $work/power_$case.txt w]
    puts $file $power
    close $file
    puts [format "ir_drop: %s power %.3f mW" $case [expr {$power * 1e3}]]
    exit 0
}

# ------------------------------------------------------------------------------
#  Heavier case
# ------------------------------------------------------------------------------
foreach case {shift workload} {
    if {![file readable $work/power_$case.txt]} {
        stop "no $case power step in $work"
    }
    set file [open $work/power_$case.txt r]
    set power($case) [string trim [read $file]]
    close $file
    if {![string is double -strict $power($case)] || $power($case) <= 0} {
        stop "no power in $work/power_$case.txt"
    }
}
set heavier [expr {$power(shift) > $power(workload) ? "shift" : "workload"}]
set power_taken [case_power $heavier]
if {abs($power_taken - $power($heavier)) > 1e-6 * $power($heavier)} {
    stop "the $heavier power differs from its own power step"
}

# ------------------------------------------------------------------------------
#  Taps
# ------------------------------------------------------------------------------
# Each tap must lie on a special wire of its own net on the named layer. It
# is given to the solver as a square as wide as that strap.
set tech [[ord::get_db] getTech]
foreach net {VDD VSS} {
    set vsrc [open $work/taps_$net.txt w]
    foreach tap [dict get $taps $net] {
        lassign $tap layer_name x y
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            stop "tap layer $layer_name of $net is not in the technology"
        }
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set width 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                    set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
                }
            }
        }
        if {$width == 0} {
            stop "tap ($x, $y) of $net is on no $layer_name strap of $net"
        }
        puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $width [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $vsrc
}

# ------------------------------------------------------------------------------
#  Grid
# ------------------------------------------------------------------------------
# The grid is linear, so every drop scales with the currents: the drop at
# 1.25 times the power is 1.25 times the drop solved at the power itself.
set margin 1.25
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $work/taps_$net.txt -voltage_file $work/voltage_$net.csv \
        -error_file $work/grid_$net.rpt

    set file [open $work/voltage_$net.csv r]
    gets $file header
    if {![string match "Instance,Terminal,Layer,X location,Y location,Voltage*" $header]} {
        stop "unexpected header in $work/voltage_$net.csv: $header"
    }
    set worst ""
    set count 0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        if {![string is double -strict $voltage]} {
            stop "cannot read $work/voltage_$net.csv: $line"
        }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $instance $x $y]
        }
        incr count
    }
    close $file
    if {$count == 0} {
        stop "no instance voltages in $work/voltage_$net.csv"
    }
    dict set drops $net $worst
}

# ------------------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------------------
puts [format "ir_drop: corner %s at %.2f V, as the limits name no corner for IR drop" $corner $supply]
puts [format "ir_drop: limit %.2f %% per rail from %s, taps from %s" $limit_pct $limit_file $config]
puts [format "ir_drop: power shift %.3f mW, workload %.3f mW, %s taken at %.2f times" \
    [expr {$power(shift) * 1e3}] [expr {$power(workload) * 1e3}] $heavier $margin]
puts [format "%-4s %-9s %6s %10s %12s %8s %8s  %s" rail case taps drop_mV scaled_mV pct limit worst]
set failures {}
foreach net {VDD VSS} {
    lassign [dict get $drops $net] drop instance x y
    set scaled [expr {$margin * $drop}]
    set pct    [expr {100.0 * $scaled / $supply}]
    set ok     [expr {$pct <= $limit_pct}]
    puts [format "%-4s %-9s %6d %10.2f %12.2f %8.3f %8.2f  %s at (%s, %s) %s" $net $heavier \
        [llength [dict get $taps $net]] [expr {$drop * 1e3}] [expr {$scaled * 1e3}] $pct $limit_pct \
        $instance $x $y [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} {
        lappend failures $net
    }
}
if {[llength $failures] > 0} {
    puts [format "IR DROP FAIL: %s over %.2f %%" [join $failures " and "] $limit_pct]
    exit 1
}
puts "IR DROP PASS"
