.. ============================================================================
.. rcs_quad_pins.rst  Pin list of rcs_quad, generated
.. ============================================================================

.. Written by flow/common/pin_list.tcl (make handoff-doc) from the final
.. database of run r20. Do not edit.

.. csv-table:: Every pin of ``rcs_quad``, run r20 (pin centres in um)
   :header: "Pin", "Direction", "Edge", "Layer", "x", "y"
   :widths: 40 12 12 12 12 12

   "bist_clear", "input", "north", "M5", "1.884", "135.984"
   "bist_fail[0]", "output", "north", "M5", "2.364", "135.984"
   "bist_fail[1]", "output", "north", "M5", "2.844", "135.984"
   "bist_fail[2]", "output", "north", "M5", "3.324", "135.984"
   "scan_in[0]", "input", "north", "M5", "3.420", "135.984"
   "scan_out[0]", "output", "north", "M5", "3.900", "135.984"
   "bist_fail[3]", "output", "north", "M5", "3.948", "135.984"
   "bist_mode", "input", "north", "M5", "4.428", "135.984"
   "bist_op_addr[0]", "input", "north", "M5", "4.908", "135.984"
   "bist_op_addr[1]", "input", "north", "M5", "5.388", "135.984"
   "bist_op_addr[2]", "input", "north", "M5", "5.916", "135.984"
   "bist_op_addr[3]", "input", "north", "M5", "6.396", "135.984"
   "bist_op_addr[4]", "input", "north", "M5", "7.404", "135.984"
   "bist_op_addr[5]", "input", "north", "M5", "7.932", "135.984"
   "bist_op_addr[6]", "input", "north", "M5", "8.412", "135.984"
   "scan_in[1]", "input", "north", "M5", "8.556", "135.984"
   "bist_op_addr[7]", "input", "north", "M5", "8.940", "135.984"
   "scan_out[1]", "output", "north", "M5", "9.036", "135.984"
   "bist_op_alt", "input", "north", "M5", "9.468", "135.984"
   "bist_op_data", "input", "north", "M5", "9.996", "135.984"
   "bist_op_valid", "input", "north", "M5", "10.476", "135.984"
   "bist_op_write", "input", "north", "M5", "10.956", "135.984"
   "cfg_age_limit[0]", "input", "north", "M5", "11.436", "135.984"
   "cfg_age_limit[1]", "input", "north", "M5", "11.964", "135.984"
   "cfg_age_limit[2]", "input", "north", "M5", "12.972", "135.984"
   "cfg_age_limit[3]", "input", "north", "M5", "13.452", "135.984"
   "scan_in[2]", "input", "north", "M5", "13.692", "135.984"
   "cfg_age_limit[4]", "input", "north", "M5", "13.980", "135.984"
   "scan_out[2]", "output", "north", "M5", "14.172", "135.984"
   "cfg_age_limit[5]", "input", "north", "M5", "14.556", "135.984"
   "cfg_age_limit[6]", "input", "north", "M5", "15.036", "135.984"
   "cfg_age_limit[7]", "input", "north", "M5", "15.516", "135.984"
   "cfg_drop_count[0]", "output", "north", "M5", "15.996", "135.984"
   "cfg_drop_count[1]", "output", "north", "M5", "16.524", "135.984"
   "cfg_drop_count[2]", "output", "north", "M5", "17.004", "135.984"
   "cfg_drop_count[3]", "output", "north", "M5", "18.012", "135.984"
   "cfg_drop_count[4]", "output", "north", "M5", "18.492", "135.984"
   "scan_in[3]", "input", "north", "M5", "18.780", "135.984"
   "cfg_drop_count[5]", "output", "north", "M5", "19.068", "135.984"
   "scan_out[3]", "output", "north", "M5", "19.260", "135.984"
   "cfg_drop_count[6]", "output", "north", "M5", "19.596", "135.984"
   "cfg_drop_count[7]", "output", "north", "M5", "20.076", "135.984"
   "cfg_drop_count[8]", "output", "north", "M5", "20.604", "135.984"
   "cfg_drop_count[9]", "output", "north", "M5", "21.084", "135.984"
   "cfg_drop_count[10]", "output", "north", "M5", "21.564", "135.984"
   "cfg_drop_count[11]", "output", "north", "M5", "22.044", "135.984"
   "cfg_drop_count[12]", "output", "north", "M5", "22.572", "135.984"
   "cfg_drop_count[13]", "output", "north", "M5", "23.580", "135.984"
   "scan_in[4]", "input", "north", "M5", "23.916", "135.984"
   "cfg_drop_count[14]", "output", "north", "M5", "24.108", "135.984"
   "scan_out[4]", "output", "north", "M5", "24.396", "135.984"
   "cfg_drop_count[15]", "output", "north", "M5", "24.636", "135.984"
   "disp_chan[0]", "input", "north", "M5", "25.164", "135.984"
   "disp_chan[1]", "input", "north", "M5", "25.644", "135.984"
   "disp_chan_ready[0]", "output", "north", "M5", "26.124", "135.984"
   "disp_chan_ready[1]", "output", "north", "M5", "26.604", "135.984"
   "disp_chan_ready[2]", "output", "north", "M5", "27.132", "135.984"
   "disp_chan_ready[3]", "output", "north", "M5", "27.612", "135.984"
   "disp_die[0]", "input", "north", "M5", "28.092", "135.984"
   "scan_in[5]", "input", "north", "M5", "29.052", "135.984"
   "disp_die[1]", "input", "north", "M5", "29.148", "135.984"
   "scan_out[5]", "output", "north", "M5", "29.532", "135.984"
   "disp_die[2]", "input", "north", "M5", "29.724", "135.984"
   "disp_entry[0]", "input", "north", "M5", "30.204", "135.984"
   "disp_entry[1]", "input", "north", "M5", "30.684", "135.984"
   "disp_entry[2]", "input", "north", "M5", "31.164", "135.984"
   "disp_entry[3]", "input", "north", "M5", "31.692", "135.984"
   "disp_entry[4]", "input", "north", "M5", "32.172", "135.984"
   "disp_entry[5]", "input", "north", "M5", "32.652", "135.984"
   "disp_entry[6]", "input", "north", "M5", "33.180", "135.984"
   "disp_entry[7]", "input", "north", "M5", "33.660", "135.984"
   "scan_in[6]", "input", "north", "M5", "34.380", "135.984"
   "disp_entry[8]", "input", "north", "M5", "34.716", "135.984"
   "scan_out[6]", "output", "north", "M5", "34.764", "135.984"
   "disp_entry[9]", "input", "north", "M5", "35.244", "135.984"
   "disp_entry[10]", "input", "north", "M5", "35.772", "135.984"
   "disp_entry[11]", "input", "north", "M5", "36.252", "135.984"
   "disp_entry[12]", "input", "north", "M5", "36.732", "135.984"
   "disp_entry[13]", "input", "north", "M5", "37.212", "135.984"
   "disp_entry[14]", "input", "north", "M5", "37.740", "135.984"
   "disp_entry[15]", "input", "north", "M5", "38.220", "135.984"
   "disp_entry[16]", "input", "north", "M5", "38.700", "135.984"
   "scan_in[7]", "input", "north", "M5", "39.708", "135.984"
   "disp_entry[17]", "input", "north", "M5", "39.756", "135.984"
   "scan_out[7]", "output", "north", "M5", "39.948", "135.984"
   "disp_entry[18]", "input", "north", "M5", "40.332", "135.984"
   "disp_entry[19]", "input", "north", "M5", "40.812", "135.984"
   "disp_entry[20]", "input", "north", "M5", "41.292", "135.984"
   "disp_entry[21]", "input", "north", "M5", "41.772", "135.984"
   "disp_entry[22]", "input", "north", "M5", "42.300", "135.984"
   "disp_entry[23]", "input", "north", "M5", "42.780", "135.984"
   "disp_entry[24]", "input", "north", "M5", "43.260", "135.984"
   "disp_entry[25]", "input", "north", "M5", "43.740", "135.984"
   "disp_entry[26]", "input", "north", "M5", "44.268", "135.984"
   "scan_in[8]", "input", "north", "M5", "44.316", "135.984"
   "scan_out[8]", "output", "north", "M5", "45.084", "135.984"
   "disp_entry[27]", "input", "north", "M5", "45.372", "135.984"
   "disp_entry[28]", "input", "north", "M5", "45.852", "135.984"
   "disp_entry[29]", "input", "north", "M5", "46.380", "135.984"
   "disp_entry[30]", "input", "north", "M5", "46.860", "135.984"
   "disp_entry[31]", "input", "north", "M5", "47.340", "135.984"
   "disp_entry[32]", "input", "north", "M5", "47.820", "135.984"
   "disp_entry[33]", "input", "north", "M5", "48.348", "135.984"
   "disp_entry[34]", "input", "north", "M5", "48.828", "135.984"
   "disp_entry[35]", "input", "north", "M5", "49.308", "135.984"
   "scan_in[9]", "input", "north", "M5", "49.452", "135.984"
   "scan_out[9]", "output", "north", "M5", "49.740", "135.984"
   "disp_entry[36]", "input", "north", "M5", "50.412", "135.984"
   "disp_entry[37]", "input", "north", "M5", "50.940", "135.984"
   "disp_entry[38]", "input", "north", "M5", "51.420", "135.984"
   "disp_entry[39]", "input", "north", "M5", "51.900", "135.984"
   "disp_entry[40]", "input", "north", "M5", "52.380", "135.984"
   "disp_entry[41]", "input", "north", "M5", "52.908", "135.984"
   "disp_entry[42]", "input", "north", "M5", "53.388", "135.984"
   "disp_entry[43]", "input", "north", "M5", "53.868", "135.984"
   "disp_entry[44]", "input", "north", "M5", "54.348", "135.984"
   "scan_in[10]", "input", "north", "M5", "54.684", "135.984"
   "disp_entry[45]", "input", "north", "M5", "54.924", "135.984"
   "scan_out[10]", "output", "north", "M5", "55.068", "135.984"
   "disp_entry[46]", "input", "north", "M5", "55.980", "135.984"
   "disp_entry[47]", "input", "north", "M5", "56.460", "135.984"
   "disp_entry[48]", "input", "north", "M5", "56.940", "135.984"
   "disp_entry[49]", "input", "north", "M5", "57.468", "135.984"
   "disp_entry[50]", "input", "north", "M5", "57.948", "135.984"
   "disp_entry[51]", "input", "north", "M5", "58.428", "135.984"
   "disp_entry[52]", "input", "north", "M5", "58.956", "135.984"
   "disp_entry[53]", "input", "north", "M5", "59.436", "135.984"
   "scan_in[11]", "input", "north", "M5", "59.820", "135.984"
   "disp_entry[54]", "input", "north", "M5", "59.964", "135.984"
   "scan_out[11]", "output", "north", "M5", "60.300", "135.984"
   "disp_entry[55]", "input", "north", "M5", "60.492", "135.984"
   "disp_entry[56]", "input", "north", "M5", "61.548", "135.984"
   "disp_entry[57]", "input", "north", "M5", "62.028", "135.984"
   "disp_entry[58]", "input", "north", "M5", "62.508", "135.984"
   "disp_entry[59]", "input", "north", "M5", "62.988", "135.984"
   "disp_entry[60]", "input", "north", "M5", "63.516", "135.984"
   "disp_entry[61]", "input", "north", "M5", "63.996", "135.984"
   "disp_entry[62]", "input", "north", "M5", "64.476", "135.984"
   "scan_in[12]", "input", "north", "M5", "64.956", "135.984"
   "disp_entry[63]", "input", "north", "M5", "65.004", "135.984"
   "scan_out[12]", "output", "north", "M5", "65.436", "135.984"
   "disp_turn_full", "input", "north", "M5", "65.580", "135.984"
   "disp_valid", "input", "north", "M5", "66.060", "135.984"
   "clk", "input", "north", "M5", "67.068", "135.984"
   "rst_n", "input", "north", "M5", "67.548", "135.984"
   "scan_en", "input", "north", "M5", "68.076", "135.984"
   "retire_slot[0]", "input", "north", "M5", "68.556", "135.984"
   "retire_slot[1]", "input", "north", "M5", "69.036", "135.984"
   "retire_slot[2]", "input", "north", "M5", "69.516", "135.984"
   "retire_slot[3]", "input", "north", "M5", "70.044", "135.984"
   "scan_in[13]", "input", "north", "M5", "70.092", "135.984"
   "scan_out[13]", "output", "north", "M5", "70.572", "135.984"
   "retire_slot[4]", "input", "north", "M5", "70.620", "135.984"
   "retire_slot[5]", "input", "north", "M5", "71.100", "135.984"
   "retire_valid", "input", "north", "M5", "72.156", "135.984"
   "credit_chan[0]", "output", "north", "M5", "72.636", "135.984"
   "credit_chan[1]", "output", "north", "M5", "73.116", "135.984"
   "credit_die[0]", "output", "north", "M5", "73.596", "135.984"
   "credit_die[1]", "output", "north", "M5", "74.124", "135.984"
   "credit_die[2]", "output", "north", "M5", "74.604", "135.984"
   "credit_valid", "output", "north", "M5", "75.084", "135.984"
   "scan_in[14]", "input", "north", "M5", "75.228", "135.984"
   "cpl_data[0]", "output", "north", "M5", "75.612", "135.984"
   "scan_out[14]", "output", "north", "M5", "75.708", "135.984"
   "cpl_data[1]", "output", "north", "M5", "76.188", "135.984"
   "cpl_data[2]", "output", "north", "M5", "76.668", "135.984"
   "cpl_data[3]", "output", "north", "M5", "77.676", "135.984"
   "cpl_data[4]", "output", "north", "M5", "78.156", "135.984"
   "cpl_data[5]", "output", "north", "M5", "78.684", "135.984"
   "cpl_data[6]", "output", "north", "M5", "79.164", "135.984"
   "cpl_data[7]", "output", "north", "M5", "79.644", "135.984"
   "cpl_data[8]", "output", "north", "M5", "80.124", "135.984"
   "scan_in[15]", "input", "north", "M5", "80.364", "135.984"
   "cpl_data[9]", "output", "north", "M5", "80.700", "135.984"
   "scan_out[15]", "output", "north", "M5", "80.844", "135.984"
   "cpl_data[10]", "output", "north", "M5", "81.228", "135.984"
   "cpl_data[11]", "output", "north", "M5", "81.708", "135.984"
   "cpl_data[12]", "output", "north", "M5", "82.188", "135.984"
   "cpl_data[13]", "output", "north", "M5", "83.244", "135.984"
   "cpl_data[14]", "output", "north", "M5", "83.724", "135.984"
   "cpl_data[15]", "output", "north", "M5", "84.204", "135.984"
   "cpl_data[16]", "output", "north", "M5", "84.732", "135.984"
   "cpl_data[17]", "output", "north", "M5", "85.212", "135.984"
   "scan_in[16]", "input", "north", "M5", "85.500", "135.984"
   "cpl_data[18]", "output", "north", "M5", "85.740", "135.984"
   "scan_out[16]", "output", "north", "M5", "85.980", "135.984"
   "cpl_data[19]", "output", "north", "M5", "86.268", "135.984"
   "cpl_data[20]", "output", "north", "M5", "86.796", "135.984"
   "cpl_data[21]", "output", "north", "M5", "87.276", "135.984"
   "cpl_data[22]", "output", "north", "M5", "88.284", "135.984"
   "cpl_data[23]", "output", "north", "M5", "88.764", "135.984"
   "cpl_data[24]", "output", "north", "M5", "89.292", "135.984"
   "cpl_data[25]", "output", "north", "M5", "89.772", "135.984"
   "cpl_data[26]", "output", "north", "M5", "90.252", "135.984"
   "scan_in[17]", "input", "north", "M5", "90.636", "135.984"
   "cpl_data[27]", "output", "north", "M5", "90.780", "135.984"
   "scan_out[17]", "output", "north", "M5", "91.116", "135.984"
   "cpl_data[28]", "output", "north", "M5", "91.356", "135.984"
   "cpl_data[29]", "output", "north", "M5", "91.836", "135.984"
   "cpl_data[30]", "output", "north", "M5", "92.316", "135.984"
   "cpl_data[31]", "output", "north", "M5", "92.796", "135.984"
   "cpl_data[32]", "output", "north", "M5", "93.852", "135.984"
   "cpl_data[33]", "output", "north", "M5", "94.332", "135.984"
   "cpl_data[34]", "output", "north", "M5", "94.812", "135.984"
   "cpl_data[35]", "output", "north", "M5", "95.292", "135.984"
   "scan_in[18]", "input", "north", "M5", "95.772", "135.984"
   "cpl_data[36]", "output", "north", "M5", "95.868", "135.984"
   "scan_out[18]", "output", "north", "M5", "96.252", "135.984"
   "cpl_data[37]", "output", "north", "M5", "96.396", "135.984"
   "cpl_data[38]", "output", "north", "M5", "96.876", "135.984"
   "cpl_data[39]", "output", "north", "M5", "97.404", "135.984"
   "cpl_data[40]", "output", "north", "M5", "97.884", "135.984"
   "cpl_data[41]", "output", "north", "M5", "98.364", "135.984"
   "cpl_data[42]", "output", "north", "M5", "99.372", "135.984"
   "cpl_data[43]", "output", "north", "M5", "99.900", "135.984"
   "cpl_data[44]", "output", "north", "M5", "100.380", "135.984"
   "scan_in[19]", "input", "north", "M5", "100.860", "135.984"
   "cpl_data[45]", "output", "north", "M5", "100.908", "135.984"
   "scan_out[19]", "output", "north", "M5", "101.340", "135.984"
   "cpl_data[46]", "output", "north", "M5", "101.436", "135.984"
   "cpl_data[47]", "output", "north", "M5", "101.964", "135.984"
   "cpl_data[48]", "output", "north", "M5", "102.444", "135.984"
   "cpl_ready", "input", "north", "M5", "102.924", "135.984"
   "cpl_valid", "output", "north", "M5", "103.404", "135.984"
   "chan_desc_valid[0]", "output", "south", "M5", "1.164", "0.096"
   "chan_desc_data[0]", "output", "south", "M5", "1.836", "0.096"
   "chan_desc_data[1]", "output", "south", "M5", "2.028", "0.096"
   "chan_desc_data[2]", "output", "south", "M5", "2.172", "0.096"
   "chan_desc_data[3]", "output", "south", "M5", "2.316", "0.096"
   "chan_desc_data[4]", "output", "south", "M5", "2.508", "0.096"
   "chan_desc_data[5]", "output", "south", "M5", "2.652", "0.096"
   "chan_desc_data[6]", "output", "south", "M5", "2.796", "0.096"
   "chan_desc_data[7]", "output", "south", "M5", "2.988", "0.096"
   "chan_desc_data[8]", "output", "south", "M5", "3.132", "0.096"
   "chan_desc_data[9]", "output", "south", "M5", "3.276", "0.096"
   "chan_desc_data[10]", "output", "south", "M5", "3.420", "0.096"
   "chan_desc_data[11]", "output", "south", "M5", "3.612", "0.096"
   "chan_desc_data[12]", "output", "south", "M5", "3.756", "0.096"
   "chan_desc_data[13]", "output", "south", "M5", "3.900", "0.096"
   "chan_desc_data[14]", "output", "south", "M5", "4.092", "0.096"
   "chan_desc_data[15]", "output", "south", "M5", "4.236", "0.096"
   "chan_desc_data[16]", "output", "south", "M5", "4.380", "0.096"
   "chan_desc_data[17]", "output", "south", "M5", "4.572", "0.096"
   "chan_desc_data[18]", "output", "south", "M5", "4.716", "0.096"
   "chan_desc_data[19]", "output", "south", "M5", "4.860", "0.096"
   "chan_desc_data[20]", "output", "south", "M5", "5.004", "0.096"
   "chan_desc_data[21]", "output", "south", "M5", "5.196", "0.096"
   "chan_desc_data[22]", "output", "south", "M5", "5.340", "0.096"
   "chan_desc_data[23]", "output", "south", "M5", "5.484", "0.096"
   "chan_desc_data[24]", "output", "south", "M5", "5.676", "0.096"
   "chan_desc_data[25]", "output", "south", "M5", "5.820", "0.096"
   "chan_desc_data[26]", "output", "south", "M5", "5.964", "0.096"
   "chan_desc_data[27]", "output", "south", "M5", "6.156", "0.096"
   "chan_desc_data[28]", "output", "south", "M5", "6.300", "0.096"
   "chan_desc_data[29]", "output", "south", "M5", "6.444", "0.096"
   "chan_desc_data[30]", "output", "south", "M5", "6.588", "0.096"
   "chan_desc_data[31]", "output", "south", "M5", "7.308", "0.096"
   "chan_desc_data[32]", "output", "south", "M5", "7.452", "0.096"
   "chan_desc_data[33]", "output", "south", "M5", "7.596", "0.096"
   "chan_desc_data[34]", "output", "south", "M5", "7.788", "0.096"
   "chan_desc_data[35]", "output", "south", "M5", "7.932", "0.096"
   "chan_desc_data[36]", "output", "south", "M5", "8.076", "0.096"
   "chan_desc_data[37]", "output", "south", "M5", "8.220", "0.096"
   "chan_desc_data[38]", "output", "south", "M5", "8.412", "0.096"
   "chan_desc_data[39]", "output", "south", "M5", "8.556", "0.096"
   "chan_desc_data[40]", "output", "south", "M5", "8.700", "0.096"
   "chan_desc_data[41]", "output", "south", "M5", "8.892", "0.096"
   "chan_desc_data[42]", "output", "south", "M5", "9.036", "0.096"
   "chan_desc_data[43]", "output", "south", "M5", "9.180", "0.096"
   "chan_desc_data[44]", "output", "south", "M5", "9.372", "0.096"
   "chan_desc_data[45]", "output", "south", "M5", "9.516", "0.096"
   "chan_desc_data[46]", "output", "south", "M5", "9.660", "0.096"
   "chan_desc_data[47]", "output", "south", "M5", "9.804", "0.096"
   "chan_desc_data[48]", "output", "south", "M5", "9.996", "0.096"
   "chan_desc_data[49]", "output", "south", "M5", "10.140", "0.096"
   "chan_desc_data[50]", "output", "south", "M5", "10.284", "0.096"
   "chan_desc_data[51]", "output", "south", "M5", "10.476", "0.096"
   "chan_desc_data[52]", "output", "south", "M5", "10.620", "0.096"
   "chan_desc_data[53]", "output", "south", "M5", "10.764", "0.096"
   "chan_desc_data[54]", "output", "south", "M5", "10.956", "0.096"
   "chan_desc_data[55]", "output", "south", "M5", "11.100", "0.096"
   "chan_desc_data[56]", "output", "south", "M5", "11.244", "0.096"
   "chan_desc_data[57]", "output", "south", "M5", "11.388", "0.096"
   "chan_desc_data[58]", "output", "south", "M5", "11.580", "0.096"
   "chan_desc_data[59]", "output", "south", "M5", "11.724", "0.096"
   "chan_desc_data[60]", "output", "south", "M5", "11.868", "0.096"
   "chan_desc_data[61]", "output", "south", "M5", "12.060", "0.096"
   "chan_desc_data[62]", "output", "south", "M5", "12.732", "0.096"
   "chan_desc_data[63]", "output", "south", "M5", "12.876", "0.096"
   "chan_desc_data[64]", "output", "south", "M5", "13.068", "0.096"
   "chan_desc_data[65]", "output", "south", "M5", "13.212", "0.096"
   "chan_desc_data[66]", "output", "south", "M5", "13.356", "0.096"
   "chan_desc_data[67]", "output", "south", "M5", "13.500", "0.096"
   "chan_ready[0]", "input", "south", "M5", "13.692", "0.096"
   "chan_done_valid[0]", "input", "south", "M5", "13.836", "0.096"
   "chan_done_ready[0]", "output", "south", "M5", "13.980", "0.096"
   "chan_done_data[0]", "input", "south", "M5", "14.172", "0.096"
   "chan_done_data[1]", "input", "south", "M5", "14.316", "0.096"
   "chan_done_data[2]", "input", "south", "M5", "14.460", "0.096"
   "chan_done_data[3]", "input", "south", "M5", "14.652", "0.096"
   "chan_done_data[4]", "input", "south", "M5", "14.796", "0.096"
   "chan_done_data[5]", "input", "south", "M5", "14.940", "0.096"
   "chan_done_data[6]", "input", "south", "M5", "15.084", "0.096"
   "chan_done_data[7]", "input", "south", "M5", "15.276", "0.096"
   "chan_done_data[8]", "input", "south", "M5", "15.420", "0.096"
   "chan_done_data[9]", "input", "south", "M5", "15.564", "0.096"
   "chan_done_data[10]", "input", "south", "M5", "15.756", "0.096"
   "chan_done_data[11]", "input", "south", "M5", "15.900", "0.096"
   "chan_done_data[12]", "input", "south", "M5", "16.044", "0.096"
   "chan_done_data[13]", "input", "south", "M5", "16.236", "0.096"
   "chan_done_data[14]", "input", "south", "M5", "16.380", "0.096"
   "chan_done_data[15]", "input", "south", "M5", "16.524", "0.096"
   "chan_done_data[16]", "input", "south", "M5", "16.668", "0.096"
   "chan_done_data[17]", "input", "south", "M5", "16.860", "0.096"
   "chan_done_data[18]", "input", "south", "M5", "17.004", "0.096"
   "chan_done_data[19]", "input", "south", "M5", "17.148", "0.096"
   "chan_done_data[20]", "input", "south", "M5", "17.340", "0.096"
   "chan_done_data[21]", "input", "south", "M5", "18.012", "0.096"
   "chan_done_data[22]", "input", "south", "M5", "18.156", "0.096"
   "chan_done_data[23]", "input", "south", "M5", "18.300", "0.096"
   "chan_done_data[24]", "input", "south", "M5", "18.492", "0.096"
   "chan_done_data[25]", "input", "south", "M5", "18.636", "0.096"
   "chan_done_data[26]", "input", "south", "M5", "18.780", "0.096"
   "chan_done_data[27]", "input", "south", "M5", "18.972", "0.096"
   "chan_done_data[28]", "input", "south", "M5", "19.116", "0.096"
   "chan_done_data[29]", "input", "south", "M5", "19.260", "0.096"
   "chan_done_data[30]", "input", "south", "M5", "19.452", "0.096"
   "chan_done_data[31]", "input", "south", "M5", "19.596", "0.096"
   "chan_done_data[32]", "input", "south", "M5", "19.740", "0.096"
   "chan_done_data[33]", "input", "south", "M5", "19.884", "0.096"
   "chan_done_data[34]", "input", "south", "M5", "20.076", "0.096"
   "chan_done_data[35]", "input", "south", "M5", "20.220", "0.096"
   "chan_done_data[36]", "input", "south", "M5", "20.364", "0.096"
   "chan_done_data[37]", "input", "south", "M5", "20.556", "0.096"
   "chan_done_data[38]", "input", "south", "M5", "20.700", "0.096"
   "chan_done_data[39]", "input", "south", "M5", "20.844", "0.096"
   "chan_done_data[40]", "input", "south", "M5", "21.036", "0.096"
   "chan_done_data[41]", "input", "south", "M5", "21.180", "0.096"
   "chan_done_data[42]", "input", "south", "M5", "21.324", "0.096"
   "chan_done_data[43]", "input", "south", "M5", "21.468", "0.096"
   "chan_done_data[44]", "input", "south", "M5", "21.660", "0.096"
   "chan_done_data[45]", "input", "south", "M5", "21.804", "0.096"
   "chan_done_data[46]", "input", "south", "M5", "21.948", "0.096"
   "chan_done_data[47]", "input", "south", "M5", "22.140", "0.096"
   "chan_done_data[48]", "input", "south", "M5", "22.284", "0.096"
   "chan_done_data[49]", "input", "south", "M5", "22.428", "0.096"
   "chan_done_data[50]", "input", "south", "M5", "22.620", "0.096"
   "chan_done_data[51]", "input", "south", "M5", "22.764", "0.096"
   "chan_desc_valid[1]", "output", "south", "M5", "23.484", "0.096"
   "chan_desc_data[68]", "output", "south", "M5", "23.628", "0.096"
   "chan_desc_data[69]", "output", "south", "M5", "23.820", "0.096"
   "chan_desc_data[70]", "output", "south", "M5", "23.964", "0.096"
   "chan_desc_data[71]", "output", "south", "M5", "24.108", "0.096"
   "chan_desc_data[72]", "output", "south", "M5", "24.300", "0.096"
   "chan_desc_data[73]", "output", "south", "M5", "24.444", "0.096"
   "chan_desc_data[74]", "output", "south", "M5", "24.588", "0.096"
   "chan_desc_data[75]", "output", "south", "M5", "24.780", "0.096"
   "chan_desc_data[76]", "output", "south", "M5", "24.924", "0.096"
   "chan_desc_data[77]", "output", "south", "M5", "25.068", "0.096"
   "chan_desc_data[78]", "output", "south", "M5", "25.212", "0.096"
   "chan_desc_data[79]", "output", "south", "M5", "25.404", "0.096"
   "chan_desc_data[80]", "output", "south", "M5", "25.548", "0.096"
   "chan_desc_data[81]", "output", "south", "M5", "25.692", "0.096"
   "chan_desc_data[82]", "output", "south", "M5", "25.884", "0.096"
   "chan_desc_data[83]", "output", "south", "M5", "26.028", "0.096"
   "chan_desc_data[84]", "output", "south", "M5", "26.172", "0.096"
   "chan_desc_data[85]", "output", "south", "M5", "26.364", "0.096"
   "chan_desc_data[86]", "output", "south", "M5", "26.508", "0.096"
   "chan_desc_data[87]", "output", "south", "M5", "26.652", "0.096"
   "chan_desc_data[88]", "output", "south", "M5", "26.796", "0.096"
   "chan_desc_data[89]", "output", "south", "M5", "26.988", "0.096"
   "chan_desc_data[90]", "output", "south", "M5", "27.132", "0.096"
   "chan_desc_data[91]", "output", "south", "M5", "27.276", "0.096"
   "chan_desc_data[92]", "output", "south", "M5", "27.468", "0.096"
   "chan_desc_data[93]", "output", "south", "M5", "27.612", "0.096"
   "chan_desc_data[94]", "output", "south", "M5", "27.756", "0.096"
   "chan_desc_data[95]", "output", "south", "M5", "27.948", "0.096"
   "chan_desc_data[96]", "output", "south", "M5", "28.092", "0.096"
   "chan_desc_data[97]", "output", "south", "M5", "28.236", "0.096"
   "chan_desc_data[98]", "output", "south", "M5", "28.908", "0.096"
   "chan_desc_data[99]", "output", "south", "M5", "29.100", "0.096"
   "chan_desc_data[100]", "output", "south", "M5", "29.244", "0.096"
   "chan_desc_data[101]", "output", "south", "M5", "29.388", "0.096"
   "chan_desc_data[102]", "output", "south", "M5", "29.580", "0.096"
   "chan_desc_data[103]", "output", "south", "M5", "29.724", "0.096"
   "chan_desc_data[104]", "output", "south", "M5", "29.868", "0.096"
   "chan_desc_data[105]", "output", "south", "M5", "30.012", "0.096"
   "chan_desc_data[106]", "output", "south", "M5", "30.204", "0.096"
   "chan_desc_data[107]", "output", "south", "M5", "30.348", "0.096"
   "chan_desc_data[108]", "output", "south", "M5", "30.492", "0.096"
   "chan_desc_data[109]", "output", "south", "M5", "30.684", "0.096"
   "chan_desc_data[110]", "output", "south", "M5", "30.828", "0.096"
   "chan_desc_data[111]", "output", "south", "M5", "30.972", "0.096"
   "chan_desc_data[112]", "output", "south", "M5", "31.164", "0.096"
   "chan_desc_data[113]", "output", "south", "M5", "31.308", "0.096"
   "chan_desc_data[114]", "output", "south", "M5", "31.452", "0.096"
   "chan_desc_data[115]", "output", "south", "M5", "31.596", "0.096"
   "chan_desc_data[116]", "output", "south", "M5", "31.788", "0.096"
   "chan_desc_data[117]", "output", "south", "M5", "31.932", "0.096"
   "chan_desc_data[118]", "output", "south", "M5", "32.076", "0.096"
   "chan_desc_data[119]", "output", "south", "M5", "32.268", "0.096"
   "chan_desc_data[120]", "output", "south", "M5", "32.412", "0.096"
   "chan_desc_data[121]", "output", "south", "M5", "32.556", "0.096"
   "chan_desc_data[122]", "output", "south", "M5", "32.748", "0.096"
   "chan_desc_data[123]", "output", "south", "M5", "32.892", "0.096"
   "chan_desc_data[124]", "output", "south", "M5", "33.036", "0.096"
   "chan_desc_data[125]", "output", "south", "M5", "33.180", "0.096"
   "chan_desc_data[126]", "output", "south", "M5", "33.372", "0.096"
   "chan_desc_data[127]", "output", "south", "M5", "33.516", "0.096"
   "chan_desc_data[128]", "output", "south", "M5", "33.660", "0.096"
   "chan_desc_data[129]", "output", "south", "M5", "34.380", "0.096"
   "chan_desc_data[130]", "output", "south", "M5", "34.524", "0.096"
   "chan_desc_data[131]", "output", "south", "M5", "34.668", "0.096"
   "chan_desc_data[132]", "output", "south", "M5", "34.860", "0.096"
   "chan_desc_data[133]", "output", "south", "M5", "35.004", "0.096"
   "chan_desc_data[134]", "output", "south", "M5", "35.148", "0.096"
   "chan_desc_data[135]", "output", "south", "M5", "35.292", "0.096"
   "chan_ready[1]", "input", "south", "M5", "35.484", "0.096"
   "chan_done_valid[1]", "input", "south", "M5", "35.628", "0.096"
   "chan_done_ready[1]", "output", "south", "M5", "35.772", "0.096"
   "chan_done_data[52]", "input", "south", "M5", "35.964", "0.096"
   "chan_done_data[53]", "input", "south", "M5", "36.108", "0.096"
   "chan_done_data[54]", "input", "south", "M5", "36.252", "0.096"
   "chan_done_data[55]", "input", "south", "M5", "36.444", "0.096"
   "chan_done_data[56]", "input", "south", "M5", "36.588", "0.096"
   "chan_done_data[57]", "input", "south", "M5", "36.732", "0.096"
   "chan_done_data[58]", "input", "south", "M5", "36.876", "0.096"
   "chan_done_data[59]", "input", "south", "M5", "37.068", "0.096"
   "chan_done_data[60]", "input", "south", "M5", "37.212", "0.096"
   "chan_done_data[61]", "input", "south", "M5", "37.356", "0.096"
   "chan_done_data[62]", "input", "south", "M5", "37.548", "0.096"
   "chan_done_data[63]", "input", "south", "M5", "37.692", "0.096"
   "chan_done_data[64]", "input", "south", "M5", "37.836", "0.096"
   "chan_done_data[65]", "input", "south", "M5", "38.028", "0.096"
   "chan_done_data[66]", "input", "south", "M5", "38.172", "0.096"
   "chan_done_data[67]", "input", "south", "M5", "38.316", "0.096"
   "chan_done_data[68]", "input", "south", "M5", "38.460", "0.096"
   "chan_done_data[69]", "input", "south", "M5", "38.652", "0.096"
   "chan_done_data[70]", "input", "south", "M5", "38.796", "0.096"
   "chan_done_data[71]", "input", "south", "M5", "38.940", "0.096"
   "chan_done_data[72]", "input", "south", "M5", "39.660", "0.096"
   "chan_done_data[73]", "input", "south", "M5", "39.804", "0.096"
   "chan_done_data[74]", "input", "south", "M5", "39.948", "0.096"
   "chan_done_data[75]", "input", "south", "M5", "40.092", "0.096"
   "chan_done_data[76]", "input", "south", "M5", "40.284", "0.096"
   "chan_done_data[77]", "input", "south", "M5", "40.428", "0.096"
   "chan_done_data[78]", "input", "south", "M5", "40.572", "0.096"
   "chan_done_data[79]", "input", "south", "M5", "40.764", "0.096"
   "chan_done_data[80]", "input", "south", "M5", "40.908", "0.096"
   "chan_done_data[81]", "input", "south", "M5", "41.052", "0.096"
   "chan_done_data[82]", "input", "south", "M5", "41.244", "0.096"
   "chan_done_data[83]", "input", "south", "M5", "41.388", "0.096"
   "chan_done_data[84]", "input", "south", "M5", "41.532", "0.096"
   "chan_done_data[85]", "input", "south", "M5", "41.676", "0.096"
   "chan_done_data[86]", "input", "south", "M5", "41.868", "0.096"
   "chan_done_data[87]", "input", "south", "M5", "42.012", "0.096"
   "chan_done_data[88]", "input", "south", "M5", "42.156", "0.096"
   "chan_done_data[89]", "input", "south", "M5", "42.348", "0.096"
   "chan_done_data[90]", "input", "south", "M5", "42.492", "0.096"
   "chan_done_data[91]", "input", "south", "M5", "42.636", "0.096"
   "chan_done_data[92]", "input", "south", "M5", "42.828", "0.096"
   "chan_done_data[93]", "input", "south", "M5", "42.972", "0.096"
   "chan_done_data[94]", "input", "south", "M5", "43.116", "0.096"
   "chan_done_data[95]", "input", "south", "M5", "43.260", "0.096"
   "chan_done_data[96]", "input", "south", "M5", "43.452", "0.096"
   "chan_done_data[97]", "input", "south", "M5", "43.596", "0.096"
   "chan_done_data[98]", "input", "south", "M5", "43.740", "0.096"
   "chan_done_data[99]", "input", "south", "M5", "43.932", "0.096"
   "chan_done_data[100]", "input", "south", "M5", "44.076", "0.096"
   "chan_done_data[101]", "input", "south", "M5", "44.220", "0.096"
   "chan_done_data[102]", "input", "south", "M5", "44.412", "0.096"
   "chan_done_data[103]", "input", "south", "M5", "45.084", "0.096"
   "lane_req_valid[0]", "output", "south", "M5", "45.708", "0.096"
   "lane_req_data[0]", "output", "south", "M5", "45.900", "0.096"
   "lane_req_data[1]", "output", "south", "M5", "46.044", "0.096"
   "lane_req_data[2]", "output", "south", "M5", "46.188", "0.096"
   "lane_req_data[3]", "output", "south", "M5", "46.380", "0.096"
   "lane_req_data[4]", "output", "south", "M5", "46.524", "0.096"
   "lane_req_data[5]", "output", "south", "M5", "46.668", "0.096"
   "lane_req_data[6]", "output", "south", "M5", "46.860", "0.096"
   "lane_req_data[7]", "output", "south", "M5", "47.004", "0.096"
   "lane_req_data[8]", "output", "south", "M5", "47.148", "0.096"
   "lane_req_data[9]", "output", "south", "M5", "47.340", "0.096"
   "lane_req_data[10]", "output", "south", "M5", "47.484", "0.096"
   "lane_req_data[11]", "output", "south", "M5", "47.628", "0.096"
   "lane_req_data[12]", "output", "south", "M5", "47.820", "0.096"
   "lane_req_data[13]", "output", "south", "M5", "47.964", "0.096"
   "lane_req_data[14]", "output", "south", "M5", "48.108", "0.096"
   "lane_req_data[15]", "output", "south", "M5", "48.300", "0.096"
   "lane_req_data[16]", "output", "south", "M5", "48.444", "0.096"
   "lane_req_data[17]", "output", "south", "M5", "48.636", "0.096"
   "lane_req_data[18]", "output", "south", "M5", "48.780", "0.096"
   "lane_req_data[19]", "output", "south", "M5", "48.924", "0.096"
   "lane_req_data[20]", "output", "south", "M5", "49.116", "0.096"
   "lane_req_data[21]", "output", "south", "M5", "49.260", "0.096"
   "lane_req_data[22]", "output", "south", "M5", "49.404", "0.096"
   "lane_req_data[23]", "output", "south", "M5", "49.596", "0.096"
   "lane_req_data[24]", "output", "south", "M5", "49.740", "0.096"
   "lane_req_data[25]", "output", "south", "M5", "50.412", "0.096"
   "lane_req_data[26]", "output", "south", "M5", "50.604", "0.096"
   "lane_req_data[27]", "output", "south", "M5", "50.748", "0.096"
   "lane_req_data[28]", "output", "south", "M5", "50.892", "0.096"
   "lane_req_data[29]", "output", "south", "M5", "51.084", "0.096"
   "lane_req_data[30]", "output", "south", "M5", "51.228", "0.096"
   "lane_req_data[31]", "output", "south", "M5", "51.372", "0.096"
   "lane_req_data[32]", "output", "south", "M5", "51.564", "0.096"
   "lane_req_data[33]", "output", "south", "M5", "51.708", "0.096"
   "lane_req_data[34]", "output", "south", "M5", "51.852", "0.096"
   "lane_ready[0]", "input", "south", "M5", "52.044", "0.096"
   "lane_req_valid[1]", "output", "south", "M5", "52.716", "0.096"
   "lane_req_data[35]", "output", "south", "M5", "52.908", "0.096"
   "lane_req_data[36]", "output", "south", "M5", "53.052", "0.096"
   "lane_req_data[37]", "output", "south", "M5", "53.196", "0.096"
   "lane_req_data[38]", "output", "south", "M5", "53.388", "0.096"
   "lane_req_data[39]", "output", "south", "M5", "53.532", "0.096"
   "lane_req_data[40]", "output", "south", "M5", "53.676", "0.096"
   "lane_req_data[41]", "output", "south", "M5", "53.868", "0.096"
   "lane_req_data[42]", "output", "south", "M5", "54.012", "0.096"
   "lane_req_data[43]", "output", "south", "M5", "54.156", "0.096"
   "lane_req_data[44]", "output", "south", "M5", "54.348", "0.096"
   "lane_req_data[45]", "output", "south", "M5", "54.492", "0.096"
   "lane_req_data[46]", "output", "south", "M5", "54.636", "0.096"
   "lane_req_data[47]", "output", "south", "M5", "54.828", "0.096"
   "lane_req_data[48]", "output", "south", "M5", "54.972", "0.096"
   "lane_req_data[49]", "output", "south", "M5", "55.116", "0.096"
   "lane_req_data[50]", "output", "south", "M5", "55.836", "0.096"
   "lane_req_data[51]", "output", "south", "M5", "55.980", "0.096"
   "lane_req_data[52]", "output", "south", "M5", "56.172", "0.096"
   "lane_req_data[53]", "output", "south", "M5", "56.316", "0.096"
   "lane_req_data[54]", "output", "south", "M5", "56.460", "0.096"
   "lane_req_data[55]", "output", "south", "M5", "56.652", "0.096"
   "lane_req_data[56]", "output", "south", "M5", "56.796", "0.096"
   "lane_req_data[57]", "output", "south", "M5", "56.940", "0.096"
   "lane_req_data[58]", "output", "south", "M5", "57.132", "0.096"
   "lane_req_data[59]", "output", "south", "M5", "57.276", "0.096"
   "lane_req_data[60]", "output", "south", "M5", "57.420", "0.096"
   "lane_req_data[61]", "output", "south", "M5", "57.612", "0.096"
   "lane_req_data[62]", "output", "south", "M5", "57.756", "0.096"
   "lane_req_data[63]", "output", "south", "M5", "57.900", "0.096"
   "lane_req_data[64]", "output", "south", "M5", "58.092", "0.096"
   "lane_req_data[65]", "output", "south", "M5", "58.236", "0.096"
   "lane_req_data[66]", "output", "south", "M5", "58.380", "0.096"
   "lane_req_data[67]", "output", "south", "M5", "58.572", "0.096"
   "lane_req_data[68]", "output", "south", "M5", "58.716", "0.096"
   "lane_req_data[69]", "output", "south", "M5", "58.860", "0.096"
   "lane_ready[1]", "input", "south", "M5", "59.052", "0.096"
   "chan_desc_valid[2]", "output", "south", "M5", "59.676", "0.096"
   "chan_desc_data[136]", "output", "south", "M5", "59.820", "0.096"
   "chan_desc_data[137]", "output", "south", "M5", "60.012", "0.096"
   "chan_desc_data[138]", "output", "south", "M5", "60.156", "0.096"
   "chan_desc_data[139]", "output", "south", "M5", "60.300", "0.096"
   "chan_desc_data[140]", "output", "south", "M5", "60.492", "0.096"
   "chan_desc_data[141]", "output", "south", "M5", "60.636", "0.096"
   "chan_desc_data[142]", "output", "south", "M5", "61.308", "0.096"
   "chan_desc_data[143]", "output", "south", "M5", "61.500", "0.096"
   "chan_desc_data[144]", "output", "south", "M5", "61.644", "0.096"
   "chan_desc_data[145]", "output", "south", "M5", "61.788", "0.096"
   "chan_desc_data[146]", "output", "south", "M5", "61.980", "0.096"
   "chan_desc_data[147]", "output", "south", "M5", "62.124", "0.096"
   "chan_desc_data[148]", "output", "south", "M5", "62.268", "0.096"
   "chan_desc_data[149]", "output", "south", "M5", "62.412", "0.096"
   "chan_desc_data[150]", "output", "south", "M5", "62.604", "0.096"
   "chan_desc_data[151]", "output", "south", "M5", "62.748", "0.096"
   "chan_desc_data[152]", "output", "south", "M5", "62.892", "0.096"
   "chan_desc_data[153]", "output", "south", "M5", "63.084", "0.096"
   "chan_desc_data[154]", "output", "south", "M5", "63.228", "0.096"
   "chan_desc_data[155]", "output", "south", "M5", "63.372", "0.096"
   "chan_desc_data[156]", "output", "south", "M5", "63.564", "0.096"
   "chan_desc_data[157]", "output", "south", "M5", "63.708", "0.096"
   "chan_desc_data[158]", "output", "south", "M5", "63.852", "0.096"
   "chan_desc_data[159]", "output", "south", "M5", "64.044", "0.096"
   "chan_desc_data[160]", "output", "south", "M5", "64.188", "0.096"
   "chan_desc_data[161]", "output", "south", "M5", "64.332", "0.096"
   "chan_desc_data[162]", "output", "south", "M5", "64.476", "0.096"
   "chan_desc_data[163]", "output", "south", "M5", "64.668", "0.096"
   "chan_desc_data[164]", "output", "south", "M5", "64.812", "0.096"
   "chan_desc_data[165]", "output", "south", "M5", "64.956", "0.096"
   "chan_desc_data[166]", "output", "south", "M5", "65.148", "0.096"
   "chan_desc_data[167]", "output", "south", "M5", "65.292", "0.096"
   "chan_desc_data[168]", "output", "south", "M5", "65.436", "0.096"
   "chan_desc_data[169]", "output", "south", "M5", "65.628", "0.096"
   "chan_desc_data[170]", "output", "south", "M5", "65.772", "0.096"
   "chan_desc_data[171]", "output", "south", "M5", "65.916", "0.096"
   "chan_desc_data[172]", "output", "south", "M5", "66.060", "0.096"
   "chan_desc_data[173]", "output", "south", "M5", "66.780", "0.096"
   "chan_desc_data[174]", "output", "south", "M5", "66.924", "0.096"
   "chan_desc_data[175]", "output", "south", "M5", "67.068", "0.096"
   "chan_desc_data[176]", "output", "south", "M5", "67.260", "0.096"
   "chan_desc_data[177]", "output", "south", "M5", "67.404", "0.096"
   "chan_desc_data[178]", "output", "south", "M5", "67.548", "0.096"
   "chan_desc_data[179]", "output", "south", "M5", "67.740", "0.096"
   "chan_desc_data[180]", "output", "south", "M5", "67.884", "0.096"
   "chan_desc_data[181]", "output", "south", "M5", "68.028", "0.096"
   "chan_desc_data[182]", "output", "south", "M5", "68.220", "0.096"
   "chan_desc_data[183]", "output", "south", "M5", "68.364", "0.096"
   "chan_desc_data[184]", "output", "south", "M5", "68.508", "0.096"
   "chan_desc_data[185]", "output", "south", "M5", "68.652", "0.096"
   "chan_desc_data[186]", "output", "south", "M5", "68.844", "0.096"
   "chan_desc_data[187]", "output", "south", "M5", "68.988", "0.096"
   "chan_desc_data[188]", "output", "south", "M5", "69.132", "0.096"
   "chan_desc_data[189]", "output", "south", "M5", "69.324", "0.096"
   "chan_desc_data[190]", "output", "south", "M5", "69.468", "0.096"
   "chan_desc_data[191]", "output", "south", "M5", "69.612", "0.096"
   "chan_desc_data[192]", "output", "south", "M5", "69.804", "0.096"
   "chan_desc_data[193]", "output", "south", "M5", "69.948", "0.096"
   "chan_desc_data[194]", "output", "south", "M5", "70.092", "0.096"
   "chan_desc_data[195]", "output", "south", "M5", "70.284", "0.096"
   "chan_desc_data[196]", "output", "south", "M5", "70.428", "0.096"
   "chan_desc_data[197]", "output", "south", "M5", "70.572", "0.096"
   "chan_desc_data[198]", "output", "south", "M5", "70.716", "0.096"
   "chan_desc_data[199]", "output", "south", "M5", "70.908", "0.096"
   "chan_desc_data[200]", "output", "south", "M5", "71.052", "0.096"
   "chan_desc_data[201]", "output", "south", "M5", "71.196", "0.096"
   "chan_desc_data[202]", "output", "south", "M5", "71.388", "0.096"
   "chan_desc_data[203]", "output", "south", "M5", "72.060", "0.096"
   "chan_ready[2]", "input", "south", "M5", "72.204", "0.096"
   "chan_done_valid[2]", "input", "south", "M5", "72.396", "0.096"
   "chan_done_ready[2]", "output", "south", "M5", "72.540", "0.096"
   "chan_done_data[104]", "input", "south", "M5", "72.684", "0.096"
   "chan_done_data[105]", "input", "south", "M5", "72.876", "0.096"
   "chan_done_data[106]", "input", "south", "M5", "73.020", "0.096"
   "chan_done_data[107]", "input", "south", "M5", "73.164", "0.096"
   "chan_done_data[108]", "input", "south", "M5", "73.308", "0.096"
   "chan_done_data[109]", "input", "south", "M5", "73.500", "0.096"
   "chan_done_data[110]", "input", "south", "M5", "73.644", "0.096"
   "chan_done_data[111]", "input", "south", "M5", "73.788", "0.096"
   "chan_done_data[112]", "input", "south", "M5", "73.980", "0.096"
   "chan_done_data[113]", "input", "south", "M5", "74.124", "0.096"
   "chan_done_data[114]", "input", "south", "M5", "74.268", "0.096"
   "chan_done_data[115]", "input", "south", "M5", "74.460", "0.096"
   "chan_done_data[116]", "input", "south", "M5", "74.604", "0.096"
   "chan_done_data[117]", "input", "south", "M5", "74.748", "0.096"
   "chan_done_data[118]", "input", "south", "M5", "74.940", "0.096"
   "chan_done_data[119]", "input", "south", "M5", "75.084", "0.096"
   "chan_done_data[120]", "input", "south", "M5", "75.228", "0.096"
   "chan_done_data[121]", "input", "south", "M5", "75.372", "0.096"
   "chan_done_data[122]", "input", "south", "M5", "75.564", "0.096"
   "chan_done_data[123]", "input", "south", "M5", "75.708", "0.096"
   "chan_done_data[124]", "input", "south", "M5", "75.852", "0.096"
   "chan_done_data[125]", "input", "south", "M5", "76.044", "0.096"
   "chan_done_data[126]", "input", "south", "M5", "76.188", "0.096"
   "chan_done_data[127]", "input", "south", "M5", "76.332", "0.096"
   "chan_done_data[128]", "input", "south", "M5", "76.524", "0.096"
   "chan_done_data[129]", "input", "south", "M5", "76.668", "0.096"
   "chan_done_data[130]", "input", "south", "M5", "76.812", "0.096"
   "chan_done_data[131]", "input", "south", "M5", "77.484", "0.096"
   "chan_done_data[132]", "input", "south", "M5", "77.676", "0.096"
   "chan_done_data[133]", "input", "south", "M5", "77.820", "0.096"
   "chan_done_data[134]", "input", "south", "M5", "77.964", "0.096"
   "chan_done_data[135]", "input", "south", "M5", "78.156", "0.096"
   "chan_done_data[136]", "input", "south", "M5", "78.300", "0.096"
   "chan_done_data[137]", "input", "south", "M5", "78.444", "0.096"
   "chan_done_data[138]", "input", "south", "M5", "78.636", "0.096"
   "chan_done_data[139]", "input", "south", "M5", "78.780", "0.096"
   "chan_done_data[140]", "input", "south", "M5", "78.924", "0.096"
   "chan_done_data[141]", "input", "south", "M5", "79.116", "0.096"
   "chan_done_data[142]", "input", "south", "M5", "79.260", "0.096"
   "chan_done_data[143]", "input", "south", "M5", "79.404", "0.096"
   "chan_done_data[144]", "input", "south", "M5", "79.548", "0.096"
   "chan_done_data[145]", "input", "south", "M5", "79.740", "0.096"
   "chan_done_data[146]", "input", "south", "M5", "79.884", "0.096"
   "chan_done_data[147]", "input", "south", "M5", "80.028", "0.096"
   "chan_done_data[148]", "input", "south", "M5", "80.220", "0.096"
   "chan_done_data[149]", "input", "south", "M5", "80.364", "0.096"
   "chan_done_data[150]", "input", "south", "M5", "80.508", "0.096"
   "chan_done_data[151]", "input", "south", "M5", "80.700", "0.096"
   "chan_done_data[152]", "input", "south", "M5", "80.844", "0.096"
   "chan_done_data[153]", "input", "south", "M5", "80.988", "0.096"
   "chan_done_data[154]", "input", "south", "M5", "81.180", "0.096"
   "chan_done_data[155]", "input", "south", "M5", "81.324", "0.096"
   "chan_desc_valid[3]", "output", "south", "M5", "81.996", "0.096"
   "chan_desc_data[204]", "output", "south", "M5", "82.140", "0.096"
   "chan_desc_data[205]", "output", "south", "M5", "82.860", "0.096"
   "chan_desc_data[206]", "output", "south", "M5", "83.004", "0.096"
   "chan_desc_data[207]", "output", "south", "M5", "83.148", "0.096"
   "chan_desc_data[208]", "output", "south", "M5", "83.340", "0.096"
   "chan_desc_data[209]", "output", "south", "M5", "83.484", "0.096"
   "chan_desc_data[210]", "output", "south", "M5", "83.628", "0.096"
   "chan_desc_data[211]", "output", "south", "M5", "83.820", "0.096"
   "chan_desc_data[212]", "output", "south", "M5", "83.964", "0.096"
   "chan_desc_data[213]", "output", "south", "M5", "84.108", "0.096"
   "chan_desc_data[214]", "output", "south", "M5", "84.252", "0.096"
   "chan_desc_data[215]", "output", "south", "M5", "84.444", "0.096"
   "chan_desc_data[216]", "output", "south", "M5", "84.588", "0.096"
   "chan_desc_data[217]", "output", "south", "M5", "84.732", "0.096"
   "chan_desc_data[218]", "output", "south", "M5", "84.924", "0.096"
   "chan_desc_data[219]", "output", "south", "M5", "85.068", "0.096"
   "chan_desc_data[220]", "output", "south", "M5", "85.212", "0.096"
   "chan_desc_data[221]", "output", "south", "M5", "85.404", "0.096"
   "chan_desc_data[222]", "output", "south", "M5", "85.548", "0.096"
   "chan_desc_data[223]", "output", "south", "M5", "85.692", "0.096"
   "chan_desc_data[224]", "output", "south", "M5", "85.836", "0.096"
   "chan_desc_data[225]", "output", "south", "M5", "86.028", "0.096"
   "chan_desc_data[226]", "output", "south", "M5", "86.172", "0.096"
   "chan_desc_data[227]", "output", "south", "M5", "86.316", "0.096"
   "chan_desc_data[228]", "output", "south", "M5", "86.508", "0.096"
   "chan_desc_data[229]", "output", "south", "M5", "86.652", "0.096"
   "chan_desc_data[230]", "output", "south", "M5", "86.796", "0.096"
   "chan_desc_data[231]", "output", "south", "M5", "86.988", "0.096"
   "chan_desc_data[232]", "output", "south", "M5", "87.132", "0.096"
   "chan_desc_data[233]", "output", "south", "M5", "87.276", "0.096"
   "chan_desc_data[234]", "output", "south", "M5", "87.420", "0.096"
   "chan_desc_data[235]", "output", "south", "M5", "87.612", "0.096"
   "chan_desc_data[236]", "output", "south", "M5", "88.284", "0.096"
   "chan_desc_data[237]", "output", "south", "M5", "88.428", "0.096"
   "chan_desc_data[238]", "output", "south", "M5", "88.620", "0.096"
   "chan_desc_data[239]", "output", "south", "M5", "88.764", "0.096"
   "chan_desc_data[240]", "output", "south", "M5", "88.908", "0.096"
   "chan_desc_data[241]", "output", "south", "M5", "89.052", "0.096"
   "chan_desc_data[242]", "output", "south", "M5", "89.244", "0.096"
   "chan_desc_data[243]", "output", "south", "M5", "89.388", "0.096"
   "chan_desc_data[244]", "output", "south", "M5", "89.532", "0.096"
   "chan_desc_data[245]", "output", "south", "M5", "89.724", "0.096"
   "chan_desc_data[246]", "output", "south", "M5", "89.868", "0.096"
   "chan_desc_data[247]", "output", "south", "M5", "90.012", "0.096"
   "chan_desc_data[248]", "output", "south", "M5", "90.204", "0.096"
   "chan_desc_data[249]", "output", "south", "M5", "90.348", "0.096"
   "chan_desc_data[250]", "output", "south", "M5", "90.492", "0.096"
   "chan_desc_data[251]", "output", "south", "M5", "90.636", "0.096"
   "chan_desc_data[252]", "output", "south", "M5", "90.828", "0.096"
   "chan_desc_data[253]", "output", "south", "M5", "90.972", "0.096"
   "chan_desc_data[254]", "output", "south", "M5", "91.116", "0.096"
   "chan_desc_data[255]", "output", "south", "M5", "91.308", "0.096"
   "chan_desc_data[256]", "output", "south", "M5", "91.452", "0.096"
   "chan_desc_data[257]", "output", "south", "M5", "91.596", "0.096"
   "chan_desc_data[258]", "output", "south", "M5", "91.788", "0.096"
   "chan_desc_data[259]", "output", "south", "M5", "91.932", "0.096"
   "chan_desc_data[260]", "output", "south", "M5", "92.076", "0.096"
   "chan_desc_data[261]", "output", "south", "M5", "92.220", "0.096"
   "chan_desc_data[262]", "output", "south", "M5", "92.412", "0.096"
   "chan_desc_data[263]", "output", "south", "M5", "92.556", "0.096"
   "chan_desc_data[264]", "output", "south", "M5", "92.700", "0.096"
   "chan_desc_data[265]", "output", "south", "M5", "92.892", "0.096"
   "chan_desc_data[266]", "output", "south", "M5", "93.036", "0.096"
   "chan_desc_data[267]", "output", "south", "M5", "93.708", "0.096"
   "chan_desc_data[268]", "output", "south", "M5", "93.900", "0.096"
   "chan_desc_data[269]", "output", "south", "M5", "94.044", "0.096"
   "chan_desc_data[270]", "output", "south", "M5", "94.188", "0.096"
   "chan_desc_data[271]", "output", "south", "M5", "94.332", "0.096"
   "chan_ready[3]", "input", "south", "M5", "94.524", "0.096"
   "chan_done_valid[3]", "input", "south", "M5", "94.668", "0.096"
   "chan_done_ready[3]", "output", "south", "M5", "94.812", "0.096"
   "chan_done_data[156]", "input", "south", "M5", "95.004", "0.096"
   "chan_done_data[157]", "input", "south", "M5", "95.148", "0.096"
   "chan_done_data[158]", "input", "south", "M5", "95.292", "0.096"
   "chan_done_data[159]", "input", "south", "M5", "95.484", "0.096"
   "chan_done_data[160]", "input", "south", "M5", "95.628", "0.096"
   "chan_done_data[161]", "input", "south", "M5", "95.772", "0.096"
   "chan_done_data[162]", "input", "south", "M5", "95.916", "0.096"
   "chan_done_data[163]", "input", "south", "M5", "96.108", "0.096"
   "chan_done_data[164]", "input", "south", "M5", "96.252", "0.096"
   "chan_done_data[165]", "input", "south", "M5", "96.396", "0.096"
   "chan_done_data[166]", "input", "south", "M5", "96.588", "0.096"
   "chan_done_data[167]", "input", "south", "M5", "96.732", "0.096"
   "chan_done_data[168]", "input", "south", "M5", "96.876", "0.096"
   "chan_done_data[169]", "input", "south", "M5", "97.068", "0.096"
   "chan_done_data[170]", "input", "south", "M5", "97.212", "0.096"
   "chan_done_data[171]", "input", "south", "M5", "97.356", "0.096"
   "chan_done_data[172]", "input", "south", "M5", "97.500", "0.096"
   "chan_done_data[173]", "input", "south", "M5", "97.692", "0.096"
   "chan_done_data[174]", "input", "south", "M5", "97.836", "0.096"
   "chan_done_data[175]", "input", "south", "M5", "97.980", "0.096"
   "chan_done_data[176]", "input", "south", "M5", "98.172", "0.096"
   "chan_done_data[177]", "input", "south", "M5", "98.316", "0.096"
   "chan_done_data[178]", "input", "south", "M5", "98.460", "0.096"
   "chan_done_data[179]", "input", "south", "M5", "99.132", "0.096"
   "chan_done_data[180]", "input", "south", "M5", "99.324", "0.096"
   "chan_done_data[181]", "input", "south", "M5", "99.468", "0.096"
   "chan_done_data[182]", "input", "south", "M5", "99.612", "0.096"
   "chan_done_data[183]", "input", "south", "M5", "99.804", "0.096"
   "chan_done_data[184]", "input", "south", "M5", "99.948", "0.096"
   "chan_done_data[185]", "input", "south", "M5", "100.092", "0.096"
   "chan_done_data[186]", "input", "south", "M5", "100.284", "0.096"
   "chan_done_data[187]", "input", "south", "M5", "100.428", "0.096"
   "chan_done_data[188]", "input", "south", "M5", "100.572", "0.096"
   "chan_done_data[189]", "input", "south", "M5", "100.716", "0.096"
   "chan_done_data[190]", "input", "south", "M5", "100.908", "0.096"
   "chan_done_data[191]", "input", "south", "M5", "101.052", "0.096"
   "chan_done_data[192]", "input", "south", "M5", "101.196", "0.096"
   "chan_done_data[193]", "input", "south", "M5", "101.388", "0.096"
   "chan_done_data[194]", "input", "south", "M5", "101.532", "0.096"
   "chan_done_data[195]", "input", "south", "M5", "101.676", "0.096"
   "chan_done_data[196]", "input", "south", "M5", "101.868", "0.096"
   "chan_done_data[197]", "input", "south", "M5", "102.012", "0.096"
   "chan_done_data[198]", "input", "south", "M5", "102.156", "0.096"
   "chan_done_data[199]", "input", "south", "M5", "102.300", "0.096"
   "chan_done_data[200]", "input", "south", "M5", "102.492", "0.096"
   "chan_done_data[201]", "input", "south", "M5", "102.636", "0.096"
   "chan_done_data[202]", "input", "south", "M5", "102.780", "0.096"
   "chan_done_data[203]", "input", "south", "M5", "102.972", "0.096"
   "chan_done_data[204]", "input", "south", "M5", "103.116", "0.096"
   "chan_done_data[205]", "input", "south", "M5", "103.260", "0.096"
   "chan_done_data[206]", "input", "south", "M5", "103.452", "0.096"
   "chan_done_data[207]", "input", "south", "M5", "103.596", "0.096"
   "VSS", "inout", "area", "M6", "52.380", "131.193"
   "VSS", "inout", "area", "M6", "52.380", "125.793"
   "VSS", "inout", "area", "M6", "52.380", "120.393"
   "VSS", "inout", "area", "M6", "52.380", "114.993"
   "VSS", "inout", "area", "M6", "52.380", "109.593"
   "VSS", "inout", "area", "M6", "52.380", "104.193"
   "VSS", "inout", "area", "M6", "52.380", "98.793"
   "VSS", "inout", "area", "M6", "52.380", "93.393"
   "VSS", "inout", "area", "M6", "52.380", "87.993"
   "VSS", "inout", "area", "M6", "52.380", "82.593"
   "VSS", "inout", "area", "M6", "52.380", "77.193"
   "VSS", "inout", "area", "M6", "52.380", "71.793"
   "VSS", "inout", "area", "M6", "52.380", "66.393"
   "VSS", "inout", "area", "M6", "52.380", "60.993"
   "VSS", "inout", "area", "M6", "52.380", "55.593"
   "VSS", "inout", "area", "M6", "52.380", "50.193"
   "VSS", "inout", "area", "M6", "52.380", "44.793"
   "VSS", "inout", "area", "M6", "52.380", "39.393"
   "VSS", "inout", "area", "M6", "52.380", "33.993"
   "VSS", "inout", "area", "M6", "52.380", "28.593"
   "VSS", "inout", "area", "M6", "52.380", "23.193"
   "VSS", "inout", "area", "M6", "52.380", "17.793"
   "VSS", "inout", "area", "M6", "52.380", "12.393"
   "VSS", "inout", "area", "M6", "52.380", "6.993"
   "VSS", "inout", "area", "M6", "52.380", "1.593"
   "VDD", "inout", "area", "M6", "52.380", "131.577"
   "VDD", "inout", "area", "M6", "52.380", "126.177"
   "VDD", "inout", "area", "M6", "52.380", "120.777"
   "VDD", "inout", "area", "M6", "52.380", "115.377"
   "VDD", "inout", "area", "M6", "52.380", "109.977"
   "VDD", "inout", "area", "M6", "52.380", "104.577"
   "VDD", "inout", "area", "M6", "52.380", "99.177"
   "VDD", "inout", "area", "M6", "52.380", "93.777"
   "VDD", "inout", "area", "M6", "52.380", "88.377"
   "VDD", "inout", "area", "M6", "52.380", "82.977"
   "VDD", "inout", "area", "M6", "52.380", "77.577"
   "VDD", "inout", "area", "M6", "52.380", "72.177"
   "VDD", "inout", "area", "M6", "52.380", "66.777"
   "VDD", "inout", "area", "M6", "52.380", "61.377"
   "VDD", "inout", "area", "M6", "52.380", "55.977"
   "VDD", "inout", "area", "M6", "52.380", "50.577"
   "VDD", "inout", "area", "M6", "52.380", "45.177"
   "VDD", "inout", "area", "M6", "52.380", "39.777"
   "VDD", "inout", "area", "M6", "52.380", "34.377"
   "VDD", "inout", "area", "M6", "52.380", "28.977"
   "VDD", "inout", "area", "M6", "52.380", "23.577"
   "VDD", "inout", "area", "M6", "52.380", "18.177"
   "VDD", "inout", "area", "M6", "52.380", "12.777"
   "VDD", "inout", "area", "M6", "52.380", "7.377"
   "VDD", "inout", "area", "M6", "52.380", "1.977"
