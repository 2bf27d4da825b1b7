# ------------------------------------------------------------------------------
# clear_guard_spares.txt: gates of release 1.7.1 in release 1.7's free spares
# ------------------------------------------------------------------------------
# gate NAME KIND OUTPUT PIN=NET ...    KIND is a spare cell of a cluster
# reconnect INSTANCE PIN NET           a release 1.7 pin moved to a new net
# rename GATE INSTANCE                 the spare takes its register's name
#
# Nets are release 1.7's or new (cg_*). The tokens are those of
# error_clear_spares.txt. Each gate takes the nearest spare of its kind that
# release 1.7 left free, in the order of this table.

# Read of LAST_ERROR (reg_clk), cleared by the register reset
gate read_take       nor    cg_read_take        A=u_registers._0773_ B=u_registers._0776_
gate read_scan       mux    cg_read_next        A1=@scan_en A2=@chain B1=ec_request_enable B2=cg_read_take
gate read            flop   cg_read_low         D=cg_read_next CLK=@reg_clk RESETN=@high
rename read u_registers.read_request$_SDFF_PP0_

# Armed copy of the read (clk), which passes the first core edge only
gate armed_scan      mux    cg_armed_next       A1=@scan_en A2=@chain B1=cg_scan_low B2=cg_read_low
gate scan_low        inv    cg_scan_low         A=@scan_en
gate armed           flop   cg_armed_low        D=cg_armed_next RESETN=@high
rename armed u_registers.read_armed$_DFF_P_

# Errored update of the previous core edge (clk)
gate delayed_scan    mux    cg_delayed_next     A1=@scan_en A2=@chain B1=cg_scan_low B2=u_registers._0658_
gate delayed         flop   cg_delayed_low      D=cg_delayed_next RESETN=@high
rename delayed u_registers.error_delayed$_SDFF_PP0_

# Guard: the read's first core edge takes the delayed update
gate read_first      nor    cg_read_first       A=cg_read_low B=cg_armed_low
gate later_edge      inv    cg_later_edge       A=cg_read_first
gate blocked_low     mux    cg_blocked_low      A1=cg_read_first A2=cg_delayed_low B1=cg_later_edge B2=cg_unread_low
gate blocked         inv    cg_blocked          A=cg_blocked_low

# Unread errored update (clk), cleared by the core reset
gate unread_term     andor  cg_unread_term      A1=cg_blocked A2=net27 B=u_registers._0658_
gate unread_scan     mux    cg_unread_next      A1=@scan_en A2=@chain B1=cg_scan_low B2=cg_unread_term
gate unread          flop   cg_unread_low       D=cg_unread_next RESETN=@high
rename unread u_registers.error_unread$_SDFFE_PP0P_

# VALID kept while the guard blocks the clear
gate valid_kept      andor  cg_valid_kept       A1=u_registers._1563_ A2=cg_blocked B=ec_valid_kept
reconnect u_registers._2880_ A2 cg_valid_kept
