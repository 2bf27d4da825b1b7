# ----------------------------------------------------------------------------
# hold_need.tcl: hold need by endpoint class without hold buffers
# ----------------------------------------------------------------------------

if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
} else {
    source [file join [file dirname [info script]] settings.tcl]
}
source [file join [file dirname [info script]] timing_report.tcl]

# Functional mode unless another SDC is given
if {![info exists ::env(SDC)]} {
    set ::env(SDC) [file normalize [file join [file dirname [info script]] .. constraints gcr_packer_func.sdc]]
}

set started [clock seconds]
set database $::env(HOLD_NEED_DB)
read_db $database
source [file join [file dirname [info script]] read_corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
set macros [macro_names]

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
    set prefix $name
    regexp {^([a-z]+)_} $name -> prefix
    return $prefix
}

proc endpoint_class {end_name end_is_port start_name start_is_port} {
    if {$end_is_port} {
        return "output port [port_interface $end_name]"
    }
    set inst_name [file dirname $end_name]
    if {$inst_name in $::macros} {
        return "macro [macro_group $inst_name]"
    }
    if {[file tail $end_name] eq "SI"} {
        return "scan path"
    }
    if {$start_is_port} {
        if {$start_name in {scan_en scan_mode} || [string match scan_in* $start_name]} {
            return "input port scan"
        }
        return "input port [port_interface $start_name]"
    }
    return "flop to flop"
}

proc hold_aim {class} {
    if {[string match "macro *" $class]} {
        return [expr {$::hold_margin + $::macro_hold_margin}]
    }
    return $::hold_margin
}

# {class {endpoints worst under_aim}} over the hold check of every endpoint
proc worst_by_class {scene} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                          -endpoint_path_count 1] {
        set end [get_property $path_end endpoint]
        set start [get_property $path_end startpoint]
        set class [endpoint_class [get_full_name $end] [get_property $end is_port] \
                       [get_full_name $start] [get_property $start is_port]]
        set slack [get_property $path_end slack]
        if {![dict exists $found $class]} {
            dict set found $class {0 1e9 0}
        }
        lassign [dict get $found $class] count worst under
        incr count
        set worst [expr {min($worst, $slack)}]
        if {$slack < [hold_aim $class]} {
            incr under
        }
        dict set found $class [list $count $worst $under]
    }
    return $found
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

# ============================================================================
# Scan neighbours and their clock leaves
# ============================================================================

set chains {}
set fh [open $layout_dir/scan_chains.txt]
gets $fh
while {[gets $fh line] >= 0} {
    dict lappend chains [lindex $line 0] [lindex $line 4]
}
close $fh

set insts_by_name {}
foreach inst [$block getInsts] {
    dict set insts_by_name [string map {\\ {}} [$inst getName]] $inst
}

# Latency at FF, midway between early and late, and the cell on the CLK net
set latencies {}
set leaves {}
dict for {chain cells} $chains {
    foreach name $cells {
        set inst [dict get $insts_by_name $name]
        set net [[$inst findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set leaves $name [[$iterm getInst] getName]
            }
        }
        dict set latencies $name [lindex [clock_latency [get_pins "[$inst getName]/CLK"] ff] 1]
    }
}

# Pairs through a lockup latch cross between the clocks and are left out.
set same_leaf 0
set latch_pairs 0
set leaf_skews {}
set receiver_leaf {}
dict for {chain cells} $chains {
    foreach sender [lrange $cells 0 end-1] receiver [lrange $cells 1 end] {
        set masters {}
        foreach name [list $sender $receiver] {
            lappend masters [[[dict get $insts_by_name $name] getMaster] getName]
        }
        if {$scan_lockup_master in $masters} {
            incr latch_pairs
            continue
        }
        if {[dict get $leaves $sender] eq [dict get $leaves $receiver]} {
            incr same_leaf
            dict set receiver_leaf $receiver same
        } else {
            lappend leaf_skews [expr {[dict get $latencies $receiver] - [dict get $latencies $sender]}]
            dict set receiver_leaf $receiver different
        }
    }
}

# ============================================================================
# Hold slack with the hold buffers in place
# ============================================================================

set extracted_ff [worst_by_class ff]
set extracted_ss [worst_by_class ss]

# The removal below takes the routes off the nets that it merges, so every
# wire is estimated from placement from here on. This pass measures what the
# estimate alone moves.
estimate_parasitics -placement
set estimated_ff [worst_by_class ff]

# ============================================================================
# Hold buffers out
# ============================================================================

set hold_names {}
foreach inst [$block getInsts] {
    if {[regexp {^hold(_port_)?[0-9]+$} [$inst getName]]} {
        lappend hold_names [$inst getName]
    }
}

# remove_buffers with no instances strips every buffer of the design.
if {![llength $hold_names]} {
    error "$database holds no hold buffers"
}
remove_buffers [get_cells $hold_names]

set hold_left 0
foreach inst [$block getInsts] {
    if {[regexp {^hold(_port_)?[0-9]+$} [$inst getName]]} {
        incr hold_left
    }
}
estimate_parasitics -placement
set removed_ff [worst_by_class ff]

# ============================================================================
# Components of the worst path to each missing endpoint
# ============================================================================

with_output_to_variable text {report_checks -path_delay min -scenes ff -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 -format full_clock -digits 3 -no_line_splits}

# Each path is read from its start line to its slack line. The launch part
# ends at the data arrival time, and the summary repeats that line. A port is
# launched at the clock pin of the register that its budget counts from, the
# last clock pin before the input delay.
set misses {}
foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)(.*)$} $line -> name rest]} {
        set path [dict create start $name start_is_port [string match "*(input port*" $rest] \
                      end_is_port 0 part launch]
        continue
    }
    if {[regexp {^Endpoint: (\S+)(.*)$} $line -> name rest]} {
        dict set path end_is_port [string match "*(output port*" $rest]
        continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> time]} {
        if {[dict get $path part] eq "launch"} {
            dict set path arrival $time
            dict set path part capture
        }
        continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
        dict set path slack $slack
        if {$slack < 0} {
            lappend misses $path
        }
        continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.*)$} $line -> delay time description]} {
        continue
    }
    set part [dict get $path part]
    switch -regexp -matchvar match -- $description {
        {^clock (\S+) \((rise|fall) edge\)} {
            dict set path ${part}_clock [lindex $match 1]
            dict set path ${part}_transition [lindex $match 2]
            dict set path ${part}_edge $time
        }
        {^input external delay} {
            dict set path port_delay $delay
            dict set path launch_pin [dict get $path last_pin]
            dict set path launch_time [dict get $path last_time]
        }
        {^output external delay} {
            dict set path port_delay $delay
        }
        {^clock uncertainty} {
            dict set path uncertainty $delay
        }
        {^clock reconvergence pessimism} {
            dict set path crpr $delay
        }
        {^library hold time} {
            dict set path hold $delay
        }
        {^(\S+) \(} {
            set pin [lindex $match 1]
            if {$part eq "launch"} {
                if {![dict exists $path launch_pin] && [string first "[dict get $path start]/" $pin] == 0} {
                    dict set path launch_pin $pin
                    dict set path launch_time $time
                }
                dict set path last_pin $pin
                dict set path last_time $time
                dict set path end $pin
            } else {
                dict set path capture_pin $pin
                dict set path capture_time $time
            }
        }
    }
}

# First rise and fall of each clock
with_output_to_variable text report_clock_properties
set first_edges {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+([0-9.]+)} $line -> clock rise fall]} {
        dict set first_edges $clock [dict create rise $rise fall $fall]
    }
}

# Latency of a clock edge at a pin, midway between early and late
proc midway_arrival {pin clock transition} {
    with_output_to_variable text [list report_arrival -scene ff -digits 3 [get_pins $pin]]
    foreach line [split $text \n] {
        if {[regexp {\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark rise_early rise_late fall_early fall_late]} {
            if {$name ne $clock || $mark ne [expr {$transition eq "rise" ? "^" : "v"}]} {
                continue
            }
            set early [expr {$transition eq "rise" ? $rise_early : $fall_early}]
            set late  [expr {$transition eq "rise" ? $rise_late : $fall_late}]
            if {[string is double -strict $early] && [string is double -strict $late]} {
                return [expr {($early + $late) / 2.0 - [dict get $::first_edges $clock $transition]}]
            }
        }
    }
    error "no $transition arrival of $clock at $pin"
}

set by_class {}
set unclosed 0
set offset_edges 0
foreach path $misses {
    set launch_latency [expr {[dict get $path launch_time] - [dict get $path launch_edge]}]
    set capture_latency [expr {[dict get $path capture_time] - [dict get $path capture_edge]}]
    set port_delay [expr {[dict exists $path port_delay] ? [dict get $path port_delay] : 0.0}]
    set hold [expr {[dict exists $path hold] ? [dict get $path hold] : 0.0}]
    set input_delay [expr {[dict get $path start_is_port] ? $port_delay : 0.0}]
    set output_delay [expr {[dict get $path end_is_port] ? $port_delay : 0.0}]
    set midway_skew [expr {[midway_arrival [dict get $path capture_pin] [dict get $path capture_clock] \
                               [dict get $path capture_transition]] \
                           - [midway_arrival [dict get $path launch_pin] [dict get $path launch_clock] \
                                  [dict get $path launch_transition]]}]
    set skew [expr {$capture_latency - $launch_latency}]
    set record [dict create \
        miss        [expr {-[dict get $path slack]}] \
        skew        $skew \
        split       [expr {$skew - $midway_skew}] \
        data        [expr {[dict get $path arrival] - [dict get $path launch_time] - $input_delay}] \
        uncertainty [dict get $path uncertainty] \
        crpr        [dict get $path crpr]]
    if {[dict exists $path hold]} {
        dict set record hold $hold
    }
    if {[dict exists $path port_delay]} {
        dict set record port $port_delay
    }
    if {[dict get $path capture_edge] != [dict get $path launch_edge]} {
        incr offset_edges
    }

    set required [expr {[dict get $path capture_time] + [dict get $path uncertainty] \
                        + [dict get $path crpr] + $hold + $output_delay}]
    if {abs([dict get $path arrival] - $required - [dict get $path slack]) > 0.01} {
        incr unclosed
    }

    set class [endpoint_class [dict get $path end] [dict get $path end_is_port] \
                   [dict get $path start] [dict get $path start_is_port]]
    if {$class eq "scan path"} {
        set receiver [file dirname [dict get $path end]]
        if {[dict exists $receiver_leaf $receiver]} {
            dict incr scan_misses [dict get $receiver_leaf $receiver]
        } else {
            dict incr scan_misses other
        }
    }
    if {[dict get $path start_is_port]} {
        dict set references [dict get $path launch_clock] \
            [list [dict get $path launch_pin] $launch_latency \
                 [midway_arrival [dict get $path launch_pin] [dict get $path launch_clock] rise]]
    }
    dict lappend by_class $class $record
}

# ============================================================================
# Report
# ============================================================================

proc mean_of {records field} {
    set values {}
    foreach record $records {
        if {[dict exists $record $field]} {
            lappend values [dict get $record $field]
        }
    }
    if {![llength $values]} {
        return "n/a"
    }
    format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc slack_cell {table class} {
    if {![dict exists $table $class]} {
        return "none"
    }
    format %.1f [lindex [dict get $table $class] 1]
}

set out [open $::env(HOLD_NEED) w]
puts $out "Hold need of $database at FF, constraints $::env(SDC)"
puts $out "Hold buffers removed: [expr {[llength $hold_names] - $hold_left}] of [llength $hold_names]\
    ($hold_left left in place)"
puts $out ""

puts $out "Endpoints that miss hold at FF with the hold buffers removed, by class, and the mean"
puts $out "of each component of the worst path to them (ps). Wires are estimated from placement."
puts $out "For every path the miss is skew + hold + uncertainty + CRPR - launch and data - port"
puts $out "delay, where CRPR is the reconvergence credit (negative) and a port delay is the min"
puts $out "input delay, averaged over the paths that start at a port. Skew is late capture arrival"
puts $out "minus early launch arrival, and early/late is the part of it left after the skew midway"
puts $out "between early and late arrival is taken off. Under aim counts every endpoint"
puts $out "of the class below the slack that repair aims for ($hold_margin ps, [expr {$hold_margin + $macro_hold_margin}] ps at the macros)."
puts $out ""
puts $out [format "%-20s %7s %7s %7s %9s %7s %7s %7s %8s %6s %7s %6s %7s" \
    class missing worst median total hold skew "early/" "launch+" port uncert CRPR "under"]
puts $out [format "%-20s %7s %7s %7s %9s %7s %7s %7s %8s %6s %7s %6s %7s" \
    "" "" miss miss miss "" "" late data delay "" "" aim]
set ordered [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $by_class]
set total_missing 0
set total_miss 0.0
foreach {class records} $ordered {
    set misses_of_class {}
    foreach record $records {
        lappend misses_of_class [dict get $record miss]
    }
    incr total_missing [llength $records]
    set total_miss [expr {$total_miss + [tcl::mathop::+ {*}$misses_of_class]}]
    puts $out [format "%-20s %7d %7.1f %7.1f %9.1f %7s %7s %7s %8s %6s %7s %6s %7d" $class [llength $records] \
        [tcl::mathfunc::max {*}$misses_of_class] [median $misses_of_class] \
        [tcl::mathop::+ {*}$misses_of_class] \
        [mean_of $records hold] [mean_of $records skew] [mean_of $records split] [mean_of $records data] \
        [mean_of $records port] [mean_of $records uncertainty] [mean_of $records crpr] \
        [lindex [dict get $removed_ff $class] 2]]
}
dict for {class values} $removed_ff {
    if {![dict exists $by_class $class]} {
        puts $out [format "%-20s %7d %7s %7s %9s %7s %7s %7s %8s %6s %7s %6s %7d" $class 0 \
            - - - - - - - - - - [lindex $values 2]]
    }
}
puts $out [format "%-20s %7d %7s %7s %9.1f" "all classes" $total_missing "" "" $total_miss]
puts $out ""
puts $out "Paths whose components do not add up to the reported slack within 0.01 ps: $unclosed"
puts $out "Paths whose launch and capture edges differ: $offset_edges"
if {[info exists references]} {
    puts $out ""
    puts $out "Input budgets count from a reference register, chosen when the constraints are read as"
    puts $out "the one clocked nearest the mean, and the timer launches an input port at its early"
    puts $out "arrival. Arrivals are in ps at FF with estimated wires, and the mean is taken over every"
    puts $out "register, midway between early and late."
    puts $out ""
    puts $out [format "%-10s %-40s %8s %8s %8s" clock "reference pin" early midway mean]
    dict for {clock reference} $references {
        lassign $reference pin early midway
        puts $out [format "%-10s %-40s %8.1f %8.1f %8.1f" $clock $pin $early $midway [mean_clock_arrival $clock ff]]
    }
}
puts $out ""

puts $out "Worst hold slack (ps) by class over every endpoint, with the hold buffers in place"
puts $out "and after their removal."
puts $out ""
puts $out [format "%-20s %9s %10s %10s %10s %10s" class endpoints "FF" "SS" "FF" "FF"]
puts $out [format "%-20s %9s %10s %10s %10s %10s" "" "" extracted extracted estimated "estimated"]
puts $out [format "%-20s %9s %10s %10s %10s %10s" "" "" buffers buffers buffers "removed"]
set classes [lsort -unique [concat [dict keys $extracted_ff] [dict keys $extracted_ss] \
                                [dict keys $estimated_ff] [dict keys $removed_ff]]]
foreach class $classes {
    set count [expr {[dict exists $extracted_ff $class] ? [lindex [dict get $extracted_ff $class] 0] : 0}]
    puts $out [format "%-20s %9d %10s %10s %10s %10s" $class $count \
        [slack_cell $extracted_ff $class] [slack_cell $extracted_ss $class] \
        [slack_cell $estimated_ff $class] [slack_cell $removed_ff $class]]
}
puts $out ""

puts $out "Scan shift neighbours in $layout_dir/scan_chains.txt and the cells that drive their"
puts $out "CLK nets. Skew is the receiver's clock arrival minus the sender's at FF (midway between"
puts $out "early and late, extracted wires, buffers in place)."
puts $out ""
set pair_count [expr {$same_leaf + [llength $leaf_skews]}]
puts $out [format "%-40s %7d" "flop pairs" $pair_count]
puts $out [format "%-40s %7d" "on the same leaf driver" $same_leaf]
puts $out [format "%-40s %7d" "on different leaf drivers" [llength $leaf_skews]]
puts $out [format "%-40s %7d" "pairs through a lockup latch (left out)" $latch_pairs]
puts $out ""
if {[llength $leaf_skews]} {
    puts $out [format "%-40s %7.1f %7.1f %7.1f" "skew on different leaves min/median/max" \
        [tcl::mathfunc::min {*}$leaf_skews] [median $leaf_skews] [tcl::mathfunc::max {*}$leaf_skews]]
} else {
    puts $out "skew on different leaves: no such pair"
}
puts $out ""
puts $out "Scan path endpoints that miss hold with the buffers removed, by the receiver's pair:"
foreach kind {same different other} label {"same leaf driver" "different leaf drivers" "chain head or after a latch"} {
    set count [expr {[info exists scan_misses] && [dict exists $scan_misses $kind] ? [dict get $scan_misses $kind] : 0}]
    puts $out [format "  %-38s %7d" $label $count]
}
puts $out ""
puts $out "Run time: [expr {[clock seconds] - $started}] s"
close $out

puts [read [open $::env(HOLD_NEED)]]
