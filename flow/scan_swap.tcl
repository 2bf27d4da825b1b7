# ----------------------------------------------------------------------------
# scan_swap.tcl: every flop becomes its scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "the netlist has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# ============================================================================
# Flops by master
# ============================================================================

set flops    {}
set no_twin  {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin ne ""} {
        lappend flops $inst $twin
    } elseif {[regexp {^DFF} $master_name]} {
        lappend no_twin "[$inst getName] ($master_name)"
    }
}
if {[llength $no_twin]} {
    puts "flops without a scan twin:\n  [join [lrange $no_twin 0 19] "\n  "]"
    error "[llength $no_twin] flops have no scan twin"
}

# ============================================================================
# Swap
# ============================================================================

# The masters differ in pin count, so each flop is rebuilt rather than
# swapped in place: a new instance takes over D, CLK and QN under the old
# name, SE goes to scan_en and SI stays open until the chains are stitched.
set swapped 0
foreach {inst twin} $flops {
    set name   [$inst getName]
    set master [$db findMaster $twin]
    set scan_flop [odb::dbInst_create $block $master "${name}_scan_swap"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan swap: $swapped flops"

write_db  $layout_dir/2_scan.odb
write_def $layout_dir/2_scan.def
