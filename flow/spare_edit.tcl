# ----------------------------------------------------------------------------
# spare_edit.tcl: spare cell edit of the routed database
# ----------------------------------------------------------------------------

source $::env(LAYOUT_SETTINGS)

read_db $::env(START_LAYOUT_DIR)/final.odb

set block   [ord::get_db_block]
set reports $layout_dir/reports

set touched {}
set fh [open $::env(ECO_NETS)]
foreach name [split [string trim [read $fh]] \n] {
    lappend touched $name
}
close $fh

# The edit only moves pins between nets: no cell is added, moved or resized.
set cells_before [llength [$block getInsts]]
source $::env(ECO_EDIT)
if {[llength [$block getInsts]] != $cells_before} {
    error "the edit changed the cell count"
}

# Every touched net loses its wiring and is routed again in the next stage.
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no touched net $name"
    }
    $net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "edit: [llength $touched] touched nets left unrouted"

write_db  $layout_dir/9_1_edit.odb
write_def $layout_dir/9_1_edit.def
