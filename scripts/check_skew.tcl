# ----------------------------------------------------------------------------
# check_skew.tcl: clock latency of every sink, one mode and corner
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(SKEW_CORNER)
set out      [open $::env(SKEW_RESULT) w]

proc result {args} {
    puts $::out [join $args " "]
    flush $::out
}

# ============================================================================
# Libraries
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}

# Cell views first, because the first Liberty file read sets the units (ps)
# and the macro views are in ns. The macros have one typical view for both
# corners.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                         OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                         SEQ_${vt}_${corner}_nldm_220123.lib] {
        set file $lib_dir/asap7sc7p5t_$pattern
        if {![file exists $file]} {
            error "no Liberty file $file"
        }
        read_liberty $file
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_def $::env(SKEW_DEF)

set block [ord::get_db_block]

# ============================================================================
# Clock network by structure
# ============================================================================

# A cell with one signal input and one signal output passes the clock on, as
# does a clock gate from CLK to GCLK. Any other pin that a clock net reaches
# is a sink.
proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc is_clock_gate {master} {
    return [regexp {^ICG} [$master getName]]
}

# Name of the pin that carries the clock on from an input pin, or nothing
proc tree_output {master pin_name} {
    if {[$master isBlock]} {
        return ""
    }
    if {[is_clock_gate $master]} {
        return [expr {$pin_name eq "CLK" ? "GCLK" : ""}]
    }
    set inputs  [signal_pins $master INPUT]
    set outputs [signal_pins $master OUTPUT]
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [lindex $outputs 0]
    }
    return ""
}

# {pin {kind}} of every sink below the clock's source ports, where kind is
# flop, gated_flop (behind a clock gate), latch or macro. The pins that drive
# the clock nets are kept in ::clock_drivers.
proc trace_sinks {clock} {
    set sinks {}
    set front {}
    foreach source [get_property $clock sources] {
        set bterm [$::block findBTerm [get_full_name $source]]
        set net ""
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            set net [get_nets -quiet [[$bterm getNet] getName]]
        }
        if {$net eq ""} {
            error "clock [get_name $clock] has no net at its source [get_full_name $source]"
        }
        dict set ::clock_drivers [get_full_name $source] 1
        lappend front [list $net 0]
    }
    set seen {}
    while {[llength $front]} {
        lassign [lindex $front 0] net gated
        set front [lrange $front 1 end]
        if {[dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst     [$pin instance]
            set master   [[sta::sta_to_db_inst $inst] getMaster]
            set pin_name [get_property $pin lib_pin_name]
            set output   [tree_output $master $pin_name]
            if {$output ne ""} {
                set driver [get_pins -of_objects $inst -filter "lib_pin_name == $output"]
                set next [get_nets -quiet -of_objects $driver]
                if {$next ne "" && $next ne "NULL"} {
                    dict set ::clock_drivers [get_full_name $driver] 1
                    lappend front [list $next [expr {$gated || [is_clock_gate $master]}]]
                }
                continue
            }
            if {[$master isBlock]} {
                set kind macro
            } elseif {[regexp {^(DHL|DLL)} [$master getName]]} {
                set kind latch
            } elseif {$gated} {
                set kind gated_flop
            } else {
                set kind flop
            }
            dict set sinks [get_full_name $pin] [list $pin $kind]
        }
    }
    return $sinks
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

set ::clock_drivers {}
set clock_sinks {}
foreach clock [all_clocks] {
    dict set clock_sinks [get_name $clock] [trace_sinks $clock]
}

# A SPEF must cover every net of the clock trees.
source $platform/setRC.tcl
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
    read_spef $::env(SKEW_SPEF)
    result parasitics "read_spef $::env(SKEW_SPEF)"
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set bare {}
    foreach line [lrange [split $report \n] 1 end] {
        set driver [string trim $line]
        if {$driver ne "" && [dict exists $::clock_drivers $driver]} {
            lappend bare $driver
        }
    }
    result unannotated [llength $bare] {*}[lrange $bare 0 4]
} else {
    estimate_parasitics -placement
    result parasitics "estimate_parasitics -placement (no SPEF)"
    result unannotated 0
}

proc has_rise_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [expr {$path ne "NULL" && $path ne ""}]
}

# OpenSTA passes no clock edge through a clock gate whose enable or test
# enable is held at 1 by case analysis, as in shift, and disconnecting the
# pin does not help. Such a gate is open, so both enable pins get a "rising"
# case value, which sim does not take as a constant. The clock arcs and loads
# stay those of the mode.
sta::find_timing_cmd 1
set blocked {}
foreach inst [$block getInsts] {
    if {![is_clock_gate [$inst getMaster]]} {
        continue
    }
    set clock_in  [get_pins -quiet "[$inst getName]/CLK"]
    set clock_out [get_pins -quiet "[$inst getName]/GCLK"]
    if {$clock_in eq "" || $clock_out eq ""} {
        error "clock gate [$inst getName] has no CLK or GCLK pin in the timing graph"
    }
    if {[has_rise_arrival $clock_in] && ![has_rise_arrival $clock_out]} {
        lappend blocked [$inst getName]
    }
}
foreach name $blocked {
    foreach pin_name {ENA SE} {
        set pin [get_pins -quiet "$name/$pin_name"]
        if {$pin eq ""} {
            error "clock gate $name has no $pin_name pin"
        }
        set_case_analysis rising $pin
    }
}
result opened_gates [llength $blocked]

# Arrivals are searched in full again, before the per-pin queries.
sta::find_timing_cmd 1

# ============================================================================
# Latency at every sink
# ============================================================================

set traced {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [dict get $clock_sinks $name]
    set traced [dict merge $traced $sinks]
    set counts [dict create flop 0 gated_flop 0 latch 0 macro 0]
    set missing {}
    set foreign {}
    set latest  {}
    set earliest {}
    dict for {pin_name sink} $sinks {
        lassign $sink pin kind
        dict incr counts $kind
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || $path eq ""} {
            lappend missing $pin_name
            continue
        }
        # The tag names the source clock and its edge, as in "clk ^ (clock prop)".
        if {![regexp {\s(\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> source edge kind_of_clock]} {
            error "unparsed arrival tag at $pin_name: [$path tag]"
        }
        if {$source ne $name} {
            lappend foreign "$pin_name ($source)"
            continue
        }
        if {$kind_of_clock ne "prop"} {
            error "clock $name is not propagated at $pin_name"
        }
        set edge_time [[sta::find_clock $name] time [expr {$edge eq "^" ? "rise" : "fall"}]]
        set latency [expr {([$path arrival] - $edge_time) * 1e12}]
        if {$latest eq "" || $latency > [lindex $latest 0]} {
            set latest [list $latency $pin_name $kind]
        }
        if {$earliest eq "" || $latency < [lindex $earliest 0]} {
            set earliest [list $latency $pin_name $kind]
        }
    }
    result sinks $name {*}$counts
    result missing $name [llength $missing] {*}[lrange $missing 0 4]
    result foreign $name [llength $foreign] {*}[lrange $foreign 0 4]
    if {$latest ne ""} {
        result latency $name [format %.1f [lindex $earliest 0]] [lindex $earliest 1] [lindex $earliest 2] \
            [format %.1f [lindex $latest 0]] [lindex $latest 1] [lindex $latest 2]
    }
}

# Every macro and every register must hang on some clock tree.
set loose {}
set macros 0
set reached {}
foreach pin_name [dict keys $traced] {
    dict set reached [file dirname $pin_name] 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        set name [get_full_name [get_cells [$inst getName]]]
        if {![dict exists $reached $name]} {
            lappend loose "$name (macro)"
        }
    }
}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $traced [get_full_name $pin]]} {
        lappend loose [get_full_name $pin]
    }
}
result macros $macros
result untraced [llength $loose] {*}[lrange $loose 0 4]
result done
close $out
