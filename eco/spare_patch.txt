# Release 1.4 on release 1.3's routed database: FLAGS[6] CLIP and BUILD[11:8] = 1, in spares alone.
# One connection a line: instance, pin, net. A net named eco_* is new; every other net is release 1.3's.
# Written from the patched RTL's synthesis at the release netlist's nets:
#   _064969_                  write of FLAGS (exec_data and write_address == 0x0002)
#   _000615_                  QN of u_config.exec_word[6], the written bit inverted
#   net12128                  QN of u_config.clip_transport[2] through the buffer that repair put on it, a
#                             clipped sample entering CLIP_COUNT, inverted
#   net8763                   reset_local
#   _064796_                  read_address != 0x0002
#   _044377_                  state READ_NEXT and not reset_local
#   _038877_                  read_address[15:6] == 0
#   _038883_                  read_address[5:2] == 0
#   _021063_                  !(read_address[0] & !read_address[1] & !read_address[2])
#   _075384_, _075389_        next state of rsp_stage_data[6] and [8] in release 1.3
#   spare_g23_flop_0__qn      the new CLIP flag inverted (the spare's QN, already on its scan chain)

# the clear: a write of FLAGS with bit 6 set (group 22, beside the write decode)
spare_g22_inv_0  A  _064969_
spare_g22_inv_0  Y  eco_flags_write_n
spare_g22_nor_0  A  eco_flags_write_n
spare_g22_nor_0  B  _000615_
spare_g22_nor_0  Y  eco_clip_clear

# the flag: next = !reset_local & (clip | flag & !clear), a clip winning over a clear (group 23)
spare_g23_oa_0   A1 net12128
spare_g23_oa_0   A2 net12128
spare_g23_oa_0   B1 spare_g23_flop_0__qn
spare_g23_oa_0   B2 eco_clip_clear
spare_g23_oa_0   Y  eco_clip_hold_n
spare_g23_nor_0  A  net8763
spare_g23_nor_0  B  eco_clip_hold_n
spare_g23_nor_0  Y  eco_clip_next
spare_g23_flop_0 D  eco_clip_next

# the read: bit 6 of rsp_stage_data takes the flag when FLAGS is read (group 23)
spare_g23_nor_1  A  _064796_
spare_g23_nor_1  B  spare_g23_flop_0__qn
spare_g23_nor_1  Y  eco_flags_read_clip
spare_g23_ao_0   A1 _044377_
spare_g23_ao_0   A2 eco_flags_read_clip
spare_g23_ao_0   B1 _075384_
spare_g23_ao_0   B2 _075384_
spare_g23_ao_0   Y  eco_rsp_data_6
u_config.rsp_stage_data[6]$_SDFFE_PP0P_ D eco_rsp_data_6

# the revision: bit 8 of rsp_stage_data is set when BUILD (0x0001) is read, decoded from the address
# decodes of the release (group 24)
spare_g24_nand_0 A  _044377_
spare_g24_nand_0 B  _038877_
spare_g24_nand_0 Y  eco_build_upper_n
spare_g24_nor_0  A  eco_build_upper_n
spare_g24_nor_0  B  _021063_
spare_g24_nor_0  Y  eco_build_low
spare_g24_ao_0   A1 eco_build_low
spare_g24_ao_0   A2 _038883_
spare_g24_ao_0   B1 _075389_
spare_g24_ao_0   B2 _075389_
spare_g24_ao_0   Y  eco_rsp_data_8
u_config.rsp_stage_data[8]$_SDFFE_PP0P_ D eco_rsp_data_8
