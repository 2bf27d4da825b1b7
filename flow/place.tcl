# ----------------------------------------------------------------------------
# place.tcl: padding, timing-driven global placement, setup report
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/$place_start.odb
source [file join [file dirname [info script]] read_libraries.tcl]
source [file join [file dirname [info script]] read_constraints.tcl]
source $platform/setRC.tcl

set block   [ord::get_db_block]
set reports $layout_dir/reports

# ============================================================================
# Constraint coverage
# ============================================================================

check_setup -verbose -unconstrained_endpoints -no_clock -loops > $reports/7_place_check_setup.rpt
set fh [open $reports/7_place_check_setup.rpt]
set setup_text [read $fh]
close $fh

# The scan inputs of the swapped flops stay open until the chains are
# stitched, so they are counted apart. Every other unconstrained endpoint
# stops the flow.
set open_scan_inputs 0
set unconstrained {}
if {[regexp {unconstrained endpoints?\.\n(.*?)(\n\S|$)} $setup_text -> listing]} {
    foreach endpoint [split [string trim $listing] \n] {
        set endpoint [string trim $endpoint]
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $endpoint]]]
        if {[file tail $endpoint] eq "SI" && $inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
            incr open_scan_inputs
        } else {
            lappend unconstrained $endpoint
        }
    }
}
puts "open scan inputs (stitched later): $open_scan_inputs"
if {[llength $unconstrained]} {
    puts "unconstrained endpoints:\n  [join [lrange $unconstrained 0 19] "\n  "]"
    error "[llength $unconstrained] unconstrained endpoints (see $reports/7_place_check_setup.rpt)"
}
if {[regexp {(\d+) unclocked register} $setup_text -> count]} {
    error "$count unclocked register pins (see $reports/7_place_check_setup.rpt)"
}
if {[regexp {combinational loop} $setup_text]} {
    error "combinational loops (see $reports/7_place_check_setup.rpt)"
}

# ============================================================================
# Padding
# ============================================================================

# One site each side of every flop and of every cell with five or more
# signal pins, by master.
set db [ord::get_db]
set padded {}
foreach cell [all_registers -cells] {
    set master_name [get_property $cell ref_name]
    if {![[$db findMaster $master_name] isBlock]} {
        dict set padded $master_name 1
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $padded [$master getName]]} {
        continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins >= $pad_pin_count} {
        dict set padded [$master getName] 1
    }
}
set padded [lsort [dict keys $padded]]
set_placement_padding -masters $padded -left $pad_sites -right $pad_sites
puts "padding: [llength $padded] masters: $padded"

# ============================================================================
# Global placement
# ============================================================================

set_dont_use $dont_use_cells
global_placement -timing_driven -density $place_density

# ============================================================================
# Electrical repair
# ============================================================================

# Long nets from the aligner to the buffer array and the wide fanouts of the
# rotate selects are buffered here, before the paths are judged.
estimate_parasitics -placement
repair_design

# ============================================================================
# Legalization
# ============================================================================

# The global placement is legalized here so that the keep-out, padding and
# macro channels can be checked on real sites.
detailed_placement
check_placement -verbose

# ============================================================================
# Supply connections
# ============================================================================

# Cells added by repair take their supplies from the rules of the grid.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Timing at the slow corner
# ============================================================================

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 1 > $reports/7_place_setup.rpt
report_checks -path_delay max -group_path_count 1000 -format end > $reports/7_place_setup_ends.rpt
report_tns -digits 1 > $reports/7_place_tns.rpt
report_wns -digits 1 > $reports/7_place_wns.rpt
report_worst_slack -max -digits 1 >> $reports/7_place_wns.rpt
report_design_area > $reports/7_place_area.rpt

# Worst paths by endpoint: launch (clock to output, or input delay), cell
# and wire delay, and the number of cell levels
set fh [open $reports/7_place_paths.rpt w]
puts $fh [format "%-9s %-7s %-7s %-7s %-7s %-50s %s" slack launch cells wires levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path_end points]
    set launch [get_property [lindex $points 0] arrival]
    set cell_delay 0.0
    set wire_delay 0.0
    set levels 0
    set previous ""
    foreach point $points {
        set pin     [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            if {[file dirname $pin] eq [file dirname $previous_pin] && [file dirname $pin] ne "."} {
                set cell_delay [expr {$cell_delay + $arrival - $previous_arrival}]
                incr levels
            } else {
                set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
            }
        }
        set previous [list $pin $arrival]
    }
    puts $fh [format "%-9.1f %-7.1f %-7.1f %-7.1f %-7d %-50s %s" [get_property $path_end slack] \
        $launch $cell_delay $wire_delay $levels \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $fh

puts "setup at the slow corner:"
report_wns -digits 1
report_tns -digits 1
report_design_area

write_db      $layout_dir/7_place.odb
write_def     $layout_dir/7_place.def
write_verilog $layout_dir/7_place.v
