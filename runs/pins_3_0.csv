# signal pins of release 3.0's final DEF (run 33), written by scripts/pin_table.py
pin,layer,x_um,y_um
cfg_tdata[0],Metal3,0.400,348.180
cfg_tdata[10],Metal3,0.400,331.380
cfg_tdata[11],Metal3,0.400,329.700
cfg_tdata[12],Metal3,0.400,328.020
cfg_tdata[13],Metal3,0.400,326.340
cfg_tdata[14],Metal3,0.400,324.660
cfg_tdata[15],Metal3,0.400,322.980
cfg_tdata[16],Metal3,0.400,321.300
cfg_tdata[17],Metal3,0.400,319.620
cfg_tdata[18],Metal3,0.400,317.940
cfg_tdata[19],Metal3,0.400,316.260
cfg_tdata[1],Metal3,0.400,346.500
cfg_tdata[20],Metal3,0.400,314.580
cfg_tdata[21],Metal3,0.400,312.900
cfg_tdata[22],Metal3,0.400,311.220
cfg_tdata[23],Metal3,0.400,309.540
cfg_tdata[24],Metal3,0.400,307.860
cfg_tdata[25],Metal3,0.400,306.180
cfg_tdata[26],Metal3,0.400,304.500
cfg_tdata[27],Metal3,0.400,302.820
cfg_tdata[28],Metal3,0.400,301.140
cfg_tdata[29],Metal3,0.400,299.460
cfg_tdata[2],Metal3,0.400,344.820
cfg_tdata[30],Metal3,0.400,297.780
cfg_tdata[31],Metal3,0.400,296.100
cfg_tdata[3],Metal3,0.400,343.140
cfg_tdata[4],Metal3,0.400,341.460
cfg_tdata[5],Metal3,0.400,339.780
cfg_tdata[6],Metal3,0.400,338.100
cfg_tdata[7],Metal3,0.400,336.420
cfg_tdata[8],Metal3,0.400,334.740
cfg_tdata[9],Metal3,0.400,333.060
cfg_tlast,Metal3,0.400,294.420
cfg_tready,Metal3,0.400,292.740
cfg_tvalid,Metal3,0.400,291.060
clk,Metal3,0.400,289.380
rec_tdata[0],Metal3,1693.040,457.380
rec_tdata[100],Metal3,1693.040,121.380
rec_tdata[101],Metal3,1693.040,118.020
rec_tdata[102],Metal3,1693.040,114.660
rec_tdata[103],Metal3,1693.040,111.300
rec_tdata[104],Metal3,1693.040,107.940
rec_tdata[105],Metal3,1693.040,104.580
rec_tdata[106],Metal3,1693.040,101.220
rec_tdata[107],Metal3,1693.040,97.860
rec_tdata[108],Metal3,1693.040,94.500
rec_tdata[109],Metal3,1693.040,91.140
rec_tdata[10],Metal3,1693.040,423.780
rec_tdata[110],Metal3,1693.040,87.780
rec_tdata[111],Metal3,1693.040,84.420
rec_tdata[112],Metal3,1693.040,81.060
rec_tdata[113],Metal3,1693.040,77.700
rec_tdata[114],Metal3,1693.040,74.340
rec_tdata[115],Metal3,1693.040,70.980
rec_tdata[116],Metal3,1693.040,67.620
rec_tdata[117],Metal3,1693.040,64.260
rec_tdata[118],Metal3,1693.040,60.900
rec_tdata[119],Metal3,1693.040,57.540
rec_tdata[11],Metal3,1693.040,420.420
rec_tdata[120],Metal3,1693.040,54.180
rec_tdata[121],Metal3,1693.040,50.820
rec_tdata[122],Metal3,1693.040,47.460
rec_tdata[123],Metal3,1693.040,44.100
rec_tdata[124],Metal3,1693.040,40.740
rec_tdata[125],Metal3,1693.040,37.380
rec_tdata[126],Metal3,1693.040,34.020
rec_tdata[127],Metal3,1693.040,30.660
rec_tdata[12],Metal3,1693.040,417.060
rec_tdata[13],Metal3,1693.040,413.700
rec_tdata[14],Metal3,1693.040,410.340
rec_tdata[15],Metal3,1693.040,406.980
rec_tdata[16],Metal3,1693.040,403.620
rec_tdata[17],Metal3,1693.040,400.260
rec_tdata[18],Metal3,1693.040,396.900
rec_tdata[19],Metal3,1693.040,393.540
rec_tdata[1],Metal3,1693.040,454.020
rec_tdata[20],Metal3,1693.040,390.180
rec_tdata[21],Metal3,1693.040,386.820
rec_tdata[22],Metal3,1693.040,383.460
rec_tdata[23],Metal3,1693.040,380.100
rec_tdata[24],Metal3,1693.040,376.740
rec_tdata[25],Metal3,1693.040,373.380
rec_tdata[26],Metal3,1693.040,370.020
rec_tdata[27],Metal3,1693.040,366.660
rec_tdata[28],Metal3,1693.040,363.300
rec_tdata[29],Metal3,1693.040,359.940
rec_tdata[2],Metal3,1693.040,450.660
rec_tdata[30],Metal3,1693.040,356.580
rec_tdata[31],Metal3,1693.040,353.220
rec_tdata[32],Metal3,1693.040,349.860
rec_tdata[33],Metal3,1693.040,346.500
rec_tdata[34],Metal3,1693.040,343.140
rec_tdata[35],Metal3,1693.040,339.780
rec_tdata[36],Metal3,1693.040,336.420
rec_tdata[37],Metal3,1693.040,333.060
rec_tdata[38],Metal3,1693.040,329.700
rec_tdata[39],Metal3,1693.040,326.340
rec_tdata[3],Metal3,1693.040,447.300
rec_tdata[40],Metal3,1693.040,322.980
rec_tdata[41],Metal3,1693.040,319.620
rec_tdata[42],Metal3,1693.040,316.260
rec_tdata[43],Metal3,1693.040,312.900
rec_tdata[44],Metal3,1693.040,309.540
rec_tdata[45],Metal3,1693.040,306.180
rec_tdata[46],Metal3,1693.040,302.820
rec_tdata[47],Metal3,1693.040,299.460
rec_tdata[48],Metal3,1693.040,296.100
rec_tdata[49],Metal3,1693.040,292.740
rec_tdata[4],Metal3,1693.040,443.940
rec_tdata[50],Metal3,1693.040,289.380
rec_tdata[51],Metal3,1693.040,286.020
rec_tdata[52],Metal3,1693.040,282.660
rec_tdata[53],Metal3,1693.040,279.300
rec_tdata[54],Metal3,1693.040,275.940
rec_tdata[55],Metal3,1693.040,272.580
rec_tdata[56],Metal3,1693.040,269.220
rec_tdata[57],Metal3,1693.040,265.860
rec_tdata[58],Metal3,1693.040,262.500
rec_tdata[59],Metal3,1693.040,259.140
rec_tdata[5],Metal3,1693.040,440.580
rec_tdata[60],Metal3,1693.040,255.780
rec_tdata[61],Metal3,1693.040,252.420
rec_tdata[62],Metal3,1693.040,249.060
rec_tdata[63],Metal3,1693.040,245.700
rec_tdata[64],Metal3,1693.040,242.340
rec_tdata[65],Metal3,1693.040,238.980
rec_tdata[66],Metal3,1693.040,235.620
rec_tdata[67],Metal3,1693.040,232.260
rec_tdata[68],Metal3,1693.040,228.900
rec_tdata[69],Metal3,1693.040,225.540
rec_tdata[6],Metal3,1693.040,437.220
rec_tdata[70],Metal3,1693.040,222.180
rec_tdata[71],Metal3,1693.040,218.820
rec_tdata[72],Metal3,1693.040,215.460
rec_tdata[73],Metal3,1693.040,212.100
rec_tdata[74],Metal3,1693.040,208.740
rec_tdata[75],Metal3,1693.040,205.380
rec_tdata[76],Metal3,1693.040,202.020
rec_tdata[77],Metal3,1693.040,198.660
rec_tdata[78],Metal3,1693.040,195.300
rec_tdata[79],Metal3,1693.040,191.940
rec_tdata[7],Metal3,1693.040,433.860
rec_tdata[80],Metal3,1693.040,188.580
rec_tdata[81],Metal3,1693.040,185.220
rec_tdata[82],Metal3,1693.040,181.860
rec_tdata[83],Metal3,1693.040,178.500
rec_tdata[84],Metal3,1693.040,175.140
rec_tdata[85],Metal3,1693.040,171.780
rec_tdata[86],Metal3,1693.040,168.420
rec_tdata[87],Metal3,1693.040,165.060
rec_tdata[88],Metal3,1693.040,161.700
rec_tdata[89],Metal3,1693.040,158.340
rec_tdata[8],Metal3,1693.040,430.500
rec_tdata[90],Metal3,1693.040,154.980
rec_tdata[91],Metal3,1693.040,151.620
rec_tdata[92],Metal3,1693.040,148.260
rec_tdata[93],Metal3,1693.040,144.900
rec_tdata[94],Metal3,1693.040,141.540
rec_tdata[95],Metal3,1693.040,138.180
rec_tdata[96],Metal3,1693.040,134.820
rec_tdata[97],Metal3,1693.040,131.460
rec_tdata[98],Metal3,1693.040,128.100
rec_tdata[99],Metal3,1693.040,124.740
rec_tdata[9],Metal3,1693.040,427.140
rec_tready,Metal3,1693.040,27.300
rec_tvalid,Metal3,1693.040,23.940
rst_n,Metal3,0.400,287.700
sb_in[0],Metal4,1474.080,0.400
sb_in[100],Metal4,1522.080,0.400
sb_in[101],Metal4,1522.560,0.400
sb_in[102],Metal4,1523.040,0.400
sb_in[103],Metal4,1523.520,0.400
sb_in[104],Metal4,1524.000,0.400
sb_in[105],Metal4,1524.480,0.400
sb_in[106],Metal4,1524.960,0.400
sb_in[107],Metal4,1525.440,0.400
sb_in[108],Metal4,1525.920,0.400
sb_in[109],Metal4,1526.400,0.400
sb_in[10],Metal4,1478.880,0.400
sb_in[110],Metal4,1526.880,0.400
sb_in[111],Metal4,1527.360,0.400
sb_in[112],Metal4,1527.840,0.400
sb_in[113],Metal4,1528.320,0.400
sb_in[114],Metal4,1528.800,0.400
sb_in[115],Metal4,1529.280,0.400
sb_in[116],Metal4,1529.760,0.400
sb_in[117],Metal4,1530.240,0.400
sb_in[118],Metal4,1530.720,0.400
sb_in[119],Metal4,1531.200,0.400
sb_in[11],Metal4,1479.360,0.400
sb_in[120],Metal4,1531.680,0.400
sb_in[121],Metal4,1532.160,0.400
sb_in[122],Metal4,1532.640,0.400
sb_in[123],Metal4,1533.120,0.400
sb_in[124],Metal4,1533.600,0.400
sb_in[125],Metal4,1534.080,0.400
sb_in[126],Metal4,1534.560,0.400
sb_in[127],Metal4,1535.040,0.400
sb_in[128],Metal4,1535.520,0.400
sb_in[129],Metal4,1536.000,0.400
sb_in[12],Metal4,1479.840,0.400
sb_in[130],Metal4,1536.480,0.400
sb_in[131],Metal4,1536.960,0.400
sb_in[132],Metal4,1537.440,0.400
sb_in[133],Metal4,1537.920,0.400
sb_in[134],Metal4,1538.400,0.400
sb_in[135],Metal4,1538.880,0.400
sb_in[136],Metal4,1539.360,0.400
sb_in[137],Metal4,1539.840,0.400
sb_in[138],Metal4,1540.320,0.400
sb_in[139],Metal4,1540.800,0.400
sb_in[13],Metal4,1480.320,0.400
sb_in[140],Metal4,1541.280,0.400
sb_in[141],Metal4,1541.760,0.400
sb_in[142],Metal4,1542.240,0.400
sb_in[143],Metal4,1542.720,0.400
sb_in[144],Metal4,1543.200,0.400
sb_in[145],Metal4,1543.680,0.400
sb_in[146],Metal4,1544.160,0.400
sb_in[147],Metal4,1544.640,0.400
sb_in[148],Metal4,1545.120,0.400
sb_in[149],Metal4,1545.600,0.400
sb_in[14],Metal4,1480.800,0.400
sb_in[150],Metal4,1546.080,0.400
sb_in[151],Metal4,1546.560,0.400
sb_in[152],Metal4,1547.040,0.400
sb_in[153],Metal4,1547.520,0.400
sb_in[154],Metal4,1548.000,0.400
sb_in[155],Metal4,1548.480,0.400
sb_in[156],Metal4,1548.960,0.400
sb_in[157],Metal4,1549.440,0.400
sb_in[158],Metal4,1549.920,0.400
sb_in[159],Metal4,1550.400,0.400
sb_in[15],Metal4,1481.280,0.400
sb_in[160],Metal4,1550.880,0.400
sb_in[161],Metal4,1551.360,0.400
sb_in[162],Metal4,1551.840,0.400
sb_in[163],Metal4,1552.320,0.400
sb_in[164],Metal4,1552.800,0.400
sb_in[165],Metal4,1553.280,0.400
sb_in[166],Metal4,1553.760,0.400
sb_in[167],Metal4,1554.240,0.400
sb_in[168],Metal4,1554.720,0.400
sb_in[169],Metal4,1555.200,0.400
sb_in[16],Metal4,1481.760,0.400
sb_in[170],Metal4,1555.680,0.400
sb_in[171],Metal4,1556.160,0.400
sb_in[172],Metal4,1556.640,0.400
sb_in[173],Metal4,1557.120,0.400
sb_in[174],Metal4,1557.600,0.400
sb_in[175],Metal4,1558.080,0.400
sb_in[176],Metal4,1558.560,0.400
sb_in[177],Metal4,1559.040,0.400
sb_in[178],Metal4,1559.520,0.400
sb_in[179],Metal4,1560.000,0.400
sb_in[17],Metal4,1482.240,0.400
sb_in[180],Metal4,1560.480,0.400
sb_in[181],Metal4,1560.960,0.400
sb_in[182],Metal4,1561.440,0.400
sb_in[183],Metal4,1561.920,0.400
sb_in[184],Metal4,1562.400,0.400
sb_in[185],Metal4,1562.880,0.400
sb_in[186],Metal4,1563.360,0.400
sb_in[187],Metal4,1563.840,0.400
sb_in[188],Metal4,1564.320,0.400
sb_in[189],Metal4,1564.800,0.400
sb_in[18],Metal4,1482.720,0.400
sb_in[190],Metal4,1565.280,0.400
sb_in[191],Metal4,1565.760,0.400
sb_in[192],Metal4,1566.240,0.400
sb_in[193],Metal4,1566.720,0.400
sb_in[194],Metal4,1567.200,0.400
sb_in[195],Metal4,1567.680,0.400
sb_in[19],Metal4,1483.200,0.400
sb_in[1],Metal4,1474.560,0.400
sb_in[20],Metal4,1483.680,0.400
sb_in[21],Metal4,1484.160,0.400
sb_in[22],Metal4,1484.640,0.400
sb_in[23],Metal4,1485.120,0.400
sb_in[24],Metal4,1485.600,0.400
sb_in[25],Metal4,1486.080,0.400
sb_in[26],Metal4,1486.560,0.400
sb_in[27],Metal4,1487.040,0.400
sb_in[28],Metal4,1487.520,0.400
sb_in[29],Metal4,1488.000,0.400
sb_in[2],Metal4,1475.040,0.400
sb_in[30],Metal4,1488.480,0.400
sb_in[31],Metal4,1488.960,0.400
sb_in[32],Metal4,1489.440,0.400
sb_in[33],Metal4,1489.920,0.400
sb_in[34],Metal4,1490.400,0.400
sb_in[35],Metal4,1490.880,0.400
sb_in[36],Metal4,1491.360,0.400
sb_in[37],Metal4,1491.840,0.400
sb_in[38],Metal4,1492.320,0.400
sb_in[39],Metal4,1492.800,0.400
sb_in[3],Metal4,1475.520,0.400
sb_in[40],Metal4,1493.280,0.400
sb_in[41],Metal4,1493.760,0.400
sb_in[42],Metal4,1494.240,0.400
sb_in[43],Metal4,1494.720,0.400
sb_in[44],Metal4,1495.200,0.400
sb_in[45],Metal4,1495.680,0.400
sb_in[46],Metal4,1496.160,0.400
sb_in[47],Metal4,1496.640,0.400
sb_in[48],Metal4,1497.120,0.400
sb_in[49],Metal4,1497.600,0.400
sb_in[4],Metal4,1476.000,0.400
sb_in[50],Metal4,1498.080,0.400
sb_in[51],Metal4,1498.560,0.400
sb_in[52],Metal4,1499.040,0.400
sb_in[53],Metal4,1499.520,0.400
sb_in[54],Metal4,1500.000,0.400
sb_in[55],Metal4,1500.480,0.400
sb_in[56],Metal4,1500.960,0.400
sb_in[57],Metal4,1501.440,0.400
sb_in[58],Metal4,1501.920,0.400
sb_in[59],Metal4,1502.400,0.400
sb_in[5],Metal4,1476.480,0.400
sb_in[60],Metal4,1502.880,0.400
sb_in[61],Metal4,1503.360,0.400
sb_in[62],Metal4,1503.840,0.400
sb_in[63],Metal4,1504.320,0.400
sb_in[64],Metal4,1504.800,0.400
sb_in[65],Metal4,1505.280,0.400
sb_in[66],Metal4,1505.760,0.400
sb_in[67],Metal4,1506.240,0.400
sb_in[68],Metal4,1506.720,0.400
sb_in[69],Metal4,1507.200,0.400
sb_in[6],Metal4,1476.960,0.400
sb_in[70],Metal4,1507.680,0.400
sb_in[71],Metal4,1508.160,0.400
sb_in[72],Metal4,1508.640,0.400
sb_in[73],Metal4,1509.120,0.400
sb_in[74],Metal4,1509.600,0.400
sb_in[75],Metal4,1510.080,0.400
sb_in[76],Metal4,1510.560,0.400
sb_in[77],Metal4,1511.040,0.400
sb_in[78],Metal4,1511.520,0.400
sb_in[79],Metal4,1512.000,0.400
sb_in[7],Metal4,1477.440,0.400
sb_in[80],Metal4,1512.480,0.400
sb_in[81],Metal4,1512.960,0.400
sb_in[82],Metal4,1513.440,0.400
sb_in[83],Metal4,1513.920,0.400
sb_in[84],Metal4,1514.400,0.400
sb_in[85],Metal4,1514.880,0.400
sb_in[86],Metal4,1515.360,0.400
sb_in[87],Metal4,1515.840,0.400
sb_in[88],Metal4,1516.320,0.400
sb_in[89],Metal4,1516.800,0.400
sb_in[8],Metal4,1477.920,0.400
sb_in[90],Metal4,1517.280,0.400
sb_in[91],Metal4,1517.760,0.400
sb_in[92],Metal4,1518.240,0.400
sb_in[93],Metal4,1518.720,0.400
sb_in[94],Metal4,1519.200,0.400
sb_in[95],Metal4,1519.680,0.400
sb_in[96],Metal4,1520.160,0.400
sb_in[97],Metal4,1520.640,0.400
sb_in[98],Metal4,1521.120,0.400
sb_in[99],Metal4,1521.600,0.400
sb_in[9],Metal4,1478.400,0.400
sb_out[0],Metal4,1474.080,1129.820
sb_out[100],Metal4,1522.080,1129.820
sb_out[101],Metal4,1522.560,1129.820
sb_out[102],Metal4,1523.040,1129.820
sb_out[103],Metal4,1523.520,1129.820
sb_out[104],Metal4,1524.000,1129.820
sb_out[105],Metal4,1524.480,1129.820
sb_out[106],Metal4,1524.960,1129.820
sb_out[107],Metal4,1525.440,1129.820
sb_out[108],Metal4,1525.920,1129.820
sb_out[109],Metal4,1526.400,1129.820
sb_out[10],Metal4,1478.880,1129.820
sb_out[110],Metal4,1526.880,1129.820
sb_out[111],Metal4,1527.360,1129.820
sb_out[112],Metal4,1527.840,1129.820
sb_out[113],Metal4,1528.320,1129.820
sb_out[114],Metal4,1528.800,1129.820
sb_out[115],Metal4,1529.280,1129.820
sb_out[116],Metal4,1529.760,1129.820
sb_out[117],Metal4,1530.240,1129.820
sb_out[118],Metal4,1530.720,1129.820
sb_out[119],Metal4,1531.200,1129.820
sb_out[11],Metal4,1479.360,1129.820
sb_out[120],Metal4,1531.680,1129.820
sb_out[121],Metal4,1532.160,1129.820
sb_out[122],Metal4,1532.640,1129.820
sb_out[123],Metal4,1533.120,1129.820
sb_out[124],Metal4,1533.600,1129.820
sb_out[125],Metal4,1534.080,1129.820
sb_out[126],Metal4,1534.560,1129.820
sb_out[127],Metal4,1535.040,1129.820
sb_out[128],Metal4,1535.520,1129.820
sb_out[129],Metal4,1536.000,1129.820
sb_out[12],Metal4,1479.840,1129.820
sb_out[130],Metal4,1536.480,1129.820
sb_out[131],Metal4,1536.960,1129.820
sb_out[132],Metal4,1537.440,1129.820
sb_out[133],Metal4,1537.920,1129.820
sb_out[134],Metal4,1538.400,1129.820
sb_out[135],Metal4,1538.880,1129.820
sb_out[136],Metal4,1539.360,1129.820
sb_out[137],Metal4,1539.840,1129.820
sb_out[138],Metal4,1540.320,1129.820
sb_out[139],Metal4,1540.800,1129.820
sb_out[13],Metal4,1480.320,1129.820
sb_out[140],Metal4,1541.280,1129.820
sb_out[141],Metal4,1541.760,1129.820
sb_out[142],Metal4,1542.240,1129.820
sb_out[143],Metal4,1542.720,1129.820
sb_out[144],Metal4,1543.200,1129.820
sb_out[145],Metal4,1543.680,1129.820
sb_out[146],Metal4,1544.160,1129.820
sb_out[147],Metal4,1544.640,1129.820
sb_out[148],Metal4,1545.120,1129.820
sb_out[149],Metal4,1545.600,1129.820
sb_out[14],Metal4,1480.800,1129.820
sb_out[150],Metal4,1546.080,1129.820
sb_out[151],Metal4,1546.560,1129.820
sb_out[152],Metal4,1547.040,1129.820
sb_out[153],Metal4,1547.520,1129.820
sb_out[154],Metal4,1548.000,1129.820
sb_out[155],Metal4,1548.480,1129.820
sb_out[156],Metal4,1548.960,1129.820
sb_out[157],Metal4,1549.440,1129.820
sb_out[158],Metal4,1549.920,1129.820
sb_out[159],Metal4,1550.400,1129.820
sb_out[15],Metal4,1481.280,1129.820
sb_out[160],Metal4,1550.880,1129.820
sb_out[161],Metal4,1551.360,1129.820
sb_out[162],Metal4,1551.840,1129.820
sb_out[163],Metal4,1552.320,1129.820
sb_out[164],Metal4,1552.800,1129.820
sb_out[165],Metal4,1553.280,1129.820
sb_out[166],Metal4,1553.760,1129.820
sb_out[167],Metal4,1554.240,1129.820
sb_out[168],Metal4,1554.720,1129.820
sb_out[169],Metal4,1555.200,1129.820
sb_out[16],Metal4,1481.760,1129.820
sb_out[170],Metal4,1555.680,1129.820
sb_out[171],Metal4,1556.160,1129.820
sb_out[172],Metal4,1556.640,1129.820
sb_out[173],Metal4,1557.120,1129.820
sb_out[174],Metal4,1557.600,1129.820
sb_out[175],Metal4,1558.080,1129.820
sb_out[176],Metal4,1558.560,1129.820
sb_out[177],Metal4,1559.040,1129.820
sb_out[178],Metal4,1559.520,1129.820
sb_out[179],Metal4,1560.000,1129.820
sb_out[17],Metal4,1482.240,1129.820
sb_out[180],Metal4,1560.480,1129.820
sb_out[181],Metal4,1560.960,1129.820
sb_out[182],Metal4,1561.440,1129.820
sb_out[183],Metal4,1561.920,1129.820
sb_out[184],Metal4,1562.400,1129.820
sb_out[185],Metal4,1562.880,1129.820
sb_out[186],Metal4,1563.360,1129.820
sb_out[187],Metal4,1563.840,1129.820
sb_out[188],Metal4,1564.320,1129.820
sb_out[189],Metal4,1564.800,1129.820
sb_out[18],Metal4,1482.720,1129.820
sb_out[190],Metal4,1565.280,1129.820
sb_out[191],Metal4,1565.760,1129.820
sb_out[192],Metal4,1566.240,1129.820
sb_out[193],Metal4,1566.720,1129.820
sb_out[194],Metal4,1567.200,1129.820
sb_out[195],Metal4,1567.680,1129.820
sb_out[19],Metal4,1483.200,1129.820
sb_out[1],Metal4,1474.560,1129.820
sb_out[20],Metal4,1483.680,1129.820
sb_out[21],Metal4,1484.160,1129.820
sb_out[22],Metal4,1484.640,1129.820
sb_out[23],Metal4,1485.120,1129.820
sb_out[24],Metal4,1485.600,1129.820
sb_out[25],Metal4,1486.080,1129.820
sb_out[26],Metal4,1486.560,1129.820
sb_out[27],Metal4,1487.040,1129.820
sb_out[28],Metal4,1487.520,1129.820
sb_out[29],Metal4,1488.000,1129.820
sb_out[2],Metal4,1475.040,1129.820
sb_out[30],Metal4,1488.480,1129.820
sb_out[31],Metal4,1488.960,1129.820
sb_out[32],Metal4,1489.440,1129.820
sb_out[33],Metal4,1489.920,1129.820
sb_out[34],Metal4,1490.400,1129.820
sb_out[35],Metal4,1490.880,1129.820
sb_out[36],Metal4,1491.360,1129.820
sb_out[37],Metal4,1491.840,1129.820
sb_out[38],Metal4,1492.320,1129.820
sb_out[39],Metal4,1492.800,1129.820
sb_out[3],Metal4,1475.520,1129.820
sb_out[40],Metal4,1493.280,1129.820
sb_out[41],Metal4,1493.760,1129.820
sb_out[42],Metal4,1494.240,1129.820
sb_out[43],Metal4,1494.720,1129.820
sb_out[44],Metal4,1495.200,1129.820
sb_out[45],Metal4,1495.680,1129.820
sb_out[46],Metal4,1496.160,1129.820
sb_out[47],Metal4,1496.640,1129.820
sb_out[48],Metal4,1497.120,1129.820
sb_out[49],Metal4,1497.600,1129.820
sb_out[4],Metal4,1476.000,1129.820
sb_out[50],Metal4,1498.080,1129.820
sb_out[51],Metal4,1498.560,1129.820
sb_out[52],Metal4,1499.040,1129.820
sb_out[53],Metal4,1499.520,1129.820
sb_out[54],Metal4,1500.000,1129.820
sb_out[55],Metal4,1500.480,1129.820
sb_out[56],Metal4,1500.960,1129.820
sb_out[57],Metal4,1501.440,1129.820
sb_out[58],Metal4,1501.920,1129.820
sb_out[59],Metal4,1502.400,1129.820
sb_out[5],Metal4,1476.480,1129.820
sb_out[60],Metal4,1502.880,1129.820
sb_out[61],Metal4,1503.360,1129.820
sb_out[62],Metal4,1503.840,1129.820
sb_out[63],Metal4,1504.320,1129.820
sb_out[64],Metal4,1504.800,1129.820
sb_out[65],Metal4,1505.280,1129.820
sb_out[66],Metal4,1505.760,1129.820
sb_out[67],Metal4,1506.240,1129.820
sb_out[68],Metal4,1506.720,1129.820
sb_out[69],Metal4,1507.200,1129.820
sb_out[6],Metal4,1476.960,1129.820
sb_out[70],Metal4,1507.680,1129.820
sb_out[71],Metal4,1508.160,1129.820
sb_out[72],Metal4,1508.640,1129.820
sb_out[73],Metal4,1509.120,1129.820
sb_out[74],Metal4,1509.600,1129.820
sb_out[75],Metal4,1510.080,1129.820
sb_out[76],Metal4,1510.560,1129.820
sb_out[77],Metal4,1511.040,1129.820
sb_out[78],Metal4,1511.520,1129.820
sb_out[79],Metal4,1512.000,1129.820
sb_out[7],Metal4,1477.440,1129.820
sb_out[80],Metal4,1512.480,1129.820
sb_out[81],Metal4,1512.960,1129.820
sb_out[82],Metal4,1513.440,1129.820
sb_out[83],Metal4,1513.920,1129.820
sb_out[84],Metal4,1514.400,1129.820
sb_out[85],Metal4,1514.880,1129.820
sb_out[86],Metal4,1515.360,1129.820
sb_out[87],Metal4,1515.840,1129.820
sb_out[88],Metal4,1516.320,1129.820
sb_out[89],Metal4,1516.800,1129.820
sb_out[8],Metal4,1477.920,1129.820
sb_out[90],Metal4,1517.280,1129.820
sb_out[91],Metal4,1517.760,1129.820
sb_out[92],Metal4,1518.240,1129.820
sb_out[93],Metal4,1518.720,1129.820
sb_out[94],Metal4,1519.200,1129.820
sb_out[95],Metal4,1519.680,1129.820
sb_out[96],Metal4,1520.160,1129.820
sb_out[97],Metal4,1520.640,1129.820
sb_out[98],Metal4,1521.120,1129.820
sb_out[99],Metal4,1521.600,1129.820
sb_out[9],Metal4,1478.400,1129.820
scan_en,Metal3,0.400,249.060
scan_in[0],Metal3,0.400,247.380
scan_in[1],Metal3,0.400,245.700
scan_in[2],Metal3,0.400,244.020
scan_in[3],Metal3,0.400,242.340
scan_in[4],Metal3,0.400,240.660
scan_in[5],Metal3,0.400,238.980
scan_in[6],Metal3,0.400,237.300
scan_in[7],Metal3,0.400,235.620
scan_mode,Metal3,0.400,233.940
scan_out[0],Metal3,0.400,232.260
scan_out[1],Metal3,0.400,230.580
scan_out[2],Metal3,0.400,228.900
scan_out[3],Metal3,0.400,227.220
scan_out[4],Metal3,0.400,225.540
scan_out[5],Metal3,0.400,223.860
scan_out[6],Metal3,0.400,222.180
scan_out[7],Metal3,0.400,220.500
smp_in_tdata[0],Metal3,0.400,286.020
smp_in_tdata[10],Metal3,0.400,269.220
smp_in_tdata[11],Metal3,0.400,267.540
smp_in_tdata[12],Metal3,0.400,265.860
smp_in_tdata[13],Metal3,0.400,264.180
smp_in_tdata[14],Metal3,0.400,262.500
smp_in_tdata[15],Metal3,0.400,260.820
smp_in_tdata[16],Metal3,0.400,259.140
smp_in_tdata[17],Metal3,0.400,257.460
smp_in_tdata[18],Metal3,0.400,255.780
smp_in_tdata[19],Metal3,0.400,254.100
smp_in_tdata[1],Metal3,0.400,284.340
smp_in_tdata[2],Metal3,0.400,282.660
smp_in_tdata[3],Metal3,0.400,280.980
smp_in_tdata[4],Metal3,0.400,279.300
smp_in_tdata[5],Metal3,0.400,277.620
smp_in_tdata[6],Metal3,0.400,275.940
smp_in_tdata[7],Metal3,0.400,274.260
smp_in_tdata[8],Metal3,0.400,272.580
smp_in_tdata[9],Metal3,0.400,270.900
smp_in_tuser,Metal3,0.400,252.420
smp_in_tvalid,Metal3,0.400,250.740
smp_out_tdata[0],Metal3,1693.040,544.740
smp_out_tdata[10],Metal3,1693.040,511.140
smp_out_tdata[11],Metal3,1693.040,507.780
smp_out_tdata[12],Metal3,1693.040,504.420
smp_out_tdata[13],Metal3,1693.040,501.060
smp_out_tdata[14],Metal3,1693.040,497.700
smp_out_tdata[15],Metal3,1693.040,494.340
smp_out_tdata[16],Metal3,1693.040,490.980
smp_out_tdata[17],Metal3,1693.040,487.620
smp_out_tdata[18],Metal3,1693.040,484.260
smp_out_tdata[19],Metal3,1693.040,480.900
smp_out_tdata[1],Metal3,1693.040,541.380
smp_out_tdata[20],Metal3,1693.040,477.540
smp_out_tdata[21],Metal3,1693.040,474.180
smp_out_tdata[22],Metal3,1693.040,470.820
smp_out_tdata[23],Metal3,1693.040,467.460
smp_out_tdata[2],Metal3,1693.040,538.020
smp_out_tdata[3],Metal3,1693.040,534.660
smp_out_tdata[4],Metal3,1693.040,531.300
smp_out_tdata[5],Metal3,1693.040,527.940
smp_out_tdata[6],Metal3,1693.040,524.580
smp_out_tdata[7],Metal3,1693.040,521.220
smp_out_tdata[8],Metal3,1693.040,517.860
smp_out_tdata[9],Metal3,1693.040,514.500
smp_out_tuser,Metal3,1693.040,464.100
smp_out_tvalid,Metal3,1693.040,460.740
