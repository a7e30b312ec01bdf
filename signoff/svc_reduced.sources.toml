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
  ["met5", 1834.740, 1016.830],
  ["met5", 1834.740, 1043.830],
  ["met5", 1834.740, 1070.830],
  ["met5", 1834.740, 1097.830],
  ["met5", 1834.740, 1124.830],
  ["met5", 1834.740, 1151.830],
  ["met5", 1834.740, 1178.830],
  ["met5", 1834.740, 1205.830],
  ["met5", 1834.740, 1232.830],
  ["met5", 1834.740, 125.830],
  ["met5", 1834.740, 1259.830],
  ["met5", 1834.740, 1286.830],
  ["met5", 1834.740, 1313.830],
  ["met5", 1834.740, 1340.830],
  ["met5", 1834.740, 1367.830],
  ["met5", 1834.740, 1394.830],
  ["met5", 1834.740, 1421.830],
  ["met5", 1834.740, 1448.830],
  ["met5", 1834.740, 1475.830],
  ["met5", 1834.740, 1502.830],
  ["met5", 1834.740, 152.830],
  ["met5", 1834.740, 1529.830],
  ["met5", 1834.740, 1556.830],
  ["met5", 1834.740, 1583.830],
  ["met5", 1834.740, 1610.830],
  ["met5", 1834.740, 1637.830],
  ["met5", 1834.740, 1664.830],
  ["met5", 1834.740, 1691.830],
  ["met5", 1834.740, 17.830],
  ["met5", 1834.740, 1718.830],
  ["met5", 1834.740, 1745.830],
  ["met5", 1834.740, 1772.830],
  ["met5", 1834.740, 179.830],
  ["met5", 1834.740, 1799.830],
  ["met5", 1834.740, 1826.830],
  ["met5", 1834.740, 1853.830],
  ["met5", 1834.740, 206.830],
  ["met5", 1834.740, 233.830],
  ["met5", 1834.740, 260.830],
  ["met5", 1834.740, 287.830],
  ["met5", 1834.740, 314.830],
  ["met5", 1834.740, 341.830],
  ["met5", 1834.740, 368.830],
  ["met5", 1834.740, 39.780],
  ["met5", 1834.740, 395.830],
  ["met5", 1834.740, 422.830],
  ["met5", 1834.740, 44.830],
  ["met5", 1834.740, 449.830],
  ["met5", 1834.740, 476.830],
  ["met5", 1834.740, 503.830],
  ["met5", 1834.740, 530.830],
  ["met5", 1834.740, 557.830],
  ["met5", 1834.740, 584.830],
  ["met5", 1834.740, 611.830],
  ["met5", 1834.740, 638.830],
  ["met5", 1834.740, 665.830],
  ["met5", 1834.740, 692.830],
  ["met5", 1834.740, 71.830],
  ["met5", 1834.740, 711.620],
  ["met5", 1834.740, 719.830],
  ["met5", 1834.740, 746.830],
  ["met5", 1834.740, 773.830],
  ["met5", 1834.740, 800.830],
  ["met5", 1834.740, 827.830],
  ["met5", 1834.740, 854.830],
  ["met5", 1834.740, 881.830],
  ["met5", 1834.740, 908.830],
  ["met5", 1834.740, 935.830],
  ["met5", 1834.740, 962.830],
  ["met5", 1834.740, 98.830],
  ["met5", 1834.740, 989.830],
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
  ["met5", 1834.740, 1003.330],
  ["met5", 1834.740, 1030.330],
  ["met5", 1834.740, 1057.330],
  ["met5", 1834.740, 1084.330],
  ["met5", 1834.740, 1111.330],
  ["met5", 1834.740, 112.330],
  ["met5", 1834.740, 1138.330],
  ["met5", 1834.740, 1165.330],
  ["met5", 1834.740, 1192.330],
  ["met5", 1834.740, 1219.330],
  ["met5", 1834.740, 1246.330],
  ["met5", 1834.740, 1273.330],
  ["met5", 1834.740, 1300.330],
  ["met5", 1834.740, 1327.330],
  ["met5", 1834.740, 1354.330],
  ["met5", 1834.740, 1381.330],
  ["met5", 1834.740, 139.330],
  ["met5", 1834.740, 1408.330],
  ["met5", 1834.740, 1435.330],
  ["met5", 1834.740, 1462.330],
  ["met5", 1834.740, 1489.330],
  ["met5", 1834.740, 1516.330],
  ["met5", 1834.740, 1543.330],
  ["met5", 1834.740, 1570.330],
  ["met5", 1834.740, 1597.330],
  ["met5", 1834.740, 1624.330],
  ["met5", 1834.740, 1651.330],
  ["met5", 1834.740, 166.330],
  ["met5", 1834.740, 1678.330],
  ["met5", 1834.740, 1705.330],
  ["met5", 1834.740, 1732.330],
  ["met5", 1834.740, 1759.330],
  ["met5", 1834.740, 1786.330],
  ["met5", 1834.740, 1813.330],
  ["met5", 1834.740, 1840.330],
  ["met5", 1834.740, 1867.330],
  ["met5", 1834.740, 193.330],
  ["met5", 1834.740, 220.330],
  ["met5", 1834.740, 247.330],
  ["met5", 1834.740, 274.330],
  ["met5", 1834.740, 301.330],
  ["met5", 1834.740, 31.330],
  ["met5", 1834.740, 328.330],
  ["met5", 1834.740, 355.330],
  ["met5", 1834.740, 36.380],
  ["met5", 1834.740, 382.330],
  ["met5", 1834.740, 4.330],
  ["met5", 1834.740, 409.330],
  ["met5", 1834.740, 436.330],
  ["met5", 1834.740, 463.330],
  ["met5", 1834.740, 490.330],
  ["met5", 1834.740, 517.330],
  ["met5", 1834.740, 544.330],
  ["met5", 1834.740, 571.330],
  ["met5", 1834.740, 58.330],
  ["met5", 1834.740, 598.330],
  ["met5", 1834.740, 625.330],
  ["met5", 1834.740, 652.330],
  ["met5", 1834.740, 679.330],
  ["met5", 1834.740, 706.330],
  ["met5", 1834.740, 715.020],
  ["met5", 1834.740, 733.330],
  ["met5", 1834.740, 760.330],
  ["met5", 1834.740, 787.330],
  ["met5", 1834.740, 814.330],
  ["met5", 1834.740, 841.330],
  ["met5", 1834.740, 85.330],
  ["met5", 1834.740, 868.330],
  ["met5", 1834.740, 895.330],
  ["met5", 1834.740, 922.330],
  ["met5", 1834.740, 949.330],
  ["met5", 1834.740, 976.330],
]
