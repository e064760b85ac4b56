Pinout
======

This table is written by ``scripts/pinout.tcl`` from the routed database (stage eco_clock), with the board loads of ``constraints/mangabey_func.sdc``. It lists the 48 pads of the ring counter-clockwise as seen from above, starting at the north end of the west side.

The west side runs north to south, the south side west to east, the east side south to north and the north side east to west. The coordinates are the centres of the bond pads in micrometres from the die's lower-left corner, on a die 2630.88 um square.

======  =====  ====================  ===================  =======  =======  ===============  =========  ================  ================
number  side   instance              cell                 x (um)   y (um)   signal           direction  drive or load     supply
======  =====  ====================  ===================  =======  =======  ===============  =========  ================  ================
     1  west   u_pad_clk             sg13g2_IOPadIn        105.00  2223.00  clk              input      input             I/O IOVDD/IOVSS
     2  west   u_pad_rst_n           sg13g2_IOPadIn        105.00  2133.00  rst_n            input      input             I/O IOVDD/IOVSS
     3  west   u_pad_ring_clk        sg13g2_IOPadIn        105.00  2043.00  ring_clk         input      input             I/O IOVDD/IOVSS
     4  west   u_pad_ring_in         sg13g2_IOPadIn        105.00  1953.00  ring_in          input      input             I/O IOVDD/IOVSS
     5  west   u_pad_ring_update     sg13g2_IOPadIn        105.00  1863.00  ring_update      input      input             I/O IOVDD/IOVSS
     6  west   u_pad_ring_out        sg13g2_IOPadOut4mA    105.00  1773.00  ring_out         output     4 mA into 5 pF    I/O IOVDD/IOVSS
     7  west   u_pad_scan_en         sg13g2_IOPadIn        105.00  1683.00  scan_en          input      input             I/O IOVDD/IOVSS
     8  west   u_pad_test_mode       sg13g2_IOPadIn        105.00  1593.00  test_mode        input      input             I/O IOVDD/IOVSS
     9  west   u_pad_alert           sg13g2_IOPadOut4mA    105.00  1503.00  alert            output     4 mA into 5 pF    I/O IOVDD/IOVSS
    10  west   u_pad_vdd_west        sg13g2_IOPadVdd       105.00  1413.00  VDD              supply     power rail        core VDD/VSS
    11  west   u_pad_iovss_west      sg13g2_IOPadIOVss     105.00  1323.00  IOVSS            supply     ground rail       I/O IOVDD/IOVSS
    12  west   u_pad_iovdd_west      sg13g2_IOPadIOVdd     105.00  1233.00  IOVDD            supply     power rail        I/O IOVDD/IOVSS
    13  west   u_pad_vss_west        sg13g2_IOPadVss       105.00  1143.00  VSS              supply     ground rail       core VDD/VSS
    14  south  u_pad_vdd_south       sg13g2_IOPadVdd       553.00   105.00  VDD              supply     power rail        core VDD/VSS
    15  south  u_pad_iovss_south     sg13g2_IOPadIOVss     934.00   105.00  IOVSS            supply     ground rail       I/O IOVDD/IOVSS
    16  south  u_pad_iovdd_south     sg13g2_IOPadIOVdd    1315.00   105.00  IOVDD            supply     power rail        I/O IOVDD/IOVSS
    17  south  u_pad_vss_south       sg13g2_IOPadVss      1696.00   105.00  VSS              supply     ground rail       core VDD/VSS
    18  south  u_pad_avdd            sg13g2_IOPadAnalog   2059.00   105.00  AVDD             supply     power rail        sensor AVDD/AVSS
    19  south  u_pad_avss            sg13g2_IOPadAnalog   2189.00   105.00  AVSS             supply     ground rail       sensor AVDD/AVSS
    20  east   u_pad_vdd_east        sg13g2_IOPadVdd      2525.00   730.00  VDD              supply     power rail        core VDD/VSS
    21  east   u_pad_iovss_east      sg13g2_IOPadIOVss    2525.00   820.00  IOVSS            supply     ground rail       I/O IOVDD/IOVSS
    22  east   u_pad_evt_out_frame   sg13g2_IOPadOut16mA  2525.00   910.00  evt_out_frame    output     16 mA into 10 pF  I/O IOVDD/IOVSS
    23  east   u_pad_evt_out_data_7  sg13g2_IOPadOut16mA  2525.00  1000.00  evt_out_data[7]  output     16 mA into 10 pF  I/O IOVDD/IOVSS
    24  east   u_pad_evt_out_data_6  sg13g2_IOPadOut16mA  2525.00  1090.00  evt_out_data[6]  output     16 mA into 10 pF  I/O IOVDD/IOVSS
    25  east   u_pad_evt_out_data_5  sg13g2_IOPadOut16mA  2525.00  1180.00  evt_out_data[5]  output     16 mA into 10 pF  I/O IOVDD/IOVSS
    26  east   u_pad_evt_out_data_4  sg13g2_IOPadOut16mA  2525.00  1270.00  evt_out_data[4]  output     16 mA into 10 pF  I/O IOVDD/IOVSS
    27  east   u_pad_evt_out_data_3  sg13g2_IOPadOut16mA  2525.00  1360.00  evt_out_data[3]  output     16 mA into 10 pF  I/O IOVDD/IOVSS
    28  east   u_pad_evt_out_data_2  sg13g2_IOPadOut16mA  2525.00  1450.00  evt_out_data[2]  output     16 mA into 10 pF  I/O IOVDD/IOVSS
    29  east   u_pad_evt_out_data_1  sg13g2_IOPadOut16mA  2525.00  1540.00  evt_out_data[1]  output     16 mA into 10 pF  I/O IOVDD/IOVSS
    30  east   u_pad_evt_out_data_0  sg13g2_IOPadOut16mA  2525.00  1630.00  evt_out_data[0]  output     16 mA into 10 pF  I/O IOVDD/IOVSS
    31  east   u_pad_evt_out_clk     sg13g2_IOPadOut16mA  2525.00  1720.00  evt_out_clk      output     16 mA into 10 pF  I/O IOVDD/IOVSS
    32  east   u_pad_iovdd_east      sg13g2_IOPadIOVdd    2525.00  1810.00  IOVDD            supply     power rail        I/O IOVDD/IOVSS
    33  east   u_pad_vss_east        sg13g2_IOPadVss      2525.00  1900.00  VSS              supply     ground rail       core VDD/VSS
    34  north  u_pad_vss_north       sg13g2_IOPadVss      1945.00  2525.00  VSS              supply     ground rail       core VDD/VSS
    35  north  u_pad_iovdd_north     sg13g2_IOPadIOVdd    1855.00  2525.00  IOVDD            supply     power rail        I/O IOVDD/IOVSS
    36  north  u_pad_evt_in_busy     sg13g2_IOPadOut16mA  1765.00  2525.00  evt_in_busy      output     16 mA into 10 pF  I/O IOVDD/IOVSS
    37  north  u_pad_evt_in_data_7   sg13g2_IOPadIn       1675.00  2525.00  evt_in_data[7]   input      input             I/O IOVDD/IOVSS
    38  north  u_pad_evt_in_data_6   sg13g2_IOPadIn       1585.00  2525.00  evt_in_data[6]   input      input             I/O IOVDD/IOVSS
    39  north  u_pad_evt_in_data_5   sg13g2_IOPadIn       1495.00  2525.00  evt_in_data[5]   input      input             I/O IOVDD/IOVSS
    40  north  u_pad_evt_in_data_4   sg13g2_IOPadIn       1405.00  2525.00  evt_in_data[4]   input      input             I/O IOVDD/IOVSS
    41  north  u_pad_evt_in_clk      sg13g2_IOPadIn       1315.00  2525.00  evt_in_clk       input      input             I/O IOVDD/IOVSS
    42  north  u_pad_evt_in_data_3   sg13g2_IOPadIn       1225.00  2525.00  evt_in_data[3]   input      input             I/O IOVDD/IOVSS
    43  north  u_pad_evt_in_data_2   sg13g2_IOPadIn       1135.00  2525.00  evt_in_data[2]   input      input             I/O IOVDD/IOVSS
    44  north  u_pad_evt_in_data_1   sg13g2_IOPadIn       1045.00  2525.00  evt_in_data[1]   input      input             I/O IOVDD/IOVSS
    45  north  u_pad_evt_in_data_0   sg13g2_IOPadIn        955.00  2525.00  evt_in_data[0]   input      input             I/O IOVDD/IOVSS
    46  north  u_pad_evt_in_frame    sg13g2_IOPadIn        865.00  2525.00  evt_in_frame     input      input             I/O IOVDD/IOVSS
    47  north  u_pad_iovss_north     sg13g2_IOPadIOVss     775.00  2525.00  IOVSS            supply     ground rail       I/O IOVDD/IOVSS
    48  north  u_pad_vdd_north       sg13g2_IOPadVdd       685.00  2525.00  VDD              supply     power rail        core VDD/VSS
======  =====  ====================  ===================  =======  =======  ===============  =========  ================  ================
