# ------------------------------------------------------------------------------
# scan_enable_slack.tcl: shift-mode slack of the paths from scan_en
# ------------------------------------------------------------------------------
# Reads a sign-off run's database and parasitics of one corner with the shift
# SDC, and writes the worst setup and hold slack from scan_en with the number
# of endpoints that it reaches.

set platform $::env(PLATFORM_DIR)
set corner   $::env(SCAN_CORNER)
set run_dir  $::env(SCAN_RUN)
set sdc      $::env(SCAN_SDC)
set result   $::env(SCAN_RESULT)

# Libraries of the corner
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
            read_liberty $lib
        }
    }
    # The run's own copy of the sequential library, where it wrote one
    set sequential [glob -nocomplain $run_dir/liberty$lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    if {$sequential eq ""} {
        set sequential [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    read_liberty $sequential
}
foreach macro $::env(SCAN_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Layout and constraints
read_db $run_dir/layout/final.odb
read_spef $run_dir/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $sdc

# Paths from scan_en
set lines {}
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name [get_property $end endpoint]]
        }
    }
    if {$worst eq ""} {
        error "no $check path from scan_en"
    }
    lappend lines [format "%-6s %-6s %10.1f %8d  %s" $corner $check $worst \
                       [llength $ends] $worst_pin]
}

set fh [open $result w]
puts $fh [join $lines \n]
close $fh
puts [join $lines \n]
