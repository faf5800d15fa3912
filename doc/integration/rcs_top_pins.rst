.. ============================================================================
.. rcs_top_pins.rst  Pin list of rcs_top, generated
.. ============================================================================

.. Written by flow/common/pin_list.tcl (make handoff-doc) from the final
.. database of run r20. Do not edit.

.. csv-table:: Every pin of ``rcs_top``, run r20 (pin centres in um)
   :header: "Pin", "Direction", "Edge", "Layer", "x", "y"
   :widths: 40 12 12 12 12 12

   "host_req_valid", "input", "north", "M5", "57.408", "213.030"
   "host_req_ready", "output", "north", "M5", "57.840", "213.030"
   "host_req_data[0]", "input", "north", "M5", "58.272", "213.030"
   "host_req_data[1]", "input", "north", "M5", "58.704", "213.030"
   "host_req_data[2]", "input", "north", "M5", "59.136", "213.030"
   "host_req_data[3]", "input", "north", "M5", "59.568", "213.030"
   "host_req_data[4]", "input", "north", "M5", "60.000", "213.030"
   "host_req_data[5]", "input", "north", "M5", "60.432", "213.030"
   "host_req_data[6]", "input", "north", "M5", "60.864", "213.030"
   "host_req_data[7]", "input", "north", "M5", "61.296", "213.030"
   "host_req_data[8]", "input", "north", "M5", "61.728", "213.030"
   "host_req_data[9]", "input", "north", "M5", "62.160", "213.030"
   "host_req_data[10]", "input", "north", "M5", "62.592", "213.030"
   "host_req_data[11]", "input", "north", "M5", "63.024", "213.030"
   "host_req_data[12]", "input", "north", "M5", "63.456", "213.030"
   "host_req_data[13]", "input", "north", "M5", "63.888", "213.030"
   "host_req_data[14]", "input", "north", "M5", "64.320", "213.030"
   "host_req_data[15]", "input", "north", "M5", "64.752", "213.030"
   "host_req_data[16]", "input", "north", "M5", "65.184", "213.030"
   "host_req_data[17]", "input", "north", "M5", "65.616", "213.030"
   "host_req_data[18]", "input", "north", "M5", "66.048", "213.030"
   "host_req_data[19]", "input", "north", "M5", "66.480", "213.030"
   "host_req_data[20]", "input", "north", "M5", "66.912", "213.030"
   "host_req_data[21]", "input", "north", "M5", "67.344", "213.030"
   "host_req_data[22]", "input", "north", "M5", "67.776", "213.030"
   "host_req_data[23]", "input", "north", "M5", "68.208", "213.030"
   "host_req_data[24]", "input", "north", "M5", "68.640", "213.030"
   "host_req_data[25]", "input", "north", "M5", "69.072", "213.030"
   "host_req_data[26]", "input", "north", "M5", "69.504", "213.030"
   "host_req_data[27]", "input", "north", "M5", "69.936", "213.030"
   "host_req_data[28]", "input", "north", "M5", "70.368", "213.030"
   "host_req_data[29]", "input", "north", "M5", "70.800", "213.030"
   "host_req_data[30]", "input", "north", "M5", "71.232", "213.030"
   "host_req_data[31]", "input", "north", "M5", "71.664", "213.030"
   "host_req_data[32]", "input", "north", "M5", "72.096", "213.030"
   "host_req_data[33]", "input", "north", "M5", "72.528", "213.030"
   "host_req_data[34]", "input", "north", "M5", "72.960", "213.030"
   "host_req_data[35]", "input", "north", "M5", "73.392", "213.030"
   "host_req_data[36]", "input", "north", "M5", "73.824", "213.030"
   "host_req_data[37]", "input", "north", "M5", "74.256", "213.030"
   "host_req_data[38]", "input", "north", "M5", "74.688", "213.030"
   "host_req_data[39]", "input", "north", "M5", "75.120", "213.030"
   "host_req_data[40]", "input", "north", "M5", "75.552", "213.030"
   "host_req_data[41]", "input", "north", "M5", "75.984", "213.030"
   "host_req_data[42]", "input", "north", "M5", "76.416", "213.030"
   "host_req_data[43]", "input", "north", "M5", "76.848", "213.030"
   "host_req_data[44]", "input", "north", "M5", "77.280", "213.030"
   "host_req_data[45]", "input", "north", "M5", "77.712", "213.030"
   "host_req_data[46]", "input", "north", "M5", "78.144", "213.030"
   "host_req_data[47]", "input", "north", "M5", "78.576", "213.030"
   "host_req_data[48]", "input", "north", "M5", "79.008", "213.030"
   "host_req_data[49]", "input", "north", "M5", "79.440", "213.030"
   "host_req_data[50]", "input", "north", "M5", "79.872", "213.030"
   "host_req_data[51]", "input", "north", "M5", "80.304", "213.030"
   "host_req_data[52]", "input", "north", "M5", "80.736", "213.030"
   "host_req_data[53]", "input", "north", "M5", "81.168", "213.030"
   "host_req_data[54]", "input", "north", "M5", "81.600", "213.030"
   "host_req_data[55]", "input", "north", "M5", "82.032", "213.030"
   "host_req_data[56]", "input", "north", "M5", "82.464", "213.030"
   "host_req_data[57]", "input", "north", "M5", "82.896", "213.030"
   "host_req_data[58]", "input", "north", "M5", "83.328", "213.030"
   "host_req_data[59]", "input", "north", "M5", "83.760", "213.030"
   "host_req_data[60]", "input", "north", "M5", "84.192", "213.030"
   "host_req_data[61]", "input", "north", "M5", "84.624", "213.030"
   "host_req_data[62]", "input", "north", "M5", "85.056", "213.030"
   "host_req_data[63]", "input", "north", "M5", "85.488", "213.030"
   "host_req_data[64]", "input", "north", "M5", "85.920", "213.030"
   "host_req_data[65]", "input", "north", "M5", "86.352", "213.030"
   "host_req_data[66]", "input", "north", "M5", "86.784", "213.030"
   "host_req_data[67]", "input", "north", "M5", "87.216", "213.030"
   "host_req_data[68]", "input", "north", "M5", "87.648", "213.030"
   "host_req_data[69]", "input", "north", "M5", "88.080", "213.030"
   "host_req_data[70]", "input", "north", "M5", "88.512", "213.030"
   "host_req_data[71]", "input", "north", "M5", "88.944", "213.030"
   "host_req_data[72]", "input", "north", "M5", "89.376", "213.030"
   "host_req_data[73]", "input", "north", "M5", "89.808", "213.030"
   "host_req_data[74]", "input", "north", "M5", "90.240", "213.030"
   "host_req_data[75]", "input", "north", "M5", "90.672", "213.030"
   "host_req_data[76]", "input", "north", "M5", "91.104", "213.030"
   "host_req_data[77]", "input", "north", "M5", "91.536", "213.030"
   "host_req_data[78]", "input", "north", "M5", "91.968", "213.030"
   "host_req_data[79]", "input", "north", "M5", "92.400", "213.030"
   "host_req_data[80]", "input", "north", "M5", "92.832", "213.030"
   "host_req_data[81]", "input", "north", "M5", "93.264", "213.030"
   "host_req_data[82]", "input", "north", "M5", "93.696", "213.030"
   "host_req_data[83]", "input", "north", "M5", "94.128", "213.030"
   "host_req_data[84]", "input", "north", "M5", "94.560", "213.030"
   "host_req_data[85]", "input", "north", "M5", "94.992", "213.030"
   "host_req_data[86]", "input", "north", "M5", "95.424", "213.030"
   "host_req_data[87]", "input", "north", "M5", "95.856", "213.030"
   "host_req_data[88]", "input", "north", "M5", "96.288", "213.030"
   "host_req_data[89]", "input", "north", "M5", "96.720", "213.030"
   "host_req_data[90]", "input", "north", "M5", "97.152", "213.030"
   "host_req_data[91]", "input", "north", "M5", "97.584", "213.030"
   "host_req_data[92]", "input", "north", "M5", "98.016", "213.030"
   "host_req_data[93]", "input", "north", "M5", "98.448", "213.030"
   "host_req_data[94]", "input", "north", "M5", "98.880", "213.030"
   "host_req_data[95]", "input", "north", "M5", "99.312", "213.030"
   "host_req_data[96]", "input", "north", "M5", "99.744", "213.030"
   "host_req_data[97]", "input", "north", "M5", "100.176", "213.030"
   "host_req_data[98]", "input", "north", "M5", "100.608", "213.030"
   "host_req_data[99]", "input", "north", "M5", "101.040", "213.030"
   "host_req_data[100]", "input", "north", "M5", "101.472", "213.030"
   "host_req_data[101]", "input", "north", "M5", "101.904", "213.030"
   "host_req_data[102]", "input", "north", "M5", "102.336", "213.030"
   "host_req_data[103]", "input", "north", "M5", "102.768", "213.030"
   "host_req_data[104]", "input", "north", "M5", "103.200", "213.030"
   "host_req_data[105]", "input", "north", "M5", "103.632", "213.030"
   "host_req_data[106]", "input", "north", "M5", "104.064", "213.030"
   "host_req_data[107]", "input", "north", "M5", "104.496", "213.030"
   "host_req_data[108]", "input", "north", "M5", "104.928", "213.030"
   "host_req_data[109]", "input", "north", "M5", "105.360", "213.030"
   "host_req_data[110]", "input", "north", "M5", "105.792", "213.030"
   "host_req_data[111]", "input", "north", "M5", "106.224", "213.030"
   "host_req_data[112]", "input", "north", "M5", "106.656", "213.030"
   "host_req_data[113]", "input", "north", "M5", "107.088", "213.030"
   "host_req_data[114]", "input", "north", "M5", "107.520", "213.030"
   "host_req_data[115]", "input", "north", "M5", "107.952", "213.030"
   "host_req_data[116]", "input", "north", "M5", "108.384", "213.030"
   "host_req_data[117]", "input", "north", "M5", "108.816", "213.030"
   "host_req_data[118]", "input", "north", "M5", "109.248", "213.030"
   "host_req_data[119]", "input", "north", "M5", "109.680", "213.030"
   "host_req_data[120]", "input", "north", "M5", "110.112", "213.030"
   "host_req_data[121]", "input", "north", "M5", "110.544", "213.030"
   "host_req_data[122]", "input", "north", "M5", "110.976", "213.030"
   "host_req_data[123]", "input", "north", "M5", "111.408", "213.030"
   "host_req_data[124]", "input", "north", "M5", "111.840", "213.030"
   "host_req_data[125]", "input", "north", "M5", "112.272", "213.030"
   "host_req_data[126]", "input", "north", "M5", "112.704", "213.030"
   "host_req_data[127]", "input", "north", "M5", "113.136", "213.030"
   "host_cpl_valid", "output", "north", "M5", "211.248", "213.030"
   "host_cpl_ready", "input", "north", "M5", "211.680", "213.030"
   "host_cpl_data[0]", "output", "north", "M5", "212.112", "213.030"
   "host_cpl_data[1]", "output", "north", "M5", "212.544", "213.030"
   "host_cpl_data[2]", "output", "north", "M5", "212.976", "213.030"
   "host_cpl_data[3]", "output", "north", "M5", "213.408", "213.030"
   "host_cpl_data[4]", "output", "north", "M5", "213.840", "213.030"
   "host_cpl_data[5]", "output", "north", "M5", "214.272", "213.030"
   "host_cpl_data[6]", "output", "north", "M5", "214.704", "213.030"
   "host_cpl_data[7]", "output", "north", "M5", "215.136", "213.030"
   "host_cpl_data[8]", "output", "north", "M5", "215.568", "213.030"
   "host_cpl_data[9]", "output", "north", "M5", "216.000", "213.030"
   "host_cpl_data[10]", "output", "north", "M5", "216.432", "213.030"
   "host_cpl_data[11]", "output", "north", "M5", "216.864", "213.030"
   "host_cpl_data[12]", "output", "north", "M5", "217.296", "213.030"
   "host_cpl_data[13]", "output", "north", "M5", "217.728", "213.030"
   "host_cpl_data[14]", "output", "north", "M5", "218.160", "213.030"
   "host_cpl_data[15]", "output", "north", "M5", "218.592", "213.030"
   "host_cpl_data[16]", "output", "north", "M5", "219.024", "213.030"
   "host_cpl_data[17]", "output", "north", "M5", "219.456", "213.030"
   "host_cpl_data[18]", "output", "north", "M5", "219.888", "213.030"
   "host_cpl_data[19]", "output", "north", "M5", "220.320", "213.030"
   "host_cpl_data[20]", "output", "north", "M5", "220.752", "213.030"
   "host_cpl_data[21]", "output", "north", "M5", "221.184", "213.030"
   "host_cpl_data[22]", "output", "north", "M5", "221.616", "213.030"
   "host_cpl_data[23]", "output", "north", "M5", "222.048", "213.030"
   "host_cpl_data[24]", "output", "north", "M5", "222.480", "213.030"
   "host_cpl_data[25]", "output", "north", "M5", "222.912", "213.030"
   "host_cpl_data[26]", "output", "north", "M5", "223.344", "213.030"
   "host_cpl_data[27]", "output", "north", "M5", "223.776", "213.030"
   "host_cpl_data[28]", "output", "north", "M5", "224.208", "213.030"
   "host_cpl_data[29]", "output", "north", "M5", "224.640", "213.030"
   "host_cpl_data[30]", "output", "north", "M5", "225.072", "213.030"
   "host_cpl_data[31]", "output", "north", "M5", "225.504", "213.030"
   "host_cpl_data[32]", "output", "north", "M5", "225.936", "213.030"
   "host_cpl_data[33]", "output", "north", "M5", "226.368", "213.030"
   "host_cpl_data[34]", "output", "north", "M5", "226.800", "213.030"
   "host_cpl_data[35]", "output", "north", "M5", "227.232", "213.030"
   "host_cpl_data[36]", "output", "north", "M5", "227.664", "213.030"
   "host_cpl_data[37]", "output", "north", "M5", "228.096", "213.030"
   "host_cpl_data[38]", "output", "north", "M5", "228.528", "213.030"
   "host_cpl_data[39]", "output", "north", "M5", "228.960", "213.030"
   "host_cpl_data[40]", "output", "north", "M5", "229.392", "213.030"
   "host_cpl_data[41]", "output", "north", "M5", "229.824", "213.030"
   "host_cpl_data[42]", "output", "north", "M5", "230.256", "213.030"
   "host_cpl_data[43]", "output", "north", "M5", "230.688", "213.030"
   "host_cpl_data[44]", "output", "north", "M5", "231.120", "213.030"
   "host_cpl_data[45]", "output", "north", "M5", "231.552", "213.030"
   "host_cpl_data[46]", "output", "north", "M5", "231.984", "213.030"
   "host_cpl_data[47]", "output", "north", "M5", "232.416", "213.030"
   "host_cpl_data[48]", "output", "north", "M5", "232.848", "213.030"
   "host_cpl_data[49]", "output", "north", "M5", "233.280", "213.030"
   "host_cpl_data[50]", "output", "north", "M5", "233.712", "213.030"
   "host_cpl_data[51]", "output", "north", "M5", "234.144", "213.030"
   "host_cpl_data[52]", "output", "north", "M5", "234.576", "213.030"
   "host_cpl_data[53]", "output", "north", "M5", "235.008", "213.030"
   "host_cpl_data[54]", "output", "north", "M5", "235.440", "213.030"
   "host_cpl_data[55]", "output", "north", "M5", "235.872", "213.030"
   "host_cpl_data[56]", "output", "north", "M5", "236.304", "213.030"
   "host_cpl_data[57]", "output", "north", "M5", "236.736", "213.030"
   "host_cpl_data[58]", "output", "north", "M5", "237.168", "213.030"
   "host_cpl_data[59]", "output", "north", "M5", "237.600", "213.030"
   "host_cpl_data[60]", "output", "north", "M5", "238.032", "213.030"
   "host_cpl_data[61]", "output", "north", "M5", "238.464", "213.030"
   "host_cpl_data[62]", "output", "north", "M5", "238.896", "213.030"
   "host_cpl_data[63]", "output", "north", "M5", "239.328", "213.030"
   "chan_desc_valid[0]", "output", "south", "M5", "5.052", "0.000"
   "chan_desc_data[0]", "output", "south", "M5", "5.724", "0.000"
   "chan_desc_data[1]", "output", "south", "M5", "5.916", "0.000"
   "chan_desc_data[2]", "output", "south", "M5", "6.060", "0.000"
   "chan_desc_data[3]", "output", "south", "M5", "6.204", "0.000"
   "chan_desc_data[4]", "output", "south", "M5", "6.396", "0.000"
   "chan_desc_data[5]", "output", "south", "M5", "6.540", "0.000"
   "chan_desc_data[6]", "output", "south", "M5", "6.684", "0.000"
   "chan_desc_data[7]", "output", "south", "M5", "6.876", "0.000"
   "chan_desc_data[8]", "output", "south", "M5", "7.020", "0.000"
   "chan_desc_data[9]", "output", "south", "M5", "7.164", "0.000"
   "chan_desc_data[10]", "output", "south", "M5", "7.308", "0.000"
   "chan_desc_data[11]", "output", "south", "M5", "7.500", "0.000"
   "chan_desc_data[12]", "output", "south", "M5", "7.644", "0.000"
   "chan_desc_data[13]", "output", "south", "M5", "7.788", "0.000"
   "chan_desc_data[14]", "output", "south", "M5", "7.980", "0.000"
   "chan_desc_data[15]", "output", "south", "M5", "8.124", "0.000"
   "chan_desc_data[16]", "output", "south", "M5", "8.268", "0.000"
   "chan_desc_data[17]", "output", "south", "M5", "8.460", "0.000"
   "chan_desc_data[18]", "output", "south", "M5", "8.604", "0.000"
   "chan_desc_data[19]", "output", "south", "M5", "8.748", "0.000"
   "chan_desc_data[20]", "output", "south", "M5", "8.892", "0.000"
   "chan_desc_data[21]", "output", "south", "M5", "9.084", "0.000"
   "chan_desc_data[22]", "output", "south", "M5", "9.228", "0.000"
   "chan_desc_data[23]", "output", "south", "M5", "9.372", "0.000"
   "chan_desc_data[24]", "output", "south", "M5", "9.564", "0.000"
   "chan_desc_data[25]", "output", "south", "M5", "9.708", "0.000"
   "chan_desc_data[26]", "output", "south", "M5", "9.852", "0.000"
   "chan_desc_data[27]", "output", "south", "M5", "10.044", "0.000"
   "chan_desc_data[28]", "output", "south", "M5", "10.188", "0.000"
   "chan_desc_data[29]", "output", "south", "M5", "10.332", "0.000"
   "chan_desc_data[30]", "output", "south", "M5", "10.476", "0.000"
   "chan_desc_data[31]", "output", "south", "M5", "11.196", "0.000"
   "chan_desc_data[32]", "output", "south", "M5", "11.340", "0.000"
   "chan_desc_data[33]", "output", "south", "M5", "11.484", "0.000"
   "chan_desc_data[34]", "output", "south", "M5", "11.676", "0.000"
   "chan_desc_data[35]", "output", "south", "M5", "11.820", "0.000"
   "chan_desc_data[36]", "output", "south", "M5", "11.964", "0.000"
   "chan_desc_data[37]", "output", "south", "M5", "12.108", "0.000"
   "chan_desc_data[38]", "output", "south", "M5", "12.300", "0.000"
   "chan_desc_data[39]", "output", "south", "M5", "12.444", "0.000"
   "chan_desc_data[40]", "output", "south", "M5", "12.588", "0.000"
   "chan_desc_data[41]", "output", "south", "M5", "12.780", "0.000"
   "chan_desc_data[42]", "output", "south", "M5", "12.924", "0.000"
   "chan_desc_data[43]", "output", "south", "M5", "13.068", "0.000"
   "chan_desc_data[44]", "output", "south", "M5", "13.260", "0.000"
   "chan_desc_data[45]", "output", "south", "M5", "13.404", "0.000"
   "chan_desc_data[46]", "output", "south", "M5", "13.548", "0.000"
   "chan_desc_data[47]", "output", "south", "M5", "13.692", "0.000"
   "chan_desc_data[48]", "output", "south", "M5", "13.884", "0.000"
   "chan_desc_data[49]", "output", "south", "M5", "14.028", "0.000"
   "chan_desc_data[50]", "output", "south", "M5", "14.172", "0.000"
   "chan_desc_data[51]", "output", "south", "M5", "14.364", "0.000"
   "chan_desc_data[52]", "output", "south", "M5", "14.508", "0.000"
   "chan_desc_data[53]", "output", "south", "M5", "14.652", "0.000"
   "chan_desc_data[54]", "output", "south", "M5", "14.844", "0.000"
   "chan_desc_data[55]", "output", "south", "M5", "14.988", "0.000"
   "chan_desc_data[56]", "output", "south", "M5", "15.132", "0.000"
   "chan_desc_data[57]", "output", "south", "M5", "15.276", "0.000"
   "chan_desc_data[58]", "output", "south", "M5", "15.468", "0.000"
   "chan_desc_data[59]", "output", "south", "M5", "15.612", "0.000"
   "chan_desc_data[60]", "output", "south", "M5", "15.756", "0.000"
   "chan_desc_data[61]", "output", "south", "M5", "15.948", "0.000"
   "chan_desc_data[62]", "output", "south", "M5", "16.620", "0.000"
   "chan_desc_data[63]", "output", "south", "M5", "16.764", "0.000"
   "chan_desc_data[64]", "output", "south", "M5", "16.956", "0.000"
   "chan_desc_data[65]", "output", "south", "M5", "17.100", "0.000"
   "chan_desc_data[66]", "output", "south", "M5", "17.244", "0.000"
   "chan_desc_data[67]", "output", "south", "M5", "17.388", "0.000"
   "chan_ready[0]", "input", "south", "M5", "17.580", "0.000"
   "chan_done_valid[0]", "input", "south", "M5", "17.724", "0.000"
   "chan_done_ready[0]", "output", "south", "M5", "17.868", "0.000"
   "chan_done_data[0]", "input", "south", "M5", "18.060", "0.000"
   "chan_done_data[1]", "input", "south", "M5", "18.204", "0.000"
   "chan_done_data[2]", "input", "south", "M5", "18.348", "0.000"
   "chan_done_data[3]", "input", "south", "M5", "18.540", "0.000"
   "chan_done_data[4]", "input", "south", "M5", "18.684", "0.000"
   "chan_done_data[5]", "input", "south", "M5", "18.828", "0.000"
   "chan_done_data[6]", "input", "south", "M5", "18.972", "0.000"
   "chan_done_data[7]", "input", "south", "M5", "19.164", "0.000"
   "chan_done_data[8]", "input", "south", "M5", "19.308", "0.000"
   "chan_done_data[9]", "input", "south", "M5", "19.452", "0.000"
   "chan_done_data[10]", "input", "south", "M5", "19.644", "0.000"
   "chan_done_data[11]", "input", "south", "M5", "19.788", "0.000"
   "chan_done_data[12]", "input", "south", "M5", "19.932", "0.000"
   "chan_done_data[13]", "input", "south", "M5", "20.124", "0.000"
   "chan_done_data[14]", "input", "south", "M5", "20.268", "0.000"
   "chan_done_data[15]", "input", "south", "M5", "20.412", "0.000"
   "chan_done_data[16]", "input", "south", "M5", "20.556", "0.000"
   "chan_done_data[17]", "input", "south", "M5", "20.748", "0.000"
   "chan_done_data[18]", "input", "south", "M5", "20.892", "0.000"
   "chan_done_data[19]", "input", "south", "M5", "21.036", "0.000"
   "chan_done_data[20]", "input", "south", "M5", "21.228", "0.000"
   "chan_done_data[21]", "input", "south", "M5", "21.900", "0.000"
   "chan_done_data[22]", "input", "south", "M5", "22.044", "0.000"
   "chan_done_data[23]", "input", "south", "M5", "22.188", "0.000"
   "chan_done_data[24]", "input", "south", "M5", "22.380", "0.000"
   "chan_done_data[25]", "input", "south", "M5", "22.524", "0.000"
   "chan_done_data[26]", "input", "south", "M5", "22.668", "0.000"
   "chan_done_data[27]", "input", "south", "M5", "22.860", "0.000"
   "chan_done_data[28]", "input", "south", "M5", "23.004", "0.000"
   "chan_done_data[29]", "input", "south", "M5", "23.148", "0.000"
   "chan_done_data[30]", "input", "south", "M5", "23.340", "0.000"
   "chan_done_data[31]", "input", "south", "M5", "23.484", "0.000"
   "chan_done_data[32]", "input", "south", "M5", "23.628", "0.000"
   "chan_done_data[33]", "input", "south", "M5", "23.772", "0.000"
   "chan_done_data[34]", "input", "south", "M5", "23.964", "0.000"
   "chan_done_data[35]", "input", "south", "M5", "24.108", "0.000"
   "chan_done_data[36]", "input", "south", "M5", "24.252", "0.000"
   "chan_done_data[37]", "input", "south", "M5", "24.444", "0.000"
   "chan_done_data[38]", "input", "south", "M5", "24.588", "0.000"
   "chan_done_data[39]", "input", "south", "M5", "24.732", "0.000"
   "chan_done_data[40]", "input", "south", "M5", "24.924", "0.000"
   "chan_done_data[41]", "input", "south", "M5", "25.068", "0.000"
   "chan_done_data[42]", "input", "south", "M5", "25.212", "0.000"
   "chan_done_data[43]", "input", "south", "M5", "25.356", "0.000"
   "chan_done_data[44]", "input", "south", "M5", "25.548", "0.000"
   "chan_done_data[45]", "input", "south", "M5", "25.692", "0.000"
   "chan_done_data[46]", "input", "south", "M5", "25.836", "0.000"
   "chan_done_data[47]", "input", "south", "M5", "26.028", "0.000"
   "chan_done_data[48]", "input", "south", "M5", "26.172", "0.000"
   "chan_done_data[49]", "input", "south", "M5", "26.316", "0.000"
   "chan_done_data[50]", "input", "south", "M5", "26.508", "0.000"
   "chan_done_data[51]", "input", "south", "M5", "26.652", "0.000"
   "chan_desc_valid[1]", "output", "south", "M5", "27.372", "0.000"
   "chan_desc_data[68]", "output", "south", "M5", "27.516", "0.000"
   "chan_desc_data[69]", "output", "south", "M5", "27.708", "0.000"
   "chan_desc_data[70]", "output", "south", "M5", "27.852", "0.000"
   "chan_desc_data[71]", "output", "south", "M5", "27.996", "0.000"
   "chan_desc_data[72]", "output", "south", "M5", "28.188", "0.000"
   "chan_desc_data[73]", "output", "south", "M5", "28.332", "0.000"
   "chan_desc_data[74]", "output", "south", "M5", "28.476", "0.000"
   "chan_desc_data[75]", "output", "south", "M5", "28.668", "0.000"
   "chan_desc_data[76]", "output", "south", "M5", "28.812", "0.000"
   "chan_desc_data[77]", "output", "south", "M5", "28.956", "0.000"
   "chan_desc_data[78]", "output", "south", "M5", "29.100", "0.000"
   "chan_desc_data[79]", "output", "south", "M5", "29.292", "0.000"
   "chan_desc_data[80]", "output", "south", "M5", "29.436", "0.000"
   "chan_desc_data[81]", "output", "south", "M5", "29.580", "0.000"
   "chan_desc_data[82]", "output", "south", "M5", "29.772", "0.000"
   "chan_desc_data[83]", "output", "south", "M5", "29.916", "0.000"
   "chan_desc_data[84]", "output", "south", "M5", "30.060", "0.000"
   "chan_desc_data[85]", "output", "south", "M5", "30.252", "0.000"
   "chan_desc_data[86]", "output", "south", "M5", "30.396", "0.000"
   "chan_desc_data[87]", "output", "south", "M5", "30.540", "0.000"
   "chan_desc_data[88]", "output", "south", "M5", "30.684", "0.000"
   "chan_desc_data[89]", "output", "south", "M5", "30.876", "0.000"
   "chan_desc_data[90]", "output", "south", "M5", "31.020", "0.000"
   "chan_desc_data[91]", "output", "south", "M5", "31.164", "0.000"
   "chan_desc_data[92]", "output", "south", "M5", "31.356", "0.000"
   "chan_desc_data[93]", "output", "south", "M5", "31.500", "0.000"
   "chan_desc_data[94]", "output", "south", "M5", "31.644", "0.000"
   "chan_desc_data[95]", "output", "south", "M5", "31.836", "0.000"
   "chan_desc_data[96]", "output", "south", "M5", "31.980", "0.000"
   "chan_desc_data[97]", "output", "south", "M5", "32.124", "0.000"
   "chan_desc_data[98]", "output", "south", "M5", "32.796", "0.000"
   "chan_desc_data[99]", "output", "south", "M5", "32.988", "0.000"
   "chan_desc_data[100]", "output", "south", "M5", "33.132", "0.000"
   "chan_desc_data[101]", "output", "south", "M5", "33.276", "0.000"
   "chan_desc_data[102]", "output", "south", "M5", "33.468", "0.000"
   "chan_desc_data[103]", "output", "south", "M5", "33.612", "0.000"
   "chan_desc_data[104]", "output", "south", "M5", "33.756", "0.000"
   "chan_desc_data[105]", "output", "south", "M5", "33.900", "0.000"
   "chan_desc_data[106]", "output", "south", "M5", "34.092", "0.000"
   "chan_desc_data[107]", "output", "south", "M5", "34.236", "0.000"
   "chan_desc_data[108]", "output", "south", "M5", "34.380", "0.000"
   "chan_desc_data[109]", "output", "south", "M5", "34.572", "0.000"
   "chan_desc_data[110]", "output", "south", "M5", "34.716", "0.000"
   "chan_desc_data[111]", "output", "south", "M5", "34.860", "0.000"
   "chan_desc_data[112]", "output", "south", "M5", "35.052", "0.000"
   "chan_desc_data[113]", "output", "south", "M5", "35.196", "0.000"
   "chan_desc_data[114]", "output", "south", "M5", "35.340", "0.000"
   "chan_desc_data[115]", "output", "south", "M5", "35.484", "0.000"
   "chan_desc_data[116]", "output", "south", "M5", "35.676", "0.000"
   "chan_desc_data[117]", "output", "south", "M5", "35.820", "0.000"
   "chan_desc_data[118]", "output", "south", "M5", "35.964", "0.000"
   "chan_desc_data[119]", "output", "south", "M5", "36.156", "0.000"
   "chan_desc_data[120]", "output", "south", "M5", "36.300", "0.000"
   "chan_desc_data[121]", "output", "south", "M5", "36.444", "0.000"
   "chan_desc_data[122]", "output", "south", "M5", "36.636", "0.000"
   "chan_desc_data[123]", "output", "south", "M5", "36.780", "0.000"
   "chan_desc_data[124]", "output", "south", "M5", "36.924", "0.000"
   "chan_desc_data[125]", "output", "south", "M5", "37.068", "0.000"
   "chan_desc_data[126]", "output", "south", "M5", "37.260", "0.000"
   "chan_desc_data[127]", "output", "south", "M5", "37.404", "0.000"
   "chan_desc_data[128]", "output", "south", "M5", "37.548", "0.000"
   "chan_desc_data[129]", "output", "south", "M5", "38.268", "0.000"
   "chan_desc_data[130]", "output", "south", "M5", "38.412", "0.000"
   "chan_desc_data[131]", "output", "south", "M5", "38.556", "0.000"
   "chan_desc_data[132]", "output", "south", "M5", "38.748", "0.000"
   "chan_desc_data[133]", "output", "south", "M5", "38.892", "0.000"
   "chan_desc_data[134]", "output", "south", "M5", "39.036", "0.000"
   "chan_desc_data[135]", "output", "south", "M5", "39.180", "0.000"
   "chan_ready[1]", "input", "south", "M5", "39.372", "0.000"
   "chan_done_valid[1]", "input", "south", "M5", "39.516", "0.000"
   "chan_done_ready[1]", "output", "south", "M5", "39.660", "0.000"
   "chan_done_data[52]", "input", "south", "M5", "39.852", "0.000"
   "chan_done_data[53]", "input", "south", "M5", "39.996", "0.000"
   "chan_done_data[54]", "input", "south", "M5", "40.140", "0.000"
   "chan_done_data[55]", "input", "south", "M5", "40.332", "0.000"
   "chan_done_data[56]", "input", "south", "M5", "40.476", "0.000"
   "chan_done_data[57]", "input", "south", "M5", "40.620", "0.000"
   "chan_done_data[58]", "input", "south", "M5", "40.764", "0.000"
   "chan_done_data[59]", "input", "south", "M5", "40.956", "0.000"
   "chan_done_data[60]", "input", "south", "M5", "41.100", "0.000"
   "chan_done_data[61]", "input", "south", "M5", "41.244", "0.000"
   "chan_done_data[62]", "input", "south", "M5", "41.436", "0.000"
   "chan_done_data[63]", "input", "south", "M5", "41.580", "0.000"
   "chan_done_data[64]", "input", "south", "M5", "41.724", "0.000"
   "chan_done_data[65]", "input", "south", "M5", "41.916", "0.000"
   "chan_done_data[66]", "input", "south", "M5", "42.060", "0.000"
   "chan_done_data[67]", "input", "south", "M5", "42.204", "0.000"
   "chan_done_data[68]", "input", "south", "M5", "42.348", "0.000"
   "chan_done_data[69]", "input", "south", "M5", "42.540", "0.000"
   "chan_done_data[70]", "input", "south", "M5", "42.684", "0.000"
   "chan_done_data[71]", "input", "south", "M5", "42.828", "0.000"
   "chan_done_data[72]", "input", "south", "M5", "43.548", "0.000"
   "chan_done_data[73]", "input", "south", "M5", "43.692", "0.000"
   "chan_done_data[74]", "input", "south", "M5", "43.836", "0.000"
   "chan_done_data[75]", "input", "south", "M5", "43.980", "0.000"
   "chan_done_data[76]", "input", "south", "M5", "44.172", "0.000"
   "chan_done_data[77]", "input", "south", "M5", "44.316", "0.000"
   "chan_done_data[78]", "input", "south", "M5", "44.460", "0.000"
   "chan_done_data[79]", "input", "south", "M5", "44.652", "0.000"
   "chan_done_data[80]", "input", "south", "M5", "44.796", "0.000"
   "chan_done_data[81]", "input", "south", "M5", "44.940", "0.000"
   "chan_done_data[82]", "input", "south", "M5", "45.132", "0.000"
   "chan_done_data[83]", "input", "south", "M5", "45.276", "0.000"
   "chan_done_data[84]", "input", "south", "M5", "45.420", "0.000"
   "chan_done_data[85]", "input", "south", "M5", "45.564", "0.000"
   "chan_done_data[86]", "input", "south", "M5", "45.756", "0.000"
   "chan_done_data[87]", "input", "south", "M5", "45.900", "0.000"
   "chan_done_data[88]", "input", "south", "M5", "46.044", "0.000"
   "chan_done_data[89]", "input", "south", "M5", "46.236", "0.000"
   "chan_done_data[90]", "input", "south", "M5", "46.380", "0.000"
   "chan_done_data[91]", "input", "south", "M5", "46.524", "0.000"
   "chan_done_data[92]", "input", "south", "M5", "46.716", "0.000"
   "chan_done_data[93]", "input", "south", "M5", "46.860", "0.000"
   "chan_done_data[94]", "input", "south", "M5", "47.004", "0.000"
   "chan_done_data[95]", "input", "south", "M5", "47.148", "0.000"
   "chan_done_data[96]", "input", "south", "M5", "47.340", "0.000"
   "chan_done_data[97]", "input", "south", "M5", "47.484", "0.000"
   "chan_done_data[98]", "input", "south", "M5", "47.628", "0.000"
   "chan_done_data[99]", "input", "south", "M5", "47.820", "0.000"
   "chan_done_data[100]", "input", "south", "M5", "47.964", "0.000"
   "chan_done_data[101]", "input", "south", "M5", "48.108", "0.000"
   "chan_done_data[102]", "input", "south", "M5", "48.300", "0.000"
   "chan_done_data[103]", "input", "south", "M5", "48.972", "0.000"
   "lane_req_valid[0]", "output", "south", "M5", "49.596", "0.000"
   "lane_req_data[0]", "output", "south", "M5", "49.788", "0.000"
   "lane_req_data[1]", "output", "south", "M5", "49.932", "0.000"
   "lane_req_data[2]", "output", "south", "M5", "50.076", "0.000"
   "lane_req_data[3]", "output", "south", "M5", "50.268", "0.000"
   "lane_req_data[4]", "output", "south", "M5", "50.412", "0.000"
   "lane_req_data[5]", "output", "south", "M5", "50.556", "0.000"
   "lane_req_data[6]", "output", "south", "M5", "50.748", "0.000"
   "lane_req_data[7]", "output", "south", "M5", "50.892", "0.000"
   "lane_req_data[8]", "output", "south", "M5", "51.036", "0.000"
   "lane_req_data[9]", "output", "south", "M5", "51.228", "0.000"
   "lane_req_data[10]", "output", "south", "M5", "51.372", "0.000"
   "lane_req_data[11]", "output", "south", "M5", "51.516", "0.000"
   "lane_req_data[12]", "output", "south", "M5", "51.708", "0.000"
   "lane_req_data[13]", "output", "south", "M5", "51.852", "0.000"
   "lane_req_data[14]", "output", "south", "M5", "51.996", "0.000"
   "lane_req_data[15]", "output", "south", "M5", "52.188", "0.000"
   "lane_req_data[16]", "output", "south", "M5", "52.332", "0.000"
   "lane_req_data[17]", "output", "south", "M5", "52.524", "0.000"
   "lane_req_data[18]", "output", "south", "M5", "52.668", "0.000"
   "lane_req_data[19]", "output", "south", "M5", "52.812", "0.000"
   "lane_req_data[20]", "output", "south", "M5", "53.004", "0.000"
   "lane_req_data[21]", "output", "south", "M5", "53.148", "0.000"
   "lane_req_data[22]", "output", "south", "M5", "53.292", "0.000"
   "lane_req_data[23]", "output", "south", "M5", "53.484", "0.000"
   "lane_req_data[24]", "output", "south", "M5", "53.628", "0.000"
   "lane_req_data[25]", "output", "south", "M5", "54.300", "0.000"
   "lane_req_data[26]", "output", "south", "M5", "54.492", "0.000"
   "lane_req_data[27]", "output", "south", "M5", "54.636", "0.000"
   "lane_req_data[28]", "output", "south", "M5", "54.780", "0.000"
   "lane_req_data[29]", "output", "south", "M5", "54.972", "0.000"
   "lane_req_data[30]", "output", "south", "M5", "55.116", "0.000"
   "lane_req_data[31]", "output", "south", "M5", "55.260", "0.000"
   "lane_req_data[32]", "output", "south", "M5", "55.452", "0.000"
   "lane_req_data[33]", "output", "south", "M5", "55.596", "0.000"
   "lane_req_data[34]", "output", "south", "M5", "55.740", "0.000"
   "lane_ready[0]", "input", "south", "M5", "55.932", "0.000"
   "lane_req_valid[1]", "output", "south", "M5", "56.604", "0.000"
   "lane_req_data[35]", "output", "south", "M5", "56.796", "0.000"
   "lane_req_data[36]", "output", "south", "M5", "56.940", "0.000"
   "lane_req_data[37]", "output", "south", "M5", "57.084", "0.000"
   "lane_req_data[38]", "output", "south", "M5", "57.276", "0.000"
   "lane_req_data[39]", "output", "south", "M5", "57.420", "0.000"
   "lane_req_data[40]", "output", "south", "M5", "57.564", "0.000"
   "lane_req_data[41]", "output", "south", "M5", "57.756", "0.000"
   "lane_req_data[42]", "output", "south", "M5", "57.900", "0.000"
   "lane_req_data[43]", "output", "south", "M5", "58.044", "0.000"
   "lane_req_data[44]", "output", "south", "M5", "58.236", "0.000"
   "lane_req_data[45]", "output", "south", "M5", "58.380", "0.000"
   "lane_req_data[46]", "output", "south", "M5", "58.524", "0.000"
   "lane_req_data[47]", "output", "south", "M5", "58.716", "0.000"
   "lane_req_data[48]", "output", "south", "M5", "58.860", "0.000"
   "lane_req_data[49]", "output", "south", "M5", "59.004", "0.000"
   "lane_req_data[50]", "output", "south", "M5", "59.724", "0.000"
   "lane_req_data[51]", "output", "south", "M5", "59.868", "0.000"
   "lane_req_data[52]", "output", "south", "M5", "60.060", "0.000"
   "lane_req_data[53]", "output", "south", "M5", "60.204", "0.000"
   "lane_req_data[54]", "output", "south", "M5", "60.348", "0.000"
   "lane_req_data[55]", "output", "south", "M5", "60.540", "0.000"
   "lane_req_data[56]", "output", "south", "M5", "60.684", "0.000"
   "lane_req_data[57]", "output", "south", "M5", "60.828", "0.000"
   "lane_req_data[58]", "output", "south", "M5", "61.020", "0.000"
   "lane_req_data[59]", "output", "south", "M5", "61.164", "0.000"
   "lane_req_data[60]", "output", "south", "M5", "61.308", "0.000"
   "lane_req_data[61]", "output", "south", "M5", "61.500", "0.000"
   "lane_req_data[62]", "output", "south", "M5", "61.644", "0.000"
   "lane_req_data[63]", "output", "south", "M5", "61.788", "0.000"
   "lane_req_data[64]", "output", "south", "M5", "61.980", "0.000"
   "lane_req_data[65]", "output", "south", "M5", "62.124", "0.000"
   "lane_req_data[66]", "output", "south", "M5", "62.268", "0.000"
   "lane_req_data[67]", "output", "south", "M5", "62.460", "0.000"
   "lane_req_data[68]", "output", "south", "M5", "62.604", "0.000"
   "lane_req_data[69]", "output", "south", "M5", "62.748", "0.000"
   "lane_ready[1]", "input", "south", "M5", "62.940", "0.000"
   "chan_desc_valid[2]", "output", "south", "M5", "63.564", "0.000"
   "chan_desc_data[136]", "output", "south", "M5", "63.708", "0.000"
   "chan_desc_data[137]", "output", "south", "M5", "63.900", "0.000"
   "chan_desc_data[138]", "output", "south", "M5", "64.044", "0.000"
   "chan_desc_data[139]", "output", "south", "M5", "64.188", "0.000"
   "chan_desc_data[140]", "output", "south", "M5", "64.380", "0.000"
   "chan_desc_data[141]", "output", "south", "M5", "64.524", "0.000"
   "chan_desc_data[142]", "output", "south", "M5", "65.196", "0.000"
   "chan_desc_data[143]", "output", "south", "M5", "65.388", "0.000"
   "chan_desc_data[144]", "output", "south", "M5", "65.532", "0.000"
   "chan_desc_data[145]", "output", "south", "M5", "65.676", "0.000"
   "chan_desc_data[146]", "output", "south", "M5", "65.868", "0.000"
   "chan_desc_data[147]", "output", "south", "M5", "66.012", "0.000"
   "chan_desc_data[148]", "output", "south", "M5", "66.156", "0.000"
   "chan_desc_data[149]", "output", "south", "M5", "66.300", "0.000"
   "chan_desc_data[150]", "output", "south", "M5", "66.492", "0.000"
   "chan_desc_data[151]", "output", "south", "M5", "66.636", "0.000"
   "chan_desc_data[152]", "output", "south", "M5", "66.780", "0.000"
   "chan_desc_data[153]", "output", "south", "M5", "66.972", "0.000"
   "chan_desc_data[154]", "output", "south", "M5", "67.116", "0.000"
   "chan_desc_data[155]", "output", "south", "M5", "67.260", "0.000"
   "chan_desc_data[156]", "output", "south", "M5", "67.452", "0.000"
   "chan_desc_data[157]", "output", "south", "M5", "67.596", "0.000"
   "chan_desc_data[158]", "output", "south", "M5", "67.740", "0.000"
   "chan_desc_data[159]", "output", "south", "M5", "67.932", "0.000"
   "chan_desc_data[160]", "output", "south", "M5", "68.076", "0.000"
   "chan_desc_data[161]", "output", "south", "M5", "68.220", "0.000"
   "chan_desc_data[162]", "output", "south", "M5", "68.364", "0.000"
   "chan_desc_data[163]", "output", "south", "M5", "68.556", "0.000"
   "chan_desc_data[164]", "output", "south", "M5", "68.700", "0.000"
   "chan_desc_data[165]", "output", "south", "M5", "68.844", "0.000"
   "chan_desc_data[166]", "output", "south", "M5", "69.036", "0.000"
   "chan_desc_data[167]", "output", "south", "M5", "69.180", "0.000"
   "chan_desc_data[168]", "output", "south", "M5", "69.324", "0.000"
   "chan_desc_data[169]", "output", "south", "M5", "69.516", "0.000"
   "chan_desc_data[170]", "output", "south", "M5", "69.660", "0.000"
   "chan_desc_data[171]", "output", "south", "M5", "69.804", "0.000"
   "chan_desc_data[172]", "output", "south", "M5", "69.948", "0.000"
   "chan_desc_data[173]", "output", "south", "M5", "70.668", "0.000"
   "chan_desc_data[174]", "output", "south", "M5", "70.812", "0.000"
   "chan_desc_data[175]", "output", "south", "M5", "70.956", "0.000"
   "chan_desc_data[176]", "output", "south", "M5", "71.148", "0.000"
   "chan_desc_data[177]", "output", "south", "M5", "71.292", "0.000"
   "chan_desc_data[178]", "output", "south", "M5", "71.436", "0.000"
   "chan_desc_data[179]", "output", "south", "M5", "71.628", "0.000"
   "chan_desc_data[180]", "output", "south", "M5", "71.772", "0.000"
   "chan_desc_data[181]", "output", "south", "M5", "71.916", "0.000"
   "chan_desc_data[182]", "output", "south", "M5", "72.108", "0.000"
   "chan_desc_data[183]", "output", "south", "M5", "72.252", "0.000"
   "chan_desc_data[184]", "output", "south", "M5", "72.396", "0.000"
   "chan_desc_data[185]", "output", "south", "M5", "72.540", "0.000"
   "chan_desc_data[186]", "output", "south", "M5", "72.732", "0.000"
   "chan_desc_data[187]", "output", "south", "M5", "72.876", "0.000"
   "chan_desc_data[188]", "output", "south", "M5", "73.020", "0.000"
   "chan_desc_data[189]", "output", "south", "M5", "73.212", "0.000"
   "chan_desc_data[190]", "output", "south", "M5", "73.356", "0.000"
   "chan_desc_data[191]", "output", "south", "M5", "73.500", "0.000"
   "chan_desc_data[192]", "output", "south", "M5", "73.692", "0.000"
   "chan_desc_data[193]", "output", "south", "M5", "73.836", "0.000"
   "chan_desc_data[194]", "output", "south", "M5", "73.980", "0.000"
   "chan_desc_data[195]", "output", "south", "M5", "74.172", "0.000"
   "chan_desc_data[196]", "output", "south", "M5", "74.316", "0.000"
   "chan_desc_data[197]", "output", "south", "M5", "74.460", "0.000"
   "chan_desc_data[198]", "output", "south", "M5", "74.604", "0.000"
   "chan_desc_data[199]", "output", "south", "M5", "74.796", "0.000"
   "chan_desc_data[200]", "output", "south", "M5", "74.940", "0.000"
   "chan_desc_data[201]", "output", "south", "M5", "75.084", "0.000"
   "chan_desc_data[202]", "output", "south", "M5", "75.276", "0.000"
   "chan_desc_data[203]", "output", "south", "M5", "75.948", "0.000"
   "chan_ready[2]", "input", "south", "M5", "76.092", "0.000"
   "chan_done_valid[2]", "input", "south", "M5", "76.284", "0.000"
   "chan_done_ready[2]", "output", "south", "M5", "76.428", "0.000"
   "chan_done_data[104]", "input", "south", "M5", "76.572", "0.000"
   "chan_done_data[105]", "input", "south", "M5", "76.764", "0.000"
   "chan_done_data[106]", "input", "south", "M5", "76.908", "0.000"
   "chan_done_data[107]", "input", "south", "M5", "77.052", "0.000"
   "chan_done_data[108]", "input", "south", "M5", "77.196", "0.000"
   "chan_done_data[109]", "input", "south", "M5", "77.388", "0.000"
   "chan_done_data[110]", "input", "south", "M5", "77.532", "0.000"
   "chan_done_data[111]", "input", "south", "M5", "77.676", "0.000"
   "chan_done_data[112]", "input", "south", "M5", "77.868", "0.000"
   "chan_done_data[113]", "input", "south", "M5", "78.012", "0.000"
   "chan_done_data[114]", "input", "south", "M5", "78.156", "0.000"
   "chan_done_data[115]", "input", "south", "M5", "78.348", "0.000"
   "chan_done_data[116]", "input", "south", "M5", "78.492", "0.000"
   "chan_done_data[117]", "input", "south", "M5", "78.636", "0.000"
   "chan_done_data[118]", "input", "south", "M5", "78.828", "0.000"
   "chan_done_data[119]", "input", "south", "M5", "78.972", "0.000"
   "chan_done_data[120]", "input", "south", "M5", "79.116", "0.000"
   "chan_done_data[121]", "input", "south", "M5", "79.260", "0.000"
   "chan_done_data[122]", "input", "south", "M5", "79.452", "0.000"
   "chan_done_data[123]", "input", "south", "M5", "79.596", "0.000"
   "chan_done_data[124]", "input", "south", "M5", "79.740", "0.000"
   "chan_done_data[125]", "input", "south", "M5", "79.932", "0.000"
   "chan_done_data[126]", "input", "south", "M5", "80.076", "0.000"
   "chan_done_data[127]", "input", "south", "M5", "80.220", "0.000"
   "chan_done_data[128]", "input", "south", "M5", "80.412", "0.000"
   "chan_done_data[129]", "input", "south", "M5", "80.556", "0.000"
   "chan_done_data[130]", "input", "south", "M5", "80.700", "0.000"
   "chan_done_data[131]", "input", "south", "M5", "81.372", "0.000"
   "chan_done_data[132]", "input", "south", "M5", "81.564", "0.000"
   "chan_done_data[133]", "input", "south", "M5", "81.708", "0.000"
   "chan_done_data[134]", "input", "south", "M5", "81.852", "0.000"
   "chan_done_data[135]", "input", "south", "M5", "82.044", "0.000"
   "chan_done_data[136]", "input", "south", "M5", "82.188", "0.000"
   "chan_done_data[137]", "input", "south", "M5", "82.332", "0.000"
   "chan_done_data[138]", "input", "south", "M5", "82.524", "0.000"
   "chan_done_data[139]", "input", "south", "M5", "82.668", "0.000"
   "chan_done_data[140]", "input", "south", "M5", "82.812", "0.000"
   "chan_done_data[141]", "input", "south", "M5", "83.004", "0.000"
   "chan_done_data[142]", "input", "south", "M5", "83.148", "0.000"
   "chan_done_data[143]", "input", "south", "M5", "83.292", "0.000"
   "chan_done_data[144]", "input", "south", "M5", "83.436", "0.000"
   "chan_done_data[145]", "input", "south", "M5", "83.628", "0.000"
   "chan_done_data[146]", "input", "south", "M5", "83.772", "0.000"
   "chan_done_data[147]", "input", "south", "M5", "83.916", "0.000"
   "chan_done_data[148]", "input", "south", "M5", "84.108", "0.000"
   "chan_done_data[149]", "input", "south", "M5", "84.252", "0.000"
   "chan_done_data[150]", "input", "south", "M5", "84.396", "0.000"
   "chan_done_data[151]", "input", "south", "M5", "84.588", "0.000"
   "chan_done_data[152]", "input", "south", "M5", "84.732", "0.000"
   "chan_done_data[153]", "input", "south", "M5", "84.876", "0.000"
   "chan_done_data[154]", "input", "south", "M5", "85.068", "0.000"
   "chan_done_data[155]", "input", "south", "M5", "85.212", "0.000"
   "chan_desc_valid[3]", "output", "south", "M5", "85.884", "0.000"
   "chan_desc_data[204]", "output", "south", "M5", "86.028", "0.000"
   "chan_desc_data[205]", "output", "south", "M5", "86.748", "0.000"
   "chan_desc_data[206]", "output", "south", "M5", "86.892", "0.000"
   "chan_desc_data[207]", "output", "south", "M5", "87.036", "0.000"
   "chan_desc_data[208]", "output", "south", "M5", "87.228", "0.000"
   "chan_desc_data[209]", "output", "south", "M5", "87.372", "0.000"
   "chan_desc_data[210]", "output", "south", "M5", "87.516", "0.000"
   "chan_desc_data[211]", "output", "south", "M5", "87.708", "0.000"
   "chan_desc_data[212]", "output", "south", "M5", "87.852", "0.000"
   "chan_desc_data[213]", "output", "south", "M5", "87.996", "0.000"
   "chan_desc_data[214]", "output", "south", "M5", "88.140", "0.000"
   "chan_desc_data[215]", "output", "south", "M5", "88.332", "0.000"
   "chan_desc_data[216]", "output", "south", "M5", "88.476", "0.000"
   "chan_desc_data[217]", "output", "south", "M5", "88.620", "0.000"
   "chan_desc_data[218]", "output", "south", "M5", "88.812", "0.000"
   "chan_desc_data[219]", "output", "south", "M5", "88.956", "0.000"
   "chan_desc_data[220]", "output", "south", "M5", "89.100", "0.000"
   "chan_desc_data[221]", "output", "south", "M5", "89.292", "0.000"
   "chan_desc_data[222]", "output", "south", "M5", "89.436", "0.000"
   "chan_desc_data[223]", "output", "south", "M5", "89.580", "0.000"
   "chan_desc_data[224]", "output", "south", "M5", "89.724", "0.000"
   "chan_desc_data[225]", "output", "south", "M5", "89.916", "0.000"
   "chan_desc_data[226]", "output", "south", "M5", "90.060", "0.000"
   "chan_desc_data[227]", "output", "south", "M5", "90.204", "0.000"
   "chan_desc_data[228]", "output", "south", "M5", "90.396", "0.000"
   "chan_desc_data[229]", "output", "south", "M5", "90.540", "0.000"
   "chan_desc_data[230]", "output", "south", "M5", "90.684", "0.000"
   "chan_desc_data[231]", "output", "south", "M5", "90.876", "0.000"
   "chan_desc_data[232]", "output", "south", "M5", "91.020", "0.000"
   "chan_desc_data[233]", "output", "south", "M5", "91.164", "0.000"
   "chan_desc_data[234]", "output", "south", "M5", "91.308", "0.000"
   "chan_desc_data[235]", "output", "south", "M5", "91.500", "0.000"
   "chan_desc_data[236]", "output", "south", "M5", "92.172", "0.000"
   "chan_desc_data[237]", "output", "south", "M5", "92.316", "0.000"
   "chan_desc_data[238]", "output", "south", "M5", "92.508", "0.000"
   "chan_desc_data[239]", "output", "south", "M5", "92.652", "0.000"
   "chan_desc_data[240]", "output", "south", "M5", "92.796", "0.000"
   "chan_desc_data[241]", "output", "south", "M5", "92.940", "0.000"
   "chan_desc_data[242]", "output", "south", "M5", "93.132", "0.000"
   "chan_desc_data[243]", "output", "south", "M5", "93.276", "0.000"
   "chan_desc_data[244]", "output", "south", "M5", "93.420", "0.000"
   "chan_desc_data[245]", "output", "south", "M5", "93.612", "0.000"
   "chan_desc_data[246]", "output", "south", "M5", "93.756", "0.000"
   "chan_desc_data[247]", "output", "south", "M5", "93.900", "0.000"
   "chan_desc_data[248]", "output", "south", "M5", "94.092", "0.000"
   "chan_desc_data[249]", "output", "south", "M5", "94.236", "0.000"
   "chan_desc_data[250]", "output", "south", "M5", "94.380", "0.000"
   "chan_desc_data[251]", "output", "south", "M5", "94.524", "0.000"
   "chan_desc_data[252]", "output", "south", "M5", "94.716", "0.000"
   "chan_desc_data[253]", "output", "south", "M5", "94.860", "0.000"
   "chan_desc_data[254]", "output", "south", "M5", "95.004", "0.000"
   "chan_desc_data[255]", "output", "south", "M5", "95.196", "0.000"
   "chan_desc_data[256]", "output", "south", "M5", "95.340", "0.000"
   "chan_desc_data[257]", "output", "south", "M5", "95.484", "0.000"
   "chan_desc_data[258]", "output", "south", "M5", "95.676", "0.000"
   "chan_desc_data[259]", "output", "south", "M5", "95.820", "0.000"
   "chan_desc_data[260]", "output", "south", "M5", "95.964", "0.000"
   "chan_desc_data[261]", "output", "south", "M5", "96.108", "0.000"
   "chan_desc_data[262]", "output", "south", "M5", "96.300", "0.000"
   "chan_desc_data[263]", "output", "south", "M5", "96.444", "0.000"
   "chan_desc_data[264]", "output", "south", "M5", "96.588", "0.000"
   "chan_desc_data[265]", "output", "south", "M5", "96.780", "0.000"
   "chan_desc_data[266]", "output", "south", "M5", "96.924", "0.000"
   "chan_desc_data[267]", "output", "south", "M5", "97.596", "0.000"
   "chan_desc_data[268]", "output", "south", "M5", "97.788", "0.000"
   "chan_desc_data[269]", "output", "south", "M5", "97.932", "0.000"
   "chan_desc_data[270]", "output", "south", "M5", "98.076", "0.000"
   "chan_desc_data[271]", "output", "south", "M5", "98.220", "0.000"
   "chan_ready[3]", "input", "south", "M5", "98.412", "0.000"
   "chan_done_valid[3]", "input", "south", "M5", "98.556", "0.000"
   "chan_done_ready[3]", "output", "south", "M5", "98.700", "0.000"
   "chan_done_data[156]", "input", "south", "M5", "98.892", "0.000"
   "chan_done_data[157]", "input", "south", "M5", "99.036", "0.000"
   "chan_done_data[158]", "input", "south", "M5", "99.180", "0.000"
   "chan_done_data[159]", "input", "south", "M5", "99.372", "0.000"
   "chan_done_data[160]", "input", "south", "M5", "99.516", "0.000"
   "chan_done_data[161]", "input", "south", "M5", "99.660", "0.000"
   "chan_done_data[162]", "input", "south", "M5", "99.804", "0.000"
   "chan_done_data[163]", "input", "south", "M5", "99.996", "0.000"
   "chan_done_data[164]", "input", "south", "M5", "100.140", "0.000"
   "chan_done_data[165]", "input", "south", "M5", "100.284", "0.000"
   "chan_done_data[166]", "input", "south", "M5", "100.476", "0.000"
   "chan_done_data[167]", "input", "south", "M5", "100.620", "0.000"
   "chan_done_data[168]", "input", "south", "M5", "100.764", "0.000"
   "chan_done_data[169]", "input", "south", "M5", "100.956", "0.000"
   "chan_done_data[170]", "input", "south", "M5", "101.100", "0.000"
   "chan_done_data[171]", "input", "south", "M5", "101.244", "0.000"
   "chan_done_data[172]", "input", "south", "M5", "101.388", "0.000"
   "chan_done_data[173]", "input", "south", "M5", "101.580", "0.000"
   "chan_done_data[174]", "input", "south", "M5", "101.724", "0.000"
   "chan_done_data[175]", "input", "south", "M5", "101.868", "0.000"
   "chan_done_data[176]", "input", "south", "M5", "102.060", "0.000"
   "chan_done_data[177]", "input", "south", "M5", "102.204", "0.000"
   "chan_done_data[178]", "input", "south", "M5", "102.348", "0.000"
   "chan_done_data[179]", "input", "south", "M5", "103.020", "0.000"
   "chan_done_data[180]", "input", "south", "M5", "103.212", "0.000"
   "chan_done_data[181]", "input", "south", "M5", "103.356", "0.000"
   "chan_done_data[182]", "input", "south", "M5", "103.500", "0.000"
   "chan_done_data[183]", "input", "south", "M5", "103.692", "0.000"
   "chan_done_data[184]", "input", "south", "M5", "103.836", "0.000"
   "chan_done_data[185]", "input", "south", "M5", "103.980", "0.000"
   "chan_done_data[186]", "input", "south", "M5", "104.172", "0.000"
   "chan_done_data[187]", "input", "south", "M5", "104.316", "0.000"
   "chan_done_data[188]", "input", "south", "M5", "104.460", "0.000"
   "chan_done_data[189]", "input", "south", "M5", "104.604", "0.000"
   "chan_done_data[190]", "input", "south", "M5", "104.796", "0.000"
   "chan_done_data[191]", "input", "south", "M5", "104.940", "0.000"
   "chan_done_data[192]", "input", "south", "M5", "105.084", "0.000"
   "chan_done_data[193]", "input", "south", "M5", "105.276", "0.000"
   "chan_done_data[194]", "input", "south", "M5", "105.420", "0.000"
   "chan_done_data[195]", "input", "south", "M5", "105.564", "0.000"
   "chan_done_data[196]", "input", "south", "M5", "105.756", "0.000"
   "chan_done_data[197]", "input", "south", "M5", "105.900", "0.000"
   "chan_done_data[198]", "input", "south", "M5", "106.044", "0.000"
   "chan_done_data[199]", "input", "south", "M5", "106.188", "0.000"
   "chan_done_data[200]", "input", "south", "M5", "106.380", "0.000"
   "chan_done_data[201]", "input", "south", "M5", "106.524", "0.000"
   "chan_done_data[202]", "input", "south", "M5", "106.668", "0.000"
   "chan_done_data[203]", "input", "south", "M5", "106.860", "0.000"
   "chan_done_data[204]", "input", "south", "M5", "107.004", "0.000"
   "chan_done_data[205]", "input", "south", "M5", "107.148", "0.000"
   "chan_done_data[206]", "input", "south", "M5", "107.340", "0.000"
   "chan_done_data[207]", "input", "south", "M5", "107.484", "0.000"
   "chan_desc_valid[4]", "output", "south", "M5", "117.804", "0.000"
   "chan_desc_data[272]", "output", "south", "M5", "118.476", "0.000"
   "chan_desc_data[273]", "output", "south", "M5", "118.668", "0.000"
   "chan_desc_data[274]", "output", "south", "M5", "118.812", "0.000"
   "chan_desc_data[275]", "output", "south", "M5", "118.956", "0.000"
   "chan_desc_data[276]", "output", "south", "M5", "119.148", "0.000"
   "chan_desc_data[277]", "output", "south", "M5", "119.292", "0.000"
   "chan_desc_data[278]", "output", "south", "M5", "119.436", "0.000"
   "chan_desc_data[279]", "output", "south", "M5", "119.628", "0.000"
   "chan_desc_data[280]", "output", "south", "M5", "119.772", "0.000"
   "chan_desc_data[281]", "output", "south", "M5", "119.916", "0.000"
   "chan_desc_data[282]", "output", "south", "M5", "120.060", "0.000"
   "chan_desc_data[283]", "output", "south", "M5", "120.252", "0.000"
   "chan_desc_data[284]", "output", "south", "M5", "120.396", "0.000"
   "chan_desc_data[285]", "output", "south", "M5", "120.540", "0.000"
   "chan_desc_data[286]", "output", "south", "M5", "120.732", "0.000"
   "chan_desc_data[287]", "output", "south", "M5", "120.876", "0.000"
   "chan_desc_data[288]", "output", "south", "M5", "121.020", "0.000"
   "chan_desc_data[289]", "output", "south", "M5", "121.212", "0.000"
   "chan_desc_data[290]", "output", "south", "M5", "121.356", "0.000"
   "chan_desc_data[291]", "output", "south", "M5", "121.500", "0.000"
   "chan_desc_data[292]", "output", "south", "M5", "121.644", "0.000"
   "chan_desc_data[293]", "output", "south", "M5", "121.836", "0.000"
   "chan_desc_data[294]", "output", "south", "M5", "121.980", "0.000"
   "chan_desc_data[295]", "output", "south", "M5", "122.124", "0.000"
   "chan_desc_data[296]", "output", "south", "M5", "122.316", "0.000"
   "chan_desc_data[297]", "output", "south", "M5", "122.460", "0.000"
   "chan_desc_data[298]", "output", "south", "M5", "122.604", "0.000"
   "chan_desc_data[299]", "output", "south", "M5", "122.796", "0.000"
   "chan_desc_data[300]", "output", "south", "M5", "122.940", "0.000"
   "chan_desc_data[301]", "output", "south", "M5", "123.084", "0.000"
   "chan_desc_data[302]", "output", "south", "M5", "123.228", "0.000"
   "chan_desc_data[303]", "output", "south", "M5", "123.948", "0.000"
   "chan_desc_data[304]", "output", "south", "M5", "124.092", "0.000"
   "chan_desc_data[305]", "output", "south", "M5", "124.236", "0.000"
   "chan_desc_data[306]", "output", "south", "M5", "124.428", "0.000"
   "chan_desc_data[307]", "output", "south", "M5", "124.572", "0.000"
   "chan_desc_data[308]", "output", "south", "M5", "124.716", "0.000"
   "chan_desc_data[309]", "output", "south", "M5", "124.860", "0.000"
   "chan_desc_data[310]", "output", "south", "M5", "125.052", "0.000"
   "chan_desc_data[311]", "output", "south", "M5", "125.196", "0.000"
   "chan_desc_data[312]", "output", "south", "M5", "125.340", "0.000"
   "chan_desc_data[313]", "output", "south", "M5", "125.532", "0.000"
   "chan_desc_data[314]", "output", "south", "M5", "125.676", "0.000"
   "chan_desc_data[315]", "output", "south", "M5", "125.820", "0.000"
   "chan_desc_data[316]", "output", "south", "M5", "126.012", "0.000"
   "chan_desc_data[317]", "output", "south", "M5", "126.156", "0.000"
   "chan_desc_data[318]", "output", "south", "M5", "126.300", "0.000"
   "chan_desc_data[319]", "output", "south", "M5", "126.444", "0.000"
   "chan_desc_data[320]", "output", "south", "M5", "126.636", "0.000"
   "chan_desc_data[321]", "output", "south", "M5", "126.780", "0.000"
   "chan_desc_data[322]", "output", "south", "M5", "126.924", "0.000"
   "chan_desc_data[323]", "output", "south", "M5", "127.116", "0.000"
   "chan_desc_data[324]", "output", "south", "M5", "127.260", "0.000"
   "chan_desc_data[325]", "output", "south", "M5", "127.404", "0.000"
   "chan_desc_data[326]", "output", "south", "M5", "127.596", "0.000"
   "chan_desc_data[327]", "output", "south", "M5", "127.740", "0.000"
   "chan_desc_data[328]", "output", "south", "M5", "127.884", "0.000"
   "chan_desc_data[329]", "output", "south", "M5", "128.028", "0.000"
   "chan_desc_data[330]", "output", "south", "M5", "128.220", "0.000"
   "chan_desc_data[331]", "output", "south", "M5", "128.364", "0.000"
   "chan_desc_data[332]", "output", "south", "M5", "128.508", "0.000"
   "chan_desc_data[333]", "output", "south", "M5", "128.700", "0.000"
   "chan_desc_data[334]", "output", "south", "M5", "129.372", "0.000"
   "chan_desc_data[335]", "output", "south", "M5", "129.516", "0.000"
   "chan_desc_data[336]", "output", "south", "M5", "129.708", "0.000"
   "chan_desc_data[337]", "output", "south", "M5", "129.852", "0.000"
   "chan_desc_data[338]", "output", "south", "M5", "129.996", "0.000"
   "chan_desc_data[339]", "output", "south", "M5", "130.140", "0.000"
   "chan_ready[4]", "input", "south", "M5", "130.332", "0.000"
   "chan_done_valid[4]", "input", "south", "M5", "130.476", "0.000"
   "chan_done_ready[4]", "output", "south", "M5", "130.620", "0.000"
   "chan_done_data[208]", "input", "south", "M5", "130.812", "0.000"
   "chan_done_data[209]", "input", "south", "M5", "130.956", "0.000"
   "chan_done_data[210]", "input", "south", "M5", "131.100", "0.000"
   "chan_done_data[211]", "input", "south", "M5", "131.292", "0.000"
   "chan_done_data[212]", "input", "south", "M5", "131.436", "0.000"
   "chan_done_data[213]", "input", "south", "M5", "131.580", "0.000"
   "chan_done_data[214]", "input", "south", "M5", "131.724", "0.000"
   "chan_done_data[215]", "input", "south", "M5", "131.916", "0.000"
   "chan_done_data[216]", "input", "south", "M5", "132.060", "0.000"
   "chan_done_data[217]", "input", "south", "M5", "132.204", "0.000"
   "chan_done_data[218]", "input", "south", "M5", "132.396", "0.000"
   "chan_done_data[219]", "input", "south", "M5", "132.540", "0.000"
   "chan_done_data[220]", "input", "south", "M5", "132.684", "0.000"
   "chan_done_data[221]", "input", "south", "M5", "132.876", "0.000"
   "chan_done_data[222]", "input", "south", "M5", "133.020", "0.000"
   "chan_done_data[223]", "input", "south", "M5", "133.164", "0.000"
   "chan_done_data[224]", "input", "south", "M5", "133.308", "0.000"
   "chan_done_data[225]", "input", "south", "M5", "133.500", "0.000"
   "chan_done_data[226]", "input", "south", "M5", "133.644", "0.000"
   "chan_done_data[227]", "input", "south", "M5", "133.788", "0.000"
   "chan_done_data[228]", "input", "south", "M5", "133.980", "0.000"
   "chan_done_data[229]", "input", "south", "M5", "134.652", "0.000"
   "chan_done_data[230]", "input", "south", "M5", "134.796", "0.000"
   "chan_done_data[231]", "input", "south", "M5", "134.940", "0.000"
   "chan_done_data[232]", "input", "south", "M5", "135.132", "0.000"
   "chan_done_data[233]", "input", "south", "M5", "135.276", "0.000"
   "chan_done_data[234]", "input", "south", "M5", "135.420", "0.000"
   "chan_done_data[235]", "input", "south", "M5", "135.612", "0.000"
   "chan_done_data[236]", "input", "south", "M5", "135.756", "0.000"
   "chan_done_data[237]", "input", "south", "M5", "135.900", "0.000"
   "chan_done_data[238]", "input", "south", "M5", "136.092", "0.000"
   "chan_done_data[239]", "input", "south", "M5", "136.236", "0.000"
   "chan_done_data[240]", "input", "south", "M5", "136.380", "0.000"
   "chan_done_data[241]", "input", "south", "M5", "136.524", "0.000"
   "chan_done_data[242]", "input", "south", "M5", "136.716", "0.000"
   "chan_done_data[243]", "input", "south", "M5", "136.860", "0.000"
   "chan_done_data[244]", "input", "south", "M5", "137.004", "0.000"
   "chan_done_data[245]", "input", "south", "M5", "137.196", "0.000"
   "chan_done_data[246]", "input", "south", "M5", "137.340", "0.000"
   "chan_done_data[247]", "input", "south", "M5", "137.484", "0.000"
   "chan_done_data[248]", "input", "south", "M5", "137.676", "0.000"
   "chan_done_data[249]", "input", "south", "M5", "137.820", "0.000"
   "chan_done_data[250]", "input", "south", "M5", "137.964", "0.000"
   "chan_done_data[251]", "input", "south", "M5", "138.108", "0.000"
   "chan_done_data[252]", "input", "south", "M5", "138.300", "0.000"
   "chan_done_data[253]", "input", "south", "M5", "138.444", "0.000"
   "chan_done_data[254]", "input", "south", "M5", "138.588", "0.000"
   "chan_done_data[255]", "input", "south", "M5", "138.780", "0.000"
   "chan_done_data[256]", "input", "south", "M5", "138.924", "0.000"
   "chan_done_data[257]", "input", "south", "M5", "139.068", "0.000"
   "chan_done_data[258]", "input", "south", "M5", "139.260", "0.000"
   "chan_done_data[259]", "input", "south", "M5", "139.404", "0.000"
   "chan_desc_valid[5]", "output", "south", "M5", "140.124", "0.000"
   "chan_desc_data[340]", "output", "south", "M5", "140.268", "0.000"
   "chan_desc_data[341]", "output", "south", "M5", "140.460", "0.000"
   "chan_desc_data[342]", "output", "south", "M5", "140.604", "0.000"
   "chan_desc_data[343]", "output", "south", "M5", "140.748", "0.000"
   "chan_desc_data[344]", "output", "south", "M5", "140.940", "0.000"
   "chan_desc_data[345]", "output", "south", "M5", "141.084", "0.000"
   "chan_desc_data[346]", "output", "south", "M5", "141.228", "0.000"
   "chan_desc_data[347]", "output", "south", "M5", "141.420", "0.000"
   "chan_desc_data[348]", "output", "south", "M5", "141.564", "0.000"
   "chan_desc_data[349]", "output", "south", "M5", "141.708", "0.000"
   "chan_desc_data[350]", "output", "south", "M5", "141.852", "0.000"
   "chan_desc_data[351]", "output", "south", "M5", "142.044", "0.000"
   "chan_desc_data[352]", "output", "south", "M5", "142.188", "0.000"
   "chan_desc_data[353]", "output", "south", "M5", "142.332", "0.000"
   "chan_desc_data[354]", "output", "south", "M5", "142.524", "0.000"
   "chan_desc_data[355]", "output", "south", "M5", "142.668", "0.000"
   "chan_desc_data[356]", "output", "south", "M5", "142.812", "0.000"
   "chan_desc_data[357]", "output", "south", "M5", "143.004", "0.000"
   "chan_desc_data[358]", "output", "south", "M5", "143.148", "0.000"
   "chan_desc_data[359]", "output", "south", "M5", "143.292", "0.000"
   "chan_desc_data[360]", "output", "south", "M5", "143.436", "0.000"
   "chan_desc_data[361]", "output", "south", "M5", "143.628", "0.000"
   "chan_desc_data[362]", "output", "south", "M5", "143.772", "0.000"
   "chan_desc_data[363]", "output", "south", "M5", "143.916", "0.000"
   "chan_desc_data[364]", "output", "south", "M5", "144.108", "0.000"
   "chan_desc_data[365]", "output", "south", "M5", "144.252", "0.000"
   "chan_desc_data[366]", "output", "south", "M5", "144.396", "0.000"
   "chan_desc_data[367]", "output", "south", "M5", "144.588", "0.000"
   "chan_desc_data[368]", "output", "south", "M5", "144.732", "0.000"
   "chan_desc_data[369]", "output", "south", "M5", "144.876", "0.000"
   "chan_desc_data[370]", "output", "south", "M5", "145.548", "0.000"
   "chan_desc_data[371]", "output", "south", "M5", "145.740", "0.000"
   "chan_desc_data[372]", "output", "south", "M5", "145.884", "0.000"
   "chan_desc_data[373]", "output", "south", "M5", "146.028", "0.000"
   "chan_desc_data[374]", "output", "south", "M5", "146.220", "0.000"
   "chan_desc_data[375]", "output", "south", "M5", "146.364", "0.000"
   "chan_desc_data[376]", "output", "south", "M5", "146.508", "0.000"
   "chan_desc_data[377]", "output", "south", "M5", "146.652", "0.000"
   "chan_desc_data[378]", "output", "south", "M5", "146.844", "0.000"
   "chan_desc_data[379]", "output", "south", "M5", "146.988", "0.000"
   "chan_desc_data[380]", "output", "south", "M5", "147.132", "0.000"
   "chan_desc_data[381]", "output", "south", "M5", "147.324", "0.000"
   "chan_desc_data[382]", "output", "south", "M5", "147.468", "0.000"
   "chan_desc_data[383]", "output", "south", "M5", "147.612", "0.000"
   "chan_desc_data[384]", "output", "south", "M5", "147.804", "0.000"
   "chan_desc_data[385]", "output", "south", "M5", "147.948", "0.000"
   "chan_desc_data[386]", "output", "south", "M5", "148.092", "0.000"
   "chan_desc_data[387]", "output", "south", "M5", "148.236", "0.000"
   "chan_desc_data[388]", "output", "south", "M5", "148.428", "0.000"
   "chan_desc_data[389]", "output", "south", "M5", "148.572", "0.000"
   "chan_desc_data[390]", "output", "south", "M5", "148.716", "0.000"
   "chan_desc_data[391]", "output", "south", "M5", "148.908", "0.000"
   "chan_desc_data[392]", "output", "south", "M5", "149.052", "0.000"
   "chan_desc_data[393]", "output", "south", "M5", "149.196", "0.000"
   "chan_desc_data[394]", "output", "south", "M5", "149.388", "0.000"
   "chan_desc_data[395]", "output", "south", "M5", "149.532", "0.000"
   "chan_desc_data[396]", "output", "south", "M5", "149.676", "0.000"
   "chan_desc_data[397]", "output", "south", "M5", "149.820", "0.000"
   "chan_desc_data[398]", "output", "south", "M5", "150.012", "0.000"
   "chan_desc_data[399]", "output", "south", "M5", "150.156", "0.000"
   "chan_desc_data[400]", "output", "south", "M5", "150.300", "0.000"
   "chan_desc_data[401]", "output", "south", "M5", "151.020", "0.000"
   "chan_desc_data[402]", "output", "south", "M5", "151.164", "0.000"
   "chan_desc_data[403]", "output", "south", "M5", "151.308", "0.000"
   "chan_desc_data[404]", "output", "south", "M5", "151.500", "0.000"
   "chan_desc_data[405]", "output", "south", "M5", "151.644", "0.000"
   "chan_desc_data[406]", "output", "south", "M5", "151.788", "0.000"
   "chan_desc_data[407]", "output", "south", "M5", "151.932", "0.000"
   "chan_ready[5]", "input", "south", "M5", "152.124", "0.000"
   "chan_done_valid[5]", "input", "south", "M5", "152.268", "0.000"
   "chan_done_ready[5]", "output", "south", "M5", "152.412", "0.000"
   "chan_done_data[260]", "input", "south", "M5", "152.604", "0.000"
   "chan_done_data[261]", "input", "south", "M5", "152.748", "0.000"
   "chan_done_data[262]", "input", "south", "M5", "152.892", "0.000"
   "chan_done_data[263]", "input", "south", "M5", "153.084", "0.000"
   "chan_done_data[264]", "input", "south", "M5", "153.228", "0.000"
   "chan_done_data[265]", "input", "south", "M5", "153.372", "0.000"
   "chan_done_data[266]", "input", "south", "M5", "153.516", "0.000"
   "chan_done_data[267]", "input", "south", "M5", "153.708", "0.000"
   "chan_done_data[268]", "input", "south", "M5", "153.852", "0.000"
   "chan_done_data[269]", "input", "south", "M5", "153.996", "0.000"
   "chan_done_data[270]", "input", "south", "M5", "154.188", "0.000"
   "chan_done_data[271]", "input", "south", "M5", "154.332", "0.000"
   "chan_done_data[272]", "input", "south", "M5", "154.476", "0.000"
   "chan_done_data[273]", "input", "south", "M5", "154.668", "0.000"
   "chan_done_data[274]", "input", "south", "M5", "154.812", "0.000"
   "chan_done_data[275]", "input", "south", "M5", "154.956", "0.000"
   "chan_done_data[276]", "input", "south", "M5", "155.100", "0.000"
   "chan_done_data[277]", "input", "south", "M5", "155.292", "0.000"
   "chan_done_data[278]", "input", "south", "M5", "155.436", "0.000"
   "chan_done_data[279]", "input", "south", "M5", "155.580", "0.000"
   "chan_done_data[280]", "input", "south", "M5", "156.300", "0.000"
   "chan_done_data[281]", "input", "south", "M5", "156.444", "0.000"
   "chan_done_data[282]", "input", "south", "M5", "156.588", "0.000"
   "chan_done_data[283]", "input", "south", "M5", "156.732", "0.000"
   "chan_done_data[284]", "input", "south", "M5", "156.924", "0.000"
   "chan_done_data[285]", "input", "south", "M5", "157.068", "0.000"
   "chan_done_data[286]", "input", "south", "M5", "157.212", "0.000"
   "chan_done_data[287]", "input", "south", "M5", "157.404", "0.000"
   "chan_done_data[288]", "input", "south", "M5", "157.548", "0.000"
   "chan_done_data[289]", "input", "south", "M5", "157.692", "0.000"
   "chan_done_data[290]", "input", "south", "M5", "157.884", "0.000"
   "chan_done_data[291]", "input", "south", "M5", "158.028", "0.000"
   "chan_done_data[292]", "input", "south", "M5", "158.172", "0.000"
   "chan_done_data[293]", "input", "south", "M5", "158.316", "0.000"
   "chan_done_data[294]", "input", "south", "M5", "158.508", "0.000"
   "chan_done_data[295]", "input", "south", "M5", "158.652", "0.000"
   "chan_done_data[296]", "input", "south", "M5", "158.796", "0.000"
   "chan_done_data[297]", "input", "south", "M5", "158.988", "0.000"
   "chan_done_data[298]", "input", "south", "M5", "159.132", "0.000"
   "chan_done_data[299]", "input", "south", "M5", "159.276", "0.000"
   "chan_done_data[300]", "input", "south", "M5", "159.468", "0.000"
   "chan_done_data[301]", "input", "south", "M5", "159.612", "0.000"
   "chan_done_data[302]", "input", "south", "M5", "159.756", "0.000"
   "chan_done_data[303]", "input", "south", "M5", "159.900", "0.000"
   "chan_done_data[304]", "input", "south", "M5", "160.092", "0.000"
   "chan_done_data[305]", "input", "south", "M5", "160.236", "0.000"
   "chan_done_data[306]", "input", "south", "M5", "160.380", "0.000"
   "chan_done_data[307]", "input", "south", "M5", "160.572", "0.000"
   "chan_done_data[308]", "input", "south", "M5", "160.716", "0.000"
   "chan_done_data[309]", "input", "south", "M5", "160.860", "0.000"
   "chan_done_data[310]", "input", "south", "M5", "161.052", "0.000"
   "chan_done_data[311]", "input", "south", "M5", "161.724", "0.000"
   "lane_req_valid[2]", "output", "south", "M5", "162.348", "0.000"
   "lane_req_data[70]", "output", "south", "M5", "162.540", "0.000"
   "lane_req_data[71]", "output", "south", "M5", "162.684", "0.000"
   "lane_req_data[72]", "output", "south", "M5", "162.828", "0.000"
   "lane_req_data[73]", "output", "south", "M5", "163.020", "0.000"
   "lane_req_data[74]", "output", "south", "M5", "163.164", "0.000"
   "lane_req_data[75]", "output", "south", "M5", "163.308", "0.000"
   "lane_req_data[76]", "output", "south", "M5", "163.500", "0.000"
   "lane_req_data[77]", "output", "south", "M5", "163.644", "0.000"
   "lane_req_data[78]", "output", "south", "M5", "163.788", "0.000"
   "lane_req_data[79]", "output", "south", "M5", "163.980", "0.000"
   "lane_req_data[80]", "output", "south", "M5", "164.124", "0.000"
   "lane_req_data[81]", "output", "south", "M5", "164.268", "0.000"
   "lane_req_data[82]", "output", "south", "M5", "164.460", "0.000"
   "lane_req_data[83]", "output", "south", "M5", "164.604", "0.000"
   "lane_req_data[84]", "output", "south", "M5", "164.748", "0.000"
   "lane_req_data[85]", "output", "south", "M5", "164.940", "0.000"
   "lane_req_data[86]", "output", "south", "M5", "165.084", "0.000"
   "lane_req_data[87]", "output", "south", "M5", "165.276", "0.000"
   "lane_req_data[88]", "output", "south", "M5", "165.420", "0.000"
   "lane_req_data[89]", "output", "south", "M5", "165.564", "0.000"
   "lane_req_data[90]", "output", "south", "M5", "165.756", "0.000"
   "lane_req_data[91]", "output", "south", "M5", "165.900", "0.000"
   "lane_req_data[92]", "output", "south", "M5", "166.044", "0.000"
   "lane_req_data[93]", "output", "south", "M5", "166.236", "0.000"
   "lane_req_data[94]", "output", "south", "M5", "166.380", "0.000"
   "lane_req_data[95]", "output", "south", "M5", "167.052", "0.000"
   "lane_req_data[96]", "output", "south", "M5", "167.244", "0.000"
   "lane_req_data[97]", "output", "south", "M5", "167.388", "0.000"
   "lane_req_data[98]", "output", "south", "M5", "167.532", "0.000"
   "lane_req_data[99]", "output", "south", "M5", "167.724", "0.000"
   "lane_req_data[100]", "output", "south", "M5", "167.868", "0.000"
   "lane_req_data[101]", "output", "south", "M5", "168.012", "0.000"
   "lane_req_data[102]", "output", "south", "M5", "168.204", "0.000"
   "lane_req_data[103]", "output", "south", "M5", "168.348", "0.000"
   "lane_req_data[104]", "output", "south", "M5", "168.492", "0.000"
   "lane_ready[2]", "input", "south", "M5", "168.684", "0.000"
   "lane_req_valid[3]", "output", "south", "M5", "169.356", "0.000"
   "lane_req_data[105]", "output", "south", "M5", "169.548", "0.000"
   "lane_req_data[106]", "output", "south", "M5", "169.692", "0.000"
   "lane_req_data[107]", "output", "south", "M5", "169.836", "0.000"
   "lane_req_data[108]", "output", "south", "M5", "170.028", "0.000"
   "lane_req_data[109]", "output", "south", "M5", "170.172", "0.000"
   "lane_req_data[110]", "output", "south", "M5", "170.316", "0.000"
   "lane_req_data[111]", "output", "south", "M5", "170.508", "0.000"
   "lane_req_data[112]", "output", "south", "M5", "170.652", "0.000"
   "lane_req_data[113]", "output", "south", "M5", "170.796", "0.000"
   "lane_req_data[114]", "output", "south", "M5", "170.988", "0.000"
   "lane_req_data[115]", "output", "south", "M5", "171.132", "0.000"
   "lane_req_data[116]", "output", "south", "M5", "171.276", "0.000"
   "lane_req_data[117]", "output", "south", "M5", "171.468", "0.000"
   "lane_req_data[118]", "output", "south", "M5", "171.612", "0.000"
   "lane_req_data[119]", "output", "south", "M5", "171.756", "0.000"
   "lane_req_data[120]", "output", "south", "M5", "172.476", "0.000"
   "lane_req_data[121]", "output", "south", "M5", "172.620", "0.000"
   "lane_req_data[122]", "output", "south", "M5", "172.812", "0.000"
   "lane_req_data[123]", "output", "south", "M5", "172.956", "0.000"
   "lane_req_data[124]", "output", "south", "M5", "173.100", "0.000"
   "lane_req_data[125]", "output", "south", "M5", "173.292", "0.000"
   "lane_req_data[126]", "output", "south", "M5", "173.436", "0.000"
   "lane_req_data[127]", "output", "south", "M5", "173.580", "0.000"
   "lane_req_data[128]", "output", "south", "M5", "173.772", "0.000"
   "lane_req_data[129]", "output", "south", "M5", "173.916", "0.000"
   "lane_req_data[130]", "output", "south", "M5", "174.060", "0.000"
   "lane_req_data[131]", "output", "south", "M5", "174.252", "0.000"
   "lane_req_data[132]", "output", "south", "M5", "174.396", "0.000"
   "lane_req_data[133]", "output", "south", "M5", "174.540", "0.000"
   "lane_req_data[134]", "output", "south", "M5", "174.732", "0.000"
   "lane_req_data[135]", "output", "south", "M5", "174.876", "0.000"
   "lane_req_data[136]", "output", "south", "M5", "175.020", "0.000"
   "lane_req_data[137]", "output", "south", "M5", "175.212", "0.000"
   "lane_req_data[138]", "output", "south", "M5", "175.356", "0.000"
   "lane_req_data[139]", "output", "south", "M5", "175.500", "0.000"
   "lane_ready[3]", "input", "south", "M5", "175.692", "0.000"
   "chan_desc_valid[6]", "output", "south", "M5", "176.316", "0.000"
   "chan_desc_data[408]", "output", "south", "M5", "176.460", "0.000"
   "chan_desc_data[409]", "output", "south", "M5", "176.652", "0.000"
   "chan_desc_data[410]", "output", "south", "M5", "176.796", "0.000"
   "chan_desc_data[411]", "output", "south", "M5", "176.940", "0.000"
   "chan_desc_data[412]", "output", "south", "M5", "177.132", "0.000"
   "chan_desc_data[413]", "output", "south", "M5", "177.276", "0.000"
   "chan_desc_data[414]", "output", "south", "M5", "177.948", "0.000"
   "chan_desc_data[415]", "output", "south", "M5", "178.140", "0.000"
   "chan_desc_data[416]", "output", "south", "M5", "178.284", "0.000"
   "chan_desc_data[417]", "output", "south", "M5", "178.428", "0.000"
   "chan_desc_data[418]", "output", "south", "M5", "178.620", "0.000"
   "chan_desc_data[419]", "output", "south", "M5", "178.764", "0.000"
   "chan_desc_data[420]", "output", "south", "M5", "178.908", "0.000"
   "chan_desc_data[421]", "output", "south", "M5", "179.052", "0.000"
   "chan_desc_data[422]", "output", "south", "M5", "179.244", "0.000"
   "chan_desc_data[423]", "output", "south", "M5", "179.388", "0.000"
   "chan_desc_data[424]", "output", "south", "M5", "179.532", "0.000"
   "chan_desc_data[425]", "output", "south", "M5", "179.724", "0.000"
   "chan_desc_data[426]", "output", "south", "M5", "179.868", "0.000"
   "chan_desc_data[427]", "output", "south", "M5", "180.012", "0.000"
   "chan_desc_data[428]", "output", "south", "M5", "180.204", "0.000"
   "chan_desc_data[429]", "output", "south", "M5", "180.348", "0.000"
   "chan_desc_data[430]", "output", "south", "M5", "180.492", "0.000"
   "chan_desc_data[431]", "output", "south", "M5", "180.684", "0.000"
   "chan_desc_data[432]", "output", "south", "M5", "180.828", "0.000"
   "chan_desc_data[433]", "output", "south", "M5", "180.972", "0.000"
   "chan_desc_data[434]", "output", "south", "M5", "181.116", "0.000"
   "chan_desc_data[435]", "output", "south", "M5", "181.308", "0.000"
   "chan_desc_data[436]", "output", "south", "M5", "181.452", "0.000"
   "chan_desc_data[437]", "output", "south", "M5", "181.596", "0.000"
   "chan_desc_data[438]", "output", "south", "M5", "181.788", "0.000"
   "chan_desc_data[439]", "output", "south", "M5", "181.932", "0.000"
   "chan_desc_data[440]", "output", "south", "M5", "182.076", "0.000"
   "chan_desc_data[441]", "output", "south", "M5", "182.268", "0.000"
   "chan_desc_data[442]", "output", "south", "M5", "182.412", "0.000"
   "chan_desc_data[443]", "output", "south", "M5", "182.556", "0.000"
   "chan_desc_data[444]", "output", "south", "M5", "182.700", "0.000"
   "chan_desc_data[445]", "output", "south", "M5", "183.420", "0.000"
   "chan_desc_data[446]", "output", "south", "M5", "183.564", "0.000"
   "chan_desc_data[447]", "output", "south", "M5", "183.708", "0.000"
   "chan_desc_data[448]", "output", "south", "M5", "183.900", "0.000"
   "chan_desc_data[449]", "output", "south", "M5", "184.044", "0.000"
   "chan_desc_data[450]", "output", "south", "M5", "184.188", "0.000"
   "chan_desc_data[451]", "output", "south", "M5", "184.380", "0.000"
   "chan_desc_data[452]", "output", "south", "M5", "184.524", "0.000"
   "chan_desc_data[453]", "output", "south", "M5", "184.668", "0.000"
   "chan_desc_data[454]", "output", "south", "M5", "184.860", "0.000"
   "chan_desc_data[455]", "output", "south", "M5", "185.004", "0.000"
   "chan_desc_data[456]", "output", "south", "M5", "185.148", "0.000"
   "chan_desc_data[457]", "output", "south", "M5", "185.292", "0.000"
   "chan_desc_data[458]", "output", "south", "M5", "185.484", "0.000"
   "chan_desc_data[459]", "output", "south", "M5", "185.628", "0.000"
   "chan_desc_data[460]", "output", "south", "M5", "185.772", "0.000"
   "chan_desc_data[461]", "output", "south", "M5", "185.964", "0.000"
   "chan_desc_data[462]", "output", "south", "M5", "186.108", "0.000"
   "chan_desc_data[463]", "output", "south", "M5", "186.252", "0.000"
   "chan_desc_data[464]", "output", "south", "M5", "186.444", "0.000"
   "chan_desc_data[465]", "output", "south", "M5", "186.588", "0.000"
   "chan_desc_data[466]", "output", "south", "M5", "186.732", "0.000"
   "chan_desc_data[467]", "output", "south", "M5", "186.924", "0.000"
   "chan_desc_data[468]", "output", "south", "M5", "187.068", "0.000"
   "chan_desc_data[469]", "output", "south", "M5", "187.212", "0.000"
   "chan_desc_data[470]", "output", "south", "M5", "187.356", "0.000"
   "chan_desc_data[471]", "output", "south", "M5", "187.548", "0.000"
   "chan_desc_data[472]", "output", "south", "M5", "187.692", "0.000"
   "chan_desc_data[473]", "output", "south", "M5", "187.836", "0.000"
   "chan_desc_data[474]", "output", "south", "M5", "188.028", "0.000"
   "chan_desc_data[475]", "output", "south", "M5", "188.700", "0.000"
   "chan_ready[6]", "input", "south", "M5", "188.844", "0.000"
   "chan_done_valid[6]", "input", "south", "M5", "189.036", "0.000"
   "chan_done_ready[6]", "output", "south", "M5", "189.180", "0.000"
   "chan_done_data[312]", "input", "south", "M5", "189.324", "0.000"
   "chan_done_data[313]", "input", "south", "M5", "189.516", "0.000"
   "chan_done_data[314]", "input", "south", "M5", "189.660", "0.000"
   "chan_done_data[315]", "input", "south", "M5", "189.804", "0.000"
   "chan_done_data[316]", "input", "south", "M5", "189.948", "0.000"
   "chan_done_data[317]", "input", "south", "M5", "190.140", "0.000"
   "chan_done_data[318]", "input", "south", "M5", "190.284", "0.000"
   "chan_done_data[319]", "input", "south", "M5", "190.428", "0.000"
   "chan_done_data[320]", "input", "south", "M5", "190.620", "0.000"
   "chan_done_data[321]", "input", "south", "M5", "190.764", "0.000"
   "chan_done_data[322]", "input", "south", "M5", "190.908", "0.000"
   "chan_done_data[323]", "input", "south", "M5", "191.100", "0.000"
   "chan_done_data[324]", "input", "south", "M5", "191.244", "0.000"
   "chan_done_data[325]", "input", "south", "M5", "191.388", "0.000"
   "chan_done_data[326]", "input", "south", "M5", "191.580", "0.000"
   "chan_done_data[327]", "input", "south", "M5", "191.724", "0.000"
   "chan_done_data[328]", "input", "south", "M5", "191.868", "0.000"
   "chan_done_data[329]", "input", "south", "M5", "192.012", "0.000"
   "chan_done_data[330]", "input", "south", "M5", "192.204", "0.000"
   "chan_done_data[331]", "input", "south", "M5", "192.348", "0.000"
   "chan_done_data[332]", "input", "south", "M5", "192.492", "0.000"
   "chan_done_data[333]", "input", "south", "M5", "192.684", "0.000"
   "chan_done_data[334]", "input", "south", "M5", "192.828", "0.000"
   "chan_done_data[335]", "input", "south", "M5", "192.972", "0.000"
   "chan_done_data[336]", "input", "south", "M5", "193.164", "0.000"
   "chan_done_data[337]", "input", "south", "M5", "193.308", "0.000"
   "chan_done_data[338]", "input", "south", "M5", "193.452", "0.000"
   "chan_done_data[339]", "input", "south", "M5", "194.124", "0.000"
   "chan_done_data[340]", "input", "south", "M5", "194.316", "0.000"
   "chan_done_data[341]", "input", "south", "M5", "194.460", "0.000"
   "chan_done_data[342]", "input", "south", "M5", "194.604", "0.000"
   "chan_done_data[343]", "input", "south", "M5", "194.796", "0.000"
   "chan_done_data[344]", "input", "south", "M5", "194.940", "0.000"
   "chan_done_data[345]", "input", "south", "M5", "195.084", "0.000"
   "chan_done_data[346]", "input", "south", "M5", "195.276", "0.000"
   "chan_done_data[347]", "input", "south", "M5", "195.420", "0.000"
   "chan_done_data[348]", "input", "south", "M5", "195.564", "0.000"
   "chan_done_data[349]", "input", "south", "M5", "195.756", "0.000"
   "chan_done_data[350]", "input", "south", "M5", "195.900", "0.000"
   "chan_done_data[351]", "input", "south", "M5", "196.044", "0.000"
   "chan_done_data[352]", "input", "south", "M5", "196.188", "0.000"
   "chan_done_data[353]", "input", "south", "M5", "196.380", "0.000"
   "chan_done_data[354]", "input", "south", "M5", "196.524", "0.000"
   "chan_done_data[355]", "input", "south", "M5", "196.668", "0.000"
   "chan_done_data[356]", "input", "south", "M5", "196.860", "0.000"
   "chan_done_data[357]", "input", "south", "M5", "197.004", "0.000"
   "chan_done_data[358]", "input", "south", "M5", "197.148", "0.000"
   "chan_done_data[359]", "input", "south", "M5", "197.340", "0.000"
   "chan_done_data[360]", "input", "south", "M5", "197.484", "0.000"
   "chan_done_data[361]", "input", "south", "M5", "197.628", "0.000"
   "chan_done_data[362]", "input", "south", "M5", "197.820", "0.000"
   "chan_done_data[363]", "input", "south", "M5", "197.964", "0.000"
   "chan_desc_valid[7]", "output", "south", "M5", "198.636", "0.000"
   "chan_desc_data[476]", "output", "south", "M5", "198.780", "0.000"
   "chan_desc_data[477]", "output", "south", "M5", "199.500", "0.000"
   "chan_desc_data[478]", "output", "south", "M5", "199.644", "0.000"
   "chan_desc_data[479]", "output", "south", "M5", "199.788", "0.000"
   "chan_desc_data[480]", "output", "south", "M5", "199.980", "0.000"
   "chan_desc_data[481]", "output", "south", "M5", "200.124", "0.000"
   "chan_desc_data[482]", "output", "south", "M5", "200.268", "0.000"
   "chan_desc_data[483]", "output", "south", "M5", "200.460", "0.000"
   "chan_desc_data[484]", "output", "south", "M5", "200.604", "0.000"
   "chan_desc_data[485]", "output", "south", "M5", "200.748", "0.000"
   "chan_desc_data[486]", "output", "south", "M5", "200.892", "0.000"
   "chan_desc_data[487]", "output", "south", "M5", "201.084", "0.000"
   "chan_desc_data[488]", "output", "south", "M5", "201.228", "0.000"
   "chan_desc_data[489]", "output", "south", "M5", "201.372", "0.000"
   "chan_desc_data[490]", "output", "south", "M5", "201.564", "0.000"
   "chan_desc_data[491]", "output", "south", "M5", "201.708", "0.000"
   "chan_desc_data[492]", "output", "south", "M5", "201.852", "0.000"
   "chan_desc_data[493]", "output", "south", "M5", "202.044", "0.000"
   "chan_desc_data[494]", "output", "south", "M5", "202.188", "0.000"
   "chan_desc_data[495]", "output", "south", "M5", "202.332", "0.000"
   "chan_desc_data[496]", "output", "south", "M5", "202.476", "0.000"
   "chan_desc_data[497]", "output", "south", "M5", "202.668", "0.000"
   "chan_desc_data[498]", "output", "south", "M5", "202.812", "0.000"
   "chan_desc_data[499]", "output", "south", "M5", "202.956", "0.000"
   "chan_desc_data[500]", "output", "south", "M5", "203.148", "0.000"
   "chan_desc_data[501]", "output", "south", "M5", "203.292", "0.000"
   "chan_desc_data[502]", "output", "south", "M5", "203.436", "0.000"
   "chan_desc_data[503]", "output", "south", "M5", "203.628", "0.000"
   "chan_desc_data[504]", "output", "south", "M5", "203.772", "0.000"
   "chan_desc_data[505]", "output", "south", "M5", "203.916", "0.000"
   "chan_desc_data[506]", "output", "south", "M5", "204.060", "0.000"
   "chan_desc_data[507]", "output", "south", "M5", "204.252", "0.000"
   "chan_desc_data[508]", "output", "south", "M5", "204.924", "0.000"
   "chan_desc_data[509]", "output", "south", "M5", "205.068", "0.000"
   "chan_desc_data[510]", "output", "south", "M5", "205.260", "0.000"
   "chan_desc_data[511]", "output", "south", "M5", "205.404", "0.000"
   "chan_desc_data[512]", "output", "south", "M5", "205.548", "0.000"
   "chan_desc_data[513]", "output", "south", "M5", "205.692", "0.000"
   "chan_desc_data[514]", "output", "south", "M5", "205.884", "0.000"
   "chan_desc_data[515]", "output", "south", "M5", "206.028", "0.000"
   "chan_desc_data[516]", "output", "south", "M5", "206.172", "0.000"
   "chan_desc_data[517]", "output", "south", "M5", "206.364", "0.000"
   "chan_desc_data[518]", "output", "south", "M5", "206.508", "0.000"
   "chan_desc_data[519]", "output", "south", "M5", "206.652", "0.000"
   "chan_desc_data[520]", "output", "south", "M5", "206.844", "0.000"
   "chan_desc_data[521]", "output", "south", "M5", "206.988", "0.000"
   "chan_desc_data[522]", "output", "south", "M5", "207.132", "0.000"
   "chan_desc_data[523]", "output", "south", "M5", "207.276", "0.000"
   "chan_desc_data[524]", "output", "south", "M5", "207.468", "0.000"
   "chan_desc_data[525]", "output", "south", "M5", "207.612", "0.000"
   "chan_desc_data[526]", "output", "south", "M5", "207.756", "0.000"
   "chan_desc_data[527]", "output", "south", "M5", "207.948", "0.000"
   "chan_desc_data[528]", "output", "south", "M5", "208.092", "0.000"
   "chan_desc_data[529]", "output", "south", "M5", "208.236", "0.000"
   "chan_desc_data[530]", "output", "south", "M5", "208.428", "0.000"
   "chan_desc_data[531]", "output", "south", "M5", "208.572", "0.000"
   "chan_desc_data[532]", "output", "south", "M5", "208.716", "0.000"
   "chan_desc_data[533]", "output", "south", "M5", "208.860", "0.000"
   "chan_desc_data[534]", "output", "south", "M5", "209.052", "0.000"
   "chan_desc_data[535]", "output", "south", "M5", "209.196", "0.000"
   "chan_desc_data[536]", "output", "south", "M5", "209.340", "0.000"
   "chan_desc_data[537]", "output", "south", "M5", "209.532", "0.000"
   "chan_desc_data[538]", "output", "south", "M5", "209.676", "0.000"
   "chan_desc_data[539]", "output", "south", "M5", "210.348", "0.000"
   "chan_desc_data[540]", "output", "south", "M5", "210.540", "0.000"
   "chan_desc_data[541]", "output", "south", "M5", "210.684", "0.000"
   "chan_desc_data[542]", "output", "south", "M5", "210.828", "0.000"
   "chan_desc_data[543]", "output", "south", "M5", "210.972", "0.000"
   "chan_ready[7]", "input", "south", "M5", "211.164", "0.000"
   "chan_done_valid[7]", "input", "south", "M5", "211.308", "0.000"
   "chan_done_ready[7]", "output", "south", "M5", "211.452", "0.000"
   "chan_done_data[364]", "input", "south", "M5", "211.644", "0.000"
   "chan_done_data[365]", "input", "south", "M5", "211.788", "0.000"
   "chan_done_data[366]", "input", "south", "M5", "211.932", "0.000"
   "chan_done_data[367]", "input", "south", "M5", "212.124", "0.000"
   "chan_done_data[368]", "input", "south", "M5", "212.268", "0.000"
   "chan_done_data[369]", "input", "south", "M5", "212.412", "0.000"
   "chan_done_data[370]", "input", "south", "M5", "212.556", "0.000"
   "chan_done_data[371]", "input", "south", "M5", "212.748", "0.000"
   "chan_done_data[372]", "input", "south", "M5", "212.892", "0.000"
   "chan_done_data[373]", "input", "south", "M5", "213.036", "0.000"
   "chan_done_data[374]", "input", "south", "M5", "213.228", "0.000"
   "chan_done_data[375]", "input", "south", "M5", "213.372", "0.000"
   "chan_done_data[376]", "input", "south", "M5", "213.516", "0.000"
   "chan_done_data[377]", "input", "south", "M5", "213.708", "0.000"
   "chan_done_data[378]", "input", "south", "M5", "213.852", "0.000"
   "chan_done_data[379]", "input", "south", "M5", "213.996", "0.000"
   "chan_done_data[380]", "input", "south", "M5", "214.140", "0.000"
   "chan_done_data[381]", "input", "south", "M5", "214.332", "0.000"
   "chan_done_data[382]", "input", "south", "M5", "214.476", "0.000"
   "chan_done_data[383]", "input", "south", "M5", "214.620", "0.000"
   "chan_done_data[384]", "input", "south", "M5", "214.812", "0.000"
   "chan_done_data[385]", "input", "south", "M5", "214.956", "0.000"
   "chan_done_data[386]", "input", "south", "M5", "215.100", "0.000"
   "chan_done_data[387]", "input", "south", "M5", "215.772", "0.000"
   "chan_done_data[388]", "input", "south", "M5", "215.964", "0.000"
   "chan_done_data[389]", "input", "south", "M5", "216.108", "0.000"
   "chan_done_data[390]", "input", "south", "M5", "216.252", "0.000"
   "chan_done_data[391]", "input", "south", "M5", "216.444", "0.000"
   "chan_done_data[392]", "input", "south", "M5", "216.588", "0.000"
   "chan_done_data[393]", "input", "south", "M5", "216.732", "0.000"
   "chan_done_data[394]", "input", "south", "M5", "216.924", "0.000"
   "chan_done_data[395]", "input", "south", "M5", "217.068", "0.000"
   "chan_done_data[396]", "input", "south", "M5", "217.212", "0.000"
   "chan_done_data[397]", "input", "south", "M5", "217.356", "0.000"
   "chan_done_data[398]", "input", "south", "M5", "217.548", "0.000"
   "chan_done_data[399]", "input", "south", "M5", "217.692", "0.000"
   "chan_done_data[400]", "input", "south", "M5", "217.836", "0.000"
   "chan_done_data[401]", "input", "south", "M5", "218.028", "0.000"
   "chan_done_data[402]", "input", "south", "M5", "218.172", "0.000"
   "chan_done_data[403]", "input", "south", "M5", "218.316", "0.000"
   "chan_done_data[404]", "input", "south", "M5", "218.508", "0.000"
   "chan_done_data[405]", "input", "south", "M5", "218.652", "0.000"
   "chan_done_data[406]", "input", "south", "M5", "218.796", "0.000"
   "chan_done_data[407]", "input", "south", "M5", "218.940", "0.000"
   "chan_done_data[408]", "input", "south", "M5", "219.132", "0.000"
   "chan_done_data[409]", "input", "south", "M5", "219.276", "0.000"
   "chan_done_data[410]", "input", "south", "M5", "219.420", "0.000"
   "chan_done_data[411]", "input", "south", "M5", "219.612", "0.000"
   "chan_done_data[412]", "input", "south", "M5", "219.756", "0.000"
   "chan_done_data[413]", "input", "south", "M5", "219.900", "0.000"
   "chan_done_data[414]", "input", "south", "M5", "220.092", "0.000"
   "chan_done_data[415]", "input", "south", "M5", "220.236", "0.000"
   "chan_desc_valid[8]", "output", "south", "M5", "230.556", "0.000"
   "chan_desc_data[544]", "output", "south", "M5", "231.228", "0.000"
   "chan_desc_data[545]", "output", "south", "M5", "231.420", "0.000"
   "chan_desc_data[546]", "output", "south", "M5", "231.564", "0.000"
   "chan_desc_data[547]", "output", "south", "M5", "231.708", "0.000"
   "chan_desc_data[548]", "output", "south", "M5", "231.900", "0.000"
   "chan_desc_data[549]", "output", "south", "M5", "232.044", "0.000"
   "chan_desc_data[550]", "output", "south", "M5", "232.188", "0.000"
   "chan_desc_data[551]", "output", "south", "M5", "232.380", "0.000"
   "chan_desc_data[552]", "output", "south", "M5", "232.524", "0.000"
   "chan_desc_data[553]", "output", "south", "M5", "232.668", "0.000"
   "chan_desc_data[554]", "output", "south", "M5", "232.812", "0.000"
   "chan_desc_data[555]", "output", "south", "M5", "233.004", "0.000"
   "chan_desc_data[556]", "output", "south", "M5", "233.148", "0.000"
   "chan_desc_data[557]", "output", "south", "M5", "233.292", "0.000"
   "chan_desc_data[558]", "output", "south", "M5", "233.484", "0.000"
   "chan_desc_data[559]", "output", "south", "M5", "233.628", "0.000"
   "chan_desc_data[560]", "output", "south", "M5", "233.772", "0.000"
   "chan_desc_data[561]", "output", "south", "M5", "233.964", "0.000"
   "chan_desc_data[562]", "output", "south", "M5", "234.108", "0.000"
   "chan_desc_data[563]", "output", "south", "M5", "234.252", "0.000"
   "chan_desc_data[564]", "output", "south", "M5", "234.396", "0.000"
   "chan_desc_data[565]", "output", "south", "M5", "234.588", "0.000"
   "chan_desc_data[566]", "output", "south", "M5", "234.732", "0.000"
   "chan_desc_data[567]", "output", "south", "M5", "234.876", "0.000"
   "chan_desc_data[568]", "output", "south", "M5", "235.068", "0.000"
   "chan_desc_data[569]", "output", "south", "M5", "235.212", "0.000"
   "chan_desc_data[570]", "output", "south", "M5", "235.356", "0.000"
   "chan_desc_data[571]", "output", "south", "M5", "235.548", "0.000"
   "chan_desc_data[572]", "output", "south", "M5", "235.692", "0.000"
   "chan_desc_data[573]", "output", "south", "M5", "235.836", "0.000"
   "chan_desc_data[574]", "output", "south", "M5", "235.980", "0.000"
   "chan_desc_data[575]", "output", "south", "M5", "236.700", "0.000"
   "chan_desc_data[576]", "output", "south", "M5", "236.844", "0.000"
   "chan_desc_data[577]", "output", "south", "M5", "236.988", "0.000"
   "chan_desc_data[578]", "output", "south", "M5", "237.180", "0.000"
   "chan_desc_data[579]", "output", "south", "M5", "237.324", "0.000"
   "chan_desc_data[580]", "output", "south", "M5", "237.468", "0.000"
   "chan_desc_data[581]", "output", "south", "M5", "237.612", "0.000"
   "chan_desc_data[582]", "output", "south", "M5", "237.804", "0.000"
   "chan_desc_data[583]", "output", "south", "M5", "237.948", "0.000"
   "chan_desc_data[584]", "output", "south", "M5", "238.092", "0.000"
   "chan_desc_data[585]", "output", "south", "M5", "238.284", "0.000"
   "chan_desc_data[586]", "output", "south", "M5", "238.428", "0.000"
   "chan_desc_data[587]", "output", "south", "M5", "238.572", "0.000"
   "chan_desc_data[588]", "output", "south", "M5", "238.764", "0.000"
   "chan_desc_data[589]", "output", "south", "M5", "238.908", "0.000"
   "chan_desc_data[590]", "output", "south", "M5", "239.052", "0.000"
   "chan_desc_data[591]", "output", "south", "M5", "239.196", "0.000"
   "chan_desc_data[592]", "output", "south", "M5", "239.388", "0.000"
   "chan_desc_data[593]", "output", "south", "M5", "239.532", "0.000"
   "chan_desc_data[594]", "output", "south", "M5", "239.676", "0.000"
   "chan_desc_data[595]", "output", "south", "M5", "239.868", "0.000"
   "chan_desc_data[596]", "output", "south", "M5", "240.012", "0.000"
   "chan_desc_data[597]", "output", "south", "M5", "240.156", "0.000"
   "chan_desc_data[598]", "output", "south", "M5", "240.348", "0.000"
   "chan_desc_data[599]", "output", "south", "M5", "240.492", "0.000"
   "chan_desc_data[600]", "output", "south", "M5", "240.636", "0.000"
   "chan_desc_data[601]", "output", "south", "M5", "240.780", "0.000"
   "chan_desc_data[602]", "output", "south", "M5", "240.972", "0.000"
   "chan_desc_data[603]", "output", "south", "M5", "241.116", "0.000"
   "chan_desc_data[604]", "output", "south", "M5", "241.260", "0.000"
   "chan_desc_data[605]", "output", "south", "M5", "241.452", "0.000"
   "chan_desc_data[606]", "output", "south", "M5", "242.124", "0.000"
   "chan_desc_data[607]", "output", "south", "M5", "242.268", "0.000"
   "chan_desc_data[608]", "output", "south", "M5", "242.460", "0.000"
   "chan_desc_data[609]", "output", "south", "M5", "242.604", "0.000"
   "chan_desc_data[610]", "output", "south", "M5", "242.748", "0.000"
   "chan_desc_data[611]", "output", "south", "M5", "242.892", "0.000"
   "chan_ready[8]", "input", "south", "M5", "243.084", "0.000"
   "chan_done_valid[8]", "input", "south", "M5", "243.228", "0.000"
   "chan_done_ready[8]", "output", "south", "M5", "243.372", "0.000"
   "chan_done_data[416]", "input", "south", "M5", "243.564", "0.000"
   "chan_done_data[417]", "input", "south", "M5", "243.708", "0.000"
   "chan_done_data[418]", "input", "south", "M5", "243.852", "0.000"
   "chan_done_data[419]", "input", "south", "M5", "244.044", "0.000"
   "chan_done_data[420]", "input", "south", "M5", "244.188", "0.000"
   "chan_done_data[421]", "input", "south", "M5", "244.332", "0.000"
   "chan_done_data[422]", "input", "south", "M5", "244.476", "0.000"
   "chan_done_data[423]", "input", "south", "M5", "244.668", "0.000"
   "chan_done_data[424]", "input", "south", "M5", "244.812", "0.000"
   "chan_done_data[425]", "input", "south", "M5", "244.956", "0.000"
   "chan_done_data[426]", "input", "south", "M5", "245.148", "0.000"
   "chan_done_data[427]", "input", "south", "M5", "245.292", "0.000"
   "chan_done_data[428]", "input", "south", "M5", "245.436", "0.000"
   "chan_done_data[429]", "input", "south", "M5", "245.628", "0.000"
   "chan_done_data[430]", "input", "south", "M5", "245.772", "0.000"
   "chan_done_data[431]", "input", "south", "M5", "245.916", "0.000"
   "chan_done_data[432]", "input", "south", "M5", "246.060", "0.000"
   "chan_done_data[433]", "input", "south", "M5", "246.252", "0.000"
   "chan_done_data[434]", "input", "south", "M5", "246.396", "0.000"
   "chan_done_data[435]", "input", "south", "M5", "246.540", "0.000"
   "chan_done_data[436]", "input", "south", "M5", "246.732", "0.000"
   "chan_done_data[437]", "input", "south", "M5", "247.404", "0.000"
   "chan_done_data[438]", "input", "south", "M5", "247.548", "0.000"
   "chan_done_data[439]", "input", "south", "M5", "247.692", "0.000"
   "chan_done_data[440]", "input", "south", "M5", "247.884", "0.000"
   "chan_done_data[441]", "input", "south", "M5", "248.028", "0.000"
   "chan_done_data[442]", "input", "south", "M5", "248.172", "0.000"
   "chan_done_data[443]", "input", "south", "M5", "248.364", "0.000"
   "chan_done_data[444]", "input", "south", "M5", "248.508", "0.000"
   "chan_done_data[445]", "input", "south", "M5", "248.652", "0.000"
   "chan_done_data[446]", "input", "south", "M5", "248.844", "0.000"
   "chan_done_data[447]", "input", "south", "M5", "248.988", "0.000"
   "chan_done_data[448]", "input", "south", "M5", "249.132", "0.000"
   "chan_done_data[449]", "input", "south", "M5", "249.276", "0.000"
   "chan_done_data[450]", "input", "south", "M5", "249.468", "0.000"
   "chan_done_data[451]", "input", "south", "M5", "249.612", "0.000"
   "chan_done_data[452]", "input", "south", "M5", "249.756", "0.000"
   "chan_done_data[453]", "input", "south", "M5", "249.948", "0.000"
   "chan_done_data[454]", "input", "south", "M5", "250.092", "0.000"
   "chan_done_data[455]", "input", "south", "M5", "250.236", "0.000"
   "chan_done_data[456]", "input", "south", "M5", "250.428", "0.000"
   "chan_done_data[457]", "input", "south", "M5", "250.572", "0.000"
   "chan_done_data[458]", "input", "south", "M5", "250.716", "0.000"
   "chan_done_data[459]", "input", "south", "M5", "250.860", "0.000"
   "chan_done_data[460]", "input", "south", "M5", "251.052", "0.000"
   "chan_done_data[461]", "input", "south", "M5", "251.196", "0.000"
   "chan_done_data[462]", "input", "south", "M5", "251.340", "0.000"
   "chan_done_data[463]", "input", "south", "M5", "251.532", "0.000"
   "chan_done_data[464]", "input", "south", "M5", "251.676", "0.000"
   "chan_done_data[465]", "input", "south", "M5", "251.820", "0.000"
   "chan_done_data[466]", "input", "south", "M5", "252.012", "0.000"
   "chan_done_data[467]", "input", "south", "M5", "252.156", "0.000"
   "chan_desc_valid[9]", "output", "south", "M5", "252.876", "0.000"
   "chan_desc_data[612]", "output", "south", "M5", "253.020", "0.000"
   "chan_desc_data[613]", "output", "south", "M5", "253.212", "0.000"
   "chan_desc_data[614]", "output", "south", "M5", "253.356", "0.000"
   "chan_desc_data[615]", "output", "south", "M5", "253.500", "0.000"
   "chan_desc_data[616]", "output", "south", "M5", "253.692", "0.000"
   "chan_desc_data[617]", "output", "south", "M5", "253.836", "0.000"
   "chan_desc_data[618]", "output", "south", "M5", "253.980", "0.000"
   "chan_desc_data[619]", "output", "south", "M5", "254.172", "0.000"
   "chan_desc_data[620]", "output", "south", "M5", "254.316", "0.000"
   "chan_desc_data[621]", "output", "south", "M5", "254.460", "0.000"
   "chan_desc_data[622]", "output", "south", "M5", "254.604", "0.000"
   "chan_desc_data[623]", "output", "south", "M5", "254.796", "0.000"
   "chan_desc_data[624]", "output", "south", "M5", "254.940", "0.000"
   "chan_desc_data[625]", "output", "south", "M5", "255.084", "0.000"
   "chan_desc_data[626]", "output", "south", "M5", "255.276", "0.000"
   "chan_desc_data[627]", "output", "south", "M5", "255.420", "0.000"
   "chan_desc_data[628]", "output", "south", "M5", "255.564", "0.000"
   "chan_desc_data[629]", "output", "south", "M5", "255.756", "0.000"
   "chan_desc_data[630]", "output", "south", "M5", "255.900", "0.000"
   "chan_desc_data[631]", "output", "south", "M5", "256.044", "0.000"
   "chan_desc_data[632]", "output", "south", "M5", "256.188", "0.000"
   "chan_desc_data[633]", "output", "south", "M5", "256.380", "0.000"
   "chan_desc_data[634]", "output", "south", "M5", "256.524", "0.000"
   "chan_desc_data[635]", "output", "south", "M5", "256.668", "0.000"
   "chan_desc_data[636]", "output", "south", "M5", "256.860", "0.000"
   "chan_desc_data[637]", "output", "south", "M5", "257.004", "0.000"
   "chan_desc_data[638]", "output", "south", "M5", "257.148", "0.000"
   "chan_desc_data[639]", "output", "south", "M5", "257.340", "0.000"
   "chan_desc_data[640]", "output", "south", "M5", "257.484", "0.000"
   "chan_desc_data[641]", "output", "south", "M5", "257.628", "0.000"
   "chan_desc_data[642]", "output", "south", "M5", "258.300", "0.000"
   "chan_desc_data[643]", "output", "south", "M5", "258.492", "0.000"
   "chan_desc_data[644]", "output", "south", "M5", "258.636", "0.000"
   "chan_desc_data[645]", "output", "south", "M5", "258.780", "0.000"
   "chan_desc_data[646]", "output", "south", "M5", "258.972", "0.000"
   "chan_desc_data[647]", "output", "south", "M5", "259.116", "0.000"
   "chan_desc_data[648]", "output", "south", "M5", "259.260", "0.000"
   "chan_desc_data[649]", "output", "south", "M5", "259.404", "0.000"
   "chan_desc_data[650]", "output", "south", "M5", "259.596", "0.000"
   "chan_desc_data[651]", "output", "south", "M5", "259.740", "0.000"
   "chan_desc_data[652]", "output", "south", "M5", "259.884", "0.000"
   "chan_desc_data[653]", "output", "south", "M5", "260.076", "0.000"
   "chan_desc_data[654]", "output", "south", "M5", "260.220", "0.000"
   "chan_desc_data[655]", "output", "south", "M5", "260.364", "0.000"
   "chan_desc_data[656]", "output", "south", "M5", "260.556", "0.000"
   "chan_desc_data[657]", "output", "south", "M5", "260.700", "0.000"
   "chan_desc_data[658]", "output", "south", "M5", "260.844", "0.000"
   "chan_desc_data[659]", "output", "south", "M5", "260.988", "0.000"
   "chan_desc_data[660]", "output", "south", "M5", "261.180", "0.000"
   "chan_desc_data[661]", "output", "south", "M5", "261.324", "0.000"
   "chan_desc_data[662]", "output", "south", "M5", "261.468", "0.000"
   "chan_desc_data[663]", "output", "south", "M5", "261.660", "0.000"
   "chan_desc_data[664]", "output", "south", "M5", "261.804", "0.000"
   "chan_desc_data[665]", "output", "south", "M5", "261.948", "0.000"
   "chan_desc_data[666]", "output", "south", "M5", "262.140", "0.000"
   "chan_desc_data[667]", "output", "south", "M5", "262.284", "0.000"
   "chan_desc_data[668]", "output", "south", "M5", "262.428", "0.000"
   "chan_desc_data[669]", "output", "south", "M5", "262.572", "0.000"
   "chan_desc_data[670]", "output", "south", "M5", "262.764", "0.000"
   "chan_desc_data[671]", "output", "south", "M5", "262.908", "0.000"
   "chan_desc_data[672]", "output", "south", "M5", "263.052", "0.000"
   "chan_desc_data[673]", "output", "south", "M5", "263.772", "0.000"
   "chan_desc_data[674]", "output", "south", "M5", "263.916", "0.000"
   "chan_desc_data[675]", "output", "south", "M5", "264.060", "0.000"
   "chan_desc_data[676]", "output", "south", "M5", "264.252", "0.000"
   "chan_desc_data[677]", "output", "south", "M5", "264.396", "0.000"
   "chan_desc_data[678]", "output", "south", "M5", "264.540", "0.000"
   "chan_desc_data[679]", "output", "south", "M5", "264.684", "0.000"
   "chan_ready[9]", "input", "south", "M5", "264.876", "0.000"
   "chan_done_valid[9]", "input", "south", "M5", "265.020", "0.000"
   "chan_done_ready[9]", "output", "south", "M5", "265.164", "0.000"
   "chan_done_data[468]", "input", "south", "M5", "265.356", "0.000"
   "chan_done_data[469]", "input", "south", "M5", "265.500", "0.000"
   "chan_done_data[470]", "input", "south", "M5", "265.644", "0.000"
   "chan_done_data[471]", "input", "south", "M5", "265.836", "0.000"
   "chan_done_data[472]", "input", "south", "M5", "265.980", "0.000"
   "chan_done_data[473]", "input", "south", "M5", "266.124", "0.000"
   "chan_done_data[474]", "input", "south", "M5", "266.268", "0.000"
   "chan_done_data[475]", "input", "south", "M5", "266.460", "0.000"
   "chan_done_data[476]", "input", "south", "M5", "266.604", "0.000"
   "chan_done_data[477]", "input", "south", "M5", "266.748", "0.000"
   "chan_done_data[478]", "input", "south", "M5", "266.940", "0.000"
   "chan_done_data[479]", "input", "south", "M5", "267.084", "0.000"
   "chan_done_data[480]", "input", "south", "M5", "267.228", "0.000"
   "chan_done_data[481]", "input", "south", "M5", "267.420", "0.000"
   "chan_done_data[482]", "input", "south", "M5", "267.564", "0.000"
   "chan_done_data[483]", "input", "south", "M5", "267.708", "0.000"
   "chan_done_data[484]", "input", "south", "M5", "267.852", "0.000"
   "chan_done_data[485]", "input", "south", "M5", "268.044", "0.000"
   "chan_done_data[486]", "input", "south", "M5", "268.188", "0.000"
   "chan_done_data[487]", "input", "south", "M5", "268.332", "0.000"
   "chan_done_data[488]", "input", "south", "M5", "269.052", "0.000"
   "chan_done_data[489]", "input", "south", "M5", "269.196", "0.000"
   "chan_done_data[490]", "input", "south", "M5", "269.340", "0.000"
   "chan_done_data[491]", "input", "south", "M5", "269.484", "0.000"
   "chan_done_data[492]", "input", "south", "M5", "269.676", "0.000"
   "chan_done_data[493]", "input", "south", "M5", "269.820", "0.000"
   "chan_done_data[494]", "input", "south", "M5", "269.964", "0.000"
   "chan_done_data[495]", "input", "south", "M5", "270.156", "0.000"
   "chan_done_data[496]", "input", "south", "M5", "270.300", "0.000"
   "chan_done_data[497]", "input", "south", "M5", "270.444", "0.000"
   "chan_done_data[498]", "input", "south", "M5", "270.636", "0.000"
   "chan_done_data[499]", "input", "south", "M5", "270.780", "0.000"
   "chan_done_data[500]", "input", "south", "M5", "270.924", "0.000"
   "chan_done_data[501]", "input", "south", "M5", "271.068", "0.000"
   "chan_done_data[502]", "input", "south", "M5", "271.260", "0.000"
   "chan_done_data[503]", "input", "south", "M5", "271.404", "0.000"
   "chan_done_data[504]", "input", "south", "M5", "271.548", "0.000"
   "chan_done_data[505]", "input", "south", "M5", "271.740", "0.000"
   "chan_done_data[506]", "input", "south", "M5", "271.884", "0.000"
   "chan_done_data[507]", "input", "south", "M5", "272.028", "0.000"
   "chan_done_data[508]", "input", "south", "M5", "272.220", "0.000"
   "chan_done_data[509]", "input", "south", "M5", "272.364", "0.000"
   "chan_done_data[510]", "input", "south", "M5", "272.508", "0.000"
   "chan_done_data[511]", "input", "south", "M5", "272.652", "0.000"
   "chan_done_data[512]", "input", "south", "M5", "272.844", "0.000"
   "chan_done_data[513]", "input", "south", "M5", "272.988", "0.000"
   "chan_done_data[514]", "input", "south", "M5", "273.132", "0.000"
   "chan_done_data[515]", "input", "south", "M5", "273.324", "0.000"
   "chan_done_data[516]", "input", "south", "M5", "273.468", "0.000"
   "chan_done_data[517]", "input", "south", "M5", "273.612", "0.000"
   "chan_done_data[518]", "input", "south", "M5", "273.804", "0.000"
   "chan_done_data[519]", "input", "south", "M5", "274.476", "0.000"
   "lane_req_valid[4]", "output", "south", "M5", "275.100", "0.000"
   "lane_req_data[140]", "output", "south", "M5", "275.292", "0.000"
   "lane_req_data[141]", "output", "south", "M5", "275.436", "0.000"
   "lane_req_data[142]", "output", "south", "M5", "275.580", "0.000"
   "lane_req_data[143]", "output", "south", "M5", "275.772", "0.000"
   "lane_req_data[144]", "output", "south", "M5", "275.916", "0.000"
   "lane_req_data[145]", "output", "south", "M5", "276.060", "0.000"
   "lane_req_data[146]", "output", "south", "M5", "276.252", "0.000"
   "lane_req_data[147]", "output", "south", "M5", "276.396", "0.000"
   "lane_req_data[148]", "output", "south", "M5", "276.540", "0.000"
   "lane_req_data[149]", "output", "south", "M5", "276.732", "0.000"
   "lane_req_data[150]", "output", "south", "M5", "276.876", "0.000"
   "lane_req_data[151]", "output", "south", "M5", "277.020", "0.000"
   "lane_req_data[152]", "output", "south", "M5", "277.212", "0.000"
   "lane_req_data[153]", "output", "south", "M5", "277.356", "0.000"
   "lane_req_data[154]", "output", "south", "M5", "277.500", "0.000"
   "lane_req_data[155]", "output", "south", "M5", "277.692", "0.000"
   "lane_req_data[156]", "output", "south", "M5", "277.836", "0.000"
   "lane_req_data[157]", "output", "south", "M5", "278.028", "0.000"
   "lane_req_data[158]", "output", "south", "M5", "278.172", "0.000"
   "lane_req_data[159]", "output", "south", "M5", "278.316", "0.000"
   "lane_req_data[160]", "output", "south", "M5", "278.508", "0.000"
   "lane_req_data[161]", "output", "south", "M5", "278.652", "0.000"
   "lane_req_data[162]", "output", "south", "M5", "278.796", "0.000"
   "lane_req_data[163]", "output", "south", "M5", "278.988", "0.000"
   "lane_req_data[164]", "output", "south", "M5", "279.132", "0.000"
   "lane_req_data[165]", "output", "south", "M5", "279.804", "0.000"
   "lane_req_data[166]", "output", "south", "M5", "279.996", "0.000"
   "lane_req_data[167]", "output", "south", "M5", "280.140", "0.000"
   "lane_req_data[168]", "output", "south", "M5", "280.284", "0.000"
   "lane_req_data[169]", "output", "south", "M5", "280.476", "0.000"
   "lane_req_data[170]", "output", "south", "M5", "280.620", "0.000"
   "lane_req_data[171]", "output", "south", "M5", "280.764", "0.000"
   "lane_req_data[172]", "output", "south", "M5", "280.956", "0.000"
   "lane_req_data[173]", "output", "south", "M5", "281.100", "0.000"
   "lane_req_data[174]", "output", "south", "M5", "281.244", "0.000"
   "lane_ready[4]", "input", "south", "M5", "281.436", "0.000"
   "lane_req_valid[5]", "output", "south", "M5", "282.108", "0.000"
   "lane_req_data[175]", "output", "south", "M5", "282.300", "0.000"
   "lane_req_data[176]", "output", "south", "M5", "282.444", "0.000"
   "lane_req_data[177]", "output", "south", "M5", "282.588", "0.000"
   "lane_req_data[178]", "output", "south", "M5", "282.780", "0.000"
   "lane_req_data[179]", "output", "south", "M5", "282.924", "0.000"
   "lane_req_data[180]", "output", "south", "M5", "283.068", "0.000"
   "lane_req_data[181]", "output", "south", "M5", "283.260", "0.000"
   "lane_req_data[182]", "output", "south", "M5", "283.404", "0.000"
   "lane_req_data[183]", "output", "south", "M5", "283.548", "0.000"
   "lane_req_data[184]", "output", "south", "M5", "283.740", "0.000"
   "lane_req_data[185]", "output", "south", "M5", "283.884", "0.000"
   "lane_req_data[186]", "output", "south", "M5", "284.028", "0.000"
   "lane_req_data[187]", "output", "south", "M5", "284.220", "0.000"
   "lane_req_data[188]", "output", "south", "M5", "284.364", "0.000"
   "lane_req_data[189]", "output", "south", "M5", "284.508", "0.000"
   "lane_req_data[190]", "output", "south", "M5", "285.228", "0.000"
   "lane_req_data[191]", "output", "south", "M5", "285.372", "0.000"
   "lane_req_data[192]", "output", "south", "M5", "285.564", "0.000"
   "lane_req_data[193]", "output", "south", "M5", "285.708", "0.000"
   "lane_req_data[194]", "output", "south", "M5", "285.852", "0.000"
   "lane_req_data[195]", "output", "south", "M5", "286.044", "0.000"
   "lane_req_data[196]", "output", "south", "M5", "286.188", "0.000"
   "lane_req_data[197]", "output", "south", "M5", "286.332", "0.000"
   "lane_req_data[198]", "output", "south", "M5", "286.524", "0.000"
   "lane_req_data[199]", "output", "south", "M5", "286.668", "0.000"
   "lane_req_data[200]", "output", "south", "M5", "286.812", "0.000"
   "lane_req_data[201]", "output", "south", "M5", "287.004", "0.000"
   "lane_req_data[202]", "output", "south", "M5", "287.148", "0.000"
   "lane_req_data[203]", "output", "south", "M5", "287.292", "0.000"
   "lane_req_data[204]", "output", "south", "M5", "287.484", "0.000"
   "lane_req_data[205]", "output", "south", "M5", "287.628", "0.000"
   "lane_req_data[206]", "output", "south", "M5", "287.772", "0.000"
   "lane_req_data[207]", "output", "south", "M5", "287.964", "0.000"
   "lane_req_data[208]", "output", "south", "M5", "288.108", "0.000"
   "lane_req_data[209]", "output", "south", "M5", "288.252", "0.000"
   "lane_ready[5]", "input", "south", "M5", "288.444", "0.000"
   "chan_desc_valid[10]", "output", "south", "M5", "289.068", "0.000"
   "chan_desc_data[680]", "output", "south", "M5", "289.212", "0.000"
   "chan_desc_data[681]", "output", "south", "M5", "289.404", "0.000"
   "chan_desc_data[682]", "output", "south", "M5", "289.548", "0.000"
   "chan_desc_data[683]", "output", "south", "M5", "289.692", "0.000"
   "chan_desc_data[684]", "output", "south", "M5", "289.884", "0.000"
   "chan_desc_data[685]", "output", "south", "M5", "290.028", "0.000"
   "chan_desc_data[686]", "output", "south", "M5", "290.700", "0.000"
   "chan_desc_data[687]", "output", "south", "M5", "290.892", "0.000"
   "chan_desc_data[688]", "output", "south", "M5", "291.036", "0.000"
   "chan_desc_data[689]", "output", "south", "M5", "291.180", "0.000"
   "chan_desc_data[690]", "output", "south", "M5", "291.372", "0.000"
   "chan_desc_data[691]", "output", "south", "M5", "291.516", "0.000"
   "chan_desc_data[692]", "output", "south", "M5", "291.660", "0.000"
   "chan_desc_data[693]", "output", "south", "M5", "291.804", "0.000"
   "chan_desc_data[694]", "output", "south", "M5", "291.996", "0.000"
   "chan_desc_data[695]", "output", "south", "M5", "292.140", "0.000"
   "chan_desc_data[696]", "output", "south", "M5", "292.284", "0.000"
   "chan_desc_data[697]", "output", "south", "M5", "292.476", "0.000"
   "chan_desc_data[698]", "output", "south", "M5", "292.620", "0.000"
   "chan_desc_data[699]", "output", "south", "M5", "292.764", "0.000"
   "chan_desc_data[700]", "output", "south", "M5", "292.956", "0.000"
   "chan_desc_data[701]", "output", "south", "M5", "293.100", "0.000"
   "chan_desc_data[702]", "output", "south", "M5", "293.244", "0.000"
   "chan_desc_data[703]", "output", "south", "M5", "293.436", "0.000"
   "chan_desc_data[704]", "output", "south", "M5", "293.580", "0.000"
   "chan_desc_data[705]", "output", "south", "M5", "293.724", "0.000"
   "chan_desc_data[706]", "output", "south", "M5", "293.868", "0.000"
   "chan_desc_data[707]", "output", "south", "M5", "294.060", "0.000"
   "chan_desc_data[708]", "output", "south", "M5", "294.204", "0.000"
   "chan_desc_data[709]", "output", "south", "M5", "294.348", "0.000"
   "chan_desc_data[710]", "output", "south", "M5", "294.540", "0.000"
   "chan_desc_data[711]", "output", "south", "M5", "294.684", "0.000"
   "chan_desc_data[712]", "output", "south", "M5", "294.828", "0.000"
   "chan_desc_data[713]", "output", "south", "M5", "295.020", "0.000"
   "chan_desc_data[714]", "output", "south", "M5", "295.164", "0.000"
   "chan_desc_data[715]", "output", "south", "M5", "295.308", "0.000"
   "chan_desc_data[716]", "output", "south", "M5", "295.452", "0.000"
   "chan_desc_data[717]", "output", "south", "M5", "296.172", "0.000"
   "chan_desc_data[718]", "output", "south", "M5", "296.316", "0.000"
   "chan_desc_data[719]", "output", "south", "M5", "296.460", "0.000"
   "chan_desc_data[720]", "output", "south", "M5", "296.652", "0.000"
   "chan_desc_data[721]", "output", "south", "M5", "296.796", "0.000"
   "chan_desc_data[722]", "output", "south", "M5", "296.940", "0.000"
   "chan_desc_data[723]", "output", "south", "M5", "297.132", "0.000"
   "chan_desc_data[724]", "output", "south", "M5", "297.276", "0.000"
   "chan_desc_data[725]", "output", "south", "M5", "297.420", "0.000"
   "chan_desc_data[726]", "output", "south", "M5", "297.612", "0.000"
   "chan_desc_data[727]", "output", "south", "M5", "297.756", "0.000"
   "chan_desc_data[728]", "output", "south", "M5", "297.900", "0.000"
   "chan_desc_data[729]", "output", "south", "M5", "298.044", "0.000"
   "chan_desc_data[730]", "output", "south", "M5", "298.236", "0.000"
   "chan_desc_data[731]", "output", "south", "M5", "298.380", "0.000"
   "chan_desc_data[732]", "output", "south", "M5", "298.524", "0.000"
   "chan_desc_data[733]", "output", "south", "M5", "298.716", "0.000"
   "chan_desc_data[734]", "output", "south", "M5", "298.860", "0.000"
   "chan_desc_data[735]", "output", "south", "M5", "299.004", "0.000"
   "chan_desc_data[736]", "output", "south", "M5", "299.196", "0.000"
   "chan_desc_data[737]", "output", "south", "M5", "299.340", "0.000"
   "chan_desc_data[738]", "output", "south", "M5", "299.484", "0.000"
   "chan_desc_data[739]", "output", "south", "M5", "299.676", "0.000"
   "chan_desc_data[740]", "output", "south", "M5", "299.820", "0.000"
   "chan_desc_data[741]", "output", "south", "M5", "299.964", "0.000"
   "chan_desc_data[742]", "output", "south", "M5", "300.108", "0.000"
   "chan_desc_data[743]", "output", "south", "M5", "300.300", "0.000"
   "chan_desc_data[744]", "output", "south", "M5", "300.444", "0.000"
   "chan_desc_data[745]", "output", "south", "M5", "300.588", "0.000"
   "chan_desc_data[746]", "output", "south", "M5", "300.780", "0.000"
   "chan_desc_data[747]", "output", "south", "M5", "301.452", "0.000"
   "chan_ready[10]", "input", "south", "M5", "301.596", "0.000"
   "chan_done_valid[10]", "input", "south", "M5", "301.788", "0.000"
   "chan_done_ready[10]", "output", "south", "M5", "301.932", "0.000"
   "chan_done_data[520]", "input", "south", "M5", "302.076", "0.000"
   "chan_done_data[521]", "input", "south", "M5", "302.268", "0.000"
   "chan_done_data[522]", "input", "south", "M5", "302.412", "0.000"
   "chan_done_data[523]", "input", "south", "M5", "302.556", "0.000"
   "chan_done_data[524]", "input", "south", "M5", "302.700", "0.000"
   "chan_done_data[525]", "input", "south", "M5", "302.892", "0.000"
   "chan_done_data[526]", "input", "south", "M5", "303.036", "0.000"
   "chan_done_data[527]", "input", "south", "M5", "303.180", "0.000"
   "chan_done_data[528]", "input", "south", "M5", "303.372", "0.000"
   "chan_done_data[529]", "input", "south", "M5", "303.516", "0.000"
   "chan_done_data[530]", "input", "south", "M5", "303.660", "0.000"
   "chan_done_data[531]", "input", "south", "M5", "303.852", "0.000"
   "chan_done_data[532]", "input", "south", "M5", "303.996", "0.000"
   "chan_done_data[533]", "input", "south", "M5", "304.140", "0.000"
   "chan_done_data[534]", "input", "south", "M5", "304.332", "0.000"
   "chan_done_data[535]", "input", "south", "M5", "304.476", "0.000"
   "chan_done_data[536]", "input", "south", "M5", "304.620", "0.000"
   "chan_done_data[537]", "input", "south", "M5", "304.764", "0.000"
   "chan_done_data[538]", "input", "south", "M5", "304.956", "0.000"
   "chan_done_data[539]", "input", "south", "M5", "305.100", "0.000"
   "chan_done_data[540]", "input", "south", "M5", "305.244", "0.000"
   "chan_done_data[541]", "input", "south", "M5", "305.436", "0.000"
   "chan_done_data[542]", "input", "south", "M5", "305.580", "0.000"
   "chan_done_data[543]", "input", "south", "M5", "305.724", "0.000"
   "chan_done_data[544]", "input", "south", "M5", "305.916", "0.000"
   "chan_done_data[545]", "input", "south", "M5", "306.060", "0.000"
   "chan_done_data[546]", "input", "south", "M5", "306.204", "0.000"
   "chan_done_data[547]", "input", "south", "M5", "306.876", "0.000"
   "chan_done_data[548]", "input", "south", "M5", "307.068", "0.000"
   "chan_done_data[549]", "input", "south", "M5", "307.212", "0.000"
   "chan_done_data[550]", "input", "south", "M5", "307.356", "0.000"
   "chan_done_data[551]", "input", "south", "M5", "307.548", "0.000"
   "chan_done_data[552]", "input", "south", "M5", "307.692", "0.000"
   "chan_done_data[553]", "input", "south", "M5", "307.836", "0.000"
   "chan_done_data[554]", "input", "south", "M5", "308.028", "0.000"
   "chan_done_data[555]", "input", "south", "M5", "308.172", "0.000"
   "chan_done_data[556]", "input", "south", "M5", "308.316", "0.000"
   "chan_done_data[557]", "input", "south", "M5", "308.508", "0.000"
   "chan_done_data[558]", "input", "south", "M5", "308.652", "0.000"
   "chan_done_data[559]", "input", "south", "M5", "308.796", "0.000"
   "chan_done_data[560]", "input", "south", "M5", "308.940", "0.000"
   "chan_done_data[561]", "input", "south", "M5", "309.132", "0.000"
   "chan_done_data[562]", "input", "south", "M5", "309.276", "0.000"
   "chan_done_data[563]", "input", "south", "M5", "309.420", "0.000"
   "chan_done_data[564]", "input", "south", "M5", "309.612", "0.000"
   "chan_done_data[565]", "input", "south", "M5", "309.756", "0.000"
   "chan_done_data[566]", "input", "south", "M5", "309.900", "0.000"
   "chan_done_data[567]", "input", "south", "M5", "310.092", "0.000"
   "chan_done_data[568]", "input", "south", "M5", "310.236", "0.000"
   "chan_done_data[569]", "input", "south", "M5", "310.380", "0.000"
   "chan_done_data[570]", "input", "south", "M5", "310.572", "0.000"
   "chan_done_data[571]", "input", "south", "M5", "310.716", "0.000"
   "chan_desc_valid[11]", "output", "south", "M5", "311.388", "0.000"
   "chan_desc_data[748]", "output", "south", "M5", "311.532", "0.000"
   "chan_desc_data[749]", "output", "south", "M5", "312.252", "0.000"
   "chan_desc_data[750]", "output", "south", "M5", "312.396", "0.000"
   "chan_desc_data[751]", "output", "south", "M5", "312.540", "0.000"
   "chan_desc_data[752]", "output", "south", "M5", "312.732", "0.000"
   "chan_desc_data[753]", "output", "south", "M5", "312.876", "0.000"
   "chan_desc_data[754]", "output", "south", "M5", "313.020", "0.000"
   "chan_desc_data[755]", "output", "south", "M5", "313.212", "0.000"
   "chan_desc_data[756]", "output", "south", "M5", "313.356", "0.000"
   "chan_desc_data[757]", "output", "south", "M5", "313.500", "0.000"
   "chan_desc_data[758]", "output", "south", "M5", "313.644", "0.000"
   "chan_desc_data[759]", "output", "south", "M5", "313.836", "0.000"
   "chan_desc_data[760]", "output", "south", "M5", "313.980", "0.000"
   "chan_desc_data[761]", "output", "south", "M5", "314.124", "0.000"
   "chan_desc_data[762]", "output", "south", "M5", "314.316", "0.000"
   "chan_desc_data[763]", "output", "south", "M5", "314.460", "0.000"
   "chan_desc_data[764]", "output", "south", "M5", "314.604", "0.000"
   "chan_desc_data[765]", "output", "south", "M5", "314.796", "0.000"
   "chan_desc_data[766]", "output", "south", "M5", "314.940", "0.000"
   "chan_desc_data[767]", "output", "south", "M5", "315.084", "0.000"
   "chan_desc_data[768]", "output", "south", "M5", "315.228", "0.000"
   "chan_desc_data[769]", "output", "south", "M5", "315.420", "0.000"
   "chan_desc_data[770]", "output", "south", "M5", "315.564", "0.000"
   "chan_desc_data[771]", "output", "south", "M5", "315.708", "0.000"
   "chan_desc_data[772]", "output", "south", "M5", "315.900", "0.000"
   "chan_desc_data[773]", "output", "south", "M5", "316.044", "0.000"
   "chan_desc_data[774]", "output", "south", "M5", "316.188", "0.000"
   "chan_desc_data[775]", "output", "south", "M5", "316.380", "0.000"
   "chan_desc_data[776]", "output", "south", "M5", "316.524", "0.000"
   "chan_desc_data[777]", "output", "south", "M5", "316.668", "0.000"
   "chan_desc_data[778]", "output", "south", "M5", "316.812", "0.000"
   "chan_desc_data[779]", "output", "south", "M5", "317.004", "0.000"
   "chan_desc_data[780]", "output", "south", "M5", "317.676", "0.000"
   "chan_desc_data[781]", "output", "south", "M5", "317.820", "0.000"
   "chan_desc_data[782]", "output", "south", "M5", "318.012", "0.000"
   "chan_desc_data[783]", "output", "south", "M5", "318.156", "0.000"
   "chan_desc_data[784]", "output", "south", "M5", "318.300", "0.000"
   "chan_desc_data[785]", "output", "south", "M5", "318.444", "0.000"
   "chan_desc_data[786]", "output", "south", "M5", "318.636", "0.000"
   "chan_desc_data[787]", "output", "south", "M5", "318.780", "0.000"
   "chan_desc_data[788]", "output", "south", "M5", "318.924", "0.000"
   "chan_desc_data[789]", "output", "south", "M5", "319.116", "0.000"
   "chan_desc_data[790]", "output", "south", "M5", "319.260", "0.000"
   "chan_desc_data[791]", "output", "south", "M5", "319.404", "0.000"
   "chan_desc_data[792]", "output", "south", "M5", "319.596", "0.000"
   "chan_desc_data[793]", "output", "south", "M5", "319.740", "0.000"
   "chan_desc_data[794]", "output", "south", "M5", "319.884", "0.000"
   "chan_desc_data[795]", "output", "south", "M5", "320.028", "0.000"
   "chan_desc_data[796]", "output", "south", "M5", "320.220", "0.000"
   "chan_desc_data[797]", "output", "south", "M5", "320.364", "0.000"
   "chan_desc_data[798]", "output", "south", "M5", "320.508", "0.000"
   "chan_desc_data[799]", "output", "south", "M5", "320.700", "0.000"
   "chan_desc_data[800]", "output", "south", "M5", "320.844", "0.000"
   "chan_desc_data[801]", "output", "south", "M5", "320.988", "0.000"
   "chan_desc_data[802]", "output", "south", "M5", "321.180", "0.000"
   "chan_desc_data[803]", "output", "south", "M5", "321.324", "0.000"
   "chan_desc_data[804]", "output", "south", "M5", "321.468", "0.000"
   "chan_desc_data[805]", "output", "south", "M5", "321.612", "0.000"
   "chan_desc_data[806]", "output", "south", "M5", "321.804", "0.000"
   "chan_desc_data[807]", "output", "south", "M5", "321.948", "0.000"
   "chan_desc_data[808]", "output", "south", "M5", "322.092", "0.000"
   "chan_desc_data[809]", "output", "south", "M5", "322.284", "0.000"
   "chan_desc_data[810]", "output", "south", "M5", "322.428", "0.000"
   "chan_desc_data[811]", "output", "south", "M5", "323.100", "0.000"
   "chan_desc_data[812]", "output", "south", "M5", "323.292", "0.000"
   "chan_desc_data[813]", "output", "south", "M5", "323.436", "0.000"
   "chan_desc_data[814]", "output", "south", "M5", "323.580", "0.000"
   "chan_desc_data[815]", "output", "south", "M5", "323.724", "0.000"
   "chan_ready[11]", "input", "south", "M5", "323.916", "0.000"
   "chan_done_valid[11]", "input", "south", "M5", "324.060", "0.000"
   "chan_done_ready[11]", "output", "south", "M5", "324.204", "0.000"
   "chan_done_data[572]", "input", "south", "M5", "324.396", "0.000"
   "chan_done_data[573]", "input", "south", "M5", "324.540", "0.000"
   "chan_done_data[574]", "input", "south", "M5", "324.684", "0.000"
   "chan_done_data[575]", "input", "south", "M5", "324.876", "0.000"
   "chan_done_data[576]", "input", "south", "M5", "325.020", "0.000"
   "chan_done_data[577]", "input", "south", "M5", "325.164", "0.000"
   "chan_done_data[578]", "input", "south", "M5", "325.308", "0.000"
   "chan_done_data[579]", "input", "south", "M5", "325.500", "0.000"
   "chan_done_data[580]", "input", "south", "M5", "325.644", "0.000"
   "chan_done_data[581]", "input", "south", "M5", "325.788", "0.000"
   "chan_done_data[582]", "input", "south", "M5", "325.980", "0.000"
   "chan_done_data[583]", "input", "south", "M5", "326.124", "0.000"
   "chan_done_data[584]", "input", "south", "M5", "326.268", "0.000"
   "chan_done_data[585]", "input", "south", "M5", "326.460", "0.000"
   "chan_done_data[586]", "input", "south", "M5", "326.604", "0.000"
   "chan_done_data[587]", "input", "south", "M5", "326.748", "0.000"
   "chan_done_data[588]", "input", "south", "M5", "326.892", "0.000"
   "chan_done_data[589]", "input", "south", "M5", "327.084", "0.000"
   "chan_done_data[590]", "input", "south", "M5", "327.228", "0.000"
   "chan_done_data[591]", "input", "south", "M5", "327.372", "0.000"
   "chan_done_data[592]", "input", "south", "M5", "327.564", "0.000"
   "chan_done_data[593]", "input", "south", "M5", "327.708", "0.000"
   "chan_done_data[594]", "input", "south", "M5", "327.852", "0.000"
   "chan_done_data[595]", "input", "south", "M5", "328.524", "0.000"
   "chan_done_data[596]", "input", "south", "M5", "328.716", "0.000"
   "chan_done_data[597]", "input", "south", "M5", "328.860", "0.000"
   "chan_done_data[598]", "input", "south", "M5", "329.004", "0.000"
   "chan_done_data[599]", "input", "south", "M5", "329.196", "0.000"
   "chan_done_data[600]", "input", "south", "M5", "329.340", "0.000"
   "chan_done_data[601]", "input", "south", "M5", "329.484", "0.000"
   "chan_done_data[602]", "input", "south", "M5", "329.676", "0.000"
   "chan_done_data[603]", "input", "south", "M5", "329.820", "0.000"
   "chan_done_data[604]", "input", "south", "M5", "329.964", "0.000"
   "chan_done_data[605]", "input", "south", "M5", "330.108", "0.000"
   "chan_done_data[606]", "input", "south", "M5", "330.300", "0.000"
   "chan_done_data[607]", "input", "south", "M5", "330.444", "0.000"
   "chan_done_data[608]", "input", "south", "M5", "330.588", "0.000"
   "chan_done_data[609]", "input", "south", "M5", "330.780", "0.000"
   "chan_done_data[610]", "input", "south", "M5", "330.924", "0.000"
   "chan_done_data[611]", "input", "south", "M5", "331.068", "0.000"
   "chan_done_data[612]", "input", "south", "M5", "331.260", "0.000"
   "chan_done_data[613]", "input", "south", "M5", "331.404", "0.000"
   "chan_done_data[614]", "input", "south", "M5", "331.548", "0.000"
   "chan_done_data[615]", "input", "south", "M5", "331.692", "0.000"
   "chan_done_data[616]", "input", "south", "M5", "331.884", "0.000"
   "chan_done_data[617]", "input", "south", "M5", "332.028", "0.000"
   "chan_done_data[618]", "input", "south", "M5", "332.172", "0.000"
   "chan_done_data[619]", "input", "south", "M5", "332.364", "0.000"
   "chan_done_data[620]", "input", "south", "M5", "332.508", "0.000"
   "chan_done_data[621]", "input", "south", "M5", "332.652", "0.000"
   "chan_done_data[622]", "input", "south", "M5", "332.844", "0.000"
   "chan_done_data[623]", "input", "south", "M5", "332.988", "0.000"
   "chan_desc_valid[12]", "output", "south", "M5", "343.308", "0.000"
   "chan_desc_data[816]", "output", "south", "M5", "343.980", "0.000"
   "chan_desc_data[817]", "output", "south", "M5", "344.172", "0.000"
   "chan_desc_data[818]", "output", "south", "M5", "344.316", "0.000"
   "chan_desc_data[819]", "output", "south", "M5", "344.460", "0.000"
   "chan_desc_data[820]", "output", "south", "M5", "344.652", "0.000"
   "chan_desc_data[821]", "output", "south", "M5", "344.796", "0.000"
   "chan_desc_data[822]", "output", "south", "M5", "344.940", "0.000"
   "chan_desc_data[823]", "output", "south", "M5", "345.132", "0.000"
   "chan_desc_data[824]", "output", "south", "M5", "345.276", "0.000"
   "chan_desc_data[825]", "output", "south", "M5", "345.420", "0.000"
   "chan_desc_data[826]", "output", "south", "M5", "345.564", "0.000"
   "chan_desc_data[827]", "output", "south", "M5", "345.756", "0.000"
   "chan_desc_data[828]", "output", "south", "M5", "345.900", "0.000"
   "chan_desc_data[829]", "output", "south", "M5", "346.044", "0.000"
   "chan_desc_data[830]", "output", "south", "M5", "346.236", "0.000"
   "chan_desc_data[831]", "output", "south", "M5", "346.380", "0.000"
   "chan_desc_data[832]", "output", "south", "M5", "346.524", "0.000"
   "chan_desc_data[833]", "output", "south", "M5", "346.716", "0.000"
   "chan_desc_data[834]", "output", "south", "M5", "346.860", "0.000"
   "chan_desc_data[835]", "output", "south", "M5", "347.004", "0.000"
   "chan_desc_data[836]", "output", "south", "M5", "347.148", "0.000"
   "chan_desc_data[837]", "output", "south", "M5", "347.340", "0.000"
   "chan_desc_data[838]", "output", "south", "M5", "347.484", "0.000"
   "chan_desc_data[839]", "output", "south", "M5", "347.628", "0.000"
   "chan_desc_data[840]", "output", "south", "M5", "347.820", "0.000"
   "chan_desc_data[841]", "output", "south", "M5", "347.964", "0.000"
   "chan_desc_data[842]", "output", "south", "M5", "348.108", "0.000"
   "chan_desc_data[843]", "output", "south", "M5", "348.300", "0.000"
   "chan_desc_data[844]", "output", "south", "M5", "348.444", "0.000"
   "chan_desc_data[845]", "output", "south", "M5", "348.588", "0.000"
   "chan_desc_data[846]", "output", "south", "M5", "348.732", "0.000"
   "chan_desc_data[847]", "output", "south", "M5", "349.452", "0.000"
   "chan_desc_data[848]", "output", "south", "M5", "349.596", "0.000"
   "chan_desc_data[849]", "output", "south", "M5", "349.740", "0.000"
   "chan_desc_data[850]", "output", "south", "M5", "349.932", "0.000"
   "chan_desc_data[851]", "output", "south", "M5", "350.076", "0.000"
   "chan_desc_data[852]", "output", "south", "M5", "350.220", "0.000"
   "chan_desc_data[853]", "output", "south", "M5", "350.364", "0.000"
   "chan_desc_data[854]", "output", "south", "M5", "350.556", "0.000"
   "chan_desc_data[855]", "output", "south", "M5", "350.700", "0.000"
   "chan_desc_data[856]", "output", "south", "M5", "350.844", "0.000"
   "chan_desc_data[857]", "output", "south", "M5", "351.036", "0.000"
   "chan_desc_data[858]", "output", "south", "M5", "351.180", "0.000"
   "chan_desc_data[859]", "output", "south", "M5", "351.324", "0.000"
   "chan_desc_data[860]", "output", "south", "M5", "351.516", "0.000"
   "chan_desc_data[861]", "output", "south", "M5", "351.660", "0.000"
   "chan_desc_data[862]", "output", "south", "M5", "351.804", "0.000"
   "chan_desc_data[863]", "output", "south", "M5", "351.948", "0.000"
   "chan_desc_data[864]", "output", "south", "M5", "352.140", "0.000"
   "chan_desc_data[865]", "output", "south", "M5", "352.284", "0.000"
   "chan_desc_data[866]", "output", "south", "M5", "352.428", "0.000"
   "chan_desc_data[867]", "output", "south", "M5", "352.620", "0.000"
   "chan_desc_data[868]", "output", "south", "M5", "352.764", "0.000"
   "chan_desc_data[869]", "output", "south", "M5", "352.908", "0.000"
   "chan_desc_data[870]", "output", "south", "M5", "353.100", "0.000"
   "chan_desc_data[871]", "output", "south", "M5", "353.244", "0.000"
   "chan_desc_data[872]", "output", "south", "M5", "353.388", "0.000"
   "chan_desc_data[873]", "output", "south", "M5", "353.532", "0.000"
   "chan_desc_data[874]", "output", "south", "M5", "353.724", "0.000"
   "chan_desc_data[875]", "output", "south", "M5", "353.868", "0.000"
   "chan_desc_data[876]", "output", "south", "M5", "354.012", "0.000"
   "chan_desc_data[877]", "output", "south", "M5", "354.204", "0.000"
   "chan_desc_data[878]", "output", "south", "M5", "354.876", "0.000"
   "chan_desc_data[879]", "output", "south", "M5", "355.020", "0.000"
   "chan_desc_data[880]", "output", "south", "M5", "355.212", "0.000"
   "chan_desc_data[881]", "output", "south", "M5", "355.356", "0.000"
   "chan_desc_data[882]", "output", "south", "M5", "355.500", "0.000"
   "chan_desc_data[883]", "output", "south", "M5", "355.644", "0.000"
   "chan_ready[12]", "input", "south", "M5", "355.836", "0.000"
   "chan_done_valid[12]", "input", "south", "M5", "355.980", "0.000"
   "chan_done_ready[12]", "output", "south", "M5", "356.124", "0.000"
   "chan_done_data[624]", "input", "south", "M5", "356.316", "0.000"
   "chan_done_data[625]", "input", "south", "M5", "356.460", "0.000"
   "chan_done_data[626]", "input", "south", "M5", "356.604", "0.000"
   "chan_done_data[627]", "input", "south", "M5", "356.796", "0.000"
   "chan_done_data[628]", "input", "south", "M5", "356.940", "0.000"
   "chan_done_data[629]", "input", "south", "M5", "357.084", "0.000"
   "chan_done_data[630]", "input", "south", "M5", "357.228", "0.000"
   "chan_done_data[631]", "input", "south", "M5", "357.420", "0.000"
   "chan_done_data[632]", "input", "south", "M5", "357.564", "0.000"
   "chan_done_data[633]", "input", "south", "M5", "357.708", "0.000"
   "chan_done_data[634]", "input", "south", "M5", "357.900", "0.000"
   "chan_done_data[635]", "input", "south", "M5", "358.044", "0.000"
   "chan_done_data[636]", "input", "south", "M5", "358.188", "0.000"
   "chan_done_data[637]", "input", "south", "M5", "358.380", "0.000"
   "chan_done_data[638]", "input", "south", "M5", "358.524", "0.000"
   "chan_done_data[639]", "input", "south", "M5", "358.668", "0.000"
   "chan_done_data[640]", "input", "south", "M5", "358.812", "0.000"
   "chan_done_data[641]", "input", "south", "M5", "359.004", "0.000"
   "chan_done_data[642]", "input", "south", "M5", "359.148", "0.000"
   "chan_done_data[643]", "input", "south", "M5", "359.292", "0.000"
   "chan_done_data[644]", "input", "south", "M5", "359.484", "0.000"
   "chan_done_data[645]", "input", "south", "M5", "360.156", "0.000"
   "chan_done_data[646]", "input", "south", "M5", "360.300", "0.000"
   "chan_done_data[647]", "input", "south", "M5", "360.444", "0.000"
   "chan_done_data[648]", "input", "south", "M5", "360.636", "0.000"
   "chan_done_data[649]", "input", "south", "M5", "360.780", "0.000"
   "chan_done_data[650]", "input", "south", "M5", "360.924", "0.000"
   "chan_done_data[651]", "input", "south", "M5", "361.116", "0.000"
   "chan_done_data[652]", "input", "south", "M5", "361.260", "0.000"
   "chan_done_data[653]", "input", "south", "M5", "361.404", "0.000"
   "chan_done_data[654]", "input", "south", "M5", "361.596", "0.000"
   "chan_done_data[655]", "input", "south", "M5", "361.740", "0.000"
   "chan_done_data[656]", "input", "south", "M5", "361.884", "0.000"
   "chan_done_data[657]", "input", "south", "M5", "362.028", "0.000"
   "chan_done_data[658]", "input", "south", "M5", "362.220", "0.000"
   "chan_done_data[659]", "input", "south", "M5", "362.364", "0.000"
   "chan_done_data[660]", "input", "south", "M5", "362.508", "0.000"
   "chan_done_data[661]", "input", "south", "M5", "362.700", "0.000"
   "chan_done_data[662]", "input", "south", "M5", "362.844", "0.000"
   "chan_done_data[663]", "input", "south", "M5", "362.988", "0.000"
   "chan_done_data[664]", "input", "south", "M5", "363.180", "0.000"
   "chan_done_data[665]", "input", "south", "M5", "363.324", "0.000"
   "chan_done_data[666]", "input", "south", "M5", "363.468", "0.000"
   "chan_done_data[667]", "input", "south", "M5", "363.612", "0.000"
   "chan_done_data[668]", "input", "south", "M5", "363.804", "0.000"
   "chan_done_data[669]", "input", "south", "M5", "363.948", "0.000"
   "chan_done_data[670]", "input", "south", "M5", "364.092", "0.000"
   "chan_done_data[671]", "input", "south", "M5", "364.284", "0.000"
   "chan_done_data[672]", "input", "south", "M5", "364.428", "0.000"
   "chan_done_data[673]", "input", "south", "M5", "364.572", "0.000"
   "chan_done_data[674]", "input", "south", "M5", "364.764", "0.000"
   "chan_done_data[675]", "input", "south", "M5", "364.908", "0.000"
   "chan_desc_valid[13]", "output", "south", "M5", "365.628", "0.000"
   "chan_desc_data[884]", "output", "south", "M5", "365.772", "0.000"
   "chan_desc_data[885]", "output", "south", "M5", "365.964", "0.000"
   "chan_desc_data[886]", "output", "south", "M5", "366.108", "0.000"
   "chan_desc_data[887]", "output", "south", "M5", "366.252", "0.000"
   "chan_desc_data[888]", "output", "south", "M5", "366.444", "0.000"
   "chan_desc_data[889]", "output", "south", "M5", "366.588", "0.000"
   "chan_desc_data[890]", "output", "south", "M5", "366.732", "0.000"
   "chan_desc_data[891]", "output", "south", "M5", "366.924", "0.000"
   "chan_desc_data[892]", "output", "south", "M5", "367.068", "0.000"
   "chan_desc_data[893]", "output", "south", "M5", "367.212", "0.000"
   "chan_desc_data[894]", "output", "south", "M5", "367.356", "0.000"
   "chan_desc_data[895]", "output", "south", "M5", "367.548", "0.000"
   "chan_desc_data[896]", "output", "south", "M5", "367.692", "0.000"
   "chan_desc_data[897]", "output", "south", "M5", "367.836", "0.000"
   "chan_desc_data[898]", "output", "south", "M5", "368.028", "0.000"
   "chan_desc_data[899]", "output", "south", "M5", "368.172", "0.000"
   "chan_desc_data[900]", "output", "south", "M5", "368.316", "0.000"
   "chan_desc_data[901]", "output", "south", "M5", "368.508", "0.000"
   "chan_desc_data[902]", "output", "south", "M5", "368.652", "0.000"
   "chan_desc_data[903]", "output", "south", "M5", "368.796", "0.000"
   "chan_desc_data[904]", "output", "south", "M5", "368.940", "0.000"
   "chan_desc_data[905]", "output", "south", "M5", "369.132", "0.000"
   "chan_desc_data[906]", "output", "south", "M5", "369.276", "0.000"
   "chan_desc_data[907]", "output", "south", "M5", "369.420", "0.000"
   "chan_desc_data[908]", "output", "south", "M5", "369.612", "0.000"
   "chan_desc_data[909]", "output", "south", "M5", "369.756", "0.000"
   "chan_desc_data[910]", "output", "south", "M5", "369.900", "0.000"
   "chan_desc_data[911]", "output", "south", "M5", "370.092", "0.000"
   "chan_desc_data[912]", "output", "south", "M5", "370.236", "0.000"
   "chan_desc_data[913]", "output", "south", "M5", "370.380", "0.000"
   "chan_desc_data[914]", "output", "south", "M5", "371.052", "0.000"
   "chan_desc_data[915]", "output", "south", "M5", "371.244", "0.000"
   "chan_desc_data[916]", "output", "south", "M5", "371.388", "0.000"
   "chan_desc_data[917]", "output", "south", "M5", "371.532", "0.000"
   "chan_desc_data[918]", "output", "south", "M5", "371.724", "0.000"
   "chan_desc_data[919]", "output", "south", "M5", "371.868", "0.000"
   "chan_desc_data[920]", "output", "south", "M5", "372.012", "0.000"
   "chan_desc_data[921]", "output", "south", "M5", "372.156", "0.000"
   "chan_desc_data[922]", "output", "south", "M5", "372.348", "0.000"
   "chan_desc_data[923]", "output", "south", "M5", "372.492", "0.000"
   "chan_desc_data[924]", "output", "south", "M5", "372.636", "0.000"
   "chan_desc_data[925]", "output", "south", "M5", "372.828", "0.000"
   "chan_desc_data[926]", "output", "south", "M5", "372.972", "0.000"
   "chan_desc_data[927]", "output", "south", "M5", "373.116", "0.000"
   "chan_desc_data[928]", "output", "south", "M5", "373.308", "0.000"
   "chan_desc_data[929]", "output", "south", "M5", "373.452", "0.000"
   "chan_desc_data[930]", "output", "south", "M5", "373.596", "0.000"
   "chan_desc_data[931]", "output", "south", "M5", "373.740", "0.000"
   "chan_desc_data[932]", "output", "south", "M5", "373.932", "0.000"
   "chan_desc_data[933]", "output", "south", "M5", "374.076", "0.000"
   "chan_desc_data[934]", "output", "south", "M5", "374.220", "0.000"
   "chan_desc_data[935]", "output", "south", "M5", "374.412", "0.000"
   "chan_desc_data[936]", "output", "south", "M5", "374.556", "0.000"
   "chan_desc_data[937]", "output", "south", "M5", "374.700", "0.000"
   "chan_desc_data[938]", "output", "south", "M5", "374.892", "0.000"
   "chan_desc_data[939]", "output", "south", "M5", "375.036", "0.000"
   "chan_desc_data[940]", "output", "south", "M5", "375.180", "0.000"
   "chan_desc_data[941]", "output", "south", "M5", "375.324", "0.000"
   "chan_desc_data[942]", "output", "south", "M5", "375.516", "0.000"
   "chan_desc_data[943]", "output", "south", "M5", "375.660", "0.000"
   "chan_desc_data[944]", "output", "south", "M5", "375.804", "0.000"
   "chan_desc_data[945]", "output", "south", "M5", "376.524", "0.000"
   "chan_desc_data[946]", "output", "south", "M5", "376.668", "0.000"
   "chan_desc_data[947]", "output", "south", "M5", "376.812", "0.000"
   "chan_desc_data[948]", "output", "south", "M5", "377.004", "0.000"
   "chan_desc_data[949]", "output", "south", "M5", "377.148", "0.000"
   "chan_desc_data[950]", "output", "south", "M5", "377.292", "0.000"
   "chan_desc_data[951]", "output", "south", "M5", "377.436", "0.000"
   "chan_ready[13]", "input", "south", "M5", "377.628", "0.000"
   "chan_done_valid[13]", "input", "south", "M5", "377.772", "0.000"
   "chan_done_ready[13]", "output", "south", "M5", "377.916", "0.000"
   "chan_done_data[676]", "input", "south", "M5", "378.108", "0.000"
   "chan_done_data[677]", "input", "south", "M5", "378.252", "0.000"
   "chan_done_data[678]", "input", "south", "M5", "378.396", "0.000"
   "chan_done_data[679]", "input", "south", "M5", "378.588", "0.000"
   "chan_done_data[680]", "input", "south", "M5", "378.732", "0.000"
   "chan_done_data[681]", "input", "south", "M5", "378.876", "0.000"
   "chan_done_data[682]", "input", "south", "M5", "379.020", "0.000"
   "chan_done_data[683]", "input", "south", "M5", "379.212", "0.000"
   "chan_done_data[684]", "input", "south", "M5", "379.356", "0.000"
   "chan_done_data[685]", "input", "south", "M5", "379.500", "0.000"
   "chan_done_data[686]", "input", "south", "M5", "379.692", "0.000"
   "chan_done_data[687]", "input", "south", "M5", "379.836", "0.000"
   "chan_done_data[688]", "input", "south", "M5", "379.980", "0.000"
   "chan_done_data[689]", "input", "south", "M5", "380.172", "0.000"
   "chan_done_data[690]", "input", "south", "M5", "380.316", "0.000"
   "chan_done_data[691]", "input", "south", "M5", "380.460", "0.000"
   "chan_done_data[692]", "input", "south", "M5", "380.604", "0.000"
   "chan_done_data[693]", "input", "south", "M5", "380.796", "0.000"
   "chan_done_data[694]", "input", "south", "M5", "380.940", "0.000"
   "chan_done_data[695]", "input", "south", "M5", "381.084", "0.000"
   "chan_done_data[696]", "input", "south", "M5", "381.804", "0.000"
   "chan_done_data[697]", "input", "south", "M5", "381.948", "0.000"
   "chan_done_data[698]", "input", "south", "M5", "382.092", "0.000"
   "chan_done_data[699]", "input", "south", "M5", "382.236", "0.000"
   "chan_done_data[700]", "input", "south", "M5", "382.428", "0.000"
   "chan_done_data[701]", "input", "south", "M5", "382.572", "0.000"
   "chan_done_data[702]", "input", "south", "M5", "382.716", "0.000"
   "chan_done_data[703]", "input", "south", "M5", "382.908", "0.000"
   "chan_done_data[704]", "input", "south", "M5", "383.052", "0.000"
   "chan_done_data[705]", "input", "south", "M5", "383.196", "0.000"
   "chan_done_data[706]", "input", "south", "M5", "383.388", "0.000"
   "chan_done_data[707]", "input", "south", "M5", "383.532", "0.000"
   "chan_done_data[708]", "input", "south", "M5", "383.676", "0.000"
   "chan_done_data[709]", "input", "south", "M5", "383.820", "0.000"
   "chan_done_data[710]", "input", "south", "M5", "384.012", "0.000"
   "chan_done_data[711]", "input", "south", "M5", "384.156", "0.000"
   "chan_done_data[712]", "input", "south", "M5", "384.300", "0.000"
   "chan_done_data[713]", "input", "south", "M5", "384.492", "0.000"
   "chan_done_data[714]", "input", "south", "M5", "384.636", "0.000"
   "chan_done_data[715]", "input", "south", "M5", "384.780", "0.000"
   "chan_done_data[716]", "input", "south", "M5", "384.972", "0.000"
   "chan_done_data[717]", "input", "south", "M5", "385.116", "0.000"
   "chan_done_data[718]", "input", "south", "M5", "385.260", "0.000"
   "chan_done_data[719]", "input", "south", "M5", "385.404", "0.000"
   "chan_done_data[720]", "input", "south", "M5", "385.596", "0.000"
   "chan_done_data[721]", "input", "south", "M5", "385.740", "0.000"
   "chan_done_data[722]", "input", "south", "M5", "385.884", "0.000"
   "chan_done_data[723]", "input", "south", "M5", "386.076", "0.000"
   "chan_done_data[724]", "input", "south", "M5", "386.220", "0.000"
   "chan_done_data[725]", "input", "south", "M5", "386.364", "0.000"
   "chan_done_data[726]", "input", "south", "M5", "386.556", "0.000"
   "chan_done_data[727]", "input", "south", "M5", "387.228", "0.000"
   "lane_req_valid[6]", "output", "south", "M5", "387.852", "0.000"
   "lane_req_data[210]", "output", "south", "M5", "388.044", "0.000"
   "lane_req_data[211]", "output", "south", "M5", "388.188", "0.000"
   "lane_req_data[212]", "output", "south", "M5", "388.332", "0.000"
   "lane_req_data[213]", "output", "south", "M5", "388.524", "0.000"
   "lane_req_data[214]", "output", "south", "M5", "388.668", "0.000"
   "lane_req_data[215]", "output", "south", "M5", "388.812", "0.000"
   "lane_req_data[216]", "output", "south", "M5", "389.004", "0.000"
   "lane_req_data[217]", "output", "south", "M5", "389.148", "0.000"
   "lane_req_data[218]", "output", "south", "M5", "389.292", "0.000"
   "lane_req_data[219]", "output", "south", "M5", "389.484", "0.000"
   "lane_req_data[220]", "output", "south", "M5", "389.628", "0.000"
   "lane_req_data[221]", "output", "south", "M5", "389.772", "0.000"
   "lane_req_data[222]", "output", "south", "M5", "389.964", "0.000"
   "lane_req_data[223]", "output", "south", "M5", "390.108", "0.000"
   "lane_req_data[224]", "output", "south", "M5", "390.252", "0.000"
   "lane_req_data[225]", "output", "south", "M5", "390.444", "0.000"
   "lane_req_data[226]", "output", "south", "M5", "390.588", "0.000"
   "lane_req_data[227]", "output", "south", "M5", "390.780", "0.000"
   "lane_req_data[228]", "output", "south", "M5", "390.924", "0.000"
   "lane_req_data[229]", "output", "south", "M5", "391.068", "0.000"
   "lane_req_data[230]", "output", "south", "M5", "391.260", "0.000"
   "lane_req_data[231]", "output", "south", "M5", "391.404", "0.000"
   "lane_req_data[232]", "output", "south", "M5", "391.548", "0.000"
   "lane_req_data[233]", "output", "south", "M5", "391.740", "0.000"
   "lane_req_data[234]", "output", "south", "M5", "391.884", "0.000"
   "lane_req_data[235]", "output", "south", "M5", "392.556", "0.000"
   "lane_req_data[236]", "output", "south", "M5", "392.748", "0.000"
   "lane_req_data[237]", "output", "south", "M5", "392.892", "0.000"
   "lane_req_data[238]", "output", "south", "M5", "393.036", "0.000"
   "lane_req_data[239]", "output", "south", "M5", "393.228", "0.000"
   "lane_req_data[240]", "output", "south", "M5", "393.372", "0.000"
   "lane_req_data[241]", "output", "south", "M5", "393.516", "0.000"
   "lane_req_data[242]", "output", "south", "M5", "393.708", "0.000"
   "lane_req_data[243]", "output", "south", "M5", "393.852", "0.000"
   "lane_req_data[244]", "output", "south", "M5", "393.996", "0.000"
   "lane_ready[6]", "input", "south", "M5", "394.188", "0.000"
   "lane_req_valid[7]", "output", "south", "M5", "394.860", "0.000"
   "lane_req_data[245]", "output", "south", "M5", "395.052", "0.000"
   "lane_req_data[246]", "output", "south", "M5", "395.196", "0.000"
   "lane_req_data[247]", "output", "south", "M5", "395.340", "0.000"
   "lane_req_data[248]", "output", "south", "M5", "395.532", "0.000"
   "lane_req_data[249]", "output", "south", "M5", "395.676", "0.000"
   "lane_req_data[250]", "output", "south", "M5", "395.820", "0.000"
   "lane_req_data[251]", "output", "south", "M5", "396.012", "0.000"
   "lane_req_data[252]", "output", "south", "M5", "396.156", "0.000"
   "lane_req_data[253]", "output", "south", "M5", "396.300", "0.000"
   "lane_req_data[254]", "output", "south", "M5", "396.492", "0.000"
   "lane_req_data[255]", "output", "south", "M5", "396.636", "0.000"
   "lane_req_data[256]", "output", "south", "M5", "396.780", "0.000"
   "lane_req_data[257]", "output", "south", "M5", "396.972", "0.000"
   "lane_req_data[258]", "output", "south", "M5", "397.116", "0.000"
   "lane_req_data[259]", "output", "south", "M5", "397.260", "0.000"
   "lane_req_data[260]", "output", "south", "M5", "397.980", "0.000"
   "lane_req_data[261]", "output", "south", "M5", "398.124", "0.000"
   "lane_req_data[262]", "output", "south", "M5", "398.316", "0.000"
   "lane_req_data[263]", "output", "south", "M5", "398.460", "0.000"
   "lane_req_data[264]", "output", "south", "M5", "398.604", "0.000"
   "lane_req_data[265]", "output", "south", "M5", "398.796", "0.000"
   "lane_req_data[266]", "output", "south", "M5", "398.940", "0.000"
   "lane_req_data[267]", "output", "south", "M5", "399.084", "0.000"
   "lane_req_data[268]", "output", "south", "M5", "399.276", "0.000"
   "lane_req_data[269]", "output", "south", "M5", "399.420", "0.000"
   "lane_req_data[270]", "output", "south", "M5", "399.564", "0.000"
   "lane_req_data[271]", "output", "south", "M5", "399.756", "0.000"
   "lane_req_data[272]", "output", "south", "M5", "399.900", "0.000"
   "lane_req_data[273]", "output", "south", "M5", "400.044", "0.000"
   "lane_req_data[274]", "output", "south", "M5", "400.236", "0.000"
   "lane_req_data[275]", "output", "south", "M5", "400.380", "0.000"
   "lane_req_data[276]", "output", "south", "M5", "400.524", "0.000"
   "lane_req_data[277]", "output", "south", "M5", "400.716", "0.000"
   "lane_req_data[278]", "output", "south", "M5", "400.860", "0.000"
   "lane_req_data[279]", "output", "south", "M5", "401.004", "0.000"
   "lane_ready[7]", "input", "south", "M5", "401.196", "0.000"
   "chan_desc_valid[14]", "output", "south", "M5", "401.820", "0.000"
   "chan_desc_data[952]", "output", "south", "M5", "401.964", "0.000"
   "chan_desc_data[953]", "output", "south", "M5", "402.156", "0.000"
   "chan_desc_data[954]", "output", "south", "M5", "402.300", "0.000"
   "chan_desc_data[955]", "output", "south", "M5", "402.444", "0.000"
   "chan_desc_data[956]", "output", "south", "M5", "402.636", "0.000"
   "chan_desc_data[957]", "output", "south", "M5", "402.780", "0.000"
   "chan_desc_data[958]", "output", "south", "M5", "403.452", "0.000"
   "chan_desc_data[959]", "output", "south", "M5", "403.644", "0.000"
   "chan_desc_data[960]", "output", "south", "M5", "403.788", "0.000"
   "chan_desc_data[961]", "output", "south", "M5", "403.932", "0.000"
   "chan_desc_data[962]", "output", "south", "M5", "404.124", "0.000"
   "chan_desc_data[963]", "output", "south", "M5", "404.268", "0.000"
   "chan_desc_data[964]", "output", "south", "M5", "404.412", "0.000"
   "chan_desc_data[965]", "output", "south", "M5", "404.556", "0.000"
   "chan_desc_data[966]", "output", "south", "M5", "404.748", "0.000"
   "chan_desc_data[967]", "output", "south", "M5", "404.892", "0.000"
   "chan_desc_data[968]", "output", "south", "M5", "405.036", "0.000"
   "chan_desc_data[969]", "output", "south", "M5", "405.228", "0.000"
   "chan_desc_data[970]", "output", "south", "M5", "405.372", "0.000"
   "chan_desc_data[971]", "output", "south", "M5", "405.516", "0.000"
   "chan_desc_data[972]", "output", "south", "M5", "405.708", "0.000"
   "chan_desc_data[973]", "output", "south", "M5", "405.852", "0.000"
   "chan_desc_data[974]", "output", "south", "M5", "405.996", "0.000"
   "chan_desc_data[975]", "output", "south", "M5", "406.188", "0.000"
   "chan_desc_data[976]", "output", "south", "M5", "406.332", "0.000"
   "chan_desc_data[977]", "output", "south", "M5", "406.476", "0.000"
   "chan_desc_data[978]", "output", "south", "M5", "406.620", "0.000"
   "chan_desc_data[979]", "output", "south", "M5", "406.812", "0.000"
   "chan_desc_data[980]", "output", "south", "M5", "406.956", "0.000"
   "chan_desc_data[981]", "output", "south", "M5", "407.100", "0.000"
   "chan_desc_data[982]", "output", "south", "M5", "407.292", "0.000"
   "chan_desc_data[983]", "output", "south", "M5", "407.436", "0.000"
   "chan_desc_data[984]", "output", "south", "M5", "407.580", "0.000"
   "chan_desc_data[985]", "output", "south", "M5", "407.772", "0.000"
   "chan_desc_data[986]", "output", "south", "M5", "407.916", "0.000"
   "chan_desc_data[987]", "output", "south", "M5", "408.060", "0.000"
   "chan_desc_data[988]", "output", "south", "M5", "408.204", "0.000"
   "chan_desc_data[989]", "output", "south", "M5", "408.924", "0.000"
   "chan_desc_data[990]", "output", "south", "M5", "409.068", "0.000"
   "chan_desc_data[991]", "output", "south", "M5", "409.212", "0.000"
   "chan_desc_data[992]", "output", "south", "M5", "409.404", "0.000"
   "chan_desc_data[993]", "output", "south", "M5", "409.548", "0.000"
   "chan_desc_data[994]", "output", "south", "M5", "409.692", "0.000"
   "chan_desc_data[995]", "output", "south", "M5", "409.884", "0.000"
   "chan_desc_data[996]", "output", "south", "M5", "410.028", "0.000"
   "chan_desc_data[997]", "output", "south", "M5", "410.172", "0.000"
   "chan_desc_data[998]", "output", "south", "M5", "410.364", "0.000"
   "chan_desc_data[999]", "output", "south", "M5", "410.508", "0.000"
   "chan_desc_data[1000]", "output", "south", "M5", "410.652", "0.000"
   "chan_desc_data[1001]", "output", "south", "M5", "410.796", "0.000"
   "chan_desc_data[1002]", "output", "south", "M5", "410.988", "0.000"
   "chan_desc_data[1003]", "output", "south", "M5", "411.132", "0.000"
   "chan_desc_data[1004]", "output", "south", "M5", "411.276", "0.000"
   "chan_desc_data[1005]", "output", "south", "M5", "411.468", "0.000"
   "chan_desc_data[1006]", "output", "south", "M5", "411.612", "0.000"
   "chan_desc_data[1007]", "output", "south", "M5", "411.756", "0.000"
   "chan_desc_data[1008]", "output", "south", "M5", "411.948", "0.000"
   "chan_desc_data[1009]", "output", "south", "M5", "412.092", "0.000"
   "chan_desc_data[1010]", "output", "south", "M5", "412.236", "0.000"
   "chan_desc_data[1011]", "output", "south", "M5", "412.428", "0.000"
   "chan_desc_data[1012]", "output", "south", "M5", "412.572", "0.000"
   "chan_desc_data[1013]", "output", "south", "M5", "412.716", "0.000"
   "chan_desc_data[1014]", "output", "south", "M5", "412.860", "0.000"
   "chan_desc_data[1015]", "output", "south", "M5", "413.052", "0.000"
   "chan_desc_data[1016]", "output", "south", "M5", "413.196", "0.000"
   "chan_desc_data[1017]", "output", "south", "M5", "413.340", "0.000"
   "chan_desc_data[1018]", "output", "south", "M5", "413.532", "0.000"
   "chan_desc_data[1019]", "output", "south", "M5", "414.204", "0.000"
   "chan_ready[14]", "input", "south", "M5", "414.348", "0.000"
   "chan_done_valid[14]", "input", "south", "M5", "414.540", "0.000"
   "chan_done_ready[14]", "output", "south", "M5", "414.684", "0.000"
   "chan_done_data[728]", "input", "south", "M5", "414.828", "0.000"
   "chan_done_data[729]", "input", "south", "M5", "415.020", "0.000"
   "chan_done_data[730]", "input", "south", "M5", "415.164", "0.000"
   "chan_done_data[731]", "input", "south", "M5", "415.308", "0.000"
   "chan_done_data[732]", "input", "south", "M5", "415.452", "0.000"
   "chan_done_data[733]", "input", "south", "M5", "415.644", "0.000"
   "chan_done_data[734]", "input", "south", "M5", "415.788", "0.000"
   "chan_done_data[735]", "input", "south", "M5", "415.932", "0.000"
   "chan_done_data[736]", "input", "south", "M5", "416.124", "0.000"
   "chan_done_data[737]", "input", "south", "M5", "416.268", "0.000"
   "chan_done_data[738]", "input", "south", "M5", "416.412", "0.000"
   "chan_done_data[739]", "input", "south", "M5", "416.604", "0.000"
   "chan_done_data[740]", "input", "south", "M5", "416.748", "0.000"
   "chan_done_data[741]", "input", "south", "M5", "416.892", "0.000"
   "chan_done_data[742]", "input", "south", "M5", "417.084", "0.000"
   "chan_done_data[743]", "input", "south", "M5", "417.228", "0.000"
   "chan_done_data[744]", "input", "south", "M5", "417.372", "0.000"
   "chan_done_data[745]", "input", "south", "M5", "417.516", "0.000"
   "chan_done_data[746]", "input", "south", "M5", "417.708", "0.000"
   "chan_done_data[747]", "input", "south", "M5", "417.852", "0.000"
   "chan_done_data[748]", "input", "south", "M5", "417.996", "0.000"
   "chan_done_data[749]", "input", "south", "M5", "418.188", "0.000"
   "chan_done_data[750]", "input", "south", "M5", "418.332", "0.000"
   "chan_done_data[751]", "input", "south", "M5", "418.476", "0.000"
   "chan_done_data[752]", "input", "south", "M5", "418.668", "0.000"
   "chan_done_data[753]", "input", "south", "M5", "418.812", "0.000"
   "chan_done_data[754]", "input", "south", "M5", "418.956", "0.000"
   "chan_done_data[755]", "input", "south", "M5", "419.628", "0.000"
   "chan_done_data[756]", "input", "south", "M5", "419.820", "0.000"
   "chan_done_data[757]", "input", "south", "M5", "419.964", "0.000"
   "chan_done_data[758]", "input", "south", "M5", "420.108", "0.000"
   "chan_done_data[759]", "input", "south", "M5", "420.300", "0.000"
   "chan_done_data[760]", "input", "south", "M5", "420.444", "0.000"
   "chan_done_data[761]", "input", "south", "M5", "420.588", "0.000"
   "chan_done_data[762]", "input", "south", "M5", "420.780", "0.000"
   "chan_done_data[763]", "input", "south", "M5", "420.924", "0.000"
   "chan_done_data[764]", "input", "south", "M5", "421.068", "0.000"
   "chan_done_data[765]", "input", "south", "M5", "421.260", "0.000"
   "chan_done_data[766]", "input", "south", "M5", "421.404", "0.000"
   "chan_done_data[767]", "input", "south", "M5", "421.548", "0.000"
   "chan_done_data[768]", "input", "south", "M5", "421.692", "0.000"
   "chan_done_data[769]", "input", "south", "M5", "421.884", "0.000"
   "chan_done_data[770]", "input", "south", "M5", "422.028", "0.000"
   "chan_done_data[771]", "input", "south", "M5", "422.172", "0.000"
   "chan_done_data[772]", "input", "south", "M5", "422.364", "0.000"
   "chan_done_data[773]", "input", "south", "M5", "422.508", "0.000"
   "chan_done_data[774]", "input", "south", "M5", "422.652", "0.000"
   "chan_done_data[775]", "input", "south", "M5", "422.844", "0.000"
   "chan_done_data[776]", "input", "south", "M5", "422.988", "0.000"
   "chan_done_data[777]", "input", "south", "M5", "423.132", "0.000"
   "chan_done_data[778]", "input", "south", "M5", "423.324", "0.000"
   "chan_done_data[779]", "input", "south", "M5", "423.468", "0.000"
   "chan_desc_valid[15]", "output", "south", "M5", "424.140", "0.000"
   "chan_desc_data[1020]", "output", "south", "M5", "424.284", "0.000"
   "chan_desc_data[1021]", "output", "south", "M5", "425.004", "0.000"
   "chan_desc_data[1022]", "output", "south", "M5", "425.148", "0.000"
   "chan_desc_data[1023]", "output", "south", "M5", "425.292", "0.000"
   "chan_desc_data[1024]", "output", "south", "M5", "425.484", "0.000"
   "chan_desc_data[1025]", "output", "south", "M5", "425.628", "0.000"
   "chan_desc_data[1026]", "output", "south", "M5", "425.772", "0.000"
   "chan_desc_data[1027]", "output", "south", "M5", "425.964", "0.000"
   "chan_desc_data[1028]", "output", "south", "M5", "426.108", "0.000"
   "chan_desc_data[1029]", "output", "south", "M5", "426.252", "0.000"
   "chan_desc_data[1030]", "output", "south", "M5", "426.396", "0.000"
   "chan_desc_data[1031]", "output", "south", "M5", "426.588", "0.000"
   "chan_desc_data[1032]", "output", "south", "M5", "426.732", "0.000"
   "chan_desc_data[1033]", "output", "south", "M5", "426.876", "0.000"
   "chan_desc_data[1034]", "output", "south", "M5", "427.068", "0.000"
   "chan_desc_data[1035]", "output", "south", "M5", "427.212", "0.000"
   "chan_desc_data[1036]", "output", "south", "M5", "427.356", "0.000"
   "chan_desc_data[1037]", "output", "south", "M5", "427.548", "0.000"
   "chan_desc_data[1038]", "output", "south", "M5", "427.692", "0.000"
   "chan_desc_data[1039]", "output", "south", "M5", "427.836", "0.000"
   "chan_desc_data[1040]", "output", "south", "M5", "427.980", "0.000"
   "chan_desc_data[1041]", "output", "south", "M5", "428.172", "0.000"
   "chan_desc_data[1042]", "output", "south", "M5", "428.316", "0.000"
   "chan_desc_data[1043]", "output", "south", "M5", "428.460", "0.000"
   "chan_desc_data[1044]", "output", "south", "M5", "428.652", "0.000"
   "chan_desc_data[1045]", "output", "south", "M5", "428.796", "0.000"
   "chan_desc_data[1046]", "output", "south", "M5", "428.940", "0.000"
   "chan_desc_data[1047]", "output", "south", "M5", "429.132", "0.000"
   "chan_desc_data[1048]", "output", "south", "M5", "429.276", "0.000"
   "chan_desc_data[1049]", "output", "south", "M5", "429.420", "0.000"
   "chan_desc_data[1050]", "output", "south", "M5", "429.564", "0.000"
   "chan_desc_data[1051]", "output", "south", "M5", "429.756", "0.000"
   "chan_desc_data[1052]", "output", "south", "M5", "430.428", "0.000"
   "chan_desc_data[1053]", "output", "south", "M5", "430.572", "0.000"
   "chan_desc_data[1054]", "output", "south", "M5", "430.764", "0.000"
   "chan_desc_data[1055]", "output", "south", "M5", "430.908", "0.000"
   "chan_desc_data[1056]", "output", "south", "M5", "431.052", "0.000"
   "chan_desc_data[1057]", "output", "south", "M5", "431.196", "0.000"
   "chan_desc_data[1058]", "output", "south", "M5", "431.388", "0.000"
   "chan_desc_data[1059]", "output", "south", "M5", "431.532", "0.000"
   "chan_desc_data[1060]", "output", "south", "M5", "431.676", "0.000"
   "chan_desc_data[1061]", "output", "south", "M5", "431.868", "0.000"
   "chan_desc_data[1062]", "output", "south", "M5", "432.012", "0.000"
   "chan_desc_data[1063]", "output", "south", "M5", "432.156", "0.000"
   "chan_desc_data[1064]", "output", "south", "M5", "432.348", "0.000"
   "chan_desc_data[1065]", "output", "south", "M5", "432.492", "0.000"
   "chan_desc_data[1066]", "output", "south", "M5", "432.636", "0.000"
   "chan_desc_data[1067]", "output", "south", "M5", "432.780", "0.000"
   "chan_desc_data[1068]", "output", "south", "M5", "432.972", "0.000"
   "chan_desc_data[1069]", "output", "south", "M5", "433.116", "0.000"
   "chan_desc_data[1070]", "output", "south", "M5", "433.260", "0.000"
   "chan_desc_data[1071]", "output", "south", "M5", "433.452", "0.000"
   "chan_desc_data[1072]", "output", "south", "M5", "433.596", "0.000"
   "chan_desc_data[1073]", "output", "south", "M5", "433.740", "0.000"
   "chan_desc_data[1074]", "output", "south", "M5", "433.932", "0.000"
   "chan_desc_data[1075]", "output", "south", "M5", "434.076", "0.000"
   "chan_desc_data[1076]", "output", "south", "M5", "434.220", "0.000"
   "chan_desc_data[1077]", "output", "south", "M5", "434.364", "0.000"
   "chan_desc_data[1078]", "output", "south", "M5", "434.556", "0.000"
   "chan_desc_data[1079]", "output", "south", "M5", "434.700", "0.000"
   "chan_desc_data[1080]", "output", "south", "M5", "434.844", "0.000"
   "chan_desc_data[1081]", "output", "south", "M5", "435.036", "0.000"
   "chan_desc_data[1082]", "output", "south", "M5", "435.180", "0.000"
   "chan_desc_data[1083]", "output", "south", "M5", "435.852", "0.000"
   "chan_desc_data[1084]", "output", "south", "M5", "436.044", "0.000"
   "chan_desc_data[1085]", "output", "south", "M5", "436.188", "0.000"
   "chan_desc_data[1086]", "output", "south", "M5", "436.332", "0.000"
   "chan_desc_data[1087]", "output", "south", "M5", "436.476", "0.000"
   "chan_ready[15]", "input", "south", "M5", "436.668", "0.000"
   "chan_done_valid[15]", "input", "south", "M5", "436.812", "0.000"
   "chan_done_ready[15]", "output", "south", "M5", "436.956", "0.000"
   "chan_done_data[780]", "input", "south", "M5", "437.148", "0.000"
   "chan_done_data[781]", "input", "south", "M5", "437.292", "0.000"
   "chan_done_data[782]", "input", "south", "M5", "437.436", "0.000"
   "chan_done_data[783]", "input", "south", "M5", "437.628", "0.000"
   "chan_done_data[784]", "input", "south", "M5", "437.772", "0.000"
   "chan_done_data[785]", "input", "south", "M5", "437.916", "0.000"
   "chan_done_data[786]", "input", "south", "M5", "438.060", "0.000"
   "chan_done_data[787]", "input", "south", "M5", "438.252", "0.000"
   "chan_done_data[788]", "input", "south", "M5", "438.396", "0.000"
   "chan_done_data[789]", "input", "south", "M5", "438.540", "0.000"
   "chan_done_data[790]", "input", "south", "M5", "438.732", "0.000"
   "chan_done_data[791]", "input", "south", "M5", "438.876", "0.000"
   "chan_done_data[792]", "input", "south", "M5", "439.020", "0.000"
   "chan_done_data[793]", "input", "south", "M5", "439.212", "0.000"
   "chan_done_data[794]", "input", "south", "M5", "439.356", "0.000"
   "chan_done_data[795]", "input", "south", "M5", "439.500", "0.000"
   "chan_done_data[796]", "input", "south", "M5", "439.644", "0.000"
   "chan_done_data[797]", "input", "south", "M5", "439.836", "0.000"
   "chan_done_data[798]", "input", "south", "M5", "439.980", "0.000"
   "chan_done_data[799]", "input", "south", "M5", "440.124", "0.000"
   "chan_done_data[800]", "input", "south", "M5", "440.316", "0.000"
   "chan_done_data[801]", "input", "south", "M5", "440.460", "0.000"
   "chan_done_data[802]", "input", "south", "M5", "440.604", "0.000"
   "chan_done_data[803]", "input", "south", "M5", "441.276", "0.000"
   "chan_done_data[804]", "input", "south", "M5", "441.468", "0.000"
   "chan_done_data[805]", "input", "south", "M5", "441.612", "0.000"
   "chan_done_data[806]", "input", "south", "M5", "441.756", "0.000"
   "chan_done_data[807]", "input", "south", "M5", "441.948", "0.000"
   "chan_done_data[808]", "input", "south", "M5", "442.092", "0.000"
   "chan_done_data[809]", "input", "south", "M5", "442.236", "0.000"
   "chan_done_data[810]", "input", "south", "M5", "442.428", "0.000"
   "chan_done_data[811]", "input", "south", "M5", "442.572", "0.000"
   "chan_done_data[812]", "input", "south", "M5", "442.716", "0.000"
   "chan_done_data[813]", "input", "south", "M5", "442.860", "0.000"
   "chan_done_data[814]", "input", "south", "M5", "443.052", "0.000"
   "chan_done_data[815]", "input", "south", "M5", "443.196", "0.000"
   "chan_done_data[816]", "input", "south", "M5", "443.340", "0.000"
   "chan_done_data[817]", "input", "south", "M5", "443.532", "0.000"
   "chan_done_data[818]", "input", "south", "M5", "443.676", "0.000"
   "chan_done_data[819]", "input", "south", "M5", "443.820", "0.000"
   "chan_done_data[820]", "input", "south", "M5", "444.012", "0.000"
   "chan_done_data[821]", "input", "south", "M5", "444.156", "0.000"
   "chan_done_data[822]", "input", "south", "M5", "444.300", "0.000"
   "chan_done_data[823]", "input", "south", "M5", "444.444", "0.000"
   "chan_done_data[824]", "input", "south", "M5", "444.636", "0.000"
   "chan_done_data[825]", "input", "south", "M5", "444.780", "0.000"
   "chan_done_data[826]", "input", "south", "M5", "444.924", "0.000"
   "chan_done_data[827]", "input", "south", "M5", "445.116", "0.000"
   "chan_done_data[828]", "input", "south", "M5", "445.260", "0.000"
   "chan_done_data[829]", "input", "south", "M5", "445.404", "0.000"
   "chan_done_data[830]", "input", "south", "M5", "445.596", "0.000"
   "chan_done_data[831]", "input", "south", "M5", "445.740", "0.000"
   "mbist_mode", "input", "west", "M4", "0.000", "211.008"
   "mbist_done", "output", "west", "M4", "0.000", "210.720"
   "mbist_fail[0]", "output", "west", "M4", "0.000", "210.432"
   "mbist_fail[1]", "output", "west", "M4", "0.000", "210.144"
   "mbist_fail[2]", "output", "west", "M4", "0.000", "209.856"
   "mbist_fail[3]", "output", "west", "M4", "0.000", "209.568"
   "mbist_fail[4]", "output", "west", "M4", "0.000", "209.280"
   "mbist_fail[5]", "output", "west", "M4", "0.000", "208.992"
   "mbist_fail[6]", "output", "west", "M4", "0.000", "208.704"
   "mbist_fail[7]", "output", "west", "M4", "0.000", "208.416"
   "mbist_fail[8]", "output", "west", "M4", "0.000", "208.128"
   "mbist_fail[9]", "output", "west", "M4", "0.000", "207.840"
   "mbist_fail[10]", "output", "west", "M4", "0.000", "207.552"
   "mbist_fail[11]", "output", "west", "M4", "0.000", "207.264"
   "mbist_fail[12]", "output", "west", "M4", "0.000", "206.976"
   "mbist_fail[13]", "output", "west", "M4", "0.000", "206.688"
   "mbist_fail[14]", "output", "west", "M4", "0.000", "206.400"
   "mbist_fail[15]", "output", "west", "M4", "0.000", "206.112"
   "mbist_fail[16]", "output", "west", "M4", "0.000", "205.824"
   "mbist_fail[17]", "output", "west", "M4", "0.000", "205.536"
   "mbist_fail[18]", "output", "west", "M4", "0.000", "205.248"
   "mbist_fail[19]", "output", "west", "M4", "0.000", "204.960"
   "mbist_fail[20]", "output", "west", "M4", "0.000", "204.672"
   "mbist_fail[21]", "output", "west", "M4", "0.000", "204.384"
   "mbist_fail[22]", "output", "west", "M4", "0.000", "204.096"
   "mbist_fail[23]", "output", "west", "M4", "0.000", "203.808"
   "mbist_fail[24]", "output", "west", "M4", "0.000", "203.520"
   "rst_n", "input", "west", "M4", "0.000", "203.232"
   "core_clk", "input", "west", "M4", "0.000", "202.944"
   "scan_clk", "input", "west", "M4", "0.000", "202.656"
   "scan_mode", "input", "west", "M4", "0.000", "202.368"
   "scan_en", "input", "west", "M4", "0.000", "202.080"
   "scan_in[0]", "input", "west", "M4", "0.000", "201.792"
   "scan_out[0]", "output", "west", "M4", "0.000", "201.504"
   "scan_in[1]", "input", "west", "M4", "0.000", "201.216"
   "scan_out[1]", "output", "west", "M4", "0.000", "200.928"
   "scan_in[2]", "input", "west", "M4", "0.000", "200.640"
   "scan_out[2]", "output", "west", "M4", "0.000", "200.352"
   "scan_in[3]", "input", "west", "M4", "0.000", "200.064"
   "scan_out[3]", "output", "west", "M4", "0.000", "199.776"
   "scan_in[4]", "input", "west", "M4", "0.000", "199.488"
   "scan_out[4]", "output", "west", "M4", "0.000", "199.200"
   "scan_in[5]", "input", "west", "M4", "0.000", "198.912"
   "scan_out[5]", "output", "west", "M4", "0.000", "198.624"
   "scan_in[6]", "input", "west", "M4", "0.000", "198.336"
   "scan_out[6]", "output", "west", "M4", "0.000", "198.048"
   "scan_in[7]", "input", "west", "M4", "0.000", "197.760"
   "scan_out[7]", "output", "west", "M4", "0.000", "197.472"
   "scan_in[8]", "input", "west", "M4", "0.000", "197.184"
   "scan_out[8]", "output", "west", "M4", "0.000", "196.896"
   "scan_in[9]", "input", "west", "M4", "0.000", "196.608"
   "scan_out[9]", "output", "west", "M4", "0.000", "196.320"
   "scan_in[10]", "input", "west", "M4", "0.000", "196.032"
   "scan_out[10]", "output", "west", "M4", "0.000", "195.744"
   "scan_in[11]", "input", "west", "M4", "0.000", "195.456"
   "scan_out[11]", "output", "west", "M4", "0.000", "195.168"
   "scan_in[12]", "input", "west", "M4", "0.000", "194.880"
   "scan_out[12]", "output", "west", "M4", "0.000", "194.592"
   "scan_in[13]", "input", "west", "M4", "0.000", "194.304"
   "scan_out[13]", "output", "west", "M4", "0.000", "194.016"
   "scan_in[14]", "input", "west", "M4", "0.000", "193.728"
   "scan_out[14]", "output", "west", "M4", "0.000", "193.440"
   "scan_in[15]", "input", "west", "M4", "0.000", "193.152"
   "scan_out[15]", "output", "west", "M4", "0.000", "192.864"
   "scan_in[16]", "input", "west", "M4", "0.000", "192.576"
   "scan_out[16]", "output", "west", "M4", "0.000", "192.288"
   "scan_in[17]", "input", "west", "M4", "0.000", "192.000"
   "scan_out[17]", "output", "west", "M4", "0.000", "191.712"
   "scan_in[18]", "input", "west", "M4", "0.000", "191.424"
   "scan_out[18]", "output", "west", "M4", "0.000", "191.136"
   "scan_in[19]", "input", "west", "M4", "0.000", "190.848"
   "scan_out[19]", "output", "west", "M4", "0.000", "190.560"
   "scan_in[20]", "input", "west", "M4", "0.000", "190.272"
   "scan_out[20]", "output", "west", "M4", "0.000", "189.984"
   "scan_in[21]", "input", "west", "M4", "0.000", "189.696"
   "scan_out[21]", "output", "west", "M4", "0.000", "189.408"
   "scan_in[22]", "input", "west", "M4", "0.000", "189.120"
   "scan_out[22]", "output", "west", "M4", "0.000", "188.832"
   "scan_in[23]", "input", "west", "M4", "0.000", "188.544"
   "scan_out[23]", "output", "west", "M4", "0.000", "188.256"
   "scan_in[24]", "input", "west", "M4", "0.000", "187.968"
   "scan_out[24]", "output", "west", "M4", "0.000", "187.680"
   "scan_in[25]", "input", "west", "M4", "0.000", "187.392"
   "scan_out[25]", "output", "west", "M4", "0.000", "187.104"
   "scan_in[26]", "input", "west", "M4", "0.000", "186.816"
   "scan_out[26]", "output", "west", "M4", "0.000", "186.528"
   "scan_in[27]", "input", "west", "M4", "0.000", "186.240"
   "scan_out[27]", "output", "west", "M4", "0.000", "185.952"
   "scan_in[28]", "input", "west", "M4", "0.000", "185.664"
   "scan_out[28]", "output", "west", "M4", "0.000", "185.376"
   "scan_in[29]", "input", "west", "M4", "0.000", "185.088"
   "scan_out[29]", "output", "west", "M4", "0.000", "184.800"
   "scan_in[30]", "input", "west", "M4", "0.000", "184.512"
   "scan_out[30]", "output", "west", "M4", "0.000", "184.224"
   "scan_in[31]", "input", "west", "M4", "0.000", "183.936"
   "scan_out[31]", "output", "west", "M4", "0.000", "183.648"
   "scan_in[32]", "input", "west", "M4", "0.000", "183.360"
   "scan_out[32]", "output", "west", "M4", "0.000", "183.072"
   "scan_in[33]", "input", "west", "M4", "0.000", "182.784"
   "scan_out[33]", "output", "west", "M4", "0.000", "182.496"
   "scan_in[34]", "input", "west", "M4", "0.000", "182.208"
   "scan_out[34]", "output", "west", "M4", "0.000", "181.920"
   "scan_in[35]", "input", "west", "M4", "0.000", "181.632"
   "scan_out[35]", "output", "west", "M4", "0.000", "181.344"
   "scan_in[36]", "input", "west", "M4", "0.000", "181.056"
   "scan_out[36]", "output", "west", "M4", "0.000", "180.768"
   "scan_in[37]", "input", "west", "M4", "0.000", "180.480"
   "scan_out[37]", "output", "west", "M4", "0.000", "180.192"
   "scan_in[38]", "input", "west", "M4", "0.000", "179.904"
   "scan_out[38]", "output", "west", "M4", "0.000", "179.616"
   "scan_in[39]", "input", "west", "M4", "0.000", "179.328"
   "scan_out[39]", "output", "west", "M4", "0.000", "179.040"
   "scan_in[40]", "input", "west", "M4", "0.000", "178.752"
   "scan_out[40]", "output", "west", "M4", "0.000", "178.464"
   "scan_in[41]", "input", "west", "M4", "0.000", "178.176"
   "scan_out[41]", "output", "west", "M4", "0.000", "177.888"
   "scan_in[42]", "input", "west", "M4", "0.000", "177.600"
   "scan_out[42]", "output", "west", "M4", "0.000", "177.312"
   "scan_in[43]", "input", "west", "M4", "0.000", "177.024"
   "scan_out[43]", "output", "west", "M4", "0.000", "176.736"
   "scan_in[44]", "input", "west", "M4", "0.000", "176.448"
   "scan_out[44]", "output", "west", "M4", "0.000", "176.160"
   "scan_in[45]", "input", "west", "M4", "0.000", "175.872"
   "scan_out[45]", "output", "west", "M4", "0.000", "175.584"
   "scan_in[46]", "input", "west", "M4", "0.000", "175.296"
   "scan_out[46]", "output", "west", "M4", "0.000", "175.008"
   "scan_in[47]", "input", "west", "M4", "0.000", "174.720"
   "scan_out[47]", "output", "west", "M4", "0.000", "174.432"
   "scan_in[48]", "input", "west", "M4", "0.000", "174.144"
   "scan_out[48]", "output", "west", "M4", "0.000", "173.856"
   "scan_in[49]", "input", "west", "M4", "0.000", "173.568"
   "scan_out[49]", "output", "west", "M4", "0.000", "173.280"
   "scan_in[50]", "input", "west", "M4", "0.000", "172.992"
   "scan_out[50]", "output", "west", "M4", "0.000", "172.704"
   "scan_in[51]", "input", "west", "M4", "0.000", "172.416"
   "scan_out[51]", "output", "west", "M4", "0.000", "172.128"
   "scan_in[52]", "input", "west", "M4", "0.000", "171.840"
   "scan_out[52]", "output", "west", "M4", "0.000", "171.552"
   "scan_in[53]", "input", "west", "M4", "0.000", "171.264"
   "scan_out[53]", "output", "west", "M4", "0.000", "170.976"
   "scan_in[54]", "input", "west", "M4", "0.000", "170.688"
   "scan_out[54]", "output", "west", "M4", "0.000", "170.400"
   "scan_in[55]", "input", "west", "M4", "0.000", "170.112"
   "scan_out[55]", "output", "west", "M4", "0.000", "169.824"
   "scan_in[56]", "input", "west", "M4", "0.000", "169.536"
   "scan_out[56]", "output", "west", "M4", "0.000", "169.248"
   "scan_in[57]", "input", "west", "M4", "0.000", "168.960"
   "scan_out[57]", "output", "west", "M4", "0.000", "168.672"
   "scan_in[58]", "input", "west", "M4", "0.000", "168.384"
   "scan_out[58]", "output", "west", "M4", "0.000", "168.096"
   "scan_in[59]", "input", "west", "M4", "0.000", "167.808"
   "scan_out[59]", "output", "west", "M4", "0.000", "167.520"
   "scan_in[60]", "input", "west", "M4", "0.000", "167.232"
   "scan_out[60]", "output", "west", "M4", "0.000", "166.944"
   "scan_in[61]", "input", "west", "M4", "0.000", "166.656"
   "scan_out[61]", "output", "west", "M4", "0.000", "166.368"
   "scan_in[62]", "input", "west", "M4", "0.000", "166.080"
   "scan_out[62]", "output", "west", "M4", "0.000", "165.792"
   "scan_in[63]", "input", "west", "M4", "0.000", "165.504"
   "scan_out[63]", "output", "west", "M4", "0.000", "165.216"
   "scan_in[64]", "input", "west", "M4", "0.000", "164.928"
   "scan_out[64]", "output", "west", "M4", "0.000", "164.640"
   "scan_in[65]", "input", "west", "M4", "0.000", "164.352"
   "scan_out[65]", "output", "west", "M4", "0.000", "164.064"
   "scan_in[66]", "input", "west", "M4", "0.000", "163.776"
   "scan_out[66]", "output", "west", "M4", "0.000", "163.488"
   "scan_in[67]", "input", "west", "M4", "0.000", "163.200"
   "scan_out[67]", "output", "west", "M4", "0.000", "162.912"
   "scan_in[68]", "input", "west", "M4", "0.000", "162.624"
   "scan_out[68]", "output", "west", "M4", "0.000", "162.336"
   "scan_in[69]", "input", "west", "M4", "0.000", "162.048"
   "scan_out[69]", "output", "west", "M4", "0.000", "161.760"
   "scan_in[70]", "input", "west", "M4", "0.000", "161.472"
   "scan_out[70]", "output", "west", "M4", "0.000", "161.184"
   "scan_in[71]", "input", "west", "M4", "0.000", "160.896"
   "scan_out[71]", "output", "west", "M4", "0.000", "160.608"
   "scan_in[72]", "input", "west", "M4", "0.000", "160.320"
   "scan_out[72]", "output", "west", "M4", "0.000", "160.032"
   "scan_in[73]", "input", "west", "M4", "0.000", "159.744"
   "scan_out[73]", "output", "west", "M4", "0.000", "159.456"
   "scan_in[74]", "input", "west", "M4", "0.000", "159.168"
   "scan_out[74]", "output", "west", "M4", "0.000", "158.880"
   "scan_in[75]", "input", "west", "M4", "0.000", "158.592"
   "scan_out[75]", "output", "west", "M4", "0.000", "158.304"
   "scan_in[76]", "input", "west", "M4", "0.000", "158.016"
   "scan_out[76]", "output", "west", "M4", "0.000", "157.728"
   "scan_in[77]", "input", "west", "M4", "0.000", "157.440"
   "scan_out[77]", "output", "west", "M4", "0.000", "157.152"
   "scan_in[78]", "input", "west", "M4", "0.000", "156.864"
   "scan_out[78]", "output", "west", "M4", "0.000", "156.576"
   "scan_in[79]", "input", "west", "M4", "0.000", "156.288"
   "scan_out[79]", "output", "west", "M4", "0.000", "156.000"
   "scan_in[80]", "input", "west", "M4", "0.000", "155.712"
   "scan_out[80]", "output", "west", "M4", "0.000", "155.424"
   "scan_in[81]", "input", "west", "M4", "0.000", "155.136"
   "scan_out[81]", "output", "west", "M4", "0.000", "154.848"
   "scan_in[82]", "input", "west", "M4", "0.000", "154.560"
   "scan_out[82]", "output", "west", "M4", "0.000", "154.272"
   "scan_in[83]", "input", "west", "M4", "0.000", "153.984"
   "scan_out[83]", "output", "west", "M4", "0.000", "153.696"
   "scan_in[84]", "input", "west", "M4", "0.000", "153.408"
   "scan_out[84]", "output", "west", "M4", "0.000", "153.120"
   "scan_in[85]", "input", "west", "M4", "0.000", "152.832"
   "scan_out[85]", "output", "west", "M4", "0.000", "152.544"
   "scan_in[86]", "input", "west", "M4", "0.000", "152.256"
   "scan_out[86]", "output", "west", "M4", "0.000", "151.968"
   "scan_in[87]", "input", "west", "M4", "0.000", "151.680"
   "scan_out[87]", "output", "west", "M4", "0.000", "151.392"
   "scan_in[88]", "input", "west", "M4", "0.000", "151.104"
   "scan_out[88]", "output", "west", "M4", "0.000", "150.816"
   "scan_in[89]", "input", "west", "M4", "0.000", "150.528"
   "scan_out[89]", "output", "west", "M4", "0.000", "150.240"
   "scan_in[90]", "input", "west", "M4", "0.000", "149.952"
   "scan_out[90]", "output", "west", "M4", "0.000", "149.664"
   "scan_in[91]", "input", "west", "M4", "0.000", "149.376"
   "scan_out[91]", "output", "west", "M4", "0.000", "149.088"
   "scan_in[92]", "input", "west", "M4", "0.000", "148.800"
   "scan_out[92]", "output", "west", "M4", "0.000", "148.512"
   "scan_in[93]", "input", "west", "M4", "0.000", "148.224"
   "scan_out[93]", "output", "west", "M4", "0.000", "147.936"
   "scan_in[94]", "input", "west", "M4", "0.000", "147.648"
   "scan_out[94]", "output", "west", "M4", "0.000", "147.360"
   "scan_in[95]", "input", "west", "M4", "0.000", "147.072"
   "scan_out[95]", "output", "west", "M4", "0.000", "146.784"
   "scan_in[96]", "input", "west", "M4", "0.000", "146.496"
   "scan_out[96]", "output", "west", "M4", "0.000", "146.208"
   "scan_in[97]", "input", "west", "M4", "0.000", "145.920"
   "scan_out[97]", "output", "west", "M4", "0.000", "145.632"
   "scan_in[98]", "input", "west", "M4", "0.000", "145.344"
   "scan_out[98]", "output", "west", "M4", "0.000", "145.056"
   "scan_in[99]", "input", "west", "M4", "0.000", "144.768"
   "scan_out[99]", "output", "west", "M4", "0.000", "144.480"
   "scan_in[100]", "input", "west", "M4", "0.000", "144.192"
   "scan_out[100]", "output", "west", "M4", "0.000", "143.904"
   "scan_in[101]", "input", "west", "M4", "0.000", "143.616"
   "scan_out[101]", "output", "west", "M4", "0.000", "143.328"
   "VSS", "inout", "area", "M9", "441.888", "106.515"
   "VSS", "inout", "area", "M9", "429.888", "106.515"
   "VSS", "inout", "area", "M9", "417.888", "106.515"
   "VSS", "inout", "area", "M9", "405.888", "106.515"
   "VSS", "inout", "area", "M9", "393.888", "106.515"
   "VSS", "inout", "area", "M9", "381.888", "106.515"
   "VSS", "inout", "area", "M9", "369.888", "106.515"
   "VSS", "inout", "area", "M9", "357.888", "106.515"
   "VSS", "inout", "area", "M9", "345.888", "106.515"
   "VSS", "inout", "area", "M9", "333.888", "106.515"
   "VSS", "inout", "area", "M9", "321.888", "106.515"
   "VSS", "inout", "area", "M9", "309.888", "106.515"
   "VSS", "inout", "area", "M9", "297.888", "106.515"
   "VSS", "inout", "area", "M9", "285.888", "106.515"
   "VSS", "inout", "area", "M9", "273.888", "106.515"
   "VSS", "inout", "area", "M9", "261.888", "106.515"
   "VSS", "inout", "area", "M9", "249.888", "106.515"
   "VSS", "inout", "area", "M9", "237.888", "106.515"
   "VSS", "inout", "area", "M9", "225.888", "106.515"
   "VSS", "inout", "area", "M9", "213.888", "106.515"
   "VSS", "inout", "area", "M9", "201.888", "106.515"
   "VSS", "inout", "area", "M9", "189.888", "106.515"
   "VSS", "inout", "area", "M9", "177.888", "106.515"
   "VSS", "inout", "area", "M9", "165.888", "106.515"
   "VSS", "inout", "area", "M9", "153.888", "106.515"
   "VSS", "inout", "area", "M9", "141.888", "106.515"
   "VSS", "inout", "area", "M9", "129.888", "106.515"
   "VSS", "inout", "area", "M9", "117.888", "106.515"
   "VSS", "inout", "area", "M9", "105.888", "106.515"
   "VSS", "inout", "area", "M9", "93.888", "106.515"
   "VSS", "inout", "area", "M9", "81.888", "106.515"
   "VSS", "inout", "area", "M9", "69.888", "106.515"
   "VSS", "inout", "area", "M9", "57.888", "106.515"
   "VSS", "inout", "area", "M9", "45.888", "106.515"
   "VSS", "inout", "area", "M9", "33.888", "106.515"
   "VSS", "inout", "area", "M9", "21.888", "106.515"
   "VSS", "inout", "area", "M9", "9.888", "106.515"
   "VDD", "inout", "area", "M9", "435.888", "106.515"
   "VDD", "inout", "area", "M9", "423.888", "106.515"
   "VDD", "inout", "area", "M9", "411.888", "106.515"
   "VDD", "inout", "area", "M9", "399.888", "106.515"
   "VDD", "inout", "area", "M9", "387.888", "106.515"
   "VDD", "inout", "area", "M9", "375.888", "106.515"
   "VDD", "inout", "area", "M9", "363.888", "106.515"
   "VDD", "inout", "area", "M9", "351.888", "106.515"
   "VDD", "inout", "area", "M9", "339.888", "106.515"
   "VDD", "inout", "area", "M9", "327.888", "106.515"
   "VDD", "inout", "area", "M9", "315.888", "106.515"
   "VDD", "inout", "area", "M9", "303.888", "106.515"
   "VDD", "inout", "area", "M9", "291.888", "106.515"
   "VDD", "inout", "area", "M9", "279.888", "106.515"
   "VDD", "inout", "area", "M9", "267.888", "106.515"
   "VDD", "inout", "area", "M9", "255.888", "106.515"
   "VDD", "inout", "area", "M9", "243.888", "106.515"
   "VDD", "inout", "area", "M9", "231.888", "106.515"
   "VDD", "inout", "area", "M9", "219.888", "106.515"
   "VDD", "inout", "area", "M9", "207.888", "106.515"
   "VDD", "inout", "area", "M9", "195.888", "106.515"
   "VDD", "inout", "area", "M9", "183.888", "106.515"
   "VDD", "inout", "area", "M9", "171.888", "106.515"
   "VDD", "inout", "area", "M9", "159.888", "106.515"
   "VDD", "inout", "area", "M9", "147.888", "106.515"
   "VDD", "inout", "area", "M9", "135.888", "106.515"
   "VDD", "inout", "area", "M9", "123.888", "106.515"
   "VDD", "inout", "area", "M9", "111.888", "106.515"
   "VDD", "inout", "area", "M9", "99.888", "106.515"
   "VDD", "inout", "area", "M9", "87.888", "106.515"
   "VDD", "inout", "area", "M9", "75.888", "106.515"
   "VDD", "inout", "area", "M9", "63.888", "106.515"
   "VDD", "inout", "area", "M9", "51.888", "106.515"
   "VDD", "inout", "area", "M9", "39.888", "106.515"
   "VDD", "inout", "area", "M9", "27.888", "106.515"
   "VDD", "inout", "area", "M9", "15.888", "106.515"
