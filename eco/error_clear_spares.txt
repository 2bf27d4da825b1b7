# ------------------------------------------------------------------------------
# error_clear_spares.txt: gates of release 1.7 in the spare cells of release 1.6
# ------------------------------------------------------------------------------
# gate NAME KIND OUTPUT PIN=NET ...    KIND is a spare cell of a cluster
# reconnect INSTANCE PIN NET           a release 1.6 pin moved to a new net
# rename GATE INSTANCE                 the spare takes its register's name
#
# Nets are release 1.6's or new (ec_*). @scan_en and @reg_clk take the
# nearest scan enable and reg_clk leaf net, @low and @high the spare's own
# cluster ties, and @chain the chain link that the flop behind the mux joins.
# Each gate takes the nearest free spare of its kind to the cells that it
# joins, in the order of this table. The two flops take the names of their
# registers, which equivalence and sign-off match by name.

# Write decode of LAST_ERROR bit 31, lane 3 (reg_clk)
gate data31_low      mux    ec_data31_low       A1=net998 A2=u_registers._0096_ B1=u_registers._0360_ B2=u_registers._0621_
gate bit3_data_low   andor  ec_bit3_data_low    A1=u_registers._0425_ A2=u_registers._0425_ B=ec_data31_low
gate upper_low       nand   ec_upper_low        A=u_registers._0436_ B=u_registers._0419_
gate bits21_low      nand   ec_bits21_low       A=u_registers._0422_ B=u_registers._0408_
gate bit0_lane_low   nand   ec_bit0_lane_low    A=u_registers._1479_ B=u_registers._0595_
gate upper_match     nor    ec_upper_match      A=ec_upper_low B=ec_bits21_low
gate lower_match     nor    ec_lower_match      A=ec_bit0_lane_low B=ec_bit3_data_low
gate clear_command   andor  ec_clear_command    A1=ec_upper_match A2=ec_lower_match B=@low

# Clear request (reg_clk), cleared by the register reset
gate request_enable  nor    ec_request_enable   A=@scan_en B=net1376
gate request_scan    mux    ec_request_next     A1=@scan_en A2=@chain B1=ec_request_enable B2=ec_clear_command
gate request         flop   ec_request_low      D=ec_request_next CLK=@reg_clk RESETN=@high
rename request u_registers.clear_request$_SDFF_PP0_

# VALID keeps its value unless the clear acts
gate valid_kept      mux    ec_valid_kept       A1=u_registers._1563_ A2=ec_request_low B1=u_registers._1563_ B2=ec_armed_low
reconnect u_registers._2880_ A2 ec_valid_kept

# Armed copy of the request (clk), which passes the first core edge only
gate armed_scan      mux    ec_armed_next       A1=@scan_en A2=@chain B1=ec_scan_enable_low B2=ec_request_low
gate armed           flop   ec_armed_low        D=ec_armed_next RESETN=@high
rename armed u_registers.clear_armed$_DFF_P_
gate scan_enable_low inv    ec_scan_enable_low  A=@scan_en

# ID revision 0x02: read data bit 0 off and bit 1 on at word 0
gate id_select       nor    ec_id_select        A=u_registers._0789_ B=u_registers._0736_
gate read0_low       andor  ec_read0_low        A1=ec_id_select A2=ec_id_select B=u_registers._0803_
gate read1_low       mux    ec_read1_low        A1=u_registers._0812_ A2=u_registers._0789_ B1=u_registers._0812_ B2=u_registers._0736_
reconnect u_registers._2119_ A2 ec_read0_low
reconnect u_registers._2128_ A1 ec_read1_low
