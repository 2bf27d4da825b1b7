# ----------------------------------------------------------------------------
# spare_route.tcl: route of the touched nets among held wiring
# ----------------------------------------------------------------------------

source $::env(LAYOUT_SETTINGS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/9_1_edit.def

set block   [ord::get_db_block]
set reports $layout_dir/reports

set touched {}
set fh [open $::env(ECO_NETS)]
foreach name [split [string trim [read $fh]] \n] {
    dict set touched $name 1
}
close $fh

# The router rips up neighbours of the nets it routes, clock and scan nets
# among them. Every other net is therefore held as special wiring of the
# same shapes, which the router leaves in place, and only the touched nets'
# new wiring goes back into the layout.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            } else {
                odb::dbSBox_create $special $via $x $y NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: $held nets held as special wiring"

# The change stays below M7, so that the masks of M7 to M9 and of the vias
# above M6 are those of the base layout.
set eco_route_layers M2-M6
set_routing_layers -signal $eco_route_layers -clock $eco_route_layers
lassign [split $eco_route_layers -] bottom_layer top_layer

global_route -congestion_report_file $reports/9_2_route_congestion.rpt
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $reports/9_2_route_drc.rpt \
    -verbose 1

write_def $layout_dir/9_2_route_held.def
