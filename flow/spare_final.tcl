# ----------------------------------------------------------------------------
# spare_final.tcl: checks, parasitics and timing of the spliced layout
# ----------------------------------------------------------------------------

source $::env(LAYOUT_SETTINGS)
source [file join [file dirname [info script]] timing_report.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/9_3_splice.def
source [file join [file dirname [info script]] read_corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The supply mesh layers get no values from the platform's RC script.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set reports $layout_dir/reports

# ============================================================================
# Checks
# ============================================================================

# The kit has no diode and an ECO may add no cell, so an antenna violation
# stops the stage.
check_antennas -report_file $reports/9_4_final_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
puts "antenna violations: $antenna_nets"
if {$antenna_nets > 0} {
    error "$antenna_nets antenna violations (see $reports/9_4_final_antenna.rpt)"
}

check_placement -verbose
drt::check_drc -output_file $reports/9_4_final_check_drc.rpt

write_db $layout_dir/9_4_final.odb

# ============================================================================
# Timing
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage_timing 9_4_final $reports
report_clock_trees $reports/9_4_final_tree.rpt

write_verilog -remove_cells $physical_masters $layout_dir/9_4_final.v

# ============================================================================
# Nets of the change
# ============================================================================

# Worst setup and hold slack through each new net at each corner, and the
# slew and load on it at SS
set block [ord::get_db_block]
set lines [list [format "%-22s %7s %9s %9s %9s %9s %9s %9s" net "wire um" \
    "ss setup" "ss hold" "ff setup" "ff hold" "slew ps" "cap fF"]]
foreach net [lsort [$block getNets]] {
    set name [$net getName]
    if {![string match $::env(ECO_NET_PREFIX)* $name]} {
        continue
    }
    set wire_length 0.0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set wire_length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
    }
    set slacks {}
    foreach scene {ss ff} {
        foreach delay {max min} {
            set worst ""
            foreach path_end [find_timing_paths -through [get_nets $name] -path_delay $delay -scenes $scene \
                                  -group_path_count 100] {
                set slack [get_property $path_end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend slacks [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
        }
    }
    set slew 0.0
    set load [get_property [get_nets $name] capacitance]
    foreach pin [get_pins -of_objects [get_nets $name]] {
        if {[get_property $pin direction] eq "input"} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    lappend lines [format "%-22s %7.1f %9s %9s %9s %9s %9.1f %9.2f" $name $wire_length {*}$slacks $slew $load]
}
set fh [open $reports/9_4_final_new_nets.rpt w]
puts $fh [join $lines \n]
close $fh
puts [join $lines \n]
report_checks -through [get_nets $::env(ECO_NET_PREFIX)*] -path_delay max -group_path_count 10 \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1 > $reports/9_4_final_new_setup.rpt
report_checks -through [get_nets $::env(ECO_NET_PREFIX)*] -path_delay min -group_path_count 10 \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1 > $reports/9_4_final_new_hold.rpt
