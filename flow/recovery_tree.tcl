# ----------------------------------------------------------------------------
# recovery_tree.tcl: register trees and macro clock branch
# ----------------------------------------------------------------------------

if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
} else {
    source [file join [file dirname [info script]] recovery_settings.tcl]
}
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

read_db $layout_dir/8_1_stitch.odb
source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] read_constraints.tcl]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $layout_dir/reports

set_wire_rc -clock -layer M5

# ============================================================================
# Register trees
# ============================================================================

# Each macro clock pin sits behind its clock gate (the SRAM wrapper's). The
# gates' clock pins are taken off the clk net, so that the tree builder
# balances the registers alone, and each gate moves beside its macro's pin,
# where the branch below reaches it. A gate is listed with its pin's place
# and its macro.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set term [$inst findITerm clk]
        set gate ""
        foreach gate_term [[$term getNet] getITerms] {
            if {[$gate_term isOutputSignal]} {
                set gate [$gate_term getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "the clock pin of [$inst getName] is not driven by a clock gate"
        }
        lassign [lrange [$term getAvgXY] 1 2] x y
        set width [[$gate getMaster] getWidth]
        set gate_x [expr {$x - round(2.0 * $dbu) - $width}]
        set side -1
        # mirrored macros have their pins on the east edge
        if {$x > [[$inst getBBox] xCenter]} {
            set gate_x [expr {$x + round(2.0 * $dbu)}]
            set side 1
        }
        $gate setLocation $gate_x [expr {$y - [[$gate getMaster] getHeight] / 2}]
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] disconnect
        lappend macro_pins [list [string map {\\ {}} [$gate getName]] $x $y [string map {\\ {}} [$inst getName]] $side]
    }
}
if {[llength $macro_pins] != $macro_clock_pins} {
    error "[llength $macro_pins] macro clock gates, not $macro_clock_pins"
}

set_routing_layers -signal $route_layers -clock $clock_trunk_layers

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -apply_ndr none \
    {*}$clock_tree_options

estimate_parasitics -placement

proc mean_latency {clock scene} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[file dirname [get_full_name $pin]] in $::macros} {
            continue
        }
        set latency [clock_latency $pin $scene]
        if {[llength $latency]} {
            set total [expr {$total + [lindex $latency 1]}]
            incr count
        }
    }
    expr {$total / $count}
}

set macros [macro_names]
set register_mean [mean_latency clk ss]
puts [format "clk register mean at SS: %.1f ps, at FF: %.1f ps" $register_mean [mean_latency clk ff]]

# ============================================================================
# Macro clock branch
# ============================================================================

# Columns of clock pins, west to east
set columns {}
foreach pin [lsort -integer -index 1 $macro_pins] {
    lassign $pin name x y
    if {[llength $columns] && $x - [lindex $columns end 0] <= $macro_column_width * $dbu} {
        lset columns end 1 [concat [lindex $columns end 1] [list $pin]]
    } else {
        lappend columns [list $x [list $pin]]
    }
}
puts "macro clock columns: [llength $columns]"

proc micron {value} {
    expr {double($value) / $::dbu}
}

# The branch drives the gates' clock pins.
proc clock_pins {pins} {
    get_pins [lmap pin $pins {expr {"[lindex $pin 0]/CLK"}}]
}

# insert_buffer appends a number to the names that it is given, so a new
# buffer is found as the driver of the net on a pin that it drives.
proc driver_of {iterm} {
    foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "nothing drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc macro_term {pin} {
    [$::block findInst [lindex $pin 0]] findITerm CLK
}

proc mean_arrival {pins scene} {
    estimate_parasitics -placement
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [lindex [clock_latency [get_pins "[lindex $pin 3]/clk"] $scene] 1]}]
    }
    expr {$total / [llength $pins]}
}

# The pins join the port net for a moment, so that each buffer of the
# branch is inserted between the port and the pins.
set clock_net [[$block findBTerm clk] getNet]
foreach pin $macro_pins {
    [macro_term $pin] connect $clock_net
}

set hub_x [expr {[tcl::mathop::+ {*}[lmap pin $macro_pins {lindex $pin 1}]] / double($macro_clock_pins)}]
set hub_y [expr {[tcl::mathop::+ {*}[lmap pin $macro_pins {lindex $pin 2}]] / double($macro_clock_pins)}]
insert_buffer -buffer_cell $macro_hub_buffer -load_pins [clock_pins $macro_pins] \
    -buffer_name clock_macro_hub -net_name clock_macro_hub \
    -location [list [micron $hub_x] [micron $hub_y]]
set hub [driver_of [macro_term [lindex $macro_pins 0]]]

set column_buffers {}
foreach column $columns {
    lassign $column x pins
    set ys [lmap pin $pins {lindex $pin 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    insert_buffer -buffer_cell $macro_column_buffer -load_pins [clock_pins $pins] \
        -buffer_name clock_macro_column_[llength $column_buffers] \
        -net_name clock_macro_column_[llength $column_buffers] \
        -location [list [expr {[micron $x] + 2.0 * [lindex $pins 0 4]}] [micron $y]]
    lappend column_buffers [list [[driver_of [macro_term [lindex $pins 0]]] getName] $pins]
}

# The gate beside each clock pin drives the pin's 25 fF, so that the long
# column wires carry only the gates' clock inputs.
set pin_buffers {}
foreach pin $macro_pins {
    lappend pin_buffers [list [lindex $pin 0] [list $pin]]
}

# The branch leaves the port net through a buffer beside the port, so that
# the register tree's root sees one more pin and no more wire.
set port_box [[$block findBTerm clk] getBBox]
set port_x [micron [$port_box xCenter]]
set port_y [micron [$port_box yCenter]]
insert_buffer -buffer_cell $macro_root_buffer -load_pins [get_pins [$hub getName]/A] \
    -buffer_name clock_macro_root -net_name clock_macro_root \
    -location [list $port_x [expr {$port_y + 2.0}]]
set root [driver_of [$hub findITerm A]]

# Delay chain from the root toward the hub, a buffer at a time while the
# macros stay ahead of the target with the fastest column buffers
set target [expr {[mean_latency clk ss] - $macro_clock_lead}]
set chain {}
set arrival [mean_arrival $macro_pins ss]
set step 20.0
puts [format "macro clock target at SS: %.1f ps, branch without a chain: %.1f ps" $target $arrival]
while {$arrival + $step <= $target && [llength $chain] < $macro_chain_limit} {
    set share [expr {([llength $chain] + 1.0) / ($macro_chain_limit + 1.0)}]
    insert_buffer -buffer_cell $macro_chain_buffer -load_pins [get_pins [$hub getName]/A] \
        -buffer_name clock_macro_chain_[llength $chain] -net_name clock_macro_chain_[llength $chain] \
        -location [list [expr {$port_x + $share * ([micron $hub_x] - $port_x)}] \
                        [expr {$port_y + $share * ([micron $hub_y] - $port_y)}]]
    lappend chain [[driver_of [$hub findITerm A]] getName]
    set previous $arrival
    set arrival [mean_arrival $macro_pins ss]
    set step [expr {$arrival - $previous}]
    puts [format "macro clock chain of %d: %.1f ps at SS" [llength $chain] $arrival]
}

# Each gate takes the size that comes nearest the target.
foreach column $pin_buffers {
    lassign $column buffer pins
    set best_master ""
    set best_error 1e9
    foreach master $macro_gate_sizes {
        replace_cell $buffer $master
        set error [expr {abs([mean_arrival $pins ss] - $target)}]
        if {$error < $best_error} {
            set best_master $master
            set best_error $error
        }
    }
    replace_cell $buffer $best_master
    puts [format "macro clock %s: %s, %.1f ps at SS, %.1f ps at FF" $buffer $best_master \
        [mean_arrival $pins ss] [mean_arrival $pins ff]]
}

set branch [concat [list [$root getName]] $chain [list [$hub getName]] [lmap column $column_buffers {lindex $column 0}] \
    [lmap pin $macro_pins {lindex $pin 0}]]
set_dont_touch [get_cells $branch]
set lead_ss [expr {[mean_latency clk ss] - [mean_arrival $macro_pins ss]}]
set lead_ff [expr {[mean_latency clk ff] - [mean_arrival $macro_pins ff]}]
puts [format "macro clock lead: %.1f ps at SS, %.1f ps at FF, %d chain buffers" $lead_ss $lead_ff [llength $chain]]

# ============================================================================
# Balance between the clocks
# ============================================================================

# Paths between clk and reg_clk are timed as synchronous, but the tree
# builder balances each clock alone, and the reg_clk registers get a far
# shorter tree. Buffers at the reg_clk root delay it to the clk mean.
set core_mean [mean_latency clk ss]
set register_port [$block findBTerm reg_clk]
set reg_port_x [micron [[$register_port getBBox] xCenter]]
set reg_port_y [micron [[$register_port getBBox] yCenter]]
set delay_buffers 0
while {1} {
    estimate_parasitics -placement
    set register_mean [mean_latency reg_clk ss]
    puts [format "clock means at SS: clk %.1f ps, reg_clk %.1f ps" $core_mean $register_mean]
    if {$register_mean > $core_mean - $clock_balance_tolerance} {
        break
    }
    insert_buffer -buffer_cell $clock_balance_buffer -net reg_clk \
        -buffer_name clock_balance_buffer_$delay_buffers -net_name clock_balance_$delay_buffers \
        -location [list $reg_port_x [expr {$reg_port_y - 2.0 - $delay_buffers}]]
    incr delay_buffers
}

# ============================================================================
# Trunk rules
# ============================================================================

# Nets from the root to the last buffer level, the macro branch's among
# them, run on M6 and M7 with twice the spacing.
create_ndr -name clock_trunk -width *1 -spacing {M6:M7 *2}
set trunk_nets {}
dict for {name kind} [clock_network] {
    if {$kind eq "trunk"} {
        assign_ndr -ndr clock_trunk -net $name
        lappend trunk_nets [get_nets [string map {\\ {}} $name]]
    }
}
source [file join [file dirname [info script]] .. tools hooks trunk_layers.tcl]
puts "clock trunk nets: [llength $trunk_nets]"

set padded [apply_padding]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_trees $reports/8_2_1_tree.rpt

write_db      $layout_dir/8_2_1_tree.odb
