VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rems_frag ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 192240 ) ( 115290 192240 ) ( 115290 105840 ) ( 192240 105840 ) ( 192240 0 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 N DO 3540 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 60048 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 2052 1080 ) N ;
    - DECAP_1 DECAPx4_ASAP7_75t_SL + SOURCE DIST + PLACED ( 2106 1080 ) N ;
    - ingress_buffer BUFx2_ASAP7_75t_R + PLACED ( 5022 1080 ) N ;
    - ingress_flop SDFHx1_ASAP7_75t_R + PLACED ( 6048 1080 ) N ;
    - walker_mux AO22x1_ASAP7_75t_L + PLACED ( 9018 1080 ) N ;
    - walker_add FAx1_ASAP7_75t_L + PLACED ( 10044 1080 ) N ;
    - table_compare XOR2xp5_ASAP7_75t_SL + PLACED ( 12042 1080 ) N ;
    - table_select NAND2x1_ASAP7_75t_SL
      + PLACED ( 13068 1080 ) N ;
    - egress_buffer BUFx4_ASAP7_75t_SL + PLACED ( 14040 1080 ) N ;
    - u_table.g_bank\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 30000 2160 ) N ;
END COMPONENTS
END DESIGN
