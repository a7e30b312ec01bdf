# Feed points where the chip grid's met5 straps meet the block, written by flow/pdn.tcl
[power]
sources.VDD = [
  ["met5", 1.000, 125.830],
  ["met5", 1.000, 152.830],
  ["met5", 1.000, 17.830],
  ["met5", 1.000, 179.830],
  ["met5", 1.000, 206.830],
  ["met5", 1.000, 233.830],
  ["met5", 1.000, 260.830],
  ["met5", 1.000, 287.830],
  ["met5", 1.000, 314.830],
  ["met5", 1.000, 341.830],
  ["met5", 1.000, 368.830],
  ["met5", 1.000, 39.780],
  ["met5", 1.000, 395.830],
  ["met5", 1.000, 422.830],
  ["met5", 1.000, 44.830],
  ["met5", 1.000, 449.830],
  ["met5", 1.000, 476.830],
  ["met5", 1.000, 503.830],
  ["met5", 1.000, 530.830],
  ["met5", 1.000, 557.830],
  ["met5", 1.000, 584.830],
  ["met5", 1.000, 611.830],
  ["met5", 1.000, 638.830],
  ["met5", 1.000, 665.830],
  ["met5", 1.000, 692.830],
  ["met5", 1.000, 71.830],
  ["met5", 1.000, 711.620],
  ["met5", 1.000, 719.830],
  ["met5", 1.000, 746.830],
  ["met5", 1.000, 773.830],
  ["met5", 1.000, 800.830],
  ["met5", 1.000, 827.830],
  ["met5", 1.000, 854.830],
  ["met5", 1.000, 881.830],
  ["met5", 1.000, 908.830],
  ["met5", 1.000, 935.830],
  ["met5", 1.000, 962.830],
  ["met5", 1.000, 98.830],
  ["met5", 1093.960, 1016.830],
  ["met5", 1093.960, 1043.830],
  ["met5", 1093.960, 1070.830],
  ["met5", 1093.960, 1097.830],
  ["met5", 1093.960, 1124.830],
  ["met5", 1093.960, 1151.830],
  ["met5", 1093.960, 1178.830],
  ["met5", 1093.960, 1205.830],
  ["met5", 1093.960, 1232.830],
  ["met5", 1093.960, 1259.830],
  ["met5", 1093.960, 1286.830],
  ["met5", 1093.960, 1313.830],
  ["met5", 1093.960, 1340.830],
  ["met5", 1093.960, 1367.830],
  ["met5", 1093.960, 1394.830],
  ["met5", 1093.960, 1421.830],
  ["met5", 1093.960, 1448.830],
  ["met5", 1093.960, 1475.830],
  ["met5", 1093.960, 1502.830],
  ["met5", 1093.960, 1529.830],
  ["met5", 1093.960, 1556.830],
  ["met5", 1093.960, 1583.830],
  ["met5", 1093.960, 1610.830],
  ["met5", 1093.960, 1637.830],
  ["met5", 1093.960, 1664.830],
  ["met5", 1093.960, 1691.830],
  ["met5", 1093.960, 1718.830],
  ["met5", 1093.960, 1745.830],
  ["met5", 1093.960, 1772.830],
  ["met5", 1093.960, 1799.830],
  ["met5", 1093.960, 1826.830],
  ["met5", 1093.960, 1853.830],
  ["met5", 1093.960, 989.830],
  ["met5", 1872.000, 1016.830],
  ["met5", 1872.000, 1043.830],
  ["met5", 1872.000, 1070.830],
  ["met5", 1872.000, 1097.830],
  ["met5", 1872.000, 1124.830],
  ["met5", 1872.000, 1151.830],
  ["met5", 1872.000, 1178.830],
  ["met5", 1872.000, 1205.830],
  ["met5", 1872.000, 1232.830],
  ["met5", 1872.000, 125.830],
  ["met5", 1872.000, 1259.830],
  ["met5", 1872.000, 1286.830],
  ["met5", 1872.000, 1313.830],
  ["met5", 1872.000, 1340.830],
  ["met5", 1872.000, 1367.830],
  ["met5", 1872.000, 1394.830],
  ["met5", 1872.000, 1421.830],
  ["met5", 1872.000, 1448.830],
  ["met5", 1872.000, 1475.830],
  ["met5", 1872.000, 1502.830],
  ["met5", 1872.000, 152.830],
  ["met5", 1872.000, 1529.830],
  ["met5", 1872.000, 1556.830],
  ["met5", 1872.000, 1583.830],
  ["met5", 1872.000, 1610.830],
  ["met5", 1872.000, 1637.830],
  ["met5", 1872.000, 1664.830],
  ["met5", 1872.000, 1691.830],
  ["met5", 1872.000, 17.830],
  ["met5", 1872.000, 1718.830],
  ["met5", 1872.000, 1745.830],
  ["met5", 1872.000, 1772.830],
  ["met5", 1872.000, 179.830],
  ["met5", 1872.000, 1799.830],
  ["met5", 1872.000, 1826.830],
  ["met5", 1872.000, 1853.830],
  ["met5", 1872.000, 206.830],
  ["met5", 1872.000, 233.830],
  ["met5", 1872.000, 260.830],
  ["met5", 1872.000, 287.830],
  ["met5", 1872.000, 314.830],
  ["met5", 1872.000, 341.830],
  ["met5", 1872.000, 368.830],
  ["met5", 1872.000, 39.780],
  ["met5", 1872.000, 395.830],
  ["met5", 1872.000, 422.830],
  ["met5", 1872.000, 44.830],
  ["met5", 1872.000, 449.830],
  ["met5", 1872.000, 476.830],
  ["met5", 1872.000, 503.830],
  ["met5", 1872.000, 530.830],
  ["met5", 1872.000, 557.830],
  ["met5", 1872.000, 584.830],
  ["met5", 1872.000, 611.830],
  ["met5", 1872.000, 638.830],
  ["met5", 1872.000, 665.830],
  ["met5", 1872.000, 692.830],
  ["met5", 1872.000, 71.830],
  ["met5", 1872.000, 711.620],
  ["met5", 1872.000, 719.830],
  ["met5", 1872.000, 746.830],
  ["met5", 1872.000, 773.830],
  ["met5", 1872.000, 800.830],
  ["met5", 1872.000, 827.830],
  ["met5", 1872.000, 854.830],
  ["met5", 1872.000, 881.830],
  ["met5", 1872.000, 908.830],
  ["met5", 1872.000, 935.830],
  ["met5", 1872.000, 962.830],
  ["met5", 1872.000, 98.830],
  ["met5", 1872.000, 989.830],
]
sources.VSS = [
  ["met5", 1.000, 112.330],
  ["met5", 1.000, 139.330],
  ["met5", 1.000, 166.330],
  ["met5", 1.000, 193.330],
  ["met5", 1.000, 220.330],
  ["met5", 1.000, 247.330],
  ["met5", 1.000, 274.330],
  ["met5", 1.000, 301.330],
  ["met5", 1.000, 31.330],
  ["met5", 1.000, 328.330],
  ["met5", 1.000, 355.330],
  ["met5", 1.000, 36.380],
  ["met5", 1.000, 382.330],
  ["met5", 1.000, 4.330],
  ["met5", 1.000, 409.330],
  ["met5", 1.000, 436.330],
  ["met5", 1.000, 463.330],
  ["met5", 1.000, 490.330],
  ["met5", 1.000, 517.330],
  ["met5", 1.000, 544.330],
  ["met5", 1.000, 571.330],
  ["met5", 1.000, 58.330],
  ["met5", 1.000, 598.330],
  ["met5", 1.000, 625.330],
  ["met5", 1.000, 652.330],
  ["met5", 1.000, 679.330],
  ["met5", 1.000, 706.330],
  ["met5", 1.000, 715.020],
  ["met5", 1.000, 733.330],
  ["met5", 1.000, 760.330],
  ["met5", 1.000, 787.330],
  ["met5", 1.000, 814.330],
  ["met5", 1.000, 841.330],
  ["met5", 1.000, 85.330],
  ["met5", 1.000, 868.330],
  ["met5", 1.000, 895.330],
  ["met5", 1.000, 922.330],
  ["met5", 1.000, 949.330],
  ["met5", 1093.960, 1003.330],
  ["met5", 1093.960, 1030.330],
  ["met5", 1093.960, 1057.330],
  ["met5", 1093.960, 1084.330],
  ["met5", 1093.960, 1111.330],
  ["met5", 1093.960, 1138.330],
  ["met5", 1093.960, 1165.330],
  ["met5", 1093.960, 1192.330],
  ["met5", 1093.960, 1219.330],
  ["met5", 1093.960, 1246.330],
  ["met5", 1093.960, 1273.330],
  ["met5", 1093.960, 1300.330],
  ["met5", 1093.960, 1327.330],
  ["met5", 1093.960, 1354.330],
  ["met5", 1093.960, 1381.330],
  ["met5", 1093.960, 1408.330],
  ["met5", 1093.960, 1435.330],
  ["met5", 1093.960, 1462.330],
  ["met5", 1093.960, 1489.330],
  ["met5", 1093.960, 1516.330],
  ["met5", 1093.960, 1543.330],
  ["met5", 1093.960, 1570.330],
  ["met5", 1093.960, 1597.330],
  ["met5", 1093.960, 1624.330],
  ["met5", 1093.960, 1651.330],
  ["met5", 1093.960, 1678.330],
  ["met5", 1093.960, 1705.330],
  ["met5", 1093.960, 1732.330],
  ["met5", 1093.960, 1759.330],
  ["met5", 1093.960, 1786.330],
  ["met5", 1093.960, 1813.330],
  ["met5", 1093.960, 1840.330],
  ["met5", 1093.960, 1867.330],
  ["met5", 1093.960, 976.330],
  ["met5", 1872.000, 1003.330],
  ["met5", 1872.000, 1030.330],
  ["met5", 1872.000, 1057.330],
  ["met5", 1872.000, 1084.330],
  ["met5", 1872.000, 1111.330],
  ["met5", 1872.000, 112.330],
  ["met5", 1872.000, 1138.330],
  ["met5", 1872.000, 1165.330],
  ["met5", 1872.000, 1192.330],
  ["met5", 1872.000, 1219.330],
  ["met5", 1872.000, 1246.330],
  ["met5", 1872.000, 1273.330],
  ["met5", 1872.000, 1300.330],
  ["met5", 1872.000, 1327.330],
  ["met5", 1872.000, 1354.330],
  ["met5", 1872.000, 1381.330],
  ["met5", 1872.000, 139.330],
  ["met5", 1872.000, 1408.330],
  ["met5", 1872.000, 1435.330],
  ["met5", 1872.000, 1462.330],
  ["met5", 1872.000, 1489.330],
  ["met5", 1872.000, 1516.330],
  ["met5", 1872.000, 1543.330],
  ["met5", 1872.000, 1570.330],
  ["met5", 1872.000, 1597.330],
  ["met5", 1872.000, 1624.330],
  ["met5", 1872.000, 1651.330],
  ["met5", 1872.000, 166.330],
  ["met5", 1872.000, 1678.330],
  ["met5", 1872.000, 1705.330],
  ["met5", 1872.000, 1732.330],
  ["met5", 1872.000, 1759.330],
  ["met5", 1872.000, 1786.330],
  ["met5", 1872.000, 1813.330],
  ["met5", 1872.000, 1840.330],
  ["met5", 1872.000, 1867.330],
  ["met5", 1872.000, 193.330],
  ["met5", 1872.000, 220.330],
  ["met5", 1872.000, 247.330],
  ["met5", 1872.000, 274.330],
  ["met5", 1872.000, 301.330],
  ["met5", 1872.000, 31.330],
  ["met5", 1872.000, 328.330],
  ["met5", 1872.000, 355.330],
  ["met5", 1872.000, 36.380],
  ["met5", 1872.000, 382.330],
  ["met5", 1872.000, 4.330],
  ["met5", 1872.000, 409.330],
  ["met5", 1872.000, 436.330],
  ["met5", 1872.000, 463.330],
  ["met5", 1872.000, 490.330],
  ["met5", 1872.000, 517.330],
  ["met5", 1872.000, 544.330],
  ["met5", 1872.000, 571.330],
  ["met5", 1872.000, 58.330],
  ["met5", 1872.000, 598.330],
  ["met5", 1872.000, 625.330],
  ["met5", 1872.000, 652.330],
  ["met5", 1872.000, 679.330],
  ["met5", 1872.000, 706.330],
  ["met5", 1872.000, 715.020],
  ["met5", 1872.000, 733.330],
  ["met5", 1872.000, 760.330],
  ["met5", 1872.000, 787.330],
  ["met5", 1872.000, 814.330],
  ["met5", 1872.000, 841.330],
  ["met5", 1872.000, 85.330],
  ["met5", 1872.000, 868.330],
  ["met5", 1872.000, 895.330],
  ["met5", 1872.000, 922.330],
  ["met5", 1872.000, 949.330],
  ["met5", 1872.000, 976.330],
]
