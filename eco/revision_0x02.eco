# REVISION 0x02
# One line a pin: instance, pin, its net in release 1.1, its net after the
# patch. A dash is an unconnected pin.

# TRIG_IGNORED COUNTS ONLY WHILE ENABLED
# trig_ignored's next state is ANDed with CTRL.enable in cluster 18, between
# the register file and the capture unit.
spare_c18_and2_0                          A  spare_c18_hi_0           _26661_
spare_c18_and2_0                          B  spare_c18_hi_0           u_core.u_regs.cfg_enable
spare_c18_and2_0                          X  -                        eco_trig_ignored_d
u_core.u_capture.trig_ignored$_DFF_PN0_   D  _26661_                  eco_trig_ignored_d

# ID REVISION FIELD READS 0x02
# _05623_ is high exactly when the response register takes the ID register.
# Bit 8 is then cleared and bit 9 set, in cluster 17 beside the response
# register.
spare_c17_inv_0                           A  spare_c17_lo_0           _05504_
spare_c17_inv_0                           Y  -                        eco_rsp_rdata_8_n
spare_c17_nor2_0                          A  spare_c17_lo_0           eco_rsp_rdata_8_n
spare_c17_nor2_0                          B  spare_c17_lo_0           _05623_
spare_c17_nor2_0                          Y  -                        eco_rsp_rdata_8_d
u_core.u_regs.rsp_rdata\[8\]$_DFF_P_      D  _05504_                  eco_rsp_rdata_8_d
spare_c17_or2_0                           A  spare_c17_lo_0           _05520_
spare_c17_or2_0                           B  spare_c17_lo_0           _05623_
spare_c17_or2_0                           X  -                        eco_rsp_rdata_9_d
u_core.u_regs.rsp_rdata\[9\]$_DFF_P_      D  _05520_                  eco_rsp_rdata_9_d
