# Registers whose next state the equivalence check of the edited block found
# different from the patched synthesis where the random patterns of
# scripts/eco_cones.py did not. Their cones are rebuilt in any case. The list
# is the 'differs registers' lines of the check's points.txt, as run on
# edits without it.
u_checkpoint.slot_epoch[0][0]
u_checkpoint.slot_epoch[0][1]
u_checkpoint.slot_epoch[0][2]
u_checkpoint.slot_epoch[0][3]
u_checkpoint.slot_epoch[0][4]
u_checkpoint.slot_epoch[0][5]
u_checkpoint.slot_epoch[0][6]
u_checkpoint.slot_epoch[0][7]
u_checkpoint.slot_epoch[1][0]
u_checkpoint.slot_epoch[1][1]
u_checkpoint.slot_epoch[1][2]
u_checkpoint.slot_epoch[1][3]
u_checkpoint.slot_epoch[1][4]
u_checkpoint.slot_epoch[1][5]
u_checkpoint.slot_epoch[1][6]
u_checkpoint.slot_epoch[1][7]
u_checkpoint.slot_epoch[2][0]
u_checkpoint.slot_epoch[2][1]
u_checkpoint.slot_epoch[2][2]
u_checkpoint.slot_epoch[2][3]
u_checkpoint.slot_epoch[2][4]
u_checkpoint.slot_epoch[2][5]
u_checkpoint.slot_epoch[2][6]
u_checkpoint.slot_epoch[2][7]
u_checkpoint.slot_epoch[3][0]
u_checkpoint.slot_epoch[3][1]
u_checkpoint.slot_epoch[3][2]
u_checkpoint.slot_epoch[3][3]
u_checkpoint.slot_epoch[3][4]
u_checkpoint.slot_epoch[3][5]
u_checkpoint.slot_epoch[3][6]
u_checkpoint.slot_epoch[3][7]
u_checkpoint.slot_open[0]
u_checkpoint.slot_open[1]
u_checkpoint.slot_open[2]
u_checkpoint.slot_open[3]
u_clock_ctrl.log_enable
u_free_map.alloc_pending
u_free_map.alloc_row[5]
u_free_map.alloc_row[6]
u_free_map.candidate[0]
u_free_map.candidate[1]
u_free_map.candidate[2]
u_free_map.candidate[3]
u_free_map.candidate[4]
u_free_map.candidate[5]
u_free_map.candidate[6]
u_free_map.candidate[7]
u_free_map.candidate_valid
u_free_map.settle[0]
u_free_map.settle[1]
u_hold_bank0.staging_data[0]
u_hold_bank0.staging_data[101]
u_hold_bank0.staging_data[102]
u_hold_bank0.staging_data[103]
u_hold_bank0.staging_data[104]
u_hold_bank0.staging_data[105]
u_hold_bank0.staging_data[106]
u_hold_bank0.staging_data[111]
u_hold_bank0.staging_data[112]
u_hold_bank0.staging_data[113]
u_hold_bank0.staging_data[114]
u_hold_bank0.staging_data[116]
u_hold_bank0.staging_data[120]
u_hold_bank0.staging_data[121]
u_hold_bank0.staging_data[122]
u_hold_bank0.staging_data[123]
u_hold_bank0.staging_data[125]
u_hold_bank0.staging_data[128]
u_hold_bank0.staging_data[130]
u_hold_bank0.staging_data[132]
u_hold_bank0.staging_data[133]
u_hold_bank0.staging_data[134]
u_hold_bank0.staging_data[136]
u_hold_bank0.staging_data[138]
u_hold_bank0.staging_data[13]
u_hold_bank0.staging_data[142]
u_hold_bank0.staging_data[143]
u_hold_bank0.staging_data[144]
u_hold_bank0.staging_data[145]
u_hold_bank0.staging_data[146]
u_hold_bank0.staging_data[147]
u_hold_bank0.staging_data[148]
u_hold_bank0.staging_data[150]
u_hold_bank0.staging_data[151]
u_hold_bank0.staging_data[152]
u_hold_bank0.staging_data[154]
u_hold_bank0.staging_data[156]
u_hold_bank0.staging_data[157]
u_hold_bank0.staging_data[158]
u_hold_bank0.staging_data[159]
u_hold_bank0.staging_data[15]
u_hold_bank0.staging_data[161]
u_hold_bank0.staging_data[162]
u_hold_bank0.staging_data[163]
u_hold_bank0.staging_data[165]
u_hold_bank0.staging_data[166]
u_hold_bank0.staging_data[167]
u_hold_bank0.staging_data[168]
u_hold_bank0.staging_data[16]
u_hold_bank0.staging_data[170]
u_hold_bank0.staging_data[171]
u_hold_bank0.staging_data[172]
u_hold_bank0.staging_data[174]
u_hold_bank0.staging_data[175]
u_hold_bank0.staging_data[176]
u_hold_bank0.staging_data[177]
u_hold_bank0.staging_data[178]
u_hold_bank0.staging_data[179]
u_hold_bank0.staging_data[17]
u_hold_bank0.staging_data[180]
u_hold_bank0.staging_data[182]
u_hold_bank0.staging_data[183]
u_hold_bank0.staging_data[187]
u_hold_bank0.staging_data[188]
u_hold_bank0.staging_data[18]
u_hold_bank0.staging_data[190]
u_hold_bank0.staging_data[193]
u_hold_bank0.staging_data[194]
u_hold_bank0.staging_data[196]
u_hold_bank0.staging_data[197]
u_hold_bank0.staging_data[200]
u_hold_bank0.staging_data[201]
u_hold_bank0.staging_data[206]
u_hold_bank0.staging_data[207]
u_hold_bank0.staging_data[208]
u_hold_bank0.staging_data[210]
u_hold_bank0.staging_data[213]
u_hold_bank0.staging_data[214]
u_hold_bank0.staging_data[215]
u_hold_bank0.staging_data[217]
u_hold_bank0.staging_data[218]
u_hold_bank0.staging_data[219]
u_hold_bank0.staging_data[221]
u_hold_bank0.staging_data[225]
u_hold_bank0.staging_data[226]
u_hold_bank0.staging_data[227]
u_hold_bank0.staging_data[228]
u_hold_bank0.staging_data[229]
u_hold_bank0.staging_data[22]
u_hold_bank0.staging_data[231]
u_hold_bank0.staging_data[233]
u_hold_bank0.staging_data[234]
u_hold_bank0.staging_data[235]
u_hold_bank0.staging_data[236]
u_hold_bank0.staging_data[240]
u_hold_bank0.staging_data[241]
u_hold_bank0.staging_data[242]
u_hold_bank0.staging_data[244]
u_hold_bank0.staging_data[245]
u_hold_bank0.staging_data[246]
u_hold_bank0.staging_data[249]
u_hold_bank0.staging_data[24]
u_hold_bank0.staging_data[250]
u_hold_bank0.staging_data[251]
u_hold_bank0.staging_data[253]
u_hold_bank0.staging_data[255]
u_hold_bank0.staging_data[25]
u_hold_bank0.staging_data[27]
u_hold_bank0.staging_data[28]
u_hold_bank0.staging_data[29]
u_hold_bank0.staging_data[32]
u_hold_bank0.staging_data[34]
u_hold_bank0.staging_data[36]
u_hold_bank0.staging_data[37]
u_hold_bank0.staging_data[38]
u_hold_bank0.staging_data[40]
u_hold_bank0.staging_data[41]
u_hold_bank0.staging_data[44]
u_hold_bank0.staging_data[45]
u_hold_bank0.staging_data[46]
u_hold_bank0.staging_data[47]
u_hold_bank0.staging_data[48]
u_hold_bank0.staging_data[49]
u_hold_bank0.staging_data[50]
u_hold_bank0.staging_data[53]
u_hold_bank0.staging_data[54]
u_hold_bank0.staging_data[55]
u_hold_bank0.staging_data[56]
u_hold_bank0.staging_data[59]
u_hold_bank0.staging_data[5]
u_hold_bank0.staging_data[62]
u_hold_bank0.staging_data[63]
u_hold_bank0.staging_data[65]
u_hold_bank0.staging_data[66]
u_hold_bank0.staging_data[6]
u_hold_bank0.staging_data[72]
u_hold_bank0.staging_data[74]
u_hold_bank0.staging_data[81]
u_hold_bank0.staging_data[82]
u_hold_bank0.staging_data[83]
u_hold_bank0.staging_data[84]
u_hold_bank0.staging_data[88]
u_hold_bank0.staging_data[8]
u_hold_bank0.staging_data[95]
u_hold_bank0.staging_data[96]
u_hold_bank0.staging_data[97]
u_hold_bank0.staging_data[98]
u_hold_bank0.staging_data[99]
u_hold_bank0.staging_row[3]
u_hold_bank0.staging_row[4]
u_hold_bank0.staging_row[7]
u_hold_bank0.write_busy
u_hold_bank1.staging_data[0]
u_hold_bank1.staging_data[100]
u_hold_bank1.staging_data[101]
u_hold_bank1.staging_data[102]
u_hold_bank1.staging_data[103]
u_hold_bank1.staging_data[104]
u_hold_bank1.staging_data[105]
u_hold_bank1.staging_data[106]
u_hold_bank1.staging_data[107]
u_hold_bank1.staging_data[108]
u_hold_bank1.staging_data[109]
u_hold_bank1.staging_data[10]
u_hold_bank1.staging_data[110]
u_hold_bank1.staging_data[111]
u_hold_bank1.staging_data[112]
u_hold_bank1.staging_data[113]
u_hold_bank1.staging_data[114]
u_hold_bank1.staging_data[115]
u_hold_bank1.staging_data[116]
u_hold_bank1.staging_data[117]
u_hold_bank1.staging_data[118]
u_hold_bank1.staging_data[119]
u_hold_bank1.staging_data[11]
u_hold_bank1.staging_data[120]
u_hold_bank1.staging_data[121]
u_hold_bank1.staging_data[122]
u_hold_bank1.staging_data[123]
u_hold_bank1.staging_data[124]
u_hold_bank1.staging_data[125]
u_hold_bank1.staging_data[126]
u_hold_bank1.staging_data[127]
u_hold_bank1.staging_data[128]
u_hold_bank1.staging_data[129]
u_hold_bank1.staging_data[12]
u_hold_bank1.staging_data[130]
u_hold_bank1.staging_data[131]
u_hold_bank1.staging_data[132]
u_hold_bank1.staging_data[133]
u_hold_bank1.staging_data[134]
u_hold_bank1.staging_data[135]
u_hold_bank1.staging_data[136]
u_hold_bank1.staging_data[137]
u_hold_bank1.staging_data[138]
u_hold_bank1.staging_data[139]
u_hold_bank1.staging_data[13]
u_hold_bank1.staging_data[140]
u_hold_bank1.staging_data[141]
u_hold_bank1.staging_data[142]
u_hold_bank1.staging_data[143]
u_hold_bank1.staging_data[144]
u_hold_bank1.staging_data[145]
u_hold_bank1.staging_data[146]
u_hold_bank1.staging_data[147]
u_hold_bank1.staging_data[148]
u_hold_bank1.staging_data[149]
u_hold_bank1.staging_data[14]
u_hold_bank1.staging_data[150]
u_hold_bank1.staging_data[151]
u_hold_bank1.staging_data[152]
u_hold_bank1.staging_data[153]
u_hold_bank1.staging_data[154]
u_hold_bank1.staging_data[155]
u_hold_bank1.staging_data[156]
u_hold_bank1.staging_data[157]
u_hold_bank1.staging_data[158]
u_hold_bank1.staging_data[159]
u_hold_bank1.staging_data[15]
u_hold_bank1.staging_data[160]
u_hold_bank1.staging_data[161]
u_hold_bank1.staging_data[162]
u_hold_bank1.staging_data[163]
u_hold_bank1.staging_data[164]
u_hold_bank1.staging_data[165]
u_hold_bank1.staging_data[166]
u_hold_bank1.staging_data[167]
u_hold_bank1.staging_data[168]
u_hold_bank1.staging_data[169]
u_hold_bank1.staging_data[16]
u_hold_bank1.staging_data[170]
u_hold_bank1.staging_data[171]
u_hold_bank1.staging_data[172]
u_hold_bank1.staging_data[173]
u_hold_bank1.staging_data[174]
u_hold_bank1.staging_data[175]
u_hold_bank1.staging_data[176]
u_hold_bank1.staging_data[177]
u_hold_bank1.staging_data[178]
u_hold_bank1.staging_data[179]
u_hold_bank1.staging_data[17]
u_hold_bank1.staging_data[180]
u_hold_bank1.staging_data[181]
u_hold_bank1.staging_data[182]
u_hold_bank1.staging_data[183]
u_hold_bank1.staging_data[184]
u_hold_bank1.staging_data[185]
u_hold_bank1.staging_data[186]
u_hold_bank1.staging_data[187]
u_hold_bank1.staging_data[188]
u_hold_bank1.staging_data[189]
u_hold_bank1.staging_data[18]
u_hold_bank1.staging_data[190]
u_hold_bank1.staging_data[191]
u_hold_bank1.staging_data[192]
u_hold_bank1.staging_data[193]
u_hold_bank1.staging_data[194]
u_hold_bank1.staging_data[195]
u_hold_bank1.staging_data[196]
u_hold_bank1.staging_data[197]
u_hold_bank1.staging_data[198]
u_hold_bank1.staging_data[199]
u_hold_bank1.staging_data[19]
u_hold_bank1.staging_data[1]
u_hold_bank1.staging_data[200]
u_hold_bank1.staging_data[201]
u_hold_bank1.staging_data[202]
u_hold_bank1.staging_data[203]
u_hold_bank1.staging_data[204]
u_hold_bank1.staging_data[205]
u_hold_bank1.staging_data[206]
u_hold_bank1.staging_data[207]
u_hold_bank1.staging_data[208]
u_hold_bank1.staging_data[209]
u_hold_bank1.staging_data[20]
u_hold_bank1.staging_data[210]
u_hold_bank1.staging_data[211]
u_hold_bank1.staging_data[212]
u_hold_bank1.staging_data[213]
u_hold_bank1.staging_data[214]
u_hold_bank1.staging_data[215]
u_hold_bank1.staging_data[216]
u_hold_bank1.staging_data[217]
u_hold_bank1.staging_data[218]
u_hold_bank1.staging_data[219]
u_hold_bank1.staging_data[21]
u_hold_bank1.staging_data[220]
u_hold_bank1.staging_data[221]
u_hold_bank1.staging_data[222]
u_hold_bank1.staging_data[223]
u_hold_bank1.staging_data[224]
u_hold_bank1.staging_data[225]
u_hold_bank1.staging_data[226]
u_hold_bank1.staging_data[227]
u_hold_bank1.staging_data[228]
u_hold_bank1.staging_data[229]
u_hold_bank1.staging_data[22]
u_hold_bank1.staging_data[230]
u_hold_bank1.staging_data[231]
u_hold_bank1.staging_data[232]
u_hold_bank1.staging_data[233]
u_hold_bank1.staging_data[234]
u_hold_bank1.staging_data[235]
u_hold_bank1.staging_data[236]
u_hold_bank1.staging_data[237]
u_hold_bank1.staging_data[238]
u_hold_bank1.staging_data[239]
u_hold_bank1.staging_data[23]
u_hold_bank1.staging_data[240]
u_hold_bank1.staging_data[241]
u_hold_bank1.staging_data[242]
u_hold_bank1.staging_data[243]
u_hold_bank1.staging_data[244]
u_hold_bank1.staging_data[245]
u_hold_bank1.staging_data[246]
u_hold_bank1.staging_data[247]
u_hold_bank1.staging_data[248]
u_hold_bank1.staging_data[249]
u_hold_bank1.staging_data[24]
u_hold_bank1.staging_data[250]
u_hold_bank1.staging_data[251]
u_hold_bank1.staging_data[252]
u_hold_bank1.staging_data[253]
u_hold_bank1.staging_data[254]
u_hold_bank1.staging_data[255]
u_hold_bank1.staging_data[25]
u_hold_bank1.staging_data[26]
u_hold_bank1.staging_data[27]
u_hold_bank1.staging_data[28]
u_hold_bank1.staging_data[29]
u_hold_bank1.staging_data[2]
u_hold_bank1.staging_data[30]
u_hold_bank1.staging_data[31]
u_hold_bank1.staging_data[32]
u_hold_bank1.staging_data[33]
u_hold_bank1.staging_data[34]
u_hold_bank1.staging_data[35]
u_hold_bank1.staging_data[36]
u_hold_bank1.staging_data[37]
u_hold_bank1.staging_data[38]
u_hold_bank1.staging_data[39]
u_hold_bank1.staging_data[3]
u_hold_bank1.staging_data[40]
u_hold_bank1.staging_data[41]
u_hold_bank1.staging_data[42]
u_hold_bank1.staging_data[43]
u_hold_bank1.staging_data[44]
u_hold_bank1.staging_data[45]
u_hold_bank1.staging_data[46]
u_hold_bank1.staging_data[47]
u_hold_bank1.staging_data[48]
u_hold_bank1.staging_data[49]
u_hold_bank1.staging_data[4]
u_hold_bank1.staging_data[50]
u_hold_bank1.staging_data[51]
u_hold_bank1.staging_data[52]
u_hold_bank1.staging_data[53]
u_hold_bank1.staging_data[54]
u_hold_bank1.staging_data[55]
u_hold_bank1.staging_data[56]
u_hold_bank1.staging_data[57]
u_hold_bank1.staging_data[58]
u_hold_bank1.staging_data[59]
u_hold_bank1.staging_data[5]
u_hold_bank1.staging_data[60]
u_hold_bank1.staging_data[61]
u_hold_bank1.staging_data[62]
u_hold_bank1.staging_data[63]
u_hold_bank1.staging_data[64]
u_hold_bank1.staging_data[65]
u_hold_bank1.staging_data[66]
u_hold_bank1.staging_data[67]
u_hold_bank1.staging_data[68]
u_hold_bank1.staging_data[69]
u_hold_bank1.staging_data[6]
u_hold_bank1.staging_data[70]
u_hold_bank1.staging_data[71]
u_hold_bank1.staging_data[72]
u_hold_bank1.staging_data[73]
u_hold_bank1.staging_data[74]
u_hold_bank1.staging_data[75]
u_hold_bank1.staging_data[76]
u_hold_bank1.staging_data[77]
u_hold_bank1.staging_data[78]
u_hold_bank1.staging_data[79]
u_hold_bank1.staging_data[7]
u_hold_bank1.staging_data[80]
u_hold_bank1.staging_data[81]
u_hold_bank1.staging_data[82]
u_hold_bank1.staging_data[83]
u_hold_bank1.staging_data[84]
u_hold_bank1.staging_data[85]
u_hold_bank1.staging_data[86]
u_hold_bank1.staging_data[87]
u_hold_bank1.staging_data[88]
u_hold_bank1.staging_data[89]
u_hold_bank1.staging_data[8]
u_hold_bank1.staging_data[90]
u_hold_bank1.staging_data[91]
u_hold_bank1.staging_data[92]
u_hold_bank1.staging_data[93]
u_hold_bank1.staging_data[94]
u_hold_bank1.staging_data[95]
u_hold_bank1.staging_data[96]
u_hold_bank1.staging_data[97]
u_hold_bank1.staging_data[98]
u_hold_bank1.staging_data[99]
u_hold_bank1.staging_data[9]
u_hold_bank1.staging_row[0]
u_hold_bank1.staging_row[1]
u_hold_bank1.staging_row[2]
u_hold_bank1.staging_row[3]
u_hold_bank1.staging_row[4]
u_hold_bank1.staging_row[5]
u_hold_bank1.staging_row[6]
u_hold_bank1.staging_row[7]
u_hold_bank1.write_busy
u_inbound_fifo.rd_binary[1]
u_inbound_fifo.rd_binary[2]
u_inbound_fifo.rd_binary[3]
u_inbound_fifo.rd_gray[1]
u_ingress.append_descriptor[14]
u_ingress.append_descriptor[17]
u_ingress.append_descriptor[18]
u_ingress.append_descriptor[20]
u_ingress.append_descriptor[24]
u_ingress.append_descriptor[26]
u_ingress.append_descriptor[3]
u_ingress.append_descriptor[40]
u_ingress.append_descriptor[46]
u_ingress.append_descriptor[54]
u_ingress.append_descriptor[57]
u_ingress.append_descriptor[61]
u_ingress.append_descriptor[63]
u_ingress.append_descriptor[6]
u_ingress.append_queue[0]
u_ingress.append_queue[2]
u_ingress.append_row[1]
u_ingress.append_slot[1]
u_ingress.dropped_set[41]
u_ingress.owed[2]
u_ingress.owed[3]
u_ingress.pending[0][0]
u_ingress.pending[0][1]
u_ingress.pending[0][2]
u_ingress.pending[0][3]
u_ingress.pending[1][0]
u_ingress.pending[1][1]
u_ingress.pending[1][2]
u_ingress.pending[1][3]
u_ingress.pending[2][0]
u_ingress.pending[2][1]
u_ingress.pending[2][2]
u_ingress.pending[2][3]
u_ingress.pending[3][0]
u_ingress.pending[3][1]
u_ingress.pending[3][2]
u_ingress.pending[3][3]
u_ingress.pending[4][1]
u_ingress.pending[4][2]
u_ingress.pending[4][3]
u_ingress.pending[5][0]
u_ingress.pending[5][1]
u_ingress.pending[5][2]
u_ingress.pending[5][3]
u_ingress.pending[6][0]
u_ingress.pending[6][1]
u_ingress.pending[6][2]
u_ingress.pending[6][3]
u_ingress.pending[7][0]
u_ingress.pending[7][1]
u_ingress.pending[7][2]
u_ingress.pending[7][3]
u_ingress.read_pointer[2]
u_ingress.second_last
u_ingress.tail[0][0]
u_ingress.tail[0][1]
u_ingress.tail[0][2]
u_ingress.tail[0][3]
u_ingress.tail[0][4]
u_ingress.tail[0][5]
u_ingress.tail[0][6]
u_ingress.tail[0][7]
u_ingress.tail[1][0]
u_ingress.tail[1][1]
u_ingress.tail[1][2]
u_ingress.tail[1][3]
u_ingress.tail[1][4]
u_ingress.tail[1][5]
u_ingress.tail[1][6]
u_ingress.tail[1][7]
u_ingress.tail[2][0]
u_ingress.tail[2][1]
u_ingress.tail[2][2]
u_ingress.tail[2][3]
u_ingress.tail[2][4]
u_ingress.tail[2][5]
u_ingress.tail[2][6]
u_ingress.tail[2][7]
u_ingress.tail[3][0]
u_ingress.tail[3][1]
u_ingress.tail[3][2]
u_ingress.tail[3][3]
u_ingress.tail[3][4]
u_ingress.tail[3][5]
u_ingress.tail[3][6]
u_ingress.tail[3][7]
u_ingress.tail[4][0]
u_ingress.tail[4][1]
u_ingress.tail[4][2]
u_ingress.tail[4][3]
u_ingress.tail[4][4]
u_ingress.tail[4][5]
u_ingress.tail[4][6]
u_ingress.tail[4][7]
u_ingress.tail[5][0]
u_ingress.tail[5][1]
u_ingress.tail[5][2]
u_ingress.tail[5][3]
u_ingress.tail[5][4]
u_ingress.tail[5][5]
u_ingress.tail[5][6]
u_ingress.tail[5][7]
u_ingress.tail[6][0]
u_ingress.tail[6][1]
u_ingress.tail[6][2]
u_ingress.tail[6][3]
u_ingress.tail[6][4]
u_ingress.tail[6][5]
u_ingress.tail[6][6]
u_ingress.tail[6][7]
u_ingress.tail[7][0]
u_ingress.tail[7][1]
u_ingress.tail[7][2]
u_ingress.tail[7][3]
u_ingress.tail[7][4]
u_ingress.tail[7][5]
u_ingress.tail[7][6]
u_ingress.tail[7][7]
u_replay_log.data_head[6]
u_replay_log.data_head[7]
u_replay_log.data_head[8]
u_replay_log.data_tail[0]
u_replay_log.data_tail[1]
u_replay_log.data_tail[2]
u_replay_log.data_tail[3]
u_replay_log.data_tail[4]
u_replay_log.data_tail[5]
u_replay_log.data_tail[6]
u_replay_log.data_tail[7]
u_replay_log.data_tail[8]
u_replay_log.discarding
u_replay_log.header_head[0]
u_replay_log.header_head[6]
u_replay_log.header_head[7]
u_replay_log.header_tail[0]
u_replay_log.header_tail[1]
u_replay_log.header_tail[2]
u_replay_log.header_tail[3]
u_replay_log.header_tail[4]
u_replay_log.header_tail[5]
u_replay_log.header_tail[6]
u_replay_log.header_tail[7]
u_replay_log.header_write
u_replay_log.header_write_index[0]
u_replay_log.header_write_index[1]
u_replay_log.header_write_index[2]
u_replay_log.header_write_index[3]
u_replay_log.header_write_index[4]
u_replay_log.header_write_index[5]
u_replay_log.header_write_index[6]
u_replay_log.intake_data[0]
u_replay_log.intake_data[100]
u_replay_log.intake_data[101]
u_replay_log.intake_data[102]
u_replay_log.intake_data[103]
u_replay_log.intake_data[104]
u_replay_log.intake_data[105]
u_replay_log.intake_data[106]
u_replay_log.intake_data[108]
u_replay_log.intake_data[109]
u_replay_log.intake_data[10]
u_replay_log.intake_data[110]
u_replay_log.intake_data[111]
u_replay_log.intake_data[114]
u_replay_log.intake_data[115]
u_replay_log.intake_data[116]
u_replay_log.intake_data[117]
u_replay_log.intake_data[118]
u_replay_log.intake_data[119]
u_replay_log.intake_data[11]
u_replay_log.intake_data[120]
u_replay_log.intake_data[122]
u_replay_log.intake_data[123]
u_replay_log.intake_data[124]
u_replay_log.intake_data[125]
u_replay_log.intake_data[126]
u_replay_log.intake_data[127]
u_replay_log.intake_data[128]
u_replay_log.intake_data[129]
u_replay_log.intake_data[12]
u_replay_log.intake_data[130]
u_replay_log.intake_data[131]
u_replay_log.intake_data[132]
u_replay_log.intake_data[135]
u_replay_log.intake_data[136]
u_replay_log.intake_data[137]
u_replay_log.intake_data[13]
u_replay_log.intake_data[140]
u_replay_log.intake_data[142]
u_replay_log.intake_data[143]
u_replay_log.intake_data[144]
u_replay_log.intake_data[145]
u_replay_log.intake_data[146]
u_replay_log.intake_data[147]
u_replay_log.intake_data[148]
u_replay_log.intake_data[149]
u_replay_log.intake_data[150]
u_replay_log.intake_data[151]
u_replay_log.intake_data[152]
u_replay_log.intake_data[153]
u_replay_log.intake_data[154]
u_replay_log.intake_data[155]
u_replay_log.intake_data[156]
u_replay_log.intake_data[157]
u_replay_log.intake_data[158]
u_replay_log.intake_data[159]
u_replay_log.intake_data[160]
u_replay_log.intake_data[161]
u_replay_log.intake_data[162]
u_replay_log.intake_data[163]
u_replay_log.intake_data[164]
u_replay_log.intake_data[166]
u_replay_log.intake_data[167]
u_replay_log.intake_data[168]
u_replay_log.intake_data[169]
u_replay_log.intake_data[16]
u_replay_log.intake_data[170]
u_replay_log.intake_data[171]
u_replay_log.intake_data[172]
u_replay_log.intake_data[173]
u_replay_log.intake_data[174]
u_replay_log.intake_data[175]
u_replay_log.intake_data[176]
u_replay_log.intake_data[177]
u_replay_log.intake_data[178]
u_replay_log.intake_data[179]
u_replay_log.intake_data[180]
u_replay_log.intake_data[181]
u_replay_log.intake_data[182]
u_replay_log.intake_data[185]
u_replay_log.intake_data[186]
u_replay_log.intake_data[187]
u_replay_log.intake_data[189]
u_replay_log.intake_data[18]
u_replay_log.intake_data[190]
u_replay_log.intake_data[192]
u_replay_log.intake_data[193]
u_replay_log.intake_data[194]
u_replay_log.intake_data[195]
u_replay_log.intake_data[196]
u_replay_log.intake_data[197]
u_replay_log.intake_data[199]
u_replay_log.intake_data[19]
u_replay_log.intake_data[1]
u_replay_log.intake_data[207]
u_replay_log.intake_data[208]
u_replay_log.intake_data[211]
u_replay_log.intake_data[212]
u_replay_log.intake_data[213]
u_replay_log.intake_data[218]
u_replay_log.intake_data[219]
u_replay_log.intake_data[21]
u_replay_log.intake_data[220]
u_replay_log.intake_data[221]
u_replay_log.intake_data[222]
u_replay_log.intake_data[224]
u_replay_log.intake_data[226]
u_replay_log.intake_data[228]
u_replay_log.intake_data[229]
u_replay_log.intake_data[22]
u_replay_log.intake_data[230]
u_replay_log.intake_data[232]
u_replay_log.intake_data[233]
u_replay_log.intake_data[234]
u_replay_log.intake_data[235]
u_replay_log.intake_data[237]
u_replay_log.intake_data[238]
u_replay_log.intake_data[239]
u_replay_log.intake_data[23]
u_replay_log.intake_data[241]
u_replay_log.intake_data[242]
u_replay_log.intake_data[243]
u_replay_log.intake_data[244]
u_replay_log.intake_data[245]
u_replay_log.intake_data[246]
u_replay_log.intake_data[248]
u_replay_log.intake_data[249]
u_replay_log.intake_data[24]
u_replay_log.intake_data[250]
u_replay_log.intake_data[252]
u_replay_log.intake_data[253]
u_replay_log.intake_data[255]
u_replay_log.intake_data[256]
u_replay_log.intake_data[257]
u_replay_log.intake_data[258]
u_replay_log.intake_data[259]
u_replay_log.intake_data[25]
u_replay_log.intake_data[260]
u_replay_log.intake_data[261]
u_replay_log.intake_data[263]
u_replay_log.intake_data[264]
u_replay_log.intake_data[265]
u_replay_log.intake_data[267]
u_replay_log.intake_data[269]
u_replay_log.intake_data[26]
u_replay_log.intake_data[270]
u_replay_log.intake_data[271]
u_replay_log.intake_data[273]
u_replay_log.intake_data[274]
u_replay_log.intake_data[275]
u_replay_log.intake_data[276]
u_replay_log.intake_data[277]
u_replay_log.intake_data[278]
u_replay_log.intake_data[279]
u_replay_log.intake_data[280]
u_replay_log.intake_data[281]
u_replay_log.intake_data[282]
u_replay_log.intake_data[283]
u_replay_log.intake_data[284]
u_replay_log.intake_data[286]
u_replay_log.intake_data[287]
u_replay_log.intake_data[288]
u_replay_log.intake_data[289]
u_replay_log.intake_data[28]
u_replay_log.intake_data[290]
u_replay_log.intake_data[291]
u_replay_log.intake_data[292]
u_replay_log.intake_data[293]
u_replay_log.intake_data[294]
u_replay_log.intake_data[296]
u_replay_log.intake_data[297]
u_replay_log.intake_data[298]
u_replay_log.intake_data[299]
u_replay_log.intake_data[300]
u_replay_log.intake_data[301]
u_replay_log.intake_data[302]
u_replay_log.intake_data[303]
u_replay_log.intake_data[304]
u_replay_log.intake_data[305]
u_replay_log.intake_data[306]
u_replay_log.intake_data[30]
u_replay_log.intake_data[31]
u_replay_log.intake_data[32]
u_replay_log.intake_data[33]
u_replay_log.intake_data[34]
u_replay_log.intake_data[35]
u_replay_log.intake_data[36]
u_replay_log.intake_data[37]
u_replay_log.intake_data[38]
u_replay_log.intake_data[39]
u_replay_log.intake_data[40]
u_replay_log.intake_data[42]
u_replay_log.intake_data[43]
u_replay_log.intake_data[45]
u_replay_log.intake_data[46]
u_replay_log.intake_data[49]
u_replay_log.intake_data[50]
u_replay_log.intake_data[51]
u_replay_log.intake_data[53]
u_replay_log.intake_data[54]
u_replay_log.intake_data[55]
u_replay_log.intake_data[56]
u_replay_log.intake_data[57]
u_replay_log.intake_data[58]
u_replay_log.intake_data[59]
u_replay_log.intake_data[5]
u_replay_log.intake_data[60]
u_replay_log.intake_data[61]
u_replay_log.intake_data[62]
u_replay_log.intake_data[63]
u_replay_log.intake_data[64]
u_replay_log.intake_data[66]
u_replay_log.intake_data[67]
u_replay_log.intake_data[68]
u_replay_log.intake_data[69]
u_replay_log.intake_data[6]
u_replay_log.intake_data[70]
u_replay_log.intake_data[71]
u_replay_log.intake_data[72]
u_replay_log.intake_data[74]
u_replay_log.intake_data[75]
u_replay_log.intake_data[76]
u_replay_log.intake_data[77]
u_replay_log.intake_data[79]
u_replay_log.intake_data[7]
u_replay_log.intake_data[80]
u_replay_log.intake_data[81]
u_replay_log.intake_data[82]
u_replay_log.intake_data[83]
u_replay_log.intake_data[85]
u_replay_log.intake_data[86]
u_replay_log.intake_data[87]
u_replay_log.intake_data[89]
u_replay_log.intake_data[90]
u_replay_log.intake_data[91]
u_replay_log.intake_data[92]
u_replay_log.intake_data[93]
u_replay_log.intake_data[95]
u_replay_log.intake_data[96]
u_replay_log.intake_data[98]
u_replay_log.intake_data[9]
u_replay_log.intake_valid
u_replay_log.receiving
u_replay_log.segment_addr[16]
u_replay_log.segment_addr[22]
u_replay_log.segment_addr[31]
u_replay_log.segment_addr[33]
u_replay_log.segment_addr[37]
u_replay_log.segment_closed
u_replay_log.segment_count[0]
u_replay_log.segment_count[1]
u_replay_log.segment_count[2]
u_replay_log.segment_count[3]
u_replay_log.segment_count[4]
u_replay_log.segment_start[4]
u_replay_log.staging_data[123]
u_replay_log.staging_data[134]
u_replay_log.staging_data[136]
u_replay_log.staging_data[137]
u_replay_log.staging_data[168]
u_replay_log.staging_data[17]
u_replay_log.staging_data[180]
u_replay_log.staging_data[183]
u_replay_log.staging_data[185]
u_replay_log.staging_data[192]
u_replay_log.staging_data[195]
u_replay_log.staging_data[19]
u_replay_log.staging_data[215]
u_replay_log.staging_data[23]
u_replay_log.staging_data[249]
u_replay_log.staging_data[26]
u_replay_log.staging_data[27]
u_replay_log.staging_data[61]
u_replay_log.staging_data[68]
u_replay_log.staging_data[70]
u_replay_log.staging_data[84]
u_replay_log.staging_data[97]
u_replay_log.staging_data[9]
u_replay_log.staging_slot[0]
u_replay_log.staging_slot[1]
u_replay_log.staging_slot[2]
u_replay_log.staging_slot[3]
u_replay_log.staging_slot[4]
u_replay_log.staging_slot[5]
u_replay_log.staging_slot[6]
u_replay_log.staging_slot[7]
u_replay_log.staging_valid
u_replay_log.table_count[1]
u_replay_log.table_count[2]
u_replay_log.table_data_start[1][1]
u_replay_log.table_data_start[1][7]
u_replay_log.table_data_start[2][0]
u_replay_log.table_data_start[2][1]
u_replay_log.table_data_start[2][2]
u_replay_log.table_data_start[3][0]
u_replay_log.table_data_start[3][1]
u_replay_log.table_data_start[3][2]
u_replay_log.table_data_start[3][3]
u_replay_log.table_data_start[3][4]
u_replay_log.table_data_start[3][5]
u_replay_log.table_data_start[3][6]
u_replay_log.table_data_start[3][7]
u_replay_log.table_data_start[3][8]
u_replay_log.table_epoch[0][0]
u_replay_log.table_epoch[0][3]
u_replay_log.table_epoch[0][5]
u_replay_log.table_epoch[1][3]
u_replay_log.table_epoch[1][5]
u_replay_log.table_epoch[1][7]
u_replay_log.table_epoch[2][3]
u_replay_log.table_epoch[3][0]
u_replay_log.table_epoch[3][1]
u_replay_log.table_epoch[3][2]
u_replay_log.table_epoch[3][3]
u_replay_log.table_epoch[3][4]
u_replay_log.table_epoch[3][5]
u_replay_log.table_epoch[3][6]
u_replay_log.table_epoch[3][7]
u_replay_log.table_header_start[1][5]
u_replay_log.table_header_start[1][6]
u_replay_log.table_header_start[2][0]
u_replay_log.table_header_start[2][3]
u_replay_log.table_header_start[2][4]
u_replay_log.table_header_start[2][6]
u_replay_log.table_header_start[2][7]
u_replay_log.table_header_start[3][0]
u_replay_log.table_header_start[3][1]
u_replay_log.table_header_start[3][2]
u_replay_log.table_header_start[3][3]
u_replay_log.table_header_start[3][4]
u_replay_log.table_header_start[3][5]
u_replay_log.table_header_start[3][6]
u_replay_log.table_header_start[3][7]
u_replay_log.write_data_start[0]
u_replay_log.write_data_start[1]
u_replay_log.write_data_start[2]
u_replay_log.write_data_start[3]
u_replay_log.write_data_start[4]
u_replay_log.write_data_start[5]
u_replay_log.write_data_start[6]
u_replay_log.write_data_start[7]
u_replay_log.write_data_start[8]
u_replay_log.write_header_start[0]
u_replay_log.write_header_start[1]
u_replay_log.write_header_start[2]
u_replay_log.write_header_start[3]
u_replay_log.write_header_start[4]
u_replay_log.write_header_start[5]
u_replay_log.write_header_start[6]
u_replay_log.write_header_start[7]
