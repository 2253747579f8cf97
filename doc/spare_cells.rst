Spare cells
===========

.. This file is written by eco/spare_list.py from the spare report of the ECO (make spare-list).

Release 1.1 holds 66 groups of spare cells, 726 cells and 10538.0 um2 (1.05 % of the standard-cell area). Every group has the same mix, and its cells are named ``spare_<group>_<kind>``. Inputs are tied by the group's own tie cells, outputs are open, the flop is on no scan chain, and every spare cell and tie net is marked dont_touch.

The logic cell farthest from a group is u_core.u_rx_buf0.u_macro_15205 at 923.04 1510.11, 276.1 um from group 27.

.. list-table:: Cells of a group
   :header-rows: 1

   * - Kind
     - Cell
   * - flop
     - sg13g2_sdfrbpq_1
   * - mux2
     - sg13g2_mux2_1
   * - xor2
     - sg13g2_xor2_1
   * - buf4
     - sg13g2_buf_4
   * - aoi21
     - sg13g2_a21oi_1
   * - nand2
     - sg13g2_nand2_1
   * - nor2
     - sg13g2_nor2_1
   * - inv_a
     - sg13g2_inv_1
   * - inv_b
     - sg13g2_inv_1
   * - tiehi
     - sg13g2_tiehi
   * - tielo
     - sg13g2_tielo

.. list-table:: Group places (centre of the group's cells, um)
   :header-rows: 1

   * - Group
     - x
     - y
   * - 0
     - 1335.12
     - 436.59
   * - 1
     - 1635.12
     - 429.03
   * - 2
     - 2165.52
     - 587.79
   * - 3
     - 1332.96
     - 740.88
   * - 4
     - 2235.12
     - 738.99
   * - 5
     - 1484.88
     - 890.19
   * - 6
     - 1848.72
     - 905.31
   * - 7
     - 2084.88
     - 890.19
   * - 8
     - 1333.44
     - 1037.61
   * - 9
     - 1635.60
     - 1030.05
   * - 10
     - 1930.56
     - 1045.17
   * - 11
     - 2235.60
     - 1016.82
   * - 12
     - 1460.16
     - 1194.48
   * - 13
     - 1798.56
     - 1181.25
   * - 14
     - 2088.24
     - 1192.59
   * - 15
     - 2384.88
     - 1164.24
   * - 16
     - 435.12
     - 1336.23
   * - 17
     - 1313.04
     - 1336.23
   * - 18
     - 1595.52
     - 1370.25
   * - 19
     - 1932.96
     - 1324.89
   * - 20
     - 2244.96
     - 1326.78
   * - 21
     - 2535.12
     - 1336.23
   * - 22
     - 1484.64
     - 1504.44
   * - 23
     - 1789.68
     - 1504.44
   * - 24
     - 2084.16
     - 1383.48
   * - 25
     - 435.12
     - 1638.63
   * - 26
     - 732.72
     - 1748.25
   * - 27
     - 1037.28
     - 1761.48
   * - 28
     - 1334.64
     - 1638.63
   * - 29
     - 1597.92
     - 1638.63
   * - 30
     - 2535.60
     - 1693.44
   * - 31
     - 584.88
     - 1786.05
   * - 32
     - 888.48
     - 1784.16
   * - 33
     - 1189.92
     - 1803.06
   * - 34
     - 1464.00
     - 1765.26
   * - 35
     - 1782.96
     - 1793.61
   * - 36
     - 2101.92
     - 1748.25
   * - 37
     - 2390.16
     - 1736.91
   * - 38
     - 744.48
     - 1944.81
   * - 39
     - 1028.88
     - 1959.93
   * - 40
     - 1349.28
     - 1933.47
   * - 41
     - 1646.64
     - 1901.34
   * - 42
     - 1935.60
     - 1946.70
   * - 43
     - 2236.08
     - 1890.00
   * - 44
     - 2535.12
     - 1891.89
   * - 45
     - 585.84
     - 2061.99
   * - 46
     - 857.04
     - 2056.32
   * - 47
     - 1212.48
     - 2056.32
   * - 48
     - 1454.40
     - 2063.88
   * - 49
     - 1806.24
     - 2128.14
   * - 50
     - 2088.72
     - 2052.54
   * - 51
     - 2384.88
     - 2216.97
   * - 52
     - 435.12
     - 2239.65
   * - 53
     - 733.68
     - 2268.00
   * - 54
     - 1062.48
     - 2252.88
   * - 55
     - 1598.40
     - 2250.99
   * - 56
     - 1934.16
     - 2243.43
   * - 57
     - 2235.12
     - 2239.65
   * - 58
     - 584.88
     - 2387.07
   * - 59
     - 884.16
     - 2409.75
   * - 60
     - 1187.04
     - 2375.73
   * - 61
     - 1505.52
     - 2388.96
   * - 62
     - 1793.52
     - 2396.52
   * - 63
     - 2084.88
     - 2387.07
   * - 64
     - 2384.88
     - 2387.07
   * - 65
     - 435.36
     - 2436.21
