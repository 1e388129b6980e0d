VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_diodes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 40000 ) ;
COMPONENTS 5 ;
- drv sky130_fd_sc_hd__buf_1 + PLACED ( 10000 10880 ) N ;
- rcv sky130_fd_sc_hd__buf_1 + PLACED ( 1170000 10880 ) N ;
- d1 sky130_fd_sc_hd__diode_2 + PLACED ( 1172000 10880 ) N ;
- d2 sky130_fd_sc_hd__diode_2 + PLACED ( 1173000 10880 ) N ;
- d3 sky130_fd_sc_hd__diode_2 + PLACED ( 1174000 10880 ) N ;
END COMPONENTS
NETS 1 ;
- long ( drv X ) ( rcv A ) ( d1 DIODE ) ( d2 DIODE ) ( d3 DIODE ) + USE SIGNAL
  + ROUTED met1 ( 11160 12900 ) L1M1_PR
  NEW met1 ( 11160 12900 ) M1M2_PR
  NEW met2 ( 11160 12900 ) M2M3_PR
  NEW met3 ( 11160 12900 ) ( 1170275 * ) M2M3_PR
  NEW met2 ( 1170275 12900 ) ( * 12050 ) M1M2_PR
  NEW met1 ( 1170275 12050 ) L1M1_PR
  NEW met1 ( 1170275 12050 ) ( 1174460 * )
  NEW met1 ( 1172460 12050 ) L1M1_PR
  NEW met1 ( 1173460 12050 ) L1M1_PR
  NEW met1 ( 1174460 12050 ) L1M1_PR ;
END NETS
END DESIGN
