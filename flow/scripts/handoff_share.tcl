# ==============================================================================
#  handoff_share.tcl  derated share of the model's input setup and hold
# ==============================================================================
# write_timing_model leaves the SDC's derates out. A top's derates reach the
# model's delay arcs, as they reach the block's cells in flat timing, but not
# its setup and hold values, which then lack the derated share of the
# block's own data and clock paths. This session measures that share, for
# each input bit and data edge, as the worst slack with the derates set to 1
# less the worst slack with the SDC's derates, and writes it to
# model/fdn_core_MODE_CORNER_derate.txt. handoff_model.tcl adds it to every
# setup or hold value of that bit and edge. With the SDC's derates at the
# top, the model then reads as the flat block; with the derates at 1, its
# input setup and hold are pessimistic by the share.
source flow/scripts/handoff_corner.tcl

set model_sdc $handoff_dir/model/fdn_core_${mode}_$corner.sdc
if {![file readable $model_sdc]} {
    error "handoff_share: $model_sdc not found, run handoff_sdc.tcl first"
}

# The port delays count from a reference register's clock pin, whose
# latency the derates would change as well. The share is the block's own,
# so it is read with the port delays counted from the clock edge, as the
# read-back compares the model with the flat block. The model itself is
# written in a session of its own from the constraints as they are.
set channel [open $model_sdc r]
set model_lines [split [read $channel] \n]
close $channel
set share_lines_sdc {}
set references 0
foreach line $model_lines {
    incr references [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line]
    lappend share_lines_sdc $line
}
if {$references == 0} {
    error "handoff_share: $model_sdc has no port delay with a reference pin"
}
set share_sdc [file tempfile share_sdc_path handoff_share.sdc]
puts $share_sdc [join $share_lines_sdc \n]
close $share_sdc
read_sdc $share_sdc_path
file delete $share_sdc_path

# A search from a port held by case analysis, or from a scan clock port
# (data in func mode, ahead of the clock muxes), did not end in minutes.
# Those ports are left out. handoff_model.tcl stops on a setup or hold
# value without its share, so a port left out wrongly cannot pass unseen.
set held_ports {}
foreach line $model_lines {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} $line -> names]} {
        lappend held_ports {*}$names
    }
}

proc input_slacks {held_ports} {
    # Timed in full first: a search from a port on a graph not yet timed
    # took minutes.
    report_worst_slack -max
    report_worst_slack -min
    set slacks {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {[string match scan_clk* $name] || $name in $held_ports} continue
        foreach edge {rise fall} {
            foreach {kind delay} {setup max hold min} {
                set paths [find_timing_paths -${edge}_from $port -path_delay $delay]
                if {[llength $paths]} {
                    dict set slacks [list $name $edge $kind] [sta::time_sta_ui [[lindex $paths 0] slack]]
                }
            }
        }
    }
    return $slacks
}

set derated [input_slacks $held_ports]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [input_slacks $held_ports]
if {[dict size $derated] == 0 || [dict size $derated] != [dict size $nominal]} {
    error "handoff_share: [dict size $derated] derated and [dict size $nominal] nominal input arcs"
}

set library fdn_core_${mode}_$corner
set share_file $handoff_dir/model/${library}_derate.txt
set channel [open $share_file w]
puts $channel "# Derated share of each input bit's setup and hold in $library.lib, in ns:"
puts $channel "# the worst slack with the derates at 1 less that with the SDC's derates,"
puts $channel "# port delays counted from the clock edge. Written by flow/scripts/handoff_share.tcl."
puts $channel "# Columns: port edge check share"
dict for {arc slack} $derated {
    puts $channel [format "%s %s %s %.5f" {*}$arc [expr {[dict get $nominal $arc] - $slack}]]
}
close $channel
puts "handoff_share: [dict size $derated] input arcs in $share_file"
