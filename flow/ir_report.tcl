# ----------------------------------------------------------------------------
# ir_report.tcl: static IR drop estimate of the routed grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/final.def
source [file join [file dirname [info script]] read_libraries.tcl]
read_sdc $::env(SDC)

# ============================================================================
# Resistance
# ============================================================================

# The platform gives M8 and M9 no resistance, and the solver stops on a layer
# without one (PSM-0021). These are the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ============================================================================
# Power
# ============================================================================

# Cells take a flat activity, and each macro its figure from the power
# budget in place of its Liberty power.
set supply_voltage  0.70
set input_activity  0.2
set macro_power     {fakeram_256x64 5e-3 fakeram_256x128 10e-3 fakeram7_128x64 3e-3}

set_power_activity -input -activity $input_activity
report_power

foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $macro_power $master_name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master_name]
    }
}

# ============================================================================
# Drop
# ============================================================================

# Sources are the block pins on M9, as at sign-off.
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $layout_dir/reports/ir
set supply_nets {VDD VSS}
if {[info exists ::env(IR_NETS)]} {
    set supply_nets $::env(IR_NETS)
}
foreach net_name $supply_nets {
    analyze_power_grid -net $net_name \
        -voltage_file $layout_dir/reports/ir/$net_name.voltage.csv \
        -enable_em -em_outfile $layout_dir/reports/ir/$net_name.current.csv
}
