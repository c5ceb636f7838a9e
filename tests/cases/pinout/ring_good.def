# Pad ring cut from the final DEF by cut_ring.py --def build/lacewing/6_final.def --out tests/cases/pinout/ring_good.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lacewing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 3360000 ) ;
COMPONENTS 140 ;
    - IO_BOND_u_pad_adc_chan bondpad_70x70 + FIXED ( 70000 2544000 ) FW ;
    - IO_BOND_u_pad_adc_clk bondpad_70x70 + FIXED ( 70000 1576000 ) FW ;
    - IO_BOND_u_pad_adc_data_0 bondpad_70x70 + FIXED ( 70000 487000 ) FW ;
    - IO_BOND_u_pad_adc_data_1 bondpad_70x70 + FIXED ( 70000 608000 ) FW ;
    - IO_BOND_u_pad_adc_data_10 bondpad_70x70 + FIXED ( 70000 2302000 ) FW ;
    - IO_BOND_u_pad_adc_data_11 bondpad_70x70 + FIXED ( 70000 2423000 ) FW ;
    - IO_BOND_u_pad_adc_data_2 bondpad_70x70 + FIXED ( 70000 729000 ) FW ;
    - IO_BOND_u_pad_adc_data_3 bondpad_70x70 + FIXED ( 70000 850000 ) FW ;
    - IO_BOND_u_pad_adc_data_4 bondpad_70x70 + FIXED ( 70000 1092000 ) FW ;
    - IO_BOND_u_pad_adc_data_5 bondpad_70x70 + FIXED ( 70000 1213000 ) FW ;
    - IO_BOND_u_pad_adc_data_6 bondpad_70x70 + FIXED ( 70000 1334000 ) FW ;
    - IO_BOND_u_pad_adc_data_7 bondpad_70x70 + FIXED ( 70000 1818000 ) FW ;
    - IO_BOND_u_pad_adc_data_8 bondpad_70x70 + FIXED ( 70000 1939000 ) FW ;
    - IO_BOND_u_pad_adc_data_9 bondpad_70x70 + FIXED ( 70000 2060000 ) FW ;
    - IO_BOND_u_pad_iovdd_e0 bondpad_70x70 + FIXED ( 2260000 785000 ) W ;
    - IO_BOND_u_pad_iovdd_e1 bondpad_70x70 + FIXED ( 2260000 1955000 ) W ;
    - IO_BOND_u_pad_iovdd_e2 bondpad_70x70 + FIXED ( 2260000 2675000 ) W ;
    - IO_BOND_u_pad_iovdd_n0 bondpad_70x70 + FIXED ( 1937000 3220000 ) FS ;
    - IO_BOND_u_pad_iovdd_s0 bondpad_70x70 + FIXED ( 613000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_w0 bondpad_70x70 + FIXED ( 70000 971000 ) FW ;
    - IO_BOND_u_pad_iovdd_w1 bondpad_70x70 + FIXED ( 70000 2181000 ) FW ;
    - IO_BOND_u_pad_iovss_e0 bondpad_70x70 + FIXED ( 2260000 335000 ) W ;
    - IO_BOND_u_pad_iovss_e1 bondpad_70x70 + FIXED ( 2260000 1235000 ) W ;
    - IO_BOND_u_pad_iovss_e2 bondpad_70x70 + FIXED ( 2260000 2315000 ) W ;
    - IO_BOND_u_pad_iovss_e3 bondpad_70x70 + FIXED ( 2260000 2945000 ) W ;
    - IO_BOND_u_pad_iovss_n0 bondpad_70x70 + FIXED ( 386000 3220000 ) FS ;
    - IO_BOND_u_pad_iovss_s0 bondpad_70x70 + FIXED ( 1717000 70000 ) N ;
    - IO_BOND_u_pad_iovss_w0 bondpad_70x70 + FIXED ( 70000 366000 ) FW ;
    - IO_BOND_u_pad_iovss_w1 bondpad_70x70 + FIXED ( 70000 2907000 ) FW ;
    - IO_BOND_u_pad_irq bondpad_70x70 + FIXED ( 1655000 3220000 ) FS ;
    - IO_BOND_u_pad_out_chan bondpad_70x70 + FIXED ( 2260000 2585000 ) W ;
    - IO_BOND_u_pad_out_clk bondpad_70x70 + FIXED ( 2260000 1595000 ) W ;
    - IO_BOND_u_pad_out_data_0 bondpad_70x70 + FIXED ( 2260000 425000 ) W ;
    - IO_BOND_u_pad_out_data_1 bondpad_70x70 + FIXED ( 2260000 515000 ) W ;
    - IO_BOND_u_pad_out_data_10 bondpad_70x70 + FIXED ( 2260000 1775000 ) W ;
    - IO_BOND_u_pad_out_data_11 bondpad_70x70 + FIXED ( 2260000 1865000 ) W ;
    - IO_BOND_u_pad_out_data_12 bondpad_70x70 + FIXED ( 2260000 2045000 ) W ;
    - IO_BOND_u_pad_out_data_13 bondpad_70x70 + FIXED ( 2260000 2135000 ) W ;
    - IO_BOND_u_pad_out_data_14 bondpad_70x70 + FIXED ( 2260000 2225000 ) W ;
    - IO_BOND_u_pad_out_data_15 bondpad_70x70 + FIXED ( 2260000 2405000 ) W ;
    - IO_BOND_u_pad_out_data_2 bondpad_70x70 + FIXED ( 2260000 605000 ) W ;
    - IO_BOND_u_pad_out_data_3 bondpad_70x70 + FIXED ( 2260000 695000 ) W ;
    - IO_BOND_u_pad_out_data_4 bondpad_70x70 + FIXED ( 2260000 875000 ) W ;
    - IO_BOND_u_pad_out_data_5 bondpad_70x70 + FIXED ( 2260000 965000 ) W ;
    - IO_BOND_u_pad_out_data_6 bondpad_70x70 + FIXED ( 2260000 1055000 ) W ;
    - IO_BOND_u_pad_out_data_7 bondpad_70x70 + FIXED ( 2260000 1145000 ) W ;
    - IO_BOND_u_pad_out_data_8 bondpad_70x70 + FIXED ( 2260000 1325000 ) W ;
    - IO_BOND_u_pad_out_data_9 bondpad_70x70 + FIXED ( 2260000 1415000 ) W ;
    - IO_BOND_u_pad_out_valid bondpad_70x70 + FIXED ( 2260000 2495000 ) W ;
    - IO_BOND_u_pad_rst_n bondpad_70x70 + FIXED ( 950000 3220000 ) FS ;
    - IO_BOND_u_pad_scan_en bondpad_70x70 + FIXED ( 809000 3220000 ) FS ;
    - IO_BOND_u_pad_scan_mode bondpad_70x70 + FIXED ( 668000 3220000 ) FS ;
    - IO_BOND_u_pad_spi_cs_n bondpad_70x70 + FIXED ( 1232000 3220000 ) FS ;
    - IO_BOND_u_pad_spi_miso bondpad_70x70 + FIXED ( 1514000 3220000 ) FS ;
    - IO_BOND_u_pad_spi_mosi bondpad_70x70 + FIXED ( 1373000 3220000 ) FS ;
    - IO_BOND_u_pad_spi_sck bondpad_70x70 + FIXED ( 1091000 3220000 ) FS ;
    - IO_BOND_u_pad_vdd_e0 bondpad_70x70 + FIXED ( 2260000 1505000 ) W ;
    - IO_BOND_u_pad_vdd_e1 bondpad_70x70 + FIXED ( 2260000 2765000 ) W ;
    - IO_BOND_u_pad_vdd_n0 bondpad_70x70 + FIXED ( 527000 3220000 ) FS ;
    - IO_BOND_u_pad_vdd_s0 bondpad_70x70 + FIXED ( 981000 70000 ) N ;
    - IO_BOND_u_pad_vdd_w0 bondpad_70x70 + FIXED ( 70000 1455000 ) FW ;
    - IO_BOND_u_pad_vdd_w1 bondpad_70x70 + FIXED ( 70000 2665000 ) FW ;
    - IO_BOND_u_pad_vss_e0 bondpad_70x70 + FIXED ( 2260000 1685000 ) W ;
    - IO_BOND_u_pad_vss_e1 bondpad_70x70 + FIXED ( 2260000 2855000 ) W ;
    - IO_BOND_u_pad_vss_n0 bondpad_70x70 + FIXED ( 1796000 3220000 ) FS ;
    - IO_BOND_u_pad_vss_s0 bondpad_70x70 + FIXED ( 1349000 70000 ) N ;
    - IO_BOND_u_pad_vss_w0 bondpad_70x70 + FIXED ( 70000 1697000 ) FW ;
    - IO_BOND_u_pad_vss_w1 bondpad_70x70 + FIXED ( 70000 2786000 ) FW ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 2080000 3040000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 3040000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 2080000 140000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - u_pad_adc_chan sg13g2_IOPadIn + FIXED ( 140000 2539000 ) FW ;
    - u_pad_adc_clk sg13g2_IOPadIn + FIXED ( 140000 1571000 ) FW ;
    - u_pad_adc_data_0 sg13g2_IOPadIn + FIXED ( 140000 482000 ) FW ;
    - u_pad_adc_data_1 sg13g2_IOPadIn + FIXED ( 140000 603000 ) FW ;
    - u_pad_adc_data_10 sg13g2_IOPadIn + FIXED ( 140000 2297000 ) FW ;
    - u_pad_adc_data_11 sg13g2_IOPadIn + FIXED ( 140000 2418000 ) FW ;
    - u_pad_adc_data_2 sg13g2_IOPadIn + FIXED ( 140000 724000 ) FW ;
    - u_pad_adc_data_3 sg13g2_IOPadIn + FIXED ( 140000 845000 ) FW ;
    - u_pad_adc_data_4 sg13g2_IOPadIn + FIXED ( 140000 1087000 ) FW ;
    - u_pad_adc_data_5 sg13g2_IOPadIn + FIXED ( 140000 1208000 ) FW ;
    - u_pad_adc_data_6 sg13g2_IOPadIn + FIXED ( 140000 1329000 ) FW ;
    - u_pad_adc_data_7 sg13g2_IOPadIn + FIXED ( 140000 1813000 ) FW ;
    - u_pad_adc_data_8 sg13g2_IOPadIn + FIXED ( 140000 1934000 ) FW ;
    - u_pad_adc_data_9 sg13g2_IOPadIn + FIXED ( 140000 2055000 ) FW ;
    - u_pad_iovdd_e0 sg13g2_IOPadIOVdd + FIXED ( 2080000 780000 ) W ;
    - u_pad_iovdd_e1 sg13g2_IOPadIOVdd + FIXED ( 2080000 1950000 ) W ;
    - u_pad_iovdd_e2 sg13g2_IOPadIOVdd + FIXED ( 2080000 2670000 ) W ;
    - u_pad_iovdd_n0 sg13g2_IOPadIOVdd + FIXED ( 1932000 3040000 ) FS ;
    - u_pad_iovdd_s0 sg13g2_IOPadIOVdd + FIXED ( 608000 140000 ) N ;
    - u_pad_iovdd_w0 sg13g2_IOPadIOVdd + FIXED ( 140000 966000 ) FW ;
    - u_pad_iovdd_w1 sg13g2_IOPadIOVdd + FIXED ( 140000 2176000 ) FW ;
    - u_pad_iovss_e0 sg13g2_IOPadIOVss + FIXED ( 2080000 330000 ) W ;
    - u_pad_iovss_e1 sg13g2_IOPadIOVss + FIXED ( 2080000 1230000 ) W ;
    - u_pad_iovss_e2 sg13g2_IOPadIOVss + FIXED ( 2080000 2310000 ) W ;
    - u_pad_iovss_e3 sg13g2_IOPadIOVss + FIXED ( 2080000 2940000 ) W ;
    - u_pad_iovss_n0 sg13g2_IOPadIOVss + FIXED ( 381000 3040000 ) FS ;
    - u_pad_iovss_s0 sg13g2_IOPadIOVss + FIXED ( 1712000 140000 ) N ;
    - u_pad_iovss_w0 sg13g2_IOPadIOVss + FIXED ( 140000 361000 ) FW ;
    - u_pad_iovss_w1 sg13g2_IOPadIOVss + FIXED ( 140000 2902000 ) FW ;
    - u_pad_irq sg13g2_IOPadOut16mA + FIXED ( 1650000 3040000 ) FS ;
    - u_pad_out_chan sg13g2_IOPadOut30mA + FIXED ( 2080000 2580000 ) W ;
    - u_pad_out_clk sg13g2_IOPadOut30mA + FIXED ( 2080000 1590000 ) W ;
    - u_pad_out_data_0 sg13g2_IOPadOut30mA + FIXED ( 2080000 420000 ) W ;
    - u_pad_out_data_1 sg13g2_IOPadOut30mA + FIXED ( 2080000 510000 ) W ;
    - u_pad_out_data_10 sg13g2_IOPadOut30mA + FIXED ( 2080000 1770000 ) W ;
    - u_pad_out_data_11 sg13g2_IOPadOut30mA + FIXED ( 2080000 1860000 ) W ;
    - u_pad_out_data_12 sg13g2_IOPadOut30mA + FIXED ( 2080000 2040000 ) W ;
    - u_pad_out_data_13 sg13g2_IOPadOut30mA + FIXED ( 2080000 2130000 ) W ;
    - u_pad_out_data_14 sg13g2_IOPadOut30mA + FIXED ( 2080000 2220000 ) W ;
    - u_pad_out_data_15 sg13g2_IOPadOut30mA + FIXED ( 2080000 2400000 ) W ;
    - u_pad_out_data_2 sg13g2_IOPadOut30mA + FIXED ( 2080000 600000 ) W ;
    - u_pad_out_data_3 sg13g2_IOPadOut30mA + FIXED ( 2080000 690000 ) W ;
    - u_pad_out_data_4 sg13g2_IOPadOut30mA + FIXED ( 2080000 870000 ) W ;
    - u_pad_out_data_5 sg13g2_IOPadOut30mA + FIXED ( 2080000 960000 ) W ;
    - u_pad_out_data_6 sg13g2_IOPadOut30mA + FIXED ( 2080000 1050000 ) W ;
    - u_pad_out_data_7 sg13g2_IOPadOut30mA + FIXED ( 2080000 1140000 ) W ;
    - u_pad_out_data_8 sg13g2_IOPadOut30mA + FIXED ( 2080000 1320000 ) W ;
    - u_pad_out_data_9 sg13g2_IOPadOut30mA + FIXED ( 2080000 1410000 ) W ;
    - u_pad_out_valid sg13g2_IOPadOut30mA + FIXED ( 2080000 2490000 ) W ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 945000 3040000 ) FS ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 804000 3040000 ) FS ;
    - u_pad_scan_mode sg13g2_IOPadIn + FIXED ( 663000 3040000 ) FS ;
    - u_pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 1227000 3040000 ) FS ;
    - u_pad_spi_miso sg13g2_IOPadOut16mA + FIXED ( 1509000 3040000 ) FS ;
    - u_pad_spi_mosi sg13g2_IOPadIn + FIXED ( 1368000 3040000 ) FS ;
    - u_pad_spi_sck sg13g2_IOPadIn + FIXED ( 1086000 3040000 ) FS ;
    - u_pad_vdd_e0 sg13g2_IOPadVdd + FIXED ( 2080000 1500000 ) W ;
    - u_pad_vdd_e1 sg13g2_IOPadVdd + FIXED ( 2080000 2760000 ) W ;
    - u_pad_vdd_n0 sg13g2_IOPadVdd + FIXED ( 522000 3040000 ) FS ;
    - u_pad_vdd_s0 sg13g2_IOPadVdd + FIXED ( 976000 140000 ) N ;
    - u_pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 140000 1450000 ) FW ;
    - u_pad_vdd_w1 sg13g2_IOPadVdd + FIXED ( 140000 2660000 ) FW ;
    - u_pad_vss_e0 sg13g2_IOPadVss + FIXED ( 2080000 1680000 ) W ;
    - u_pad_vss_e1 sg13g2_IOPadVss + FIXED ( 2080000 2850000 ) W ;
    - u_pad_vss_n0 sg13g2_IOPadVss + FIXED ( 1791000 3040000 ) FS ;
    - u_pad_vss_s0 sg13g2_IOPadVss + FIXED ( 1344000 140000 ) N ;
    - u_pad_vss_w0 sg13g2_IOPadVss + FIXED ( 140000 1692000 ) FW ;
    - u_pad_vss_w1 sg13g2_IOPadVss + FIXED ( 140000 2781000 ) FW ;
END COMPONENTS
NETS 45 ;
    - IOVDD ( PIN IOVDD ) ( IO_BOND_u_pad_iovdd_e0 pad ) ( IO_BOND_u_pad_iovdd_e1 pad ) ( IO_BOND_u_pad_iovdd_e2 pad ) ( IO_BOND_u_pad_iovdd_n0 pad ) ( IO_BOND_u_pad_iovdd_s0 pad ) ( IO_BOND_u_pad_iovdd_w0 pad ) ( IO_BOND_u_pad_iovdd_w1 pad ) ;
    - IOVSS ( PIN IOVSS ) ( IO_BOND_u_pad_iovss_e0 pad ) ( IO_BOND_u_pad_iovss_e1 pad ) ( IO_BOND_u_pad_iovss_e2 pad ) ( IO_BOND_u_pad_iovss_e3 pad ) ( IO_BOND_u_pad_iovss_n0 pad ) ( IO_BOND_u_pad_iovss_s0 pad ) ( IO_BOND_u_pad_iovss_w0 pad ) ( IO_BOND_u_pad_iovss_w1 pad ) ;
    - VDD ( PIN VDD ) ( IO_BOND_u_pad_vdd_e0 pad ) ( IO_BOND_u_pad_vdd_e1 pad ) ( IO_BOND_u_pad_vdd_n0 pad ) ( IO_BOND_u_pad_vdd_s0 pad ) ( IO_BOND_u_pad_vdd_w0 pad ) ( IO_BOND_u_pad_vdd_w1 pad ) ;
    - VSS ( PIN VSS ) ( IO_BOND_u_pad_vss_e0 pad ) ( IO_BOND_u_pad_vss_e1 pad ) ( IO_BOND_u_pad_vss_n0 pad ) ( IO_BOND_u_pad_vss_s0 pad ) ( IO_BOND_u_pad_vss_w0 pad ) ( IO_BOND_u_pad_vss_w1 pad ) ;
    - adc_chan ( PIN adc_chan ) ( u_pad_adc_chan pad ) ( IO_BOND_u_pad_adc_chan pad ) ;
    - adc_clk ( PIN adc_clk ) ( u_pad_adc_clk pad ) ( IO_BOND_u_pad_adc_clk pad ) ;
    - adc_data[0] ( PIN adc_data[0] ) ( u_pad_adc_data_0 pad ) ( IO_BOND_u_pad_adc_data_0 pad ) ;
    - adc_data[10] ( PIN adc_data[10] ) ( u_pad_adc_data_10 pad ) ( IO_BOND_u_pad_adc_data_10 pad ) ;
    - adc_data[11] ( PIN adc_data[11] ) ( u_pad_adc_data_11 pad ) ( IO_BOND_u_pad_adc_data_11 pad ) ;
    - adc_data[1] ( PIN adc_data[1] ) ( u_pad_adc_data_1 pad ) ( IO_BOND_u_pad_adc_data_1 pad ) ;
    - adc_data[2] ( PIN adc_data[2] ) ( u_pad_adc_data_2 pad ) ( IO_BOND_u_pad_adc_data_2 pad ) ;
    - adc_data[3] ( PIN adc_data[3] ) ( u_pad_adc_data_3 pad ) ( IO_BOND_u_pad_adc_data_3 pad ) ;
    - adc_data[4] ( PIN adc_data[4] ) ( u_pad_adc_data_4 pad ) ( IO_BOND_u_pad_adc_data_4 pad ) ;
    - adc_data[5] ( PIN adc_data[5] ) ( u_pad_adc_data_5 pad ) ( IO_BOND_u_pad_adc_data_5 pad ) ;
    - adc_data[6] ( PIN adc_data[6] ) ( u_pad_adc_data_6 pad ) ( IO_BOND_u_pad_adc_data_6 pad ) ;
    - adc_data[7] ( PIN adc_data[7] ) ( u_pad_adc_data_7 pad ) ( IO_BOND_u_pad_adc_data_7 pad ) ;
    - adc_data[8] ( PIN adc_data[8] ) ( u_pad_adc_data_8 pad ) ( IO_BOND_u_pad_adc_data_8 pad ) ;
    - adc_data[9] ( PIN adc_data[9] ) ( u_pad_adc_data_9 pad ) ( IO_BOND_u_pad_adc_data_9 pad ) ;
    - irq ( PIN irq ) ( u_pad_irq pad ) ( IO_BOND_u_pad_irq pad ) ;
    - out_chan ( PIN out_chan ) ( u_pad_out_chan pad ) ( IO_BOND_u_pad_out_chan pad ) ;
    - out_clk ( PIN out_clk ) ( u_pad_out_clk pad ) ( IO_BOND_u_pad_out_clk pad ) ;
    - out_data[0] ( PIN out_data[0] ) ( u_pad_out_data_0 pad ) ( IO_BOND_u_pad_out_data_0 pad ) ;
    - out_data[10] ( PIN out_data[10] ) ( u_pad_out_data_10 pad ) ( IO_BOND_u_pad_out_data_10 pad ) ;
    - out_data[11] ( PIN out_data[11] ) ( u_pad_out_data_11 pad ) ( IO_BOND_u_pad_out_data_11 pad ) ;
    - out_data[12] ( PIN out_data[12] ) ( u_pad_out_data_12 pad ) ( IO_BOND_u_pad_out_data_12 pad ) ;
    - out_data[13] ( PIN out_data[13] ) ( u_pad_out_data_13 pad ) ( IO_BOND_u_pad_out_data_13 pad ) ;
    - out_data[14] ( PIN out_data[14] ) ( u_pad_out_data_14 pad ) ( IO_BOND_u_pad_out_data_14 pad ) ;
    - out_data[15] ( PIN out_data[15] ) ( u_pad_out_data_15 pad ) ( IO_BOND_u_pad_out_data_15 pad ) ;
    - out_data[1] ( PIN out_data[1] ) ( u_pad_out_data_1 pad ) ( IO_BOND_u_pad_out_data_1 pad ) ;
    - out_data[2] ( PIN out_data[2] ) ( u_pad_out_data_2 pad ) ( IO_BOND_u_pad_out_data_2 pad ) ;
    - out_data[3] ( PIN out_data[3] ) ( u_pad_out_data_3 pad ) ( IO_BOND_u_pad_out_data_3 pad ) ;
    - out_data[4] ( PIN out_data[4] ) ( u_pad_out_data_4 pad ) ( IO_BOND_u_pad_out_data_4 pad ) ;
    - out_data[5] ( PIN out_data[5] ) ( u_pad_out_data_5 pad ) ( IO_BOND_u_pad_out_data_5 pad ) ;
    - out_data[6] ( PIN out_data[6] ) ( u_pad_out_data_6 pad ) ( IO_BOND_u_pad_out_data_6 pad ) ;
    - out_data[7] ( PIN out_data[7] ) ( u_pad_out_data_7 pad ) ( IO_BOND_u_pad_out_data_7 pad ) ;
    - out_data[8] ( PIN out_data[8] ) ( u_pad_out_data_8 pad ) ( IO_BOND_u_pad_out_data_8 pad ) ;
    - out_data[9] ( PIN out_data[9] ) ( u_pad_out_data_9 pad ) ( IO_BOND_u_pad_out_data_9 pad ) ;
    - out_valid ( PIN out_valid ) ( u_pad_out_valid pad ) ( IO_BOND_u_pad_out_valid pad ) ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n pad ) ( IO_BOND_u_pad_rst_n pad ) ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) ( IO_BOND_u_pad_scan_en pad ) ;
    - scan_mode ( PIN scan_mode ) ( u_pad_scan_mode pad ) ( IO_BOND_u_pad_scan_mode pad ) ;
    - spi_cs_n ( PIN spi_cs_n ) ( u_pad_spi_cs_n pad ) ( IO_BOND_u_pad_spi_cs_n pad ) ;
    - spi_miso ( PIN spi_miso ) ( u_pad_spi_miso pad ) ( IO_BOND_u_pad_spi_miso pad ) ;
    - spi_mosi ( PIN spi_mosi ) ( u_pad_spi_mosi pad ) ( IO_BOND_u_pad_spi_mosi pad ) ;
    - spi_sck ( PIN spi_sck ) ( u_pad_spi_sck pad ) ( IO_BOND_u_pad_spi_sck pad ) ;
END NETS
END DESIGN
