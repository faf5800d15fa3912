.. ============================================================================
.. rcs_quad_pins.rst  Pin list of rcs_quad, generated
.. ============================================================================

.. Written by flow/common/pin_list.tcl (make handoff-doc) from the final
.. database of run r18. Do not edit.

.. csv-table:: Every pin of ``rcs_quad``, run r18 (pin centres in um)
   :header: "Pin", "Direction", "Edge", "Layer", "x", "y"
   :widths: 40 12 12 12 12 12

   "bist_clear", "input", "north", "M5", "1.884", "136.524"
   "bist_fail[0]", "output", "north", "M5", "2.364", "136.524"
   "bist_fail[1]", "output", "north", "M5", "2.892", "136.524"
   "scan_in[0]", "input", "north", "M5", "3.372", "136.524"
   "bist_fail[2]", "output", "north", "M5", "3.420", "136.524"
   "scan_out[0]", "output", "north", "M5", "3.852", "136.524"
   "bist_fail[3]", "output", "north", "M5", "3.996", "136.524"
   "bist_mode", "input", "north", "M5", "4.476", "136.524"
   "bist_op_addr[0]", "input", "north", "M5", "5.004", "136.524"
   "bist_op_addr[1]", "input", "north", "M5", "5.484", "136.524"
   "bist_op_addr[2]", "input", "north", "M5", "6.012", "136.524"
   "bist_op_addr[3]", "input", "north", "M5", "6.492", "136.524"
   "bist_op_addr[4]", "input", "north", "M5", "7.548", "136.524"
   "bist_op_addr[5]", "input", "north", "M5", "8.028", "136.524"
   "scan_in[1]", "input", "north", "M5", "8.508", "136.524"
   "bist_op_addr[6]", "input", "north", "M5", "8.604", "136.524"
   "scan_out[1]", "output", "north", "M5", "8.988", "136.524"
   "bist_op_addr[7]", "input", "north", "M5", "9.132", "136.524"
   "bist_op_alt", "input", "north", "M5", "9.660", "136.524"
   "bist_op_data", "input", "north", "M5", "10.140", "136.524"
   "bist_op_valid", "input", "north", "M5", "10.668", "136.524"
   "bist_op_write", "input", "north", "M5", "11.148", "136.524"
   "cfg_age_limit[0]", "input", "north", "M5", "11.628", "136.524"
   "cfg_age_limit[1]", "input", "north", "M5", "12.684", "136.524"
   "cfg_age_limit[2]", "input", "north", "M5", "13.164", "136.524"
   "scan_in[2]", "input", "north", "M5", "13.596", "136.524"
   "cfg_age_limit[3]", "input", "north", "M5", "13.740", "136.524"
   "scan_out[2]", "output", "north", "M5", "14.076", "136.524"
   "cfg_age_limit[4]", "input", "north", "M5", "14.268", "136.524"
   "cfg_age_limit[5]", "input", "north", "M5", "14.796", "136.524"
   "cfg_age_limit[6]", "input", "north", "M5", "15.276", "136.524"
   "cfg_age_limit[7]", "input", "north", "M5", "15.804", "136.524"
   "cfg_drop_count[0]", "output", "north", "M5", "16.284", "136.524"
   "cfg_drop_count[1]", "output", "north", "M5", "16.812", "136.524"
   "cfg_drop_count[2]", "output", "north", "M5", "17.292", "136.524"
   "cfg_drop_count[3]", "output", "north", "M5", "18.348", "136.524"
   "scan_in[3]", "input", "north", "M5", "18.684", "136.524"
   "cfg_drop_count[4]", "output", "north", "M5", "18.876", "136.524"
   "scan_out[3]", "output", "north", "M5", "19.164", "136.524"
   "cfg_drop_count[5]", "output", "north", "M5", "19.452", "136.524"
   "cfg_drop_count[6]", "output", "north", "M5", "19.932", "136.524"
   "cfg_drop_count[7]", "output", "north", "M5", "20.460", "136.524"
   "cfg_drop_count[8]", "output", "north", "M5", "20.940", "136.524"
   "cfg_drop_count[9]", "output", "north", "M5", "21.468", "136.524"
   "cfg_drop_count[10]", "output", "north", "M5", "21.948", "136.524"
   "cfg_drop_count[11]", "output", "north", "M5", "22.476", "136.524"
   "cfg_drop_count[12]", "output", "north", "M5", "23.484", "136.524"
   "scan_in[4]", "input", "north", "M5", "23.820", "136.524"
   "cfg_drop_count[13]", "output", "north", "M5", "24.060", "136.524"
   "scan_out[4]", "output", "north", "M5", "24.300", "136.524"
   "cfg_drop_count[14]", "output", "north", "M5", "24.588", "136.524"
   "cfg_drop_count[15]", "output", "north", "M5", "25.116", "136.524"
   "disp_chan[0]", "input", "north", "M5", "25.596", "136.524"
   "disp_chan[1]", "input", "north", "M5", "26.124", "136.524"
   "disp_die[0]", "input", "north", "M5", "26.604", "136.524"
   "disp_die[1]", "input", "north", "M5", "27.132", "136.524"
   "disp_die[2]", "input", "north", "M5", "27.612", "136.524"
   "disp_entry[0]", "input", "north", "M5", "28.140", "136.524"
   "scan_in[5]", "input", "north", "M5", "29.004", "136.524"
   "disp_entry[1]", "input", "north", "M5", "29.196", "136.524"
   "scan_out[5]", "output", "north", "M5", "29.436", "136.524"
   "disp_entry[2]", "input", "north", "M5", "29.772", "136.524"
   "disp_entry[3]", "input", "north", "M5", "30.252", "136.524"
   "disp_entry[4]", "input", "north", "M5", "30.780", "136.524"
   "disp_entry[5]", "input", "north", "M5", "31.260", "136.524"
   "disp_entry[6]", "input", "north", "M5", "31.788", "136.524"
   "disp_entry[7]", "input", "north", "M5", "32.268", "136.524"
   "disp_entry[8]", "input", "north", "M5", "32.748", "136.524"
   "disp_entry[9]", "input", "north", "M5", "33.276", "136.524"
   "disp_entry[10]", "input", "north", "M5", "34.284", "136.524"
   "scan_in[6]", "input", "north", "M5", "34.332", "136.524"
   "scan_out[6]", "output", "north", "M5", "34.620", "136.524"
   "disp_entry[11]", "input", "north", "M5", "34.908", "136.524"
   "disp_entry[12]", "input", "north", "M5", "35.388", "136.524"
   "disp_entry[13]", "input", "north", "M5", "35.916", "136.524"
   "disp_entry[14]", "input", "north", "M5", "36.396", "136.524"
   "disp_entry[15]", "input", "north", "M5", "36.924", "136.524"
   "disp_entry[16]", "input", "north", "M5", "37.404", "136.524"
   "disp_entry[17]", "input", "north", "M5", "37.932", "136.524"
   "disp_entry[18]", "input", "north", "M5", "38.412", "136.524"
   "disp_entry[19]", "input", "north", "M5", "38.940", "136.524"
   "scan_in[7]", "input", "north", "M5", "38.988", "136.524"
   "scan_out[7]", "output", "north", "M5", "39.756", "136.524"
   "disp_entry[20]", "input", "north", "M5", "40.044", "136.524"
   "disp_entry[21]", "input", "north", "M5", "40.572", "136.524"
   "disp_entry[22]", "input", "north", "M5", "41.052", "136.524"
   "disp_entry[23]", "input", "north", "M5", "41.580", "136.524"
   "disp_entry[24]", "input", "north", "M5", "42.060", "136.524"
   "disp_entry[25]", "input", "north", "M5", "42.588", "136.524"
   "disp_entry[26]", "input", "north", "M5", "43.068", "136.524"
   "disp_entry[27]", "input", "north", "M5", "43.596", "136.524"
   "scan_in[8]", "input", "north", "M5", "44.076", "136.524"
   "disp_entry[28]", "input", "north", "M5", "44.124", "136.524"
   "scan_out[8]", "output", "north", "M5", "44.364", "136.524"
   "disp_entry[29]", "input", "north", "M5", "45.228", "136.524"
   "disp_entry[30]", "input", "north", "M5", "45.708", "136.524"
   "disp_entry[31]", "input", "north", "M5", "46.236", "136.524"
   "disp_entry[32]", "input", "north", "M5", "46.716", "136.524"
   "disp_entry[33]", "input", "north", "M5", "47.244", "136.524"
   "disp_entry[34]", "input", "north", "M5", "47.724", "136.524"
   "disp_entry[35]", "input", "north", "M5", "48.252", "136.524"
   "disp_entry[36]", "input", "north", "M5", "48.732", "136.524"
   "scan_in[9]", "input", "north", "M5", "49.260", "136.524"
   "disp_entry[37]", "input", "north", "M5", "49.308", "136.524"
   "scan_out[9]", "output", "north", "M5", "49.644", "136.524"
   "disp_entry[38]", "input", "north", "M5", "49.836", "136.524"
   "disp_entry[39]", "input", "north", "M5", "50.892", "136.524"
   "disp_entry[40]", "input", "north", "M5", "51.372", "136.524"
   "disp_entry[41]", "input", "north", "M5", "51.900", "136.524"
   "disp_entry[42]", "input", "north", "M5", "52.380", "136.524"
   "disp_entry[43]", "input", "north", "M5", "52.860", "136.524"
   "disp_entry[44]", "input", "north", "M5", "53.388", "136.524"
   "disp_entry[45]", "input", "north", "M5", "53.868", "136.524"
   "disp_entry[46]", "input", "north", "M5", "54.396", "136.524"
   "scan_in[10]", "input", "north", "M5", "54.444", "136.524"
   "scan_out[10]", "output", "north", "M5", "54.924", "136.524"
   "disp_entry[47]", "input", "north", "M5", "54.972", "136.524"
   "disp_entry[48]", "input", "north", "M5", "56.028", "136.524"
   "disp_entry[49]", "input", "north", "M5", "56.508", "136.524"
   "disp_entry[50]", "input", "north", "M5", "57.036", "136.524"
   "disp_entry[51]", "input", "north", "M5", "57.516", "136.524"
   "disp_entry[52]", "input", "north", "M5", "58.044", "136.524"
   "disp_entry[53]", "input", "north", "M5", "58.524", "136.524"
   "disp_entry[54]", "input", "north", "M5", "59.052", "136.524"
   "scan_in[11]", "input", "north", "M5", "59.532", "136.524"
   "disp_entry[55]", "input", "north", "M5", "59.580", "136.524"
   "scan_out[11]", "output", "north", "M5", "60.012", "136.524"
   "disp_entry[56]", "input", "north", "M5", "60.156", "136.524"
   "disp_entry[57]", "input", "north", "M5", "60.636", "136.524"
   "disp_entry[58]", "input", "north", "M5", "61.692", "136.524"
   "disp_entry[59]", "input", "north", "M5", "62.172", "136.524"
   "disp_entry[60]", "input", "north", "M5", "62.700", "136.524"
   "disp_entry[61]", "input", "north", "M5", "63.180", "136.524"
   "disp_entry[62]", "input", "north", "M5", "63.708", "136.524"
   "disp_entry[63]", "input", "north", "M5", "64.188", "136.524"
   "scan_in[12]", "input", "north", "M5", "64.620", "136.524"
   "disp_valid", "input", "north", "M5", "64.764", "136.524"
   "scan_out[12]", "output", "north", "M5", "65.100", "136.524"
   "clk", "input", "north", "M5", "65.292", "136.524"
   "rst_n", "input", "north", "M5", "65.820", "136.524"
   "scan_en", "input", "north", "M5", "66.828", "136.524"
   "retire_slot[0]", "input", "north", "M5", "67.356", "136.524"
   "retire_slot[1]", "input", "north", "M5", "67.836", "136.524"
   "retire_slot[2]", "input", "north", "M5", "68.364", "136.524"
   "retire_slot[3]", "input", "north", "M5", "68.844", "136.524"
   "retire_slot[4]", "input", "north", "M5", "69.372", "136.524"
   "scan_in[13]", "input", "north", "M5", "69.756", "136.524"
   "retire_slot[5]", "input", "north", "M5", "69.900", "136.524"
   "scan_out[13]", "output", "north", "M5", "70.236", "136.524"
   "retire_valid", "input", "north", "M5", "70.476", "136.524"
   "credit_chan[0]", "output", "north", "M5", "70.956", "136.524"
   "credit_chan[1]", "output", "north", "M5", "72.012", "136.524"
   "credit_die[0]", "output", "north", "M5", "72.492", "136.524"
   "credit_die[1]", "output", "north", "M5", "72.972", "136.524"
   "credit_die[2]", "output", "north", "M5", "73.500", "136.524"
   "credit_valid", "output", "north", "M5", "73.980", "136.524"
   "cpl_data[0]", "output", "north", "M5", "74.508", "136.524"
   "scan_in[14]", "input", "north", "M5", "74.844", "136.524"
   "cpl_data[1]", "output", "north", "M5", "75.036", "136.524"
   "scan_out[14]", "output", "north", "M5", "75.324", "136.524"
   "cpl_data[2]", "output", "north", "M5", "75.612", "136.524"
   "cpl_data[3]", "output", "north", "M5", "76.092", "136.524"
   "cpl_data[4]", "output", "north", "M5", "76.620", "136.524"
   "cpl_data[5]", "output", "north", "M5", "77.628", "136.524"
   "cpl_data[6]", "output", "north", "M5", "78.156", "136.524"
   "cpl_data[7]", "output", "north", "M5", "78.636", "136.524"
   "cpl_data[8]", "output", "north", "M5", "79.164", "136.524"
   "cpl_data[9]", "output", "north", "M5", "79.644", "136.524"
   "scan_in[15]", "input", "north", "M5", "79.932", "136.524"
   "cpl_data[10]", "output", "north", "M5", "80.220", "136.524"
   "scan_out[15]", "output", "north", "M5", "80.412", "136.524"
   "cpl_data[11]", "output", "north", "M5", "80.748", "136.524"
   "cpl_data[12]", "output", "north", "M5", "81.276", "136.524"
   "cpl_data[13]", "output", "north", "M5", "81.756", "136.524"
   "cpl_data[14]", "output", "north", "M5", "82.812", "136.524"
   "cpl_data[15]", "output", "north", "M5", "83.292", "136.524"
   "cpl_data[16]", "output", "north", "M5", "83.820", "136.524"
   "cpl_data[17]", "output", "north", "M5", "84.300", "136.524"
   "cpl_data[18]", "output", "north", "M5", "84.828", "136.524"
   "scan_in[16]", "input", "north", "M5", "85.020", "136.524"
   "cpl_data[19]", "output", "north", "M5", "85.356", "136.524"
   "scan_out[16]", "output", "north", "M5", "85.500", "136.524"
   "cpl_data[20]", "output", "north", "M5", "85.932", "136.524"
   "cpl_data[21]", "output", "north", "M5", "86.412", "136.524"
   "cpl_data[22]", "output", "north", "M5", "86.940", "136.524"
   "cpl_data[23]", "output", "north", "M5", "87.420", "136.524"
   "cpl_data[24]", "output", "north", "M5", "88.476", "136.524"
   "cpl_data[25]", "output", "north", "M5", "88.956", "136.524"
   "cpl_data[26]", "output", "north", "M5", "89.484", "136.524"
   "cpl_data[27]", "output", "north", "M5", "89.964", "136.524"
   "scan_in[17]", "input", "north", "M5", "90.156", "136.524"
   "cpl_data[28]", "output", "north", "M5", "90.540", "136.524"
   "scan_out[17]", "output", "north", "M5", "90.636", "136.524"
   "cpl_data[29]", "output", "north", "M5", "91.068", "136.524"
   "cpl_data[30]", "output", "north", "M5", "91.596", "136.524"
   "cpl_data[31]", "output", "north", "M5", "92.076", "136.524"
   "cpl_data[32]", "output", "north", "M5", "92.604", "136.524"
   "cpl_data[33]", "output", "north", "M5", "93.612", "136.524"
   "cpl_data[34]", "output", "north", "M5", "94.092", "136.524"
   "cpl_data[35]", "output", "north", "M5", "94.620", "136.524"
   "cpl_data[36]", "output", "north", "M5", "95.100", "136.524"
   "scan_in[18]", "input", "north", "M5", "95.244", "136.524"
   "cpl_data[37]", "output", "north", "M5", "95.676", "136.524"
   "scan_out[18]", "output", "north", "M5", "95.724", "136.524"
   "cpl_data[38]", "output", "north", "M5", "96.204", "136.524"
   "cpl_data[39]", "output", "north", "M5", "96.732", "136.524"
   "cpl_data[40]", "output", "north", "M5", "97.212", "136.524"
   "cpl_data[41]", "output", "north", "M5", "97.740", "136.524"
   "cpl_data[42]", "output", "north", "M5", "98.220", "136.524"
   "cpl_data[43]", "output", "north", "M5", "99.276", "136.524"
   "cpl_data[44]", "output", "north", "M5", "99.756", "136.524"
   "cpl_data[45]", "output", "north", "M5", "100.284", "136.524"
   "scan_in[19]", "input", "north", "M5", "100.332", "136.524"
   "scan_out[19]", "output", "north", "M5", "100.812", "136.524"
   "cpl_data[46]", "output", "north", "M5", "100.860", "136.524"
   "cpl_data[47]", "output", "north", "M5", "101.388", "136.524"
   "cpl_data[48]", "output", "north", "M5", "101.868", "136.524"
   "cpl_ready", "input", "north", "M5", "102.396", "136.524"
   "cpl_valid", "output", "north", "M5", "102.876", "136.524"
   "chan_desc_valid[0]", "output", "south", "M5", "1.164", "0.096"
   "chan_desc_data[0]", "output", "south", "M5", "1.836", "0.096"
   "chan_desc_data[1]", "output", "south", "M5", "2.028", "0.096"
   "chan_desc_data[2]", "output", "south", "M5", "2.172", "0.096"
   "chan_desc_data[3]", "output", "south", "M5", "2.316", "0.096"
   "chan_desc_data[4]", "output", "south", "M5", "2.508", "0.096"
   "chan_desc_data[5]", "output", "south", "M5", "2.652", "0.096"
   "chan_desc_data[6]", "output", "south", "M5", "2.796", "0.096"
   "chan_desc_data[7]", "output", "south", "M5", "2.940", "0.096"
   "chan_desc_data[8]", "output", "south", "M5", "3.132", "0.096"
   "chan_desc_data[9]", "output", "south", "M5", "3.276", "0.096"
   "chan_desc_data[10]", "output", "south", "M5", "3.420", "0.096"
   "chan_desc_data[11]", "output", "south", "M5", "3.612", "0.096"
   "chan_desc_data[12]", "output", "south", "M5", "3.756", "0.096"
   "chan_desc_data[13]", "output", "south", "M5", "3.900", "0.096"
   "chan_desc_data[14]", "output", "south", "M5", "4.044", "0.096"
   "chan_desc_data[15]", "output", "south", "M5", "4.236", "0.096"
   "chan_desc_data[16]", "output", "south", "M5", "4.380", "0.096"
   "chan_desc_data[17]", "output", "south", "M5", "4.524", "0.096"
   "chan_desc_data[18]", "output", "south", "M5", "4.716", "0.096"
   "chan_desc_data[19]", "output", "south", "M5", "4.860", "0.096"
   "chan_desc_data[20]", "output", "south", "M5", "5.004", "0.096"
   "chan_desc_data[21]", "output", "south", "M5", "5.148", "0.096"
   "chan_desc_data[22]", "output", "south", "M5", "5.340", "0.096"
   "chan_desc_data[23]", "output", "south", "M5", "5.484", "0.096"
   "chan_desc_data[24]", "output", "south", "M5", "5.628", "0.096"
   "chan_desc_data[25]", "output", "south", "M5", "5.772", "0.096"
   "chan_desc_data[26]", "output", "south", "M5", "5.964", "0.096"
   "chan_desc_data[27]", "output", "south", "M5", "6.108", "0.096"
   "chan_desc_data[28]", "output", "south", "M5", "6.252", "0.096"
   "chan_desc_data[29]", "output", "south", "M5", "6.444", "0.096"
   "chan_desc_data[30]", "output", "south", "M5", "6.588", "0.096"
   "chan_desc_data[31]", "output", "south", "M5", "7.260", "0.096"
   "chan_desc_data[32]", "output", "south", "M5", "7.404", "0.096"
   "chan_desc_data[33]", "output", "south", "M5", "7.596", "0.096"
   "chan_desc_data[34]", "output", "south", "M5", "7.740", "0.096"
   "chan_desc_data[35]", "output", "south", "M5", "7.884", "0.096"
   "chan_desc_data[36]", "output", "south", "M5", "8.076", "0.096"
   "chan_desc_data[37]", "output", "south", "M5", "8.220", "0.096"
   "chan_desc_data[38]", "output", "south", "M5", "8.364", "0.096"
   "chan_desc_data[39]", "output", "south", "M5", "8.508", "0.096"
   "chan_desc_data[40]", "output", "south", "M5", "8.700", "0.096"
   "chan_desc_data[41]", "output", "south", "M5", "8.844", "0.096"
   "chan_desc_data[42]", "output", "south", "M5", "8.988", "0.096"
   "chan_desc_data[43]", "output", "south", "M5", "9.180", "0.096"
   "chan_desc_data[44]", "output", "south", "M5", "9.324", "0.096"
   "chan_desc_data[45]", "output", "south", "M5", "9.468", "0.096"
   "chan_desc_data[46]", "output", "south", "M5", "9.612", "0.096"
   "chan_desc_data[47]", "output", "south", "M5", "9.804", "0.096"
   "chan_desc_data[48]", "output", "south", "M5", "9.948", "0.096"
   "chan_desc_data[49]", "output", "south", "M5", "10.092", "0.096"
   "chan_desc_data[50]", "output", "south", "M5", "10.284", "0.096"
   "chan_desc_data[51]", "output", "south", "M5", "10.428", "0.096"
   "chan_desc_data[52]", "output", "south", "M5", "10.572", "0.096"
   "chan_desc_data[53]", "output", "south", "M5", "10.716", "0.096"
   "chan_desc_data[54]", "output", "south", "M5", "10.908", "0.096"
   "chan_desc_data[55]", "output", "south", "M5", "11.052", "0.096"
   "chan_desc_data[56]", "output", "south", "M5", "11.196", "0.096"
   "chan_desc_data[57]", "output", "south", "M5", "11.388", "0.096"
   "chan_desc_data[58]", "output", "south", "M5", "11.532", "0.096"
   "chan_desc_data[59]", "output", "south", "M5", "11.676", "0.096"
   "chan_desc_data[60]", "output", "south", "M5", "11.820", "0.096"
   "chan_desc_data[61]", "output", "south", "M5", "12.012", "0.096"
   "chan_desc_data[62]", "output", "south", "M5", "12.684", "0.096"
   "chan_desc_data[63]", "output", "south", "M5", "12.828", "0.096"
   "chan_desc_data[64]", "output", "south", "M5", "12.972", "0.096"
   "chan_desc_data[65]", "output", "south", "M5", "13.164", "0.096"
   "chan_desc_data[66]", "output", "south", "M5", "13.308", "0.096"
   "chan_desc_data[67]", "output", "south", "M5", "13.452", "0.096"
   "chan_ready[0]", "input", "south", "M5", "13.644", "0.096"
   "chan_done_valid[0]", "input", "south", "M5", "13.788", "0.096"
   "chan_done_ready[0]", "output", "south", "M5", "13.932", "0.096"
   "chan_done_data[0]", "input", "south", "M5", "14.076", "0.096"
   "chan_done_data[1]", "input", "south", "M5", "14.268", "0.096"
   "chan_done_data[2]", "input", "south", "M5", "14.412", "0.096"
   "chan_done_data[3]", "input", "south", "M5", "14.556", "0.096"
   "chan_done_data[4]", "input", "south", "M5", "14.748", "0.096"
   "chan_done_data[5]", "input", "south", "M5", "14.892", "0.096"
   "chan_done_data[6]", "input", "south", "M5", "15.036", "0.096"
   "chan_done_data[7]", "input", "south", "M5", "15.180", "0.096"
   "chan_done_data[8]", "input", "south", "M5", "15.372", "0.096"
   "chan_done_data[9]", "input", "south", "M5", "15.516", "0.096"
   "chan_done_data[10]", "input", "south", "M5", "15.660", "0.096"
   "chan_done_data[11]", "input", "south", "M5", "15.852", "0.096"
   "chan_done_data[12]", "input", "south", "M5", "15.996", "0.096"
   "chan_done_data[13]", "input", "south", "M5", "16.140", "0.096"
   "chan_done_data[14]", "input", "south", "M5", "16.284", "0.096"
   "chan_done_data[15]", "input", "south", "M5", "16.476", "0.096"
   "chan_done_data[16]", "input", "south", "M5", "16.620", "0.096"
   "chan_done_data[17]", "input", "south", "M5", "16.764", "0.096"
   "chan_done_data[18]", "input", "south", "M5", "16.956", "0.096"
   "chan_done_data[19]", "input", "south", "M5", "17.100", "0.096"
   "chan_done_data[20]", "input", "south", "M5", "17.244", "0.096"
   "chan_done_data[21]", "input", "south", "M5", "17.388", "0.096"
   "chan_done_data[22]", "input", "south", "M5", "18.108", "0.096"
   "chan_done_data[23]", "input", "south", "M5", "18.252", "0.096"
   "chan_done_data[24]", "input", "south", "M5", "18.396", "0.096"
   "chan_done_data[25]", "input", "south", "M5", "18.588", "0.096"
   "chan_done_data[26]", "input", "south", "M5", "18.732", "0.096"
   "chan_done_data[27]", "input", "south", "M5", "18.876", "0.096"
   "chan_done_data[28]", "input", "south", "M5", "19.020", "0.096"
   "chan_done_data[29]", "input", "south", "M5", "19.212", "0.096"
   "chan_done_data[30]", "input", "south", "M5", "19.356", "0.096"
   "chan_done_data[31]", "input", "south", "M5", "19.500", "0.096"
   "chan_done_data[32]", "input", "south", "M5", "19.644", "0.096"
   "chan_done_data[33]", "input", "south", "M5", "19.836", "0.096"
   "chan_done_data[34]", "input", "south", "M5", "19.980", "0.096"
   "chan_done_data[35]", "input", "south", "M5", "20.124", "0.096"
   "chan_done_data[36]", "input", "south", "M5", "20.316", "0.096"
   "chan_done_data[37]", "input", "south", "M5", "20.460", "0.096"
   "chan_done_data[38]", "input", "south", "M5", "20.604", "0.096"
   "chan_done_data[39]", "input", "south", "M5", "20.748", "0.096"
   "chan_done_data[40]", "input", "south", "M5", "20.940", "0.096"
   "chan_done_data[41]", "input", "south", "M5", "21.084", "0.096"
   "chan_done_data[42]", "input", "south", "M5", "21.228", "0.096"
   "chan_done_data[43]", "input", "south", "M5", "21.420", "0.096"
   "chan_done_data[44]", "input", "south", "M5", "21.564", "0.096"
   "chan_done_data[45]", "input", "south", "M5", "21.708", "0.096"
   "chan_done_data[46]", "input", "south", "M5", "21.852", "0.096"
   "chan_done_data[47]", "input", "south", "M5", "22.044", "0.096"
   "chan_done_data[48]", "input", "south", "M5", "22.188", "0.096"
   "chan_done_data[49]", "input", "south", "M5", "22.332", "0.096"
   "chan_done_data[50]", "input", "south", "M5", "22.524", "0.096"
   "chan_done_data[51]", "input", "south", "M5", "22.668", "0.096"
   "chan_desc_valid[1]", "output", "south", "M5", "23.484", "0.096"
   "chan_desc_data[68]", "output", "south", "M5", "23.628", "0.096"
   "chan_desc_data[69]", "output", "south", "M5", "23.820", "0.096"
   "chan_desc_data[70]", "output", "south", "M5", "23.964", "0.096"
   "chan_desc_data[71]", "output", "south", "M5", "24.108", "0.096"
   "chan_desc_data[72]", "output", "south", "M5", "24.300", "0.096"
   "chan_desc_data[73]", "output", "south", "M5", "24.444", "0.096"
   "chan_desc_data[74]", "output", "south", "M5", "24.588", "0.096"
   "chan_desc_data[75]", "output", "south", "M5", "24.732", "0.096"
   "chan_desc_data[76]", "output", "south", "M5", "24.924", "0.096"
   "chan_desc_data[77]", "output", "south", "M5", "25.068", "0.096"
   "chan_desc_data[78]", "output", "south", "M5", "25.212", "0.096"
   "chan_desc_data[79]", "output", "south", "M5", "25.356", "0.096"
   "chan_desc_data[80]", "output", "south", "M5", "25.548", "0.096"
   "chan_desc_data[81]", "output", "south", "M5", "25.692", "0.096"
   "chan_desc_data[82]", "output", "south", "M5", "25.836", "0.096"
   "chan_desc_data[83]", "output", "south", "M5", "26.028", "0.096"
   "chan_desc_data[84]", "output", "south", "M5", "26.172", "0.096"
   "chan_desc_data[85]", "output", "south", "M5", "26.316", "0.096"
   "chan_desc_data[86]", "output", "south", "M5", "26.460", "0.096"
   "chan_desc_data[87]", "output", "south", "M5", "26.652", "0.096"
   "chan_desc_data[88]", "output", "south", "M5", "26.796", "0.096"
   "chan_desc_data[89]", "output", "south", "M5", "26.940", "0.096"
   "chan_desc_data[90]", "output", "south", "M5", "27.084", "0.096"
   "chan_desc_data[91]", "output", "south", "M5", "27.276", "0.096"
   "chan_desc_data[92]", "output", "south", "M5", "27.420", "0.096"
   "chan_desc_data[93]", "output", "south", "M5", "27.564", "0.096"
   "chan_desc_data[94]", "output", "south", "M5", "27.756", "0.096"
   "chan_desc_data[95]", "output", "south", "M5", "27.900", "0.096"
   "chan_desc_data[96]", "output", "south", "M5", "28.044", "0.096"
   "chan_desc_data[97]", "output", "south", "M5", "28.188", "0.096"
   "chan_desc_data[98]", "output", "south", "M5", "28.908", "0.096"
   "chan_desc_data[99]", "output", "south", "M5", "29.052", "0.096"
   "chan_desc_data[100]", "output", "south", "M5", "29.196", "0.096"
   "chan_desc_data[101]", "output", "south", "M5", "29.340", "0.096"
   "chan_desc_data[102]", "output", "south", "M5", "29.532", "0.096"
   "chan_desc_data[103]", "output", "south", "M5", "29.676", "0.096"
   "chan_desc_data[104]", "output", "south", "M5", "29.820", "0.096"
   "chan_desc_data[105]", "output", "south", "M5", "30.012", "0.096"
   "chan_desc_data[106]", "output", "south", "M5", "30.156", "0.096"
   "chan_desc_data[107]", "output", "south", "M5", "30.300", "0.096"
   "chan_desc_data[108]", "output", "south", "M5", "30.444", "0.096"
   "chan_desc_data[109]", "output", "south", "M5", "30.636", "0.096"
   "chan_desc_data[110]", "output", "south", "M5", "30.780", "0.096"
   "chan_desc_data[111]", "output", "south", "M5", "30.924", "0.096"
   "chan_desc_data[112]", "output", "south", "M5", "31.068", "0.096"
   "chan_desc_data[113]", "output", "south", "M5", "31.260", "0.096"
   "chan_desc_data[114]", "output", "south", "M5", "31.404", "0.096"
   "chan_desc_data[115]", "output", "south", "M5", "31.548", "0.096"
   "chan_desc_data[116]", "output", "south", "M5", "31.740", "0.096"
   "chan_desc_data[117]", "output", "south", "M5", "31.884", "0.096"
   "chan_desc_data[118]", "output", "south", "M5", "32.028", "0.096"
   "chan_desc_data[119]", "output", "south", "M5", "32.172", "0.096"
   "chan_desc_data[120]", "output", "south", "M5", "32.364", "0.096"
   "chan_desc_data[121]", "output", "south", "M5", "32.508", "0.096"
   "chan_desc_data[122]", "output", "south", "M5", "32.652", "0.096"
   "chan_desc_data[123]", "output", "south", "M5", "32.796", "0.096"
   "chan_desc_data[124]", "output", "south", "M5", "32.988", "0.096"
   "chan_desc_data[125]", "output", "south", "M5", "33.132", "0.096"
   "chan_desc_data[126]", "output", "south", "M5", "33.276", "0.096"
   "chan_desc_data[127]", "output", "south", "M5", "33.468", "0.096"
   "chan_desc_data[128]", "output", "south", "M5", "33.612", "0.096"
   "chan_desc_data[129]", "output", "south", "M5", "34.284", "0.096"
   "chan_desc_data[130]", "output", "south", "M5", "34.428", "0.096"
   "chan_desc_data[131]", "output", "south", "M5", "34.620", "0.096"
   "chan_desc_data[132]", "output", "south", "M5", "34.764", "0.096"
   "chan_desc_data[133]", "output", "south", "M5", "34.908", "0.096"
   "chan_desc_data[134]", "output", "south", "M5", "35.100", "0.096"
   "chan_desc_data[135]", "output", "south", "M5", "35.244", "0.096"
   "chan_ready[1]", "input", "south", "M5", "35.388", "0.096"
   "chan_done_valid[1]", "input", "south", "M5", "35.532", "0.096"
   "chan_done_ready[1]", "output", "south", "M5", "35.724", "0.096"
   "chan_done_data[52]", "input", "south", "M5", "35.868", "0.096"
   "chan_done_data[53]", "input", "south", "M5", "36.012", "0.096"
   "chan_done_data[54]", "input", "south", "M5", "36.156", "0.096"
   "chan_done_data[55]", "input", "south", "M5", "36.348", "0.096"
   "chan_done_data[56]", "input", "south", "M5", "36.492", "0.096"
   "chan_done_data[57]", "input", "south", "M5", "36.636", "0.096"
   "chan_done_data[58]", "input", "south", "M5", "36.828", "0.096"
   "chan_done_data[59]", "input", "south", "M5", "36.972", "0.096"
   "chan_done_data[60]", "input", "south", "M5", "37.116", "0.096"
   "chan_done_data[61]", "input", "south", "M5", "37.260", "0.096"
   "chan_done_data[62]", "input", "south", "M5", "37.452", "0.096"
   "chan_done_data[63]", "input", "south", "M5", "37.596", "0.096"
   "chan_done_data[64]", "input", "south", "M5", "37.740", "0.096"
   "chan_done_data[65]", "input", "south", "M5", "37.884", "0.096"
   "chan_done_data[66]", "input", "south", "M5", "38.076", "0.096"
   "chan_done_data[67]", "input", "south", "M5", "38.220", "0.096"
   "chan_done_data[68]", "input", "south", "M5", "38.364", "0.096"
   "chan_done_data[69]", "input", "south", "M5", "38.556", "0.096"
   "chan_done_data[70]", "input", "south", "M5", "38.700", "0.096"
   "chan_done_data[71]", "input", "south", "M5", "38.844", "0.096"
   "chan_done_data[72]", "input", "south", "M5", "38.988", "0.096"
   "chan_done_data[73]", "input", "south", "M5", "39.708", "0.096"
   "chan_done_data[74]", "input", "south", "M5", "39.852", "0.096"
   "chan_done_data[75]", "input", "south", "M5", "39.996", "0.096"
   "chan_done_data[76]", "input", "south", "M5", "40.140", "0.096"
   "chan_done_data[77]", "input", "south", "M5", "40.332", "0.096"
   "chan_done_data[78]", "input", "south", "M5", "40.476", "0.096"
   "chan_done_data[79]", "input", "south", "M5", "40.620", "0.096"
   "chan_done_data[80]", "input", "south", "M5", "40.812", "0.096"
   "chan_done_data[81]", "input", "south", "M5", "40.956", "0.096"
   "chan_done_data[82]", "input", "south", "M5", "41.100", "0.096"
   "chan_done_data[83]", "input", "south", "M5", "41.244", "0.096"
   "chan_done_data[84]", "input", "south", "M5", "41.436", "0.096"
   "chan_done_data[85]", "input", "south", "M5", "41.580", "0.096"
   "chan_done_data[86]", "input", "south", "M5", "41.724", "0.096"
   "chan_done_data[87]", "input", "south", "M5", "41.868", "0.096"
   "chan_done_data[88]", "input", "south", "M5", "42.060", "0.096"
   "chan_done_data[89]", "input", "south", "M5", "42.204", "0.096"
   "chan_done_data[90]", "input", "south", "M5", "42.348", "0.096"
   "chan_done_data[91]", "input", "south", "M5", "42.540", "0.096"
   "chan_done_data[92]", "input", "south", "M5", "42.684", "0.096"
   "chan_done_data[93]", "input", "south", "M5", "42.828", "0.096"
   "chan_done_data[94]", "input", "south", "M5", "42.972", "0.096"
   "chan_done_data[95]", "input", "south", "M5", "43.164", "0.096"
   "chan_done_data[96]", "input", "south", "M5", "43.308", "0.096"
   "chan_done_data[97]", "input", "south", "M5", "43.452", "0.096"
   "chan_done_data[98]", "input", "south", "M5", "43.596", "0.096"
   "chan_done_data[99]", "input", "south", "M5", "43.788", "0.096"
   "chan_done_data[100]", "input", "south", "M5", "43.932", "0.096"
   "chan_done_data[101]", "input", "south", "M5", "44.076", "0.096"
   "chan_done_data[102]", "input", "south", "M5", "44.268", "0.096"
   "chan_done_data[103]", "input", "south", "M5", "44.412", "0.096"
   "lane_req_valid[0]", "output", "south", "M5", "45.468", "0.096"
   "lane_req_data[0]", "output", "south", "M5", "45.660", "0.096"
   "lane_req_data[1]", "output", "south", "M5", "45.804", "0.096"
   "lane_req_data[2]", "output", "south", "M5", "45.948", "0.096"
   "lane_req_data[3]", "output", "south", "M5", "46.140", "0.096"
   "lane_req_data[4]", "output", "south", "M5", "46.284", "0.096"
   "lane_req_data[5]", "output", "south", "M5", "46.428", "0.096"
   "lane_req_data[6]", "output", "south", "M5", "46.620", "0.096"
   "lane_req_data[7]", "output", "south", "M5", "46.764", "0.096"
   "lane_req_data[8]", "output", "south", "M5", "46.908", "0.096"
   "lane_req_data[9]", "output", "south", "M5", "47.100", "0.096"
   "lane_req_data[10]", "output", "south", "M5", "47.244", "0.096"
   "lane_req_data[11]", "output", "south", "M5", "47.388", "0.096"
   "lane_req_data[12]", "output", "south", "M5", "47.580", "0.096"
   "lane_req_data[13]", "output", "south", "M5", "47.724", "0.096"
   "lane_req_data[14]", "output", "south", "M5", "47.868", "0.096"
   "lane_req_data[15]", "output", "south", "M5", "48.060", "0.096"
   "lane_req_data[16]", "output", "south", "M5", "48.204", "0.096"
   "lane_req_data[17]", "output", "south", "M5", "48.396", "0.096"
   "lane_req_data[18]", "output", "south", "M5", "48.540", "0.096"
   "lane_req_data[19]", "output", "south", "M5", "48.684", "0.096"
   "lane_req_data[20]", "output", "south", "M5", "48.876", "0.096"
   "lane_req_data[21]", "output", "south", "M5", "49.020", "0.096"
   "lane_req_data[22]", "output", "south", "M5", "49.164", "0.096"
   "lane_req_data[23]", "output", "south", "M5", "49.356", "0.096"
   "lane_req_data[24]", "output", "south", "M5", "49.500", "0.096"
   "lane_req_data[25]", "output", "south", "M5", "49.644", "0.096"
   "lane_req_data[26]", "output", "south", "M5", "49.836", "0.096"
   "lane_req_data[27]", "output", "south", "M5", "50.508", "0.096"
   "lane_req_data[28]", "output", "south", "M5", "50.652", "0.096"
   "lane_req_data[29]", "output", "south", "M5", "50.844", "0.096"
   "lane_req_data[30]", "output", "south", "M5", "50.988", "0.096"
   "lane_req_data[31]", "output", "south", "M5", "51.132", "0.096"
   "lane_req_data[32]", "output", "south", "M5", "51.324", "0.096"
   "lane_req_data[33]", "output", "south", "M5", "51.468", "0.096"
   "lane_req_data[34]", "output", "south", "M5", "51.612", "0.096"
   "lane_ready[0]", "input", "south", "M5", "51.804", "0.096"
   "lane_req_valid[1]", "output", "south", "M5", "52.428", "0.096"
   "lane_req_data[35]", "output", "south", "M5", "52.620", "0.096"
   "lane_req_data[36]", "output", "south", "M5", "52.764", "0.096"
   "lane_req_data[37]", "output", "south", "M5", "52.908", "0.096"
   "lane_req_data[38]", "output", "south", "M5", "53.100", "0.096"
   "lane_req_data[39]", "output", "south", "M5", "53.244", "0.096"
   "lane_req_data[40]", "output", "south", "M5", "53.388", "0.096"
   "lane_req_data[41]", "output", "south", "M5", "53.580", "0.096"
   "lane_req_data[42]", "output", "south", "M5", "53.724", "0.096"
   "lane_req_data[43]", "output", "south", "M5", "53.868", "0.096"
   "lane_req_data[44]", "output", "south", "M5", "54.060", "0.096"
   "lane_req_data[45]", "output", "south", "M5", "54.204", "0.096"
   "lane_req_data[46]", "output", "south", "M5", "54.348", "0.096"
   "lane_req_data[47]", "output", "south", "M5", "54.540", "0.096"
   "lane_req_data[48]", "output", "south", "M5", "54.684", "0.096"
   "lane_req_data[49]", "output", "south", "M5", "54.828", "0.096"
   "lane_req_data[50]", "output", "south", "M5", "55.020", "0.096"
   "lane_req_data[51]", "output", "south", "M5", "55.164", "0.096"
   "lane_req_data[52]", "output", "south", "M5", "55.884", "0.096"
   "lane_req_data[53]", "output", "south", "M5", "56.028", "0.096"
   "lane_req_data[54]", "output", "south", "M5", "56.172", "0.096"
   "lane_req_data[55]", "output", "south", "M5", "56.364", "0.096"
   "lane_req_data[56]", "output", "south", "M5", "56.508", "0.096"
   "lane_req_data[57]", "output", "south", "M5", "56.652", "0.096"
   "lane_req_data[58]", "output", "south", "M5", "56.844", "0.096"
   "lane_req_data[59]", "output", "south", "M5", "56.988", "0.096"
   "lane_req_data[60]", "output", "south", "M5", "57.132", "0.096"
   "lane_req_data[61]", "output", "south", "M5", "57.324", "0.096"
   "lane_req_data[62]", "output", "south", "M5", "57.468", "0.096"
   "lane_req_data[63]", "output", "south", "M5", "57.612", "0.096"
   "lane_req_data[64]", "output", "south", "M5", "57.804", "0.096"
   "lane_req_data[65]", "output", "south", "M5", "57.948", "0.096"
   "lane_req_data[66]", "output", "south", "M5", "58.092", "0.096"
   "lane_req_data[67]", "output", "south", "M5", "58.284", "0.096"
   "lane_req_data[68]", "output", "south", "M5", "58.428", "0.096"
   "lane_req_data[69]", "output", "south", "M5", "58.572", "0.096"
   "lane_ready[1]", "input", "south", "M5", "58.764", "0.096"
   "chan_desc_valid[2]", "output", "south", "M5", "59.388", "0.096"
   "chan_desc_data[136]", "output", "south", "M5", "59.532", "0.096"
   "chan_desc_data[137]", "output", "south", "M5", "59.724", "0.096"
   "chan_desc_data[138]", "output", "south", "M5", "59.868", "0.096"
   "chan_desc_data[139]", "output", "south", "M5", "60.012", "0.096"
   "chan_desc_data[140]", "output", "south", "M5", "60.204", "0.096"
   "chan_desc_data[141]", "output", "south", "M5", "60.348", "0.096"
   "chan_desc_data[142]", "output", "south", "M5", "60.492", "0.096"
   "chan_desc_data[143]", "output", "south", "M5", "60.636", "0.096"
   "chan_desc_data[144]", "output", "south", "M5", "61.356", "0.096"
   "chan_desc_data[145]", "output", "south", "M5", "61.500", "0.096"
   "chan_desc_data[146]", "output", "south", "M5", "61.644", "0.096"
   "chan_desc_data[147]", "output", "south", "M5", "61.836", "0.096"
   "chan_desc_data[148]", "output", "south", "M5", "61.980", "0.096"
   "chan_desc_data[149]", "output", "south", "M5", "62.124", "0.096"
   "chan_desc_data[150]", "output", "south", "M5", "62.268", "0.096"
   "chan_desc_data[151]", "output", "south", "M5", "62.460", "0.096"
   "chan_desc_data[152]", "output", "south", "M5", "62.604", "0.096"
   "chan_desc_data[153]", "output", "south", "M5", "62.748", "0.096"
   "chan_desc_data[154]", "output", "south", "M5", "62.940", "0.096"
   "chan_desc_data[155]", "output", "south", "M5", "63.084", "0.096"
   "chan_desc_data[156]", "output", "south", "M5", "63.228", "0.096"
   "chan_desc_data[157]", "output", "south", "M5", "63.372", "0.096"
   "chan_desc_data[158]", "output", "south", "M5", "63.564", "0.096"
   "chan_desc_data[159]", "output", "south", "M5", "63.708", "0.096"
   "chan_desc_data[160]", "output", "south", "M5", "63.852", "0.096"
   "chan_desc_data[161]", "output", "south", "M5", "63.996", "0.096"
   "chan_desc_data[162]", "output", "south", "M5", "64.188", "0.096"
   "chan_desc_data[163]", "output", "south", "M5", "64.332", "0.096"
   "chan_desc_data[164]", "output", "south", "M5", "64.476", "0.096"
   "chan_desc_data[165]", "output", "south", "M5", "64.668", "0.096"
   "chan_desc_data[166]", "output", "south", "M5", "64.812", "0.096"
   "chan_desc_data[167]", "output", "south", "M5", "64.956", "0.096"
   "chan_desc_data[168]", "output", "south", "M5", "65.100", "0.096"
   "chan_desc_data[169]", "output", "south", "M5", "65.292", "0.096"
   "chan_desc_data[170]", "output", "south", "M5", "65.436", "0.096"
   "chan_desc_data[171]", "output", "south", "M5", "65.580", "0.096"
   "chan_desc_data[172]", "output", "south", "M5", "65.772", "0.096"
   "chan_desc_data[173]", "output", "south", "M5", "65.916", "0.096"
   "chan_desc_data[174]", "output", "south", "M5", "66.060", "0.096"
   "chan_desc_data[175]", "output", "south", "M5", "66.732", "0.096"
   "chan_desc_data[176]", "output", "south", "M5", "66.924", "0.096"
   "chan_desc_data[177]", "output", "south", "M5", "67.068", "0.096"
   "chan_desc_data[178]", "output", "south", "M5", "67.212", "0.096"
   "chan_desc_data[179]", "output", "south", "M5", "67.404", "0.096"
   "chan_desc_data[180]", "output", "south", "M5", "67.548", "0.096"
   "chan_desc_data[181]", "output", "south", "M5", "67.692", "0.096"
   "chan_desc_data[182]", "output", "south", "M5", "67.836", "0.096"
   "chan_desc_data[183]", "output", "south", "M5", "68.028", "0.096"
   "chan_desc_data[184]", "output", "south", "M5", "68.172", "0.096"
   "chan_desc_data[185]", "output", "south", "M5", "68.316", "0.096"
   "chan_desc_data[186]", "output", "south", "M5", "68.508", "0.096"
   "chan_desc_data[187]", "output", "south", "M5", "68.652", "0.096"
   "chan_desc_data[188]", "output", "south", "M5", "68.796", "0.096"
   "chan_desc_data[189]", "output", "south", "M5", "68.940", "0.096"
   "chan_desc_data[190]", "output", "south", "M5", "69.132", "0.096"
   "chan_desc_data[191]", "output", "south", "M5", "69.276", "0.096"
   "chan_desc_data[192]", "output", "south", "M5", "69.420", "0.096"
   "chan_desc_data[193]", "output", "south", "M5", "69.612", "0.096"
   "chan_desc_data[194]", "output", "south", "M5", "69.756", "0.096"
   "chan_desc_data[195]", "output", "south", "M5", "69.900", "0.096"
   "chan_desc_data[196]", "output", "south", "M5", "70.044", "0.096"
   "chan_desc_data[197]", "output", "south", "M5", "70.236", "0.096"
   "chan_desc_data[198]", "output", "south", "M5", "70.380", "0.096"
   "chan_desc_data[199]", "output", "south", "M5", "70.524", "0.096"
   "chan_desc_data[200]", "output", "south", "M5", "70.668", "0.096"
   "chan_desc_data[201]", "output", "south", "M5", "70.860", "0.096"
   "chan_desc_data[202]", "output", "south", "M5", "71.004", "0.096"
   "chan_desc_data[203]", "output", "south", "M5", "71.148", "0.096"
   "chan_ready[2]", "input", "south", "M5", "71.340", "0.096"
   "chan_done_valid[2]", "input", "south", "M5", "72.012", "0.096"
   "chan_done_ready[2]", "output", "south", "M5", "72.156", "0.096"
   "chan_done_data[104]", "input", "south", "M5", "72.300", "0.096"
   "chan_done_data[105]", "input", "south", "M5", "72.492", "0.096"
   "chan_done_data[106]", "input", "south", "M5", "72.636", "0.096"
   "chan_done_data[107]", "input", "south", "M5", "72.780", "0.096"
   "chan_done_data[108]", "input", "south", "M5", "72.972", "0.096"
   "chan_done_data[109]", "input", "south", "M5", "73.116", "0.096"
   "chan_done_data[110]", "input", "south", "M5", "73.260", "0.096"
   "chan_done_data[111]", "input", "south", "M5", "73.404", "0.096"
   "chan_done_data[112]", "input", "south", "M5", "73.596", "0.096"
   "chan_done_data[113]", "input", "south", "M5", "73.740", "0.096"
   "chan_done_data[114]", "input", "south", "M5", "73.884", "0.096"
   "chan_done_data[115]", "input", "south", "M5", "74.076", "0.096"
   "chan_done_data[116]", "input", "south", "M5", "74.220", "0.096"
   "chan_done_data[117]", "input", "south", "M5", "74.364", "0.096"
   "chan_done_data[118]", "input", "south", "M5", "74.508", "0.096"
   "chan_done_data[119]", "input", "south", "M5", "74.700", "0.096"
   "chan_done_data[120]", "input", "south", "M5", "74.844", "0.096"
   "chan_done_data[121]", "input", "south", "M5", "74.988", "0.096"
   "chan_done_data[122]", "input", "south", "M5", "75.180", "0.096"
   "chan_done_data[123]", "input", "south", "M5", "75.324", "0.096"
   "chan_done_data[124]", "input", "south", "M5", "75.468", "0.096"
   "chan_done_data[125]", "input", "south", "M5", "75.612", "0.096"
   "chan_done_data[126]", "input", "south", "M5", "75.804", "0.096"
   "chan_done_data[127]", "input", "south", "M5", "75.948", "0.096"
   "chan_done_data[128]", "input", "south", "M5", "76.092", "0.096"
   "chan_done_data[129]", "input", "south", "M5", "76.284", "0.096"
   "chan_done_data[130]", "input", "south", "M5", "76.428", "0.096"
   "chan_done_data[131]", "input", "south", "M5", "76.572", "0.096"
   "chan_done_data[132]", "input", "south", "M5", "76.716", "0.096"
   "chan_done_data[133]", "input", "south", "M5", "77.436", "0.096"
   "chan_done_data[134]", "input", "south", "M5", "77.580", "0.096"
   "chan_done_data[135]", "input", "south", "M5", "77.724", "0.096"
   "chan_done_data[136]", "input", "south", "M5", "77.868", "0.096"
   "chan_done_data[137]", "input", "south", "M5", "78.060", "0.096"
   "chan_done_data[138]", "input", "south", "M5", "78.204", "0.096"
   "chan_done_data[139]", "input", "south", "M5", "78.348", "0.096"
   "chan_done_data[140]", "input", "south", "M5", "78.540", "0.096"
   "chan_done_data[141]", "input", "south", "M5", "78.684", "0.096"
   "chan_done_data[142]", "input", "south", "M5", "78.828", "0.096"
   "chan_done_data[143]", "input", "south", "M5", "78.972", "0.096"
   "chan_done_data[144]", "input", "south", "M5", "79.164", "0.096"
   "chan_done_data[145]", "input", "south", "M5", "79.308", "0.096"
   "chan_done_data[146]", "input", "south", "M5", "79.452", "0.096"
   "chan_done_data[147]", "input", "south", "M5", "79.644", "0.096"
   "chan_done_data[148]", "input", "south", "M5", "79.788", "0.096"
   "chan_done_data[149]", "input", "south", "M5", "79.932", "0.096"
   "chan_done_data[150]", "input", "south", "M5", "80.076", "0.096"
   "chan_done_data[151]", "input", "south", "M5", "80.268", "0.096"
   "chan_done_data[152]", "input", "south", "M5", "80.412", "0.096"
   "chan_done_data[153]", "input", "south", "M5", "80.556", "0.096"
   "chan_done_data[154]", "input", "south", "M5", "80.748", "0.096"
   "chan_done_data[155]", "input", "south", "M5", "80.892", "0.096"
   "chan_desc_valid[3]", "output", "south", "M5", "81.564", "0.096"
   "chan_desc_data[204]", "output", "south", "M5", "81.708", "0.096"
   "chan_desc_data[205]", "output", "south", "M5", "81.900", "0.096"
   "chan_desc_data[206]", "output", "south", "M5", "82.044", "0.096"
   "chan_desc_data[207]", "output", "south", "M5", "82.188", "0.096"
   "chan_desc_data[208]", "output", "south", "M5", "82.908", "0.096"
   "chan_desc_data[209]", "output", "south", "M5", "83.052", "0.096"
   "chan_desc_data[210]", "output", "south", "M5", "83.196", "0.096"
   "chan_desc_data[211]", "output", "south", "M5", "83.340", "0.096"
   "chan_desc_data[212]", "output", "south", "M5", "83.532", "0.096"
   "chan_desc_data[213]", "output", "south", "M5", "83.676", "0.096"
   "chan_desc_data[214]", "output", "south", "M5", "83.820", "0.096"
   "chan_desc_data[215]", "output", "south", "M5", "84.012", "0.096"
   "chan_desc_data[216]", "output", "south", "M5", "84.156", "0.096"
   "chan_desc_data[217]", "output", "south", "M5", "84.300", "0.096"
   "chan_desc_data[218]", "output", "south", "M5", "84.444", "0.096"
   "chan_desc_data[219]", "output", "south", "M5", "84.636", "0.096"
   "chan_desc_data[220]", "output", "south", "M5", "84.780", "0.096"
   "chan_desc_data[221]", "output", "south", "M5", "84.924", "0.096"
   "chan_desc_data[222]", "output", "south", "M5", "85.116", "0.096"
   "chan_desc_data[223]", "output", "south", "M5", "85.260", "0.096"
   "chan_desc_data[224]", "output", "south", "M5", "85.404", "0.096"
   "chan_desc_data[225]", "output", "south", "M5", "85.548", "0.096"
   "chan_desc_data[226]", "output", "south", "M5", "85.740", "0.096"
   "chan_desc_data[227]", "output", "south", "M5", "85.884", "0.096"
   "chan_desc_data[228]", "output", "south", "M5", "86.028", "0.096"
   "chan_desc_data[229]", "output", "south", "M5", "86.172", "0.096"
   "chan_desc_data[230]", "output", "south", "M5", "86.364", "0.096"
   "chan_desc_data[231]", "output", "south", "M5", "86.508", "0.096"
   "chan_desc_data[232]", "output", "south", "M5", "86.652", "0.096"
   "chan_desc_data[233]", "output", "south", "M5", "86.844", "0.096"
   "chan_desc_data[234]", "output", "south", "M5", "86.988", "0.096"
   "chan_desc_data[235]", "output", "south", "M5", "87.132", "0.096"
   "chan_desc_data[236]", "output", "south", "M5", "87.276", "0.096"
   "chan_desc_data[237]", "output", "south", "M5", "87.468", "0.096"
   "chan_desc_data[238]", "output", "south", "M5", "87.612", "0.096"
   "chan_desc_data[239]", "output", "south", "M5", "88.284", "0.096"
   "chan_desc_data[240]", "output", "south", "M5", "88.476", "0.096"
   "chan_desc_data[241]", "output", "south", "M5", "88.620", "0.096"
   "chan_desc_data[242]", "output", "south", "M5", "88.764", "0.096"
   "chan_desc_data[243]", "output", "south", "M5", "88.908", "0.096"
   "chan_desc_data[244]", "output", "south", "M5", "89.100", "0.096"
   "chan_desc_data[245]", "output", "south", "M5", "89.244", "0.096"
   "chan_desc_data[246]", "output", "south", "M5", "89.388", "0.096"
   "chan_desc_data[247]", "output", "south", "M5", "89.580", "0.096"
   "chan_desc_data[248]", "output", "south", "M5", "89.724", "0.096"
   "chan_desc_data[249]", "output", "south", "M5", "89.868", "0.096"
   "chan_desc_data[250]", "output", "south", "M5", "90.012", "0.096"
   "chan_desc_data[251]", "output", "south", "M5", "90.204", "0.096"
   "chan_desc_data[252]", "output", "south", "M5", "90.348", "0.096"
   "chan_desc_data[253]", "output", "south", "M5", "90.492", "0.096"
   "chan_desc_data[254]", "output", "south", "M5", "90.684", "0.096"
   "chan_desc_data[255]", "output", "south", "M5", "90.828", "0.096"
   "chan_desc_data[256]", "output", "south", "M5", "90.972", "0.096"
   "chan_desc_data[257]", "output", "south", "M5", "91.116", "0.096"
   "chan_desc_data[258]", "output", "south", "M5", "91.308", "0.096"
   "chan_desc_data[259]", "output", "south", "M5", "91.452", "0.096"
   "chan_desc_data[260]", "output", "south", "M5", "91.596", "0.096"
   "chan_desc_data[261]", "output", "south", "M5", "91.788", "0.096"
   "chan_desc_data[262]", "output", "south", "M5", "91.932", "0.096"
   "chan_desc_data[263]", "output", "south", "M5", "92.076", "0.096"
   "chan_desc_data[264]", "output", "south", "M5", "92.220", "0.096"
   "chan_desc_data[265]", "output", "south", "M5", "92.412", "0.096"
   "chan_desc_data[266]", "output", "south", "M5", "92.556", "0.096"
   "chan_desc_data[267]", "output", "south", "M5", "92.700", "0.096"
   "chan_desc_data[268]", "output", "south", "M5", "92.844", "0.096"
   "chan_desc_data[269]", "output", "south", "M5", "93.036", "0.096"
   "chan_desc_data[270]", "output", "south", "M5", "93.708", "0.096"
   "chan_desc_data[271]", "output", "south", "M5", "93.852", "0.096"
   "chan_ready[3]", "input", "south", "M5", "94.044", "0.096"
   "chan_done_valid[3]", "input", "south", "M5", "94.188", "0.096"
   "chan_done_ready[3]", "output", "south", "M5", "94.332", "0.096"
   "chan_done_data[156]", "input", "south", "M5", "94.476", "0.096"
   "chan_done_data[157]", "input", "south", "M5", "94.668", "0.096"
   "chan_done_data[158]", "input", "south", "M5", "94.812", "0.096"
   "chan_done_data[159]", "input", "south", "M5", "94.956", "0.096"
   "chan_done_data[160]", "input", "south", "M5", "95.148", "0.096"
   "chan_done_data[161]", "input", "south", "M5", "95.292", "0.096"
   "chan_done_data[162]", "input", "south", "M5", "95.436", "0.096"
   "chan_done_data[163]", "input", "south", "M5", "95.580", "0.096"
   "chan_done_data[164]", "input", "south", "M5", "95.772", "0.096"
   "chan_done_data[165]", "input", "south", "M5", "95.916", "0.096"
   "chan_done_data[166]", "input", "south", "M5", "96.060", "0.096"
   "chan_done_data[167]", "input", "south", "M5", "96.252", "0.096"
   "chan_done_data[168]", "input", "south", "M5", "96.396", "0.096"
   "chan_done_data[169]", "input", "south", "M5", "96.540", "0.096"
   "chan_done_data[170]", "input", "south", "M5", "96.684", "0.096"
   "chan_done_data[171]", "input", "south", "M5", "96.876", "0.096"
   "chan_done_data[172]", "input", "south", "M5", "97.020", "0.096"
   "chan_done_data[173]", "input", "south", "M5", "97.164", "0.096"
   "chan_done_data[174]", "input", "south", "M5", "97.356", "0.096"
   "chan_done_data[175]", "input", "south", "M5", "97.500", "0.096"
   "chan_done_data[176]", "input", "south", "M5", "97.644", "0.096"
   "chan_done_data[177]", "input", "south", "M5", "97.788", "0.096"
   "chan_done_data[178]", "input", "south", "M5", "97.980", "0.096"
   "chan_done_data[179]", "input", "south", "M5", "98.124", "0.096"
   "chan_done_data[180]", "input", "south", "M5", "98.268", "0.096"
   "chan_done_data[181]", "input", "south", "M5", "98.460", "0.096"
   "chan_done_data[182]", "input", "south", "M5", "99.132", "0.096"
   "chan_done_data[183]", "input", "south", "M5", "99.276", "0.096"
   "chan_done_data[184]", "input", "south", "M5", "99.420", "0.096"
   "chan_done_data[185]", "input", "south", "M5", "99.612", "0.096"
   "chan_done_data[186]", "input", "south", "M5", "99.756", "0.096"
   "chan_done_data[187]", "input", "south", "M5", "99.900", "0.096"
   "chan_done_data[188]", "input", "south", "M5", "100.044", "0.096"
   "chan_done_data[189]", "input", "south", "M5", "100.236", "0.096"
   "chan_done_data[190]", "input", "south", "M5", "100.380", "0.096"
   "chan_done_data[191]", "input", "south", "M5", "100.524", "0.096"
   "chan_done_data[192]", "input", "south", "M5", "100.716", "0.096"
   "chan_done_data[193]", "input", "south", "M5", "100.860", "0.096"
   "chan_done_data[194]", "input", "south", "M5", "101.004", "0.096"
   "chan_done_data[195]", "input", "south", "M5", "101.148", "0.096"
   "chan_done_data[196]", "input", "south", "M5", "101.340", "0.096"
   "chan_done_data[197]", "input", "south", "M5", "101.484", "0.096"
   "chan_done_data[198]", "input", "south", "M5", "101.628", "0.096"
   "chan_done_data[199]", "input", "south", "M5", "101.820", "0.096"
   "chan_done_data[200]", "input", "south", "M5", "101.964", "0.096"
   "chan_done_data[201]", "input", "south", "M5", "102.108", "0.096"
   "chan_done_data[202]", "input", "south", "M5", "102.252", "0.096"
   "chan_done_data[203]", "input", "south", "M5", "102.444", "0.096"
   "chan_done_data[204]", "input", "south", "M5", "102.588", "0.096"
   "chan_done_data[205]", "input", "south", "M5", "102.732", "0.096"
   "chan_done_data[206]", "input", "south", "M5", "102.924", "0.096"
   "chan_done_data[207]", "input", "south", "M5", "103.068", "0.096"
   "VSS", "inout", "area", "M6", "52.110", "131.193"
   "VSS", "inout", "area", "M6", "52.110", "125.793"
   "VSS", "inout", "area", "M6", "52.110", "120.393"
   "VSS", "inout", "area", "M6", "52.110", "114.993"
   "VSS", "inout", "area", "M6", "52.110", "109.593"
   "VSS", "inout", "area", "M6", "52.110", "104.193"
   "VSS", "inout", "area", "M6", "52.110", "98.793"
   "VSS", "inout", "area", "M6", "52.110", "93.393"
   "VSS", "inout", "area", "M6", "52.110", "87.993"
   "VSS", "inout", "area", "M6", "52.110", "82.593"
   "VSS", "inout", "area", "M6", "52.110", "77.193"
   "VSS", "inout", "area", "M6", "52.110", "71.793"
   "VSS", "inout", "area", "M6", "52.110", "66.393"
   "VSS", "inout", "area", "M6", "52.110", "60.993"
   "VSS", "inout", "area", "M6", "52.110", "55.593"
   "VSS", "inout", "area", "M6", "52.110", "50.193"
   "VSS", "inout", "area", "M6", "52.110", "44.793"
   "VSS", "inout", "area", "M6", "52.110", "39.393"
   "VSS", "inout", "area", "M6", "52.110", "33.993"
   "VSS", "inout", "area", "M6", "52.110", "28.593"
   "VSS", "inout", "area", "M6", "52.110", "23.193"
   "VSS", "inout", "area", "M6", "52.110", "17.793"
   "VSS", "inout", "area", "M6", "52.110", "12.393"
   "VSS", "inout", "area", "M6", "52.110", "6.993"
   "VSS", "inout", "area", "M6", "52.110", "1.593"
   "VDD", "inout", "area", "M6", "52.110", "131.577"
   "VDD", "inout", "area", "M6", "52.110", "126.177"
   "VDD", "inout", "area", "M6", "52.110", "120.777"
   "VDD", "inout", "area", "M6", "52.110", "115.377"
   "VDD", "inout", "area", "M6", "52.110", "109.977"
   "VDD", "inout", "area", "M6", "52.110", "104.577"
   "VDD", "inout", "area", "M6", "52.110", "99.177"
   "VDD", "inout", "area", "M6", "52.110", "93.777"
   "VDD", "inout", "area", "M6", "52.110", "88.377"
   "VDD", "inout", "area", "M6", "52.110", "82.977"
   "VDD", "inout", "area", "M6", "52.110", "77.577"
   "VDD", "inout", "area", "M6", "52.110", "72.177"
   "VDD", "inout", "area", "M6", "52.110", "66.777"
   "VDD", "inout", "area", "M6", "52.110", "61.377"
   "VDD", "inout", "area", "M6", "52.110", "55.977"
   "VDD", "inout", "area", "M6", "52.110", "50.577"
   "VDD", "inout", "area", "M6", "52.110", "45.177"
   "VDD", "inout", "area", "M6", "52.110", "39.777"
   "VDD", "inout", "area", "M6", "52.110", "34.377"
   "VDD", "inout", "area", "M6", "52.110", "28.977"
   "VDD", "inout", "area", "M6", "52.110", "23.577"
   "VDD", "inout", "area", "M6", "52.110", "18.177"
   "VDD", "inout", "area", "M6", "52.110", "12.777"
   "VDD", "inout", "area", "M6", "52.110", "7.377"
   "VDD", "inout", "area", "M6", "52.110", "1.977"
