# ----------------------------------------------------------------------------
# hold_report.tcl: hold buffers by endpoint class, macro clock arrivals
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set database $layout_dir/final.odb
if {[info exists ::env(HOLD_REPORT_DB)]} {
    set database $::env(HOLD_REPORT_DB)
}
read_db $database
source [file join [file dirname [info script]] read_corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
set report_file $::env(HOLD_REPORT)
set out [open $report_file w]

# ============================================================================
# Endpoint classes
# ============================================================================

proc macro_group {inst_name} {
    foreach {pattern group} {
        {^u_planner\.g_table}     "length table"
        {^u_assembler\.gen_(lane|pair)}  "buffer lanes"
        {^u_queue\.g_bank}        "queue"
    } {
        if {[regexp $pattern $inst_name]} {
            return $group
        }
    }
    return "other macro"
}

proc port_interface {name} {
    regexp {^([a-z]+)_} $name -> prefix
    return $prefix
}

proc is_hold_buffer {inst} {
    regexp {^hold(_port_)?[0-9]+$} [$inst getName]
}

# Class of a timing endpoint, given the startpoints of the hold buffer
proc endpoint_class {pin starts} {
    if {[get_property $pin is_port]} {
        return "output port [port_interface [get_full_name $pin]]"
    }
    set name [get_full_name $pin]
    set inst_name [file dirname $name]
    if {$inst_name in $::macros} {
        return "macro [macro_group $inst_name]"
    }
    if {[file tail $name] eq "SI"} {
        return "scan path"
    }
    foreach start $starts {
        if {[get_property $start is_port]} {
            set port [get_full_name $start]
            if {$port in {scan_en scan_mode} || [string match scan_in* $port]} {
                return "input port scan"
            }
            return "input port [port_interface $port]"
        }
    }
    return "flop to flop"
}

# ============================================================================
# Hold buffers by endpoint class
# ============================================================================

# A hold buffer is counted once, under the classes of every timing endpoint
# in its fan-out cone.
set macros [macro_names]
set by_class {}
set hold_count 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr hold_count
    set name [string map {\\ {}} [$inst getName]]
    set starts [get_fanin -to [get_pins $name/A] -startpoints_only]
    set classes {}
    foreach end [get_fanout -from [get_pins $name/Y] -endpoints_only] {
        set class [endpoint_class $end $starts]
        if {$class ni $classes} {
            lappend classes $class
        }
    }
    dict incr by_class [join [lsort $classes] " + "]
}

puts $out "Hold buffers in $database: $hold_count"

# Input port buffers that hold repair gave a delay cell's master add no cell,
# and are counted apart.
set resized_ports 0
foreach inst [$block getInsts] {
    if {[regexp {^input[0-9]+$} [$inst getName]] && [regexp {^HB} [[$inst getMaster] getName]]} {
        incr resized_ports
    }
}
puts $out "Input port buffers sized as delay cells: $resized_ports"
puts $out ""
puts $out [format "%-44s %8s %7s" "endpoint class" "buffers" "share"]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $by_class] {
    puts $out [format "%-44s %8d %6.1f%%" $class $count [expr {100.0 * $count / $hold_count}]]
}
puts $out ""

# ============================================================================
# Clock arrivals at the macros against their launching flops
# ============================================================================

puts $out "Clock arrival (ps, midway between early and late) at each macro clock pin"
puts $out "against the mean arrival at the flops that launch into its inputs."
puts $out ""
foreach scene {ff ss} {
    puts $out [format "%-46s %5s %8s %9s %9s %7s" "macro ($scene)" "flops" "macro" "launch" "earliest" "lead"]
    set leads {}
    foreach name [macro_names] {
        set macro_latency [lindex [clock_latency [get_pins $name/clk] $scene] 1]
        set launch_pins {}
        foreach pin [get_pins $name/* -filter "direction == input"] {
            if {[get_full_name $pin] eq "$name/clk"} {
                continue
            }
            foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
                foreach clock_pin [get_pins -quiet -of_objects $start -filter "is_clock"] {
                    lappend launch_pins [get_full_name $clock_pin]
                }
            }
        }
        set launch_pins [lsort -unique $launch_pins]
        set total 0.0
        set earliest 1e9
        foreach pin $launch_pins {
            set latency [lindex [clock_latency [get_pins $pin] $scene] 1]
            set total [expr {$total + $latency}]
            set earliest [expr {min($earliest, $latency)}]
        }
        set mean [expr {$total / max(1, [llength $launch_pins])}]
        lappend leads [expr {$mean - $macro_latency}]
        puts $out [format "%-46s %5d %8.1f %9.1f %9.1f %7.1f" $name [llength $launch_pins] \
            $macro_latency $mean $earliest [expr {$mean - $macro_latency}]]
    }
    puts $out ""
}

# ============================================================================
# Slack of the paths into and out of the macros
# ============================================================================

proc worst_slack {scene delay args} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

set macro_data_pins {}
set macro_clock_pins {}
foreach name [macro_names] {
    lappend macro_clock_pins [get_pins $name/clk]
    foreach pin [get_pins $name/* -filter "direction == input"] {
        if {[get_full_name $pin] ne "$name/clk"} {
            lappend macro_data_pins $pin
        }
    }
}
puts $out [format "%-34s %10s %10s" "paths (ps)" "setup SS" "hold FF"]
puts $out [format "%-34s %10.1f %10.1f" "into macro inputs" \
    [worst_slack ss max -to $macro_data_pins] [worst_slack ff min -to $macro_data_pins]]
puts $out [format "%-34s %10.1f %10.1f" "out of macro outputs" \
    [worst_slack ss max -from $macro_clock_pins] [worst_slack ff min -from $macro_clock_pins]]
puts $out [format "%-34s %10.1f %10.1f" "every path" [worst_slack ss max] [worst_slack ff min]]
close $out

puts [read [open $report_file]]
