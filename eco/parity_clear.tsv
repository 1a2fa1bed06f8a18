# Release 2.2: the parity alarm clear on release 2.1's spare cells
# kind	instance or net	pin	net	note
#
# The netlist names below are those of release 2.1's final netlist, and scripts/eco_spares.py
# proves each tapped net's function from its registers before any edit.
check	net128251	-	reg('u_ingress.beat_config_write')	configuration write of stage I2
check	net133248	-	bits('u_ingress.beat_data', 15, 8) != 0x26	address decode of the CSR read mux, low active, on M1 to M3 alone
check	net129545	-	reg('u_egress.parity_error')	alarm register, true polarity
drives	_56751_	Y	u_egress.parity_error	the alarm's next-state gate, (A1 and A2) or B
#
# beat_config_write east by two spare buffers, about 30 and 36 um apart. The group beside the alarm
# gives its AOI211 and one OR4 and AND4, so that four OR4 and the NOR4 stay whole for a counter's
# all-ones detect within 10 um of context 3's PARITY_ERRORS.
connect	spare_near12_buf	A	net128251	tap beside the write's BUFx3
connect	spare_near4_buf	A	eco_config_write_0	first hop
connect	spare_near14_aoi211	A1	eco_config_write_1	second hop, inverted beside the alarm
connect	spare_near14_aoi211	A2	eco_config_write_1	second hop, inverted beside the alarm
#
# clear strobe, low active, and the alarm's hold term
connect	spare_near14_or4d	A	eco_config_write_n	in group
connect	spare_near14_or4d	B	net133248	tap of the decode
connect	spare_near14_and4	B	eco_clear_n	in group
connect	spare_near14_and4	D	eco_clear_n	in group
connect	spare_near14_and4	A	net129545	tap of the alarm
connect	spare_near14_and4	C	net129545	tap of the alarm
#
# outputs
connect	spare_near12_buf	Y	eco_config_write_0	new net
connect	spare_near4_buf	Y	eco_config_write_1	new net
connect	spare_near14_aoi211	Y	eco_config_write_n	new net
connect	spare_near14_or4d	Y	eco_clear_n	new net
connect	spare_near14_and4	Y	eco_alarm_hold	new net
connect	_56751_	A1	eco_alarm_hold	was the alarm itself
