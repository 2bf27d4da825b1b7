# ----------------------------------------------------------------------------
# recovery_repair.tcl: setup and hold repair behind the tree
# ----------------------------------------------------------------------------

if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
} else {
    source [file join [file dirname [info script]] recovery_settings.tcl]
}
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

read_db $layout_dir/8_2_2_restitch.odb
source [file join [file dirname [info script]] read_corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
source [file join [file dirname [info script]] repair_bounds.tcl]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block   [ord::get_db_block]
set reports $layout_dir/reports

estimate_parasitics -placement
report_clock_trees $reports/8_2_cts_tree_before_repair.rpt

# ============================================================================
# Repair
# ============================================================================

# ============================================================================
# Port buffers
# ============================================================================

# Placement left src_tvalid's buffer 143 um inside the die, and the port's
# timing model then drifted from the block by up to 4.5 ps. A buffer that
# far goes back beside its pin. Repair toward the larger
# setup margin also hung logic on a port net beside the buffer, so the port
# nets stay as they are, in later stages too.
set dbu [$block getDbUnitsPerMicron]
set moved_buffers 0
foreach port [$block getBTerms] {
    if {[$port getName] in {clk reg_clk} || [$port getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$port getNet]
    set cells [lmap term [$net getITerms] {$term getInst}]
    if {![llength $cells]} {
        continue
    }
    if {[llength $cells] != 1} {
        error "port [$port getName] meets [llength $cells] cells, not its buffer alone"
    }
    set buffer [lindex $cells 0]
    set pin_box [$port getBBox]
    set cell_box [$buffer getBBox]
    set distance [expr {abs([$pin_box xCenter] - [$cell_box xCenter]) + abs([$pin_box yCenter] - [$cell_box yCenter])}]
    if {$distance > $port_buffer_reach * $dbu} {
        $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
        incr moved_buffers
    }
    $net setDoNotTouch 1
}
puts "port buffers moved beside their pins: $moved_buffers"
set padded [apply_padding]
detailed_placement

repair_design
repair_timing -setup -setup_margin $setup_margin

macro_hold_margin $macro_hold_margin

# ============================================================================
# Delay cells at the input ports
# ============================================================================

# An input port's budget gives a hold delay of 0 at the mean arrival, so most
# of its loads miss hold at FF by about the same amount. The port's own
# buffer becomes a delay cell that serves every load, and only where the
# largest is not enough does one more delay cell go behind it, where repair
# would pad each load on its own.
proc port_hold_loads {port margin} {
    set loads {}
    foreach path_end [find_timing_paths -from $port -path_delay min -scenes ff \
                          -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
        set points [get_property $path_end points]
        # port, port buffer input, port buffer output, first load
        set load [get_property [lindex $points 3] pin]
        dict set loads [get_full_name $load] 1
    }
    dict keys $loads
}

proc db_driver {pin} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} [file dirname $pin]]]
    set net [[$inst findITerm [file tail $pin]] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [string map {\\ {}} [[$term getInst] getName]]
        }
    }
    error "nothing drives $pin"
}

proc worst_slack {pins delay scene} {
    set worst 1e9
    foreach path_end [find_timing_paths -through $pins -path_delay $delay -scenes $scene \
                          -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

# The smallest delay cell that meets the hold margin, else the largest that
# keeps the setup margin and the slew bound; 1 if the margin is met
proc size_for_hold {cell masters} {
    set input [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
    set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set kept [get_property [get_cells $cell] ref_name]
    foreach master $masters {
        replace_cell $cell $master
        estimate_parasitics -placement
        if {[worst_slack $input max ss] < $::setup_margin
                || [get_property $output slew_max] > $::port_cell_slew} {
            replace_cell $cell $kept
            estimate_parasitics -placement
            return 0
        }
        set kept $master
        if {[worst_slack $input min ff] >= $::port_hold_margin} {
            return 1
        }
    }
    return 0
}

estimate_parasitics -placement
unset_dont_use $hold_cells
set sized_ports 0
set port_cells 0
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {rst_n reg_rst_n scan_en scan_mode}} {
        continue
    }
    set loads [port_hold_loads $port $port_hold_margin]
    if {![llength $loads]} {
        continue
    }
    # Only a buffer with one load becomes a delay cell. Behind a delay cell
    # with many loads the timing model of the port drifted from the block by
    # up to 4.5 ps.
    set buffer [db_driver [lindex $loads 0]]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]] \
                             -filter "direction == input"]]
    if {$fanout == 1} {
        incr sized_ports
        if {[size_for_hold $buffer $hold_cells]} {
            continue
        }
    }
    set loads [port_hold_loads $port $port_hold_margin]
    set location [lmap value [lrange [[$block findInst $buffer] getLocation] 0 1] {
        expr {double($value) / [$block getDbUnitsPerMicron]}
    }]
    insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $loads] \
        -buffer_name hold_port_ -net_name hold_port_ -location $location

    # insert_buffer appends a number to the name, so the new cell is found
    # as the driver of the loads.
    set cell [db_driver [lindex $loads 0]]
    if {![string match hold_port_* $cell]} {
        error "the loads of $name hang on $cell, not on a new delay cell"
    }
    size_for_hold $cell $hold_cells
    incr port_cells
}
set_dont_use $hold_cells
estimate_parasitics -placement
puts "input port buffers sized as delay cells: $sized_ports"
puts "delay cells at input ports: $port_cells"
puts "hold misses at FF by pin before hold repair: [hold_ends_by_kind ff]"

# The delay cells serve hold repair alone, where one replaces a chain of
# buffers.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $tree_hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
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
