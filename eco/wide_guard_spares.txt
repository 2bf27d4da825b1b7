# ------------------------------------------------------------------------------
# wide_guard_spares.txt: gates of release 1.8.1 in release 1.8's spare cells
# ------------------------------------------------------------------------------
# gate NAME KIND OUTPUT PIN=NET ...    KIND is a spare cell of a cluster
# reconnect INSTANCE PIN NET           a release 1.8 pin moved to a new net
# rename GATE INSTANCE                 the spare takes its register's name
#
# Nets are release 1.8's or new (cg_*). The tokens are those of
# error_clear_spares.txt, and at=CLUSTER keeps a gate in that cluster. The
# flops and their scan muxes stay in the clusters beside the register unit,
# so that their chain links are short. Release 1.8's netlist has no decode of word 0x00E,
# so the read decode is built from the address bits.

# Read decode of word 0x00E with the AR handshake
gate high_pair       nor    cg_high_pair        A=net6220 B=net6219
gate middle_pair     nor    cg_middle_pair      A=net6228 B=net6227
gate low_pair        nor    cg_low_pair         A=net6226 B=net6225
gate high_any        nand   cg_high_any         A=cg_high_pair B=cg_middle_pair
gate low_any         nand   cg_low_any          A=cg_low_pair B=u_registers._0728_
gate upper_match     nor    cg_upper_match      A=cg_high_any B=cg_low_any
gate bits54_low      nand   cg_bits54_low       A=net6224 B=net6223
gate bits32_low      nand   cg_bits32_low       A=net6222 B=u_registers._0686_
gate lower_match     nor    cg_lower_match      A=cg_bits54_low B=cg_bits32_low
gate read_take       andor  cg_read_take        A1=cg_upper_match A2=cg_lower_match B=@low

# Read of LAST_ERROR (reg_clk), cleared by the register reset
gate request_enable  nor    cg_request_enable   A=@scan_en B=net8371
gate read_scan       mux    cg_read_next        A1=@scan_en A2=@chain B1=cg_request_enable B2=cg_read_take at=r5c4
gate read            flop   cg_read_low         D=cg_read_next CLK=@reg_clk RESETN=@high at=r5c4
rename read u_registers.read_request$_SDFF_PP0_

# Armed copy of the read (clk), which passes the first core edge only
gate armed_scan      mux    cg_armed_next       A1=@scan_en A2=@chain B1=cg_scan_low B2=cg_read_low at=r6c4
gate scan_low        inv    cg_scan_low         A=@scan_en
gate armed           flop   cg_armed_low        D=cg_armed_next RESETN=@high at=r6c4
rename armed u_registers.read_armed$_DFF_P_

# Errored update of the previous core edge (clk)
gate delayed_scan    mux    cg_delayed_next     A1=@scan_en A2=@chain B1=cg_scan_low B2=u_registers._0642_ at=r5c3
gate delayed         flop   cg_delayed_low      D=cg_delayed_next RESETN=@high at=r5c3
rename delayed u_registers.error_delayed$_SDFF_PP0_

# Guard: the read's first core edge takes the delayed update
gate read_first      nor    cg_read_first       A=cg_read_low B=cg_armed_low
gate later_edge      inv    cg_later_edge       A=cg_read_first
gate blocked_low     mux    cg_blocked_low      A1=cg_read_first A2=cg_delayed_low B1=cg_later_edge B2=cg_unread_low
gate blocked         inv    cg_blocked          A=cg_blocked_low

# Unread errored update (clk), cleared by the core reset
gate unread_term     andor  cg_unread_term      A1=cg_blocked A2=net16 B=u_registers._0642_
gate unread_scan     mux    cg_unread_next      A1=@scan_en A2=@chain B1=cg_scan_low B2=cg_unread_term at=r4c4
gate unread          flop   cg_unread_low       D=cg_unread_next RESETN=@high at=r4c4
rename unread u_registers.error_unread$_SDFFE_PP0P_

# VALID set again while the guard blocks the clear
gate valid_high      inv    cg_valid_high       A=u_registers._0365_
gate valid_next      andor  cg_valid_next       A1=cg_valid_high A2=cg_unread_term B=u_registers._1549_
reconnect u_registers.last_error_valid$_SDFFE_PP0P_ D cg_valid_next
