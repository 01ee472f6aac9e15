VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rems_frag ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 192240 ) ( 115290 192240 ) ( 115290 105840 ) ( 192240 105840 ) ( 192240 0 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 N DO 3540 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 104490 FS DO 3540 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 190890 N DO 2113 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - ingress_buffer BUFx2_ASAP7_75t_R + PLACED ( 5022 50220 ) N ;
    - egress_buffer BUFx2_ASAP7_75t_R + PLACED ( 180036 50220 ) N ;
    - report_buffer BUFx2_ASAP7_75t_R + PLACED ( 60048 180090 ) N ;
    - notch_buffer BUFx2_ASAP7_75t_R + PLACED ( 150012 150120 ) N ;
END COMPONENTS
PINS 7 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50220 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90048 192198 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 192198 50220 ) N ;
    - rpt_axis_tvalid + NET rpt_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60060 192198 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 57660 192198 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 58140 192198 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 30016 192198 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 25000 1071 ) ( 25000 191169 )
      NEW M9 1600 + SHAPE STRIPE ( 175000 1071 ) ( 175000 104840 ) ;
END SPECIALNETS
NETS 3 ;
    - s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ( ingress_buffer A ) + USE SIGNAL ;
    - m_axis_tdata[0] ( PIN m_axis_tdata[0] ) ( egress_buffer Y ) + USE SIGNAL ;
    - rpt_axis_tvalid ( PIN rpt_axis_tvalid ) ( report_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
