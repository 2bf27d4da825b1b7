# ------------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of gcr_packer at SS
# ------------------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR SOURCES..  (run from the project root)

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
if {[info exists env(PLATFORM_DIR)]} {
    set platform $env(PLATFORM_DIR)
} else {
    set platform $env(FLOW_HOME)/platforms/asap7
}

# RVT comes first because the first library sets the units (ps, fF).
foreach vt {RVT LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]
}
# The level's buffer and table macro: fakeram_256x64, or fakeram_256x128 for
# the wide_sram level (SRAM_MACRO from make)
if {[info exists env(SRAM_MACRO)]} {
    set sram_macro $env(SRAM_MACRO)
} else {
    set sram_macro fakeram_256x64
}
read_liberty $platform/lib/NLDM/$sram_macro.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
read_lef $platform/lef/$sram_macro.lef $platform/lef/fakeram7_128x64.lef

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# The platform's own bars, then the flops that the scan swap can't follow:
# DFFHQx4 has no scan twin, and none of the others is a DFFHQN. The scan flops
# stay barred here, so every register comes out as DFFHQN and the layout swaps
# it for the SDFH of the same size.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
unset_dont_use {ICGx1_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_slang -top gcr_packer {*}$sources

# Each unit under the top stays a module while it is built with the timing of
# the whole block, so that cells can be counted per unit.
set_keep_hierarchy -in_place {gcr_slot_planner gcr_byte_aligner gcr_crc_checker
                              gcr_page_assembler gcr_map_queue gcr_registers}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The functional SDC of the level's grade, the 1.067 GHz one by default
if {[info exists env(FUNC_SDC)]} {
    set func_sdc $env(FUNC_SDC)
} else {
    set func_sdc constraints/gcr_packer_func.sdc
}
read_sdc -read_dir /opt/signoff $func_sdc

# The port budgets count from the mean clock arrival at the registers, where
# the tree's insertion delay cancels. A zero network latency makes gatesyn
# count them from the register edge too. Without it, it takes its estimated
# tree depth (over 200 ps here) off every output and gives it to every input.
set_clock_latency 0 [get_clocks {clk reg_clk}]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
# High effort also builds at medium and keeps the better netlist, for about
# three times the run time (under half a minute here).
synthesize -effort high -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_netlist -flat -paths $out_dir/gcr_packer.v
write_register_record -flat $out_dir/registers.tsv

report_results                         > $out_dir/results.txt
report_cell_usage                      > $out_dir/cell_usage.txt
report_estimate -path_count 4          > $out_dir/estimate.txt
report_checks -group_path_count 20     > $out_dir/timing.txt
report_check_types                     > $out_dir/checks.txt
report_self_check                      > $out_dir/self_check.txt

# ------------------------------------------------------------------------------
# Cells per top-level instance
# ------------------------------------------------------------------------------
# Queries name cells of kept units with a slash and those of flattened ones with
# a dot. A name with neither belongs to the top itself. The netlist has no fill, tap or
# clock tree cell yet, so every cell but a macro is a standard cell.
set columns {cells flops gates slvt macros}
array set count {}
foreach cell [get_cells *] {
    set name   [get_full_name $cell]
    set master [get_property $cell ref_name]
    set unit   [lindex [split $name ./] 0]
    if {$unit eq $name} { set unit (top) }
    foreach key [linsert $columns 0 total] {
        if {![info exists count($unit,$key)]} { set count($unit,$key) 0 }
        if {![info exists count(total,$key)]} { set count(total,$key) 0 }
    }
    set kinds {}
    if {[string match fakeram* $master]} {
        lappend kinds macros
    } else {
        lappend kinds cells
        if {[string match DFF* $master] || [string match SDF* $master]} { lappend kinds flops }
        if {[string match ICG* $master]} { lappend kinds gates }
        if {[string match *_SL $master]} { lappend kinds slvt }
    }
    foreach key $kinds {
        incr count($unit,$key)
        incr count(total,$key)
    }
}

set units [lsort -unique [lmap key [array names count] { lindex [split $key ,] 0 }]]
set units [concat [lsearch -all -inline -not $units total] total]
set report [open $out_dir/cells.txt w]
puts $report [format "%-24s %8s %8s %6s %8s %6s" unit {*}$columns]
foreach unit $units {
    puts $report [format "%-24s %8d %8d %6d %8d %6d" $unit {*}[lmap key $columns { set count($unit,$key) }]]
}
puts $report [format "\nSLVT share of standard cells: %.1f%%" \
    [expr {100.0 * $count(total,slvt) / max(1, $count(total,cells))}]]
close $report
