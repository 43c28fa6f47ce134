# Feed points of the IR drop check: TopMetal1 straps crossed by the
# chip's TopMetal2 straps at a 150 um pitch. Written by
# scripts/power_sources.py from the routed DEF; not edited by hand.

[power.sources]
VDD = [
    ["TopMetal1", 61.480, 37.500],
    ["TopMetal1", 61.480, 187.500],
    ["TopMetal1", 61.480, 337.500],
    ["TopMetal1", 61.480, 487.500],
    ["TopMetal1", 61.480, 637.500],
    ["TopMetal1", 61.480, 787.500],
    ["TopMetal1", 61.480, 937.500],
    ["TopMetal1", 61.480, 1087.500],
    ["TopMetal1", 61.480, 1237.500],
    ["TopMetal1", 61.480, 1387.500],
    ["TopMetal1", 61.480, 1537.500],
    ["TopMetal1", 61.480, 1687.500],
    ["TopMetal1", 61.480, 1837.500],
    ["TopMetal1", 137.080, 37.500],
    ["TopMetal1", 137.080, 187.500],
    ["TopMetal1", 137.080, 337.500],
    ["TopMetal1", 137.080, 487.500],
    ["TopMetal1", 137.080, 637.500],
    ["TopMetal1", 137.080, 787.500],
    ["TopMetal1", 137.080, 937.500],
    ["TopMetal1", 137.080, 1087.500],
    ["TopMetal1", 137.080, 1237.500],
    ["TopMetal1", 137.080, 1387.500],
    ["TopMetal1", 137.080, 1537.500],
    ["TopMetal1", 137.080, 1687.500],
    ["TopMetal1", 137.080, 1837.500],
    ["TopMetal1", 212.680, 37.500],
    ["TopMetal1", 212.680, 187.500],
    ["TopMetal1", 212.680, 337.500],
    ["TopMetal1", 212.680, 487.500],
    ["TopMetal1", 212.680, 637.500],
    ["TopMetal1", 212.680, 787.500],
    ["TopMetal1", 212.680, 937.500],
    ["TopMetal1", 212.680, 1087.500],
    ["TopMetal1", 212.680, 1237.500],
    ["TopMetal1", 212.680, 1387.500],
    ["TopMetal1", 212.680, 1537.500],
    ["TopMetal1", 212.680, 1687.500],
    ["TopMetal1", 212.680, 1837.500],
    ["TopMetal1", 288.280, 37.500],
    ["TopMetal1", 288.280, 187.500],
    ["TopMetal1", 288.280, 337.500],
    ["TopMetal1", 288.280, 487.500],
    ["TopMetal1", 288.280, 637.500],
    ["TopMetal1", 288.280, 787.500],
    ["TopMetal1", 288.280, 937.500],
    ["TopMetal1", 288.280, 1087.500],
    ["TopMetal1", 288.280, 1237.500],
    ["TopMetal1", 288.280, 1387.500],
    ["TopMetal1", 288.280, 1537.500],
    ["TopMetal1", 288.280, 1687.500],
    ["TopMetal1", 288.280, 1837.500],
    ["TopMetal1", 363.880, 37.500],
    ["TopMetal1", 363.880, 187.500],
    ["TopMetal1", 363.880, 337.500],
    ["TopMetal1", 363.880, 487.500],
    ["TopMetal1", 363.880, 637.500],
    ["TopMetal1", 363.880, 787.500],
    ["TopMetal1", 363.880, 937.500],
    ["TopMetal1", 363.880, 1087.500],
    ["TopMetal1", 363.880, 1237.500],
    ["TopMetal1", 363.880, 1387.500],
    ["TopMetal1", 363.880, 1537.500],
    ["TopMetal1", 363.880, 1687.500],
    ["TopMetal1", 363.880, 1837.500],
    ["TopMetal1", 439.480, 37.500],
    ["TopMetal1", 439.480, 187.500],
    ["TopMetal1", 439.480, 337.500],
    ["TopMetal1", 439.480, 487.500],
    ["TopMetal1", 439.480, 637.500],
    ["TopMetal1", 439.480, 787.500],
    ["TopMetal1", 439.480, 937.500],
    ["TopMetal1", 439.480, 1087.500],
    ["TopMetal1", 439.480, 1237.500],
    ["TopMetal1", 439.480, 1387.500],
    ["TopMetal1", 439.480, 1537.500],
    ["TopMetal1", 439.480, 1687.500],
    ["TopMetal1", 439.480, 1837.500],
    ["TopMetal1", 515.080, 37.500],
    ["TopMetal1", 515.080, 187.500],
    ["TopMetal1", 515.080, 337.500],
    ["TopMetal1", 515.080, 487.500],
    ["TopMetal1", 515.080, 637.500],
    ["TopMetal1", 515.080, 787.500],
    ["TopMetal1", 515.080, 937.500],
    ["TopMetal1", 515.080, 1087.500],
    ["TopMetal1", 515.080, 1237.500],
    ["TopMetal1", 515.080, 1387.500],
    ["TopMetal1", 515.080, 1537.500],
    ["TopMetal1", 515.080, 1687.500],
    ["TopMetal1", 515.080, 1837.500],
    ["TopMetal1", 590.680, 37.500],
    ["TopMetal1", 590.680, 187.500],
    ["TopMetal1", 590.680, 337.500],
    ["TopMetal1", 590.680, 487.500],
    ["TopMetal1", 590.680, 637.500],
    ["TopMetal1", 590.680, 787.500],
    ["TopMetal1", 590.680, 937.500],
    ["TopMetal1", 590.680, 1087.500],
    ["TopMetal1", 590.680, 1237.500],
    ["TopMetal1", 590.680, 1387.500],
    ["TopMetal1", 590.680, 1537.500],
    ["TopMetal1", 590.680, 1687.500],
    ["TopMetal1", 590.680, 1837.500],
    ["TopMetal1", 666.280, 37.500],
    ["TopMetal1", 666.280, 187.500],
    ["TopMetal1", 666.280, 337.500],
    ["TopMetal1", 666.280, 487.500],
    ["TopMetal1", 666.280, 637.500],
    ["TopMetal1", 666.280, 787.500],
    ["TopMetal1", 666.280, 937.500],
    ["TopMetal1", 666.280, 1087.500],
    ["TopMetal1", 666.280, 1237.500],
    ["TopMetal1", 666.280, 1387.500],
    ["TopMetal1", 666.280, 1537.500],
    ["TopMetal1", 666.280, 1687.500],
    ["TopMetal1", 666.280, 1837.500],
    ["TopMetal1", 741.880, 37.500],
    ["TopMetal1", 741.880, 187.500],
    ["TopMetal1", 741.880, 337.500],
    ["TopMetal1", 741.880, 487.500],
    ["TopMetal1", 741.880, 637.500],
    ["TopMetal1", 741.880, 787.500],
    ["TopMetal1", 741.880, 937.500],
    ["TopMetal1", 741.880, 1087.500],
    ["TopMetal1", 741.880, 1237.500],
    ["TopMetal1", 741.880, 1387.500],
    ["TopMetal1", 741.880, 1537.500],
    ["TopMetal1", 741.880, 1687.500],
    ["TopMetal1", 741.880, 1837.500],
    ["TopMetal1", 817.480, 37.500],
    ["TopMetal1", 817.480, 187.500],
    ["TopMetal1", 817.480, 337.500],
    ["TopMetal1", 817.480, 487.500],
    ["TopMetal1", 817.480, 637.500],
    ["TopMetal1", 817.480, 787.500],
    ["TopMetal1", 817.480, 937.500],
    ["TopMetal1", 817.480, 1087.500],
    ["TopMetal1", 817.480, 1237.500],
    ["TopMetal1", 817.480, 1387.500],
    ["TopMetal1", 817.480, 1537.500],
    ["TopMetal1", 817.480, 1687.500],
    ["TopMetal1", 817.480, 1837.500],
    ["TopMetal1", 893.080, 37.500],
    ["TopMetal1", 893.080, 187.500],
    ["TopMetal1", 893.080, 337.500],
    ["TopMetal1", 893.080, 487.500],
    ["TopMetal1", 893.080, 637.500],
    ["TopMetal1", 893.080, 787.500],
    ["TopMetal1", 893.080, 937.500],
    ["TopMetal1", 893.080, 1087.500],
    ["TopMetal1", 893.080, 1237.500],
    ["TopMetal1", 893.080, 1387.500],
    ["TopMetal1", 893.080, 1537.500],
    ["TopMetal1", 893.080, 1687.500],
    ["TopMetal1", 893.080, 1837.500],
    ["TopMetal1", 968.680, 37.500],
    ["TopMetal1", 968.680, 187.500],
    ["TopMetal1", 968.680, 337.500],
    ["TopMetal1", 968.680, 487.500],
    ["TopMetal1", 968.680, 637.500],
    ["TopMetal1", 968.680, 787.500],
    ["TopMetal1", 968.680, 937.500],
    ["TopMetal1", 968.680, 1087.500],
    ["TopMetal1", 968.680, 1237.500],
    ["TopMetal1", 968.680, 1387.500],
    ["TopMetal1", 968.680, 1537.500],
    ["TopMetal1", 968.680, 1687.500],
    ["TopMetal1", 968.680, 1837.500],
    ["TopMetal1", 1044.280, 37.500],
    ["TopMetal1", 1044.280, 187.500],
    ["TopMetal1", 1044.280, 337.500],
    ["TopMetal1", 1044.280, 487.500],
    ["TopMetal1", 1044.280, 637.500],
    ["TopMetal1", 1044.280, 787.500],
    ["TopMetal1", 1044.280, 937.500],
    ["TopMetal1", 1119.880, 37.500],
    ["TopMetal1", 1119.880, 187.500],
    ["TopMetal1", 1119.880, 337.500],
    ["TopMetal1", 1119.880, 487.500],
    ["TopMetal1", 1119.880, 637.500],
    ["TopMetal1", 1119.880, 787.500],
    ["TopMetal1", 1119.880, 937.500],
    ["TopMetal1", 1195.480, 37.500],
    ["TopMetal1", 1195.480, 187.500],
    ["TopMetal1", 1195.480, 337.500],
    ["TopMetal1", 1195.480, 487.500],
    ["TopMetal1", 1195.480, 637.500],
    ["TopMetal1", 1195.480, 787.500],
    ["TopMetal1", 1195.480, 937.500],
    ["TopMetal1", 1271.080, 37.500],
    ["TopMetal1", 1271.080, 187.500],
    ["TopMetal1", 1271.080, 337.500],
    ["TopMetal1", 1271.080, 487.500],
    ["TopMetal1", 1271.080, 637.500],
    ["TopMetal1", 1271.080, 787.500],
    ["TopMetal1", 1271.080, 937.500],
    ["TopMetal1", 1346.680, 37.500],
    ["TopMetal1", 1346.680, 187.500],
    ["TopMetal1", 1346.680, 337.500],
    ["TopMetal1", 1346.680, 487.500],
    ["TopMetal1", 1346.680, 637.500],
    ["TopMetal1", 1346.680, 787.500],
    ["TopMetal1", 1346.680, 937.500],
    ["TopMetal1", 1422.280, 37.500],
    ["TopMetal1", 1422.280, 187.500],
    ["TopMetal1", 1422.280, 337.500],
    ["TopMetal1", 1422.280, 487.500],
    ["TopMetal1", 1422.280, 637.500],
    ["TopMetal1", 1422.280, 787.500],
    ["TopMetal1", 1422.280, 937.500],
    ["TopMetal1", 1497.880, 37.500],
    ["TopMetal1", 1497.880, 187.500],
    ["TopMetal1", 1497.880, 337.500],
    ["TopMetal1", 1497.880, 487.500],
    ["TopMetal1", 1497.880, 637.500],
    ["TopMetal1", 1497.880, 787.500],
    ["TopMetal1", 1497.880, 937.500],
    ["TopMetal1", 1573.480, 37.500],
    ["TopMetal1", 1573.480, 187.500],
    ["TopMetal1", 1573.480, 337.500],
    ["TopMetal1", 1573.480, 487.500],
    ["TopMetal1", 1573.480, 637.500],
    ["TopMetal1", 1573.480, 787.500],
    ["TopMetal1", 1573.480, 937.500],
    ["TopMetal1", 1649.080, 37.500],
    ["TopMetal1", 1649.080, 187.500],
    ["TopMetal1", 1649.080, 337.500],
    ["TopMetal1", 1649.080, 487.500],
    ["TopMetal1", 1649.080, 637.500],
    ["TopMetal1", 1649.080, 787.500],
    ["TopMetal1", 1649.080, 937.500],
    ["TopMetal1", 1724.680, 37.500],
    ["TopMetal1", 1724.680, 187.500],
    ["TopMetal1", 1724.680, 337.500],
    ["TopMetal1", 1724.680, 487.500],
    ["TopMetal1", 1724.680, 637.500],
    ["TopMetal1", 1724.680, 787.500],
    ["TopMetal1", 1724.680, 937.500],
    ["TopMetal1", 1800.280, 37.500],
    ["TopMetal1", 1800.280, 187.500],
    ["TopMetal1", 1800.280, 337.500],
    ["TopMetal1", 1800.280, 487.500],
    ["TopMetal1", 1800.280, 637.500],
    ["TopMetal1", 1800.280, 787.500],
    ["TopMetal1", 1800.280, 937.500],
    ["TopMetal1", 1875.880, 37.500],
    ["TopMetal1", 1875.880, 187.500],
    ["TopMetal1", 1875.880, 337.500],
    ["TopMetal1", 1875.880, 487.500],
    ["TopMetal1", 1875.880, 637.500],
    ["TopMetal1", 1875.880, 787.500],
    ["TopMetal1", 1875.880, 937.500],
]
VSS = [
    ["TopMetal1", 23.680, 112.500],
    ["TopMetal1", 23.680, 262.500],
    ["TopMetal1", 23.680, 412.500],
    ["TopMetal1", 23.680, 562.500],
    ["TopMetal1", 23.680, 712.500],
    ["TopMetal1", 23.680, 862.500],
    ["TopMetal1", 23.680, 1012.500],
    ["TopMetal1", 23.680, 1162.500],
    ["TopMetal1", 23.680, 1312.500],
    ["TopMetal1", 23.680, 1462.500],
    ["TopMetal1", 23.680, 1612.500],
    ["TopMetal1", 23.680, 1762.500],
    ["TopMetal1", 99.280, 112.500],
    ["TopMetal1", 99.280, 262.500],
    ["TopMetal1", 99.280, 412.500],
    ["TopMetal1", 99.280, 562.500],
    ["TopMetal1", 99.280, 712.500],
    ["TopMetal1", 99.280, 862.500],
    ["TopMetal1", 99.280, 1012.500],
    ["TopMetal1", 99.280, 1162.500],
    ["TopMetal1", 99.280, 1312.500],
    ["TopMetal1", 99.280, 1462.500],
    ["TopMetal1", 99.280, 1612.500],
    ["TopMetal1", 99.280, 1762.500],
    ["TopMetal1", 174.880, 112.500],
    ["TopMetal1", 174.880, 262.500],
    ["TopMetal1", 174.880, 412.500],
    ["TopMetal1", 174.880, 562.500],
    ["TopMetal1", 174.880, 712.500],
    ["TopMetal1", 174.880, 862.500],
    ["TopMetal1", 174.880, 1012.500],
    ["TopMetal1", 174.880, 1162.500],
    ["TopMetal1", 174.880, 1312.500],
    ["TopMetal1", 174.880, 1462.500],
    ["TopMetal1", 174.880, 1612.500],
    ["TopMetal1", 174.880, 1762.500],
    ["TopMetal1", 250.480, 112.500],
    ["TopMetal1", 250.480, 262.500],
    ["TopMetal1", 250.480, 412.500],
    ["TopMetal1", 250.480, 562.500],
    ["TopMetal1", 250.480, 712.500],
    ["TopMetal1", 250.480, 862.500],
    ["TopMetal1", 250.480, 1012.500],
    ["TopMetal1", 250.480, 1162.500],
    ["TopMetal1", 250.480, 1312.500],
    ["TopMetal1", 250.480, 1462.500],
    ["TopMetal1", 250.480, 1612.500],
    ["TopMetal1", 250.480, 1762.500],
    ["TopMetal1", 326.080, 112.500],
    ["TopMetal1", 326.080, 262.500],
    ["TopMetal1", 326.080, 412.500],
    ["TopMetal1", 326.080, 562.500],
    ["TopMetal1", 326.080, 712.500],
    ["TopMetal1", 326.080, 862.500],
    ["TopMetal1", 326.080, 1012.500],
    ["TopMetal1", 326.080, 1162.500],
    ["TopMetal1", 326.080, 1312.500],
    ["TopMetal1", 326.080, 1462.500],
    ["TopMetal1", 326.080, 1612.500],
    ["TopMetal1", 326.080, 1762.500],
    ["TopMetal1", 401.680, 112.500],
    ["TopMetal1", 401.680, 262.500],
    ["TopMetal1", 401.680, 412.500],
    ["TopMetal1", 401.680, 562.500],
    ["TopMetal1", 401.680, 712.500],
    ["TopMetal1", 401.680, 862.500],
    ["TopMetal1", 401.680, 1012.500],
    ["TopMetal1", 401.680, 1162.500],
    ["TopMetal1", 401.680, 1312.500],
    ["TopMetal1", 401.680, 1462.500],
    ["TopMetal1", 401.680, 1612.500],
    ["TopMetal1", 401.680, 1762.500],
    ["TopMetal1", 477.280, 112.500],
    ["TopMetal1", 477.280, 262.500],
    ["TopMetal1", 477.280, 412.500],
    ["TopMetal1", 477.280, 562.500],
    ["TopMetal1", 477.280, 712.500],
    ["TopMetal1", 477.280, 862.500],
    ["TopMetal1", 477.280, 1012.500],
    ["TopMetal1", 477.280, 1162.500],
    ["TopMetal1", 477.280, 1312.500],
    ["TopMetal1", 477.280, 1462.500],
    ["TopMetal1", 477.280, 1612.500],
    ["TopMetal1", 477.280, 1762.500],
    ["TopMetal1", 552.880, 112.500],
    ["TopMetal1", 552.880, 262.500],
    ["TopMetal1", 552.880, 412.500],
    ["TopMetal1", 552.880, 562.500],
    ["TopMetal1", 552.880, 712.500],
    ["TopMetal1", 552.880, 862.500],
    ["TopMetal1", 552.880, 1012.500],
    ["TopMetal1", 552.880, 1162.500],
    ["TopMetal1", 552.880, 1312.500],
    ["TopMetal1", 552.880, 1462.500],
    ["TopMetal1", 552.880, 1612.500],
    ["TopMetal1", 552.880, 1762.500],
    ["TopMetal1", 628.480, 112.500],
    ["TopMetal1", 628.480, 262.500],
    ["TopMetal1", 628.480, 412.500],
    ["TopMetal1", 628.480, 562.500],
    ["TopMetal1", 628.480, 712.500],
    ["TopMetal1", 628.480, 862.500],
    ["TopMetal1", 628.480, 1012.500],
    ["TopMetal1", 628.480, 1162.500],
    ["TopMetal1", 628.480, 1312.500],
    ["TopMetal1", 628.480, 1462.500],
    ["TopMetal1", 628.480, 1612.500],
    ["TopMetal1", 628.480, 1762.500],
    ["TopMetal1", 704.080, 112.500],
    ["TopMetal1", 704.080, 262.500],
    ["TopMetal1", 704.080, 412.500],
    ["TopMetal1", 704.080, 562.500],
    ["TopMetal1", 704.080, 712.500],
    ["TopMetal1", 704.080, 862.500],
    ["TopMetal1", 704.080, 1012.500],
    ["TopMetal1", 704.080, 1162.500],
    ["TopMetal1", 704.080, 1312.500],
    ["TopMetal1", 704.080, 1462.500],
    ["TopMetal1", 704.080, 1612.500],
    ["TopMetal1", 704.080, 1762.500],
    ["TopMetal1", 779.680, 112.500],
    ["TopMetal1", 779.680, 262.500],
    ["TopMetal1", 779.680, 412.500],
    ["TopMetal1", 779.680, 562.500],
    ["TopMetal1", 779.680, 712.500],
    ["TopMetal1", 779.680, 862.500],
    ["TopMetal1", 779.680, 1012.500],
    ["TopMetal1", 779.680, 1162.500],
    ["TopMetal1", 779.680, 1312.500],
    ["TopMetal1", 779.680, 1462.500],
    ["TopMetal1", 779.680, 1612.500],
    ["TopMetal1", 779.680, 1762.500],
    ["TopMetal1", 855.280, 112.500],
    ["TopMetal1", 855.280, 262.500],
    ["TopMetal1", 855.280, 412.500],
    ["TopMetal1", 855.280, 562.500],
    ["TopMetal1", 855.280, 712.500],
    ["TopMetal1", 855.280, 862.500],
    ["TopMetal1", 855.280, 1012.500],
    ["TopMetal1", 855.280, 1162.500],
    ["TopMetal1", 855.280, 1312.500],
    ["TopMetal1", 855.280, 1462.500],
    ["TopMetal1", 855.280, 1612.500],
    ["TopMetal1", 855.280, 1762.500],
    ["TopMetal1", 930.880, 112.500],
    ["TopMetal1", 930.880, 262.500],
    ["TopMetal1", 930.880, 412.500],
    ["TopMetal1", 930.880, 562.500],
    ["TopMetal1", 930.880, 712.500],
    ["TopMetal1", 930.880, 862.500],
    ["TopMetal1", 930.880, 1012.500],
    ["TopMetal1", 930.880, 1162.500],
    ["TopMetal1", 930.880, 1312.500],
    ["TopMetal1", 930.880, 1462.500],
    ["TopMetal1", 930.880, 1612.500],
    ["TopMetal1", 930.880, 1762.500],
    ["TopMetal1", 1006.480, 112.500],
    ["TopMetal1", 1006.480, 262.500],
    ["TopMetal1", 1006.480, 412.500],
    ["TopMetal1", 1006.480, 562.500],
    ["TopMetal1", 1006.480, 712.500],
    ["TopMetal1", 1006.480, 862.500],
    ["TopMetal1", 1082.080, 112.500],
    ["TopMetal1", 1082.080, 262.500],
    ["TopMetal1", 1082.080, 412.500],
    ["TopMetal1", 1082.080, 562.500],
    ["TopMetal1", 1082.080, 712.500],
    ["TopMetal1", 1082.080, 862.500],
    ["TopMetal1", 1157.680, 112.500],
    ["TopMetal1", 1157.680, 262.500],
    ["TopMetal1", 1157.680, 412.500],
    ["TopMetal1", 1157.680, 562.500],
    ["TopMetal1", 1157.680, 712.500],
    ["TopMetal1", 1157.680, 862.500],
    ["TopMetal1", 1233.280, 112.500],
    ["TopMetal1", 1233.280, 262.500],
    ["TopMetal1", 1233.280, 412.500],
    ["TopMetal1", 1233.280, 562.500],
    ["TopMetal1", 1233.280, 712.500],
    ["TopMetal1", 1233.280, 862.500],
    ["TopMetal1", 1308.880, 112.500],
    ["TopMetal1", 1308.880, 262.500],
    ["TopMetal1", 1308.880, 412.500],
    ["TopMetal1", 1308.880, 562.500],
    ["TopMetal1", 1308.880, 712.500],
    ["TopMetal1", 1308.880, 862.500],
    ["TopMetal1", 1384.480, 112.500],
    ["TopMetal1", 1384.480, 262.500],
    ["TopMetal1", 1384.480, 412.500],
    ["TopMetal1", 1384.480, 562.500],
    ["TopMetal1", 1384.480, 712.500],
    ["TopMetal1", 1384.480, 862.500],
    ["TopMetal1", 1460.080, 112.500],
    ["TopMetal1", 1460.080, 262.500],
    ["TopMetal1", 1460.080, 412.500],
    ["TopMetal1", 1460.080, 562.500],
    ["TopMetal1", 1460.080, 712.500],
    ["TopMetal1", 1460.080, 862.500],
    ["TopMetal1", 1535.680, 112.500],
    ["TopMetal1", 1535.680, 262.500],
    ["TopMetal1", 1535.680, 412.500],
    ["TopMetal1", 1535.680, 562.500],
    ["TopMetal1", 1535.680, 712.500],
    ["TopMetal1", 1535.680, 862.500],
    ["TopMetal1", 1611.280, 112.500],
    ["TopMetal1", 1611.280, 262.500],
    ["TopMetal1", 1611.280, 412.500],
    ["TopMetal1", 1611.280, 562.500],
    ["TopMetal1", 1611.280, 712.500],
    ["TopMetal1", 1611.280, 862.500],
    ["TopMetal1", 1686.880, 112.500],
    ["TopMetal1", 1686.880, 262.500],
    ["TopMetal1", 1686.880, 412.500],
    ["TopMetal1", 1686.880, 562.500],
    ["TopMetal1", 1686.880, 712.500],
    ["TopMetal1", 1686.880, 862.500],
    ["TopMetal1", 1762.480, 112.500],
    ["TopMetal1", 1762.480, 262.500],
    ["TopMetal1", 1762.480, 412.500],
    ["TopMetal1", 1762.480, 562.500],
    ["TopMetal1", 1762.480, 712.500],
    ["TopMetal1", 1762.480, 862.500],
    ["TopMetal1", 1838.080, 112.500],
    ["TopMetal1", 1838.080, 262.500],
    ["TopMetal1", 1838.080, 412.500],
    ["TopMetal1", 1838.080, 562.500],
    ["TopMetal1", 1838.080, 712.500],
    ["TopMetal1", 1838.080, 862.500],
]
