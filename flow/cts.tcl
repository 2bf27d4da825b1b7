# ----------------------------------------------------------------------------
# cts.tcl: clock trees, then setup and hold repair at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

read_db $layout_dir/8_1_stitch.odb
source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] read_constraints.tcl]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block   [ord::get_db_block]
set reports $layout_dir/reports

# The platform prices clock wires at 51 ohm/um, well above the 19 of M5,
# which overstates the leaf nets.
set_wire_rc -clock -layer M5

# ============================================================================
# Macro clock pins
# ============================================================================

# Each macro clock pin (25 fF) hangs on a leaf buffer of its own beside the
# pin, so the tree balances the macros with the flops from the start.
set macro_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        error "no shape for the clock pin of [$inst getName]"
    }
    set index [llength $macro_buffers]
    insert_buffer -buffer_cell $clock_macro_buffer \
        -load_pins [get_pins "[$inst getName]/clk"] \
        -buffer_name clock_macro_buffer_$index \
        -net_name clock_macro_$index \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron] - 2.0}] \
                        [expr {double($y) / [$block getDbUnitsPerMicron]}]]

    # insert_buffer appends a number to the names, so the buffer is found
    # as the pin's new driver.
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend macro_buffers [[$iterm getInst] getName]
        }
    }
}
if {[llength $macro_buffers] != 22} {
    error "[llength $macro_buffers] macro clock buffers for 22 macros"
}
set_dont_touch [get_cells $macro_buffers]
puts "macro clock buffers: [llength $macro_buffers]"

set padded [apply_padding]
detailed_placement

# ============================================================================
# Clock trees
# ============================================================================

set_routing_layers -signal $route_layers -clock $clock_trunk_layers

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -apply_ndr none

# ============================================================================
# Macro clock lead
# ============================================================================

# The macros want 50 ps of hold at every corner, far more than a flop, so a
# macro clock pin balanced with the flops needs a chain of hold buffers on
# each input. The tree builder balanced each macro buffer's output with the
# flops through a buffer of its own. That buffer is taken out, and the macro
# buffer is sized so that the pin arrives as near as it can to
# macro_clock_lead (ps at SS) ahead of the clk register mean. The trunk and
# the flops' leaves stay as built.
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

proc macro_clock_pin {buffer} {
    set net [[[ord::get_db_block] findInst $buffer] findITerm Y]
    foreach term [[$net getNet] getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    error "$buffer drives nothing"
}

proc macro_pin_latency {buffer scene} {
    set term [macro_clock_pin $buffer]
    set pin [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]
    estimate_parasitics -placement
    lindex [clock_latency [get_pins $pin] $scene] 1
}

set macros [macro_names]
unset_dont_touch [get_cells $macro_buffers]
set removed 0
foreach buffer $macro_buffers {
    set term [macro_clock_pin $buffer]
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set buffer_net [$term getNet]
    set tree_net [[$inst findITerm Y] getNet]
    set macro_term [lindex [lmap load [$tree_net getITerms] {
        expr {[$load isInputSignal] ? $load : [continue]}
    }] 0]
    if {[llength [$tree_net getITerms]] != 2 || ![[[$macro_term getInst] getMaster] isBlock]} {
        error "[$inst getName] behind $buffer drives more than its macro"
    }
    $macro_term disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tree_net
    $macro_term connect $buffer_net
    incr removed
}
puts "tree buffers taken out between macro buffers and macros: $removed"

estimate_parasitics -placement
set lead_target [expr {[mean_latency clk ss] - $macro_clock_lead}]
puts [format "macro clock target at SS: %.1f ps" $lead_target]
foreach buffer $macro_buffers {
    set best_master ""
    set best_error 1e9
    foreach master $clock_macro_sizes {
        replace_cell $buffer $master
        set latency [macro_pin_latency $buffer ss]
        if {abs($latency - $lead_target) < $best_error} {
            set best_master $master
            set best_error [expr {abs($latency - $lead_target)}]
        }
    }
    replace_cell $buffer $best_master
    puts [format "macro clock %s: %s, %.1f ps at SS, %.1f ps at FF" $buffer $best_master \
        [macro_pin_latency $buffer ss] [macro_pin_latency $buffer ff]]
}
set_dont_touch [get_cells $macro_buffers]

# ============================================================================
# Balance between the clocks
# ============================================================================

# Paths between clk and reg_clk are timed as synchronous, but the tree
# builder balances each clock alone, and the 199 reg_clk registers get a far
# shorter tree. Buffers at the reg_clk root delay it to the clk mean.
estimate_parasitics -placement
set core_mean [mean_latency clk ss]
set register_port [$block findBTerm reg_clk]
set port_x [expr {double([[$register_port getBBox] xCenter]) / [$block getDbUnitsPerMicron]}]
set port_y [expr {double([[$register_port getBBox] yCenter]) / [$block getDbUnitsPerMicron]}]
set delay_buffers 0
while {1} {
    set register_mean [mean_latency reg_clk ss]
    puts [format "clock means at SS: clk %.1f ps, reg_clk %.1f ps" $core_mean $register_mean]
    if {$register_mean > $core_mean - $clock_balance_tolerance} {
        break
    }
    insert_buffer -buffer_cell $clock_balance_buffer -net reg_clk \
        -buffer_name clock_balance_buffer_$delay_buffers -net_name clock_balance_$delay_buffers \
        -location [list $port_x [expr {$port_y - 2.0 - $delay_buffers}]]
    incr delay_buffers
    estimate_parasitics -placement
}

# Nets from the root to the last buffer level, which reach no register or
# macro clock pin, run on M6 and M7 with twice the spacing. The width stays,
# because these layers allow only the widths of their width table.
create_ndr -name clock_trunk -width *1 -spacing {M6:M7 *2}
set trunk_nets {}
dict for {name kind} [clock_network] {
    if {$kind eq "trunk"} {
        assign_ndr -ndr clock_trunk -net $name
        lappend trunk_nets [get_nets [string map {\\ {}} $name]]
    }
}

# The router's clock layer range leaves out the nets into a clock gate,
# whose CLK pin it counts as a register clock pin, and the routers took
# those and some nets behind the gates down to M2-M5. Each trunk net gets
# the range of its own, which new buffers on it inherit, by the router's
# hook.
source [file join [file dirname [info script]] .. tools hooks trunk_layers.tcl]
puts "clock trunk nets: [llength $trunk_nets]"

# Every macro clock net must still hold exactly its own buffer and the pin.
foreach name $macro_buffers {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] != 2} {
        error "$name drives [expr {[llength [$net getITerms]] - 1}] pins, not one macro"
    }
}

set padded [apply_padding]
detailed_placement

# ============================================================================
# Constraints with the tree
# ============================================================================

# Port budgets now count from a register near the mean arrival.
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] repair_bounds.tcl]

estimate_parasitics -placement
report_clock_trees $reports/8_2_cts_tree_before_repair.rpt

# ============================================================================
# Repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin
macro_hold_margin $macro_hold_margin
puts "hold misses at FF by pin before hold repair: [hold_ends_by_kind ff]"
repair_timing -hold -hold_margin $hold_margin
macro_hold_margin 0

set padded [apply_padding]
detailed_placement
check_placement -verbose
set padding_faults [check_padding $padded]
if {[llength $padding_faults]} {
    puts "padding faults:\n  [join [lrange $padding_faults 0 19] "\n  "]"
    error "[llength $padding_faults] cells stand in padding sites"
}

global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_trees $reports/8_2_cts_tree.rpt
report_stage_timing 8_2_cts $reports

write_db      $layout_dir/8_2_cts.odb
write_def     $layout_dir/8_2_cts.def
write_verilog $layout_dir/8_2_cts.v
