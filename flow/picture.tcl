# ----------------------------------------------------------------------------
# picture.tcl: image of a layout from its DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# About 1,600 pixels across the die unless PIXELS says otherwise
set pixels 1600
if {[info exists ::env(PIXELS)]} {
    set pixels $::env(PIXELS)
}
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] / $pixels}]

# Supply nets are left out because the mesh would hide the cells
file delete -force $::env(IMAGE)
save_image -resolution $microns_per_pixel \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [file normalize $::env(IMAGE)]

if {![file exists $::env(IMAGE)]} {
    error "no image written to $::env(IMAGE)"
}
