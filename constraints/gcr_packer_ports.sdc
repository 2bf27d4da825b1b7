# ------------------------------------------------------------------------------
# gcr_packer_ports.sdc: port budgets and reset exceptions
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Budgets count from the mean clock arrival at the registers, so the clock
# tree's insertion delay cancels. After the tree (clock_tree_built set and this
# file read again) each clock gets a reference pin near that mean.
set core     [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

proc port_budget {clock budget pattern} {
    set inputs  [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    set_input_delay  {*}$clock -max $budget $inputs
    set_input_delay  {*}$clock -min 0       $inputs
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0       $outputs
}

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------
port_budget $core $budget(src)  src_*
port_budget $core $budget(dst)  dst_*
port_budget $core $budget(len)  len_*
port_budget $core $budget(map)  map_*
port_budget $core $budget(scan) scan_*

# ------------------------------------------------------------------------------
# Register clock interface
# ------------------------------------------------------------------------------
port_budget $register $budget(axil) axil_*

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n and reg_rst_n are asynchronous at the pins and each enters its own
# two-flop reset synchronizer. The wire to the first stage is bounded by the
# mode's reset_bound, and its hold check is dropped because the pin has no
# timing relation to either clock. The input delays only name each pin's domain
# for check_setup, since the bound replaces the clocked check.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
