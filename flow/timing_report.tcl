# ----------------------------------------------------------------------------
# timing_report.tcl: slack, skew and clock-net reports by corner
# ----------------------------------------------------------------------------

# ============================================================================
# Clock network
# ============================================================================

# Nets of the clock network by kind: a leaf net reaches a register or macro
# clock pin, a trunk net reaches only tree buffers and clock gates.
proc clock_network {} {
    set block [ord::get_db_block]
    set kinds {}
    set nets {}
    foreach port {clk reg_clk} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $kinds [$net getName]]} {
            continue
        }
        set kind trunk
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                set kind leaf
            }
        }
        dict set kinds [$net getName] $kind
    }
    return $kinds
}

proc macro_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend names [string map {\\ {}} [$inst getName]]
        }
    }
    return $names
}

# ============================================================================
# Clock arrivals
# ============================================================================

# Latency of the rising edge at a clock pin, midway between early and late
proc clock_latency {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [list $clock [expr {($early + $late) / 2.0}]]
        }
    }
    return {}
}

# {clock {scene {pin latency}}} over every register and macro clock pin
proc clock_sinks {} {
    set found {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} {
            continue
        }
        foreach scene [sta::scenes] {
            set name [$scene name]
            set latency [clock_latency $pin $name]
            if {[llength $latency]} {
                dict set found [lindex $latency 0] $name [get_full_name $pin] [lindex $latency 1]
            }
        }
    }
    return $found
}

# Registers that functional ports reach or are reached from, and the ends
# of the scan chains, which drive scan_out
proc port_registers {} {
    set skip {scan_en scan_mode rst_n reg_rst_n clk reg_clk}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {$name ni $skip && ![string match "scan_in*" $name]} {
            lappend inputs $port
        }
    }
    set found {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
    dict keys $found
}

# ============================================================================
# Stage report
# ============================================================================

# Worst slack, and the total and count of the ends under limit
proc slack_summary {scene delay {limit 0.0}} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $limit] {
        set total [expr {$total + [get_property $path_end slack]}]
        incr count
    }
    list $worst $total $count
}

# Slack by corner, skew over every sink and the spread of the port registers
# around the mean arrival, into STAGE_timing.rpt and the log
proc report_stage_timing {stage reports} {
    set lines {}
    lappend lines [format "%-8s %-6s %10s %12s %8s" corner check "wns (ps)" "tns (ps)" ends]
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach {check delay} {setup max hold min} {
            lassign [slack_summary $name $delay] worst total count
            lappend lines [format "%-8s %-6s %10.1f %12.1f %8d" $name $check $worst $total $count]
        }
    }

    set sinks [clock_sinks]
    set port_cells [port_registers]
    set macros [macro_names]
    lappend lines ""
    lappend lines [format "%-8s %-8s %7s %9s %9s %9s %9s %11s %7s  %s" \
        clock corner sinks "min (ps)" "max (ps)" "skew" "mean" "port dev" "limit" "within"]
    dict for {clock scenes} $sinks {
        set period [get_property [get_clocks $clock] period]
        set limit [expr {max($::clock_port_share * $period, $::clock_port_floor)}]
        dict for {scene pins} $scenes {
            set latencies [dict values $pins]
            set low  [tcl::mathfunc::min {*}$latencies]
            set high [tcl::mathfunc::max {*}$latencies]
            set registers {}
            foreach {pin latency} $pins {
                if {[file dirname $pin] ni $macros} {
                    lappend registers $latency
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            set deviation 0.0
            foreach {pin latency} $pins {
                if {[file dirname $pin] in $port_cells} {
                    set deviation [expr {max($deviation, abs($latency - $mean))}]
                }
            }
            set within [expr {$high - $low <= $::clock_skew_limit && $deviation <= $limit ? "yes" : "NO"}]
            lappend lines [format "%-8s %-8s %7d %9.1f %9.1f %9.1f %9.1f %11.1f %7.1f  %s" \
                $clock $scene [llength $latencies] $low $high [expr {$high - $low}] $mean $deviation $limit $within]
        }
    }
    set flavours {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
        dict incr flavours $flavour
    }
    set cells [tcl::mathop::+ {*}[dict values $flavours]]
    lappend lines ""
    lappend lines [format "cells: %d (R %d, L %d, SL %d, SLVT share %.1f %%)" $cells \
        [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
        [expr {100.0 * [dict get $flavours SL] / $cells}]]
    lappend lines "port registers: [llength $port_cells]"
    lappend lines "instances: [llength [[ord::get_db_block] getInsts]]"
    with_output_to_variable area report_design_area
    lappend lines [string trim $area]

    set fh [open $reports/${stage}_timing.rpt w]
    puts $fh [join $lines \n]
    close $fh
    puts [join $lines \n]

    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

proc report_clock_trees {file} {
    set kinds [clock_network]
    set counts {}
    foreach kind [dict values $kinds] {
        dict incr counts $kind
    }
    set fh [open $file w]
    puts $fh "clock nets: $counts"
    foreach command {{report_clock_latency -digits 1} {report_clock_skew -digits 1} {report_clock_skew -hold -digits 1}} {
        with_output_to_variable text $command
        puts $fh $text
    }
    close $fh
}

# Ends that miss hold at a corner, by the kind of pin
proc hold_ends_by_kind {scene} {
    set kinds {}
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0.0] {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin is_port]} {
            dict incr kinds port
        } else {
            set name [get_full_name $pin]
            if {[file dirname $name] in [macro_names]} {
                dict incr kinds "macro [file tail $name]"
            } else {
                dict incr kinds [file tail $name]
            }
        }
    }
    return $kinds
}
