# Feed points where the chip grid's met5 straps meet the block, written by flow/pdn.tcl
[power]
sources.VDD = [
  ["met5", 1.000, 1002.790],
  ["met5", 1.000, 1029.790],
  ["met5", 1.000, 1056.790],
  ["met5", 1.000, 1083.790],
  ["met5", 1.000, 1110.790],
  ["met5", 1.000, 1137.790],
  ["met5", 1.000, 1159.740],
  ["met5", 1.000, 1164.790],
  ["met5", 1.000, 1191.790],
  ["met5", 1.000, 1218.790],
  ["met5", 1.000, 1245.790],
  ["met5", 1.000, 1272.790],
  ["met5", 1.000, 1299.790],
  ["met5", 1.000, 1326.790],
  ["met5", 1.000, 1353.790],
  ["met5", 1.000, 1380.790],
  ["met5", 1.000, 1407.790],
  ["met5", 1.000, 1434.790],
  ["met5", 1.000, 1461.790],
  ["met5", 1.000, 1488.790],
  ["met5", 1.000, 1515.790],
  ["met5", 1.000, 1542.790],
  ["met5", 1.000, 1569.790],
  ["met5", 1.000, 1596.790],
  ["met5", 1.000, 1623.790],
  ["met5", 1.000, 1650.790],
  ["met5", 1.000, 1677.790],
  ["met5", 1.000, 1704.790],
  ["met5", 1.000, 1731.790],
  ["met5", 1.000, 1758.790],
  ["met5", 1.000, 1785.790],
  ["met5", 1.000, 1812.790],
  ["met5", 1.000, 1831.580],
  ["met5", 1.000, 1839.790],
  ["met5", 1.000, 1866.790],
  ["met5", 1.000, 921.790],
  ["met5", 1.000, 948.790],
  ["met5", 1.000, 975.790],
  ["met5", 1093.960, 111.790],
  ["met5", 1093.960, 138.790],
  ["met5", 1093.960, 165.790],
  ["met5", 1093.960, 192.790],
  ["met5", 1093.960, 219.790],
  ["met5", 1093.960, 246.790],
  ["met5", 1093.960, 273.790],
  ["met5", 1093.960, 30.790],
  ["met5", 1093.960, 300.790],
  ["met5", 1093.960, 327.790],
  ["met5", 1093.960, 354.790],
  ["met5", 1093.960, 381.790],
  ["met5", 1093.960, 408.790],
  ["met5", 1093.960, 435.790],
  ["met5", 1093.960, 462.790],
  ["met5", 1093.960, 489.790],
  ["met5", 1093.960, 516.790],
  ["met5", 1093.960, 543.790],
  ["met5", 1093.960, 57.790],
  ["met5", 1093.960, 570.790],
  ["met5", 1093.960, 597.790],
  ["met5", 1093.960, 624.790],
  ["met5", 1093.960, 651.790],
  ["met5", 1093.960, 678.790],
  ["met5", 1093.960, 705.790],
  ["met5", 1093.960, 732.790],
  ["met5", 1093.960, 759.790],
  ["met5", 1093.960, 786.790],
  ["met5", 1093.960, 813.790],
  ["met5", 1093.960, 84.790],
  ["met5", 1093.960, 840.790],
  ["met5", 1093.960, 867.790],
  ["met5", 1093.960, 894.790],
  ["met5", 1872.000, 1002.790],
  ["met5", 1872.000, 1029.790],
  ["met5", 1872.000, 1056.790],
  ["met5", 1872.000, 1083.790],
  ["met5", 1872.000, 111.790],
  ["met5", 1872.000, 1110.790],
  ["met5", 1872.000, 1137.790],
  ["met5", 1872.000, 1159.740],
  ["met5", 1872.000, 1164.790],
  ["met5", 1872.000, 1191.790],
  ["met5", 1872.000, 1218.790],
  ["met5", 1872.000, 1245.790],
  ["met5", 1872.000, 1272.790],
  ["met5", 1872.000, 1299.790],
  ["met5", 1872.000, 1326.790],
  ["met5", 1872.000, 1353.790],
  ["met5", 1872.000, 138.790],
  ["met5", 1872.000, 1380.790],
  ["met5", 1872.000, 1407.790],
  ["met5", 1872.000, 1434.790],
  ["met5", 1872.000, 1461.790],
  ["met5", 1872.000, 1488.790],
  ["met5", 1872.000, 1515.790],
  ["met5", 1872.000, 1542.790],
  ["met5", 1872.000, 1569.790],
  ["met5", 1872.000, 1596.790],
  ["met5", 1872.000, 1623.790],
  ["met5", 1872.000, 165.790],
  ["met5", 1872.000, 1650.790],
  ["met5", 1872.000, 1677.790],
  ["met5", 1872.000, 1704.790],
  ["met5", 1872.000, 1731.790],
  ["met5", 1872.000, 1758.790],
  ["met5", 1872.000, 1785.790],
  ["met5", 1872.000, 1812.790],
  ["met5", 1872.000, 1831.580],
  ["met5", 1872.000, 1839.790],
  ["met5", 1872.000, 1866.790],
  ["met5", 1872.000, 192.790],
  ["met5", 1872.000, 219.790],
  ["met5", 1872.000, 246.790],
  ["met5", 1872.000, 273.790],
  ["met5", 1872.000, 30.790],
  ["met5", 1872.000, 300.790],
  ["met5", 1872.000, 327.790],
  ["met5", 1872.000, 354.790],
  ["met5", 1872.000, 381.790],
  ["met5", 1872.000, 408.790],
  ["met5", 1872.000, 435.790],
  ["met5", 1872.000, 462.790],
  ["met5", 1872.000, 489.790],
  ["met5", 1872.000, 516.790],
  ["met5", 1872.000, 543.790],
  ["met5", 1872.000, 57.790],
  ["met5", 1872.000, 570.790],
  ["met5", 1872.000, 597.790],
  ["met5", 1872.000, 624.790],
  ["met5", 1872.000, 651.790],
  ["met5", 1872.000, 678.790],
  ["met5", 1872.000, 705.790],
  ["met5", 1872.000, 732.790],
  ["met5", 1872.000, 759.790],
  ["met5", 1872.000, 786.790],
  ["met5", 1872.000, 813.790],
  ["met5", 1872.000, 84.790],
  ["met5", 1872.000, 840.790],
  ["met5", 1872.000, 867.790],
  ["met5", 1872.000, 894.790],
  ["met5", 1872.000, 921.790],
  ["met5", 1872.000, 948.790],
  ["met5", 1872.000, 975.790],
]
sources.VSS = [
  ["met5", 1.000, 1016.290],
  ["met5", 1.000, 1043.290],
  ["met5", 1.000, 1070.290],
  ["met5", 1.000, 1097.290],
  ["met5", 1.000, 1124.290],
  ["met5", 1.000, 1151.290],
  ["met5", 1.000, 1156.340],
  ["met5", 1.000, 1178.290],
  ["met5", 1.000, 1205.290],
  ["met5", 1.000, 1232.290],
  ["met5", 1.000, 1259.290],
  ["met5", 1.000, 1286.290],
  ["met5", 1.000, 1313.290],
  ["met5", 1.000, 1340.290],
  ["met5", 1.000, 1367.290],
  ["met5", 1.000, 1394.290],
  ["met5", 1.000, 1421.290],
  ["met5", 1.000, 1448.290],
  ["met5", 1.000, 1475.290],
  ["met5", 1.000, 1502.290],
  ["met5", 1.000, 1529.290],
  ["met5", 1.000, 1556.290],
  ["met5", 1.000, 1583.290],
  ["met5", 1.000, 1610.290],
  ["met5", 1.000, 1637.290],
  ["met5", 1.000, 1664.290],
  ["met5", 1.000, 1691.290],
  ["met5", 1.000, 1718.290],
  ["met5", 1.000, 1745.290],
  ["met5", 1.000, 1772.290],
  ["met5", 1.000, 1799.290],
  ["met5", 1.000, 1826.290],
  ["met5", 1.000, 1834.980],
  ["met5", 1.000, 1853.290],
  ["met5", 1.000, 908.290],
  ["met5", 1.000, 935.290],
  ["met5", 1.000, 962.290],
  ["met5", 1.000, 989.290],
  ["met5", 1093.960, 125.290],
  ["met5", 1093.960, 152.290],
  ["met5", 1093.960, 17.290],
  ["met5", 1093.960, 179.290],
  ["met5", 1093.960, 206.290],
  ["met5", 1093.960, 233.290],
  ["met5", 1093.960, 260.290],
  ["met5", 1093.960, 287.290],
  ["met5", 1093.960, 314.290],
  ["met5", 1093.960, 341.290],
  ["met5", 1093.960, 368.290],
  ["met5", 1093.960, 395.290],
  ["met5", 1093.960, 422.290],
  ["met5", 1093.960, 44.290],
  ["met5", 1093.960, 449.290],
  ["met5", 1093.960, 476.290],
  ["met5", 1093.960, 503.290],
  ["met5", 1093.960, 530.290],
  ["met5", 1093.960, 557.290],
  ["met5", 1093.960, 584.290],
  ["met5", 1093.960, 611.290],
  ["met5", 1093.960, 638.290],
  ["met5", 1093.960, 665.290],
  ["met5", 1093.960, 692.290],
  ["met5", 1093.960, 71.290],
  ["met5", 1093.960, 719.290],
  ["met5", 1093.960, 746.290],
  ["met5", 1093.960, 773.290],
  ["met5", 1093.960, 800.290],
  ["met5", 1093.960, 827.290],
  ["met5", 1093.960, 854.290],
  ["met5", 1093.960, 881.290],
  ["met5", 1093.960, 98.290],
  ["met5", 1872.000, 1016.290],
  ["met5", 1872.000, 1043.290],
  ["met5", 1872.000, 1070.290],
  ["met5", 1872.000, 1097.290],
  ["met5", 1872.000, 1124.290],
  ["met5", 1872.000, 1151.290],
  ["met5", 1872.000, 1156.340],
  ["met5", 1872.000, 1178.290],
  ["met5", 1872.000, 1205.290],
  ["met5", 1872.000, 1232.290],
  ["met5", 1872.000, 125.290],
  ["met5", 1872.000, 1259.290],
  ["met5", 1872.000, 1286.290],
  ["met5", 1872.000, 1313.290],
  ["met5", 1872.000, 1340.290],
  ["met5", 1872.000, 1367.290],
  ["met5", 1872.000, 1394.290],
  ["met5", 1872.000, 1421.290],
  ["met5", 1872.000, 1448.290],
  ["met5", 1872.000, 1475.290],
  ["met5", 1872.000, 1502.290],
  ["met5", 1872.000, 152.290],
  ["met5", 1872.000, 1529.290],
  ["met5", 1872.000, 1556.290],
  ["met5", 1872.000, 1583.290],
  ["met5", 1872.000, 1610.290],
  ["met5", 1872.000, 1637.290],
  ["met5", 1872.000, 1664.290],
  ["met5", 1872.000, 1691.290],
  ["met5", 1872.000, 17.290],
  ["met5", 1872.000, 1718.290],
  ["met5", 1872.000, 1745.290],
  ["met5", 1872.000, 1772.290],
  ["met5", 1872.000, 179.290],
  ["met5", 1872.000, 1799.290],
  ["met5", 1872.000, 1826.290],
  ["met5", 1872.000, 1834.980],
  ["met5", 1872.000, 1853.290],
  ["met5", 1872.000, 206.290],
  ["met5", 1872.000, 233.290],
  ["met5", 1872.000, 260.290],
  ["met5", 1872.000, 287.290],
  ["met5", 1872.000, 314.290],
  ["met5", 1872.000, 341.290],
  ["met5", 1872.000, 368.290],
  ["met5", 1872.000, 395.290],
  ["met5", 1872.000, 422.290],
  ["met5", 1872.000, 44.290],
  ["met5", 1872.000, 449.290],
  ["met5", 1872.000, 476.290],
  ["met5", 1872.000, 503.290],
  ["met5", 1872.000, 530.290],
  ["met5", 1872.000, 557.290],
  ["met5", 1872.000, 584.290],
  ["met5", 1872.000, 611.290],
  ["met5", 1872.000, 638.290],
  ["met5", 1872.000, 665.290],
  ["met5", 1872.000, 692.290],
  ["met5", 1872.000, 71.290],
  ["met5", 1872.000, 719.290],
  ["met5", 1872.000, 746.290],
  ["met5", 1872.000, 773.290],
  ["met5", 1872.000, 800.290],
  ["met5", 1872.000, 827.290],
  ["met5", 1872.000, 854.290],
  ["met5", 1872.000, 881.290],
  ["met5", 1872.000, 908.290],
  ["met5", 1872.000, 935.290],
  ["met5", 1872.000, 962.290],
  ["met5", 1872.000, 98.290],
  ["met5", 1872.000, 989.290],
]
