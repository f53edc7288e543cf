VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adapt_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170640 51840 ) ;
COMPONENTS 24 ;
    - u_macro0 fakeregfile_64x64 + FIXED ( 27216 0 ) N ;
    - u_macro1 fakeregfile_64x64 + FIXED ( 44928 23808 ) N ;
    - u_macro2 fakeregfile_64x64 + FIXED ( 63072 0 ) N ;
    - u_macro3 fakeregfile_64x64 + FIXED ( 80784 23808 ) N ;
    - u_macro4 fakeregfile_64x64 + FIXED ( 98496 0 ) N ;
    - u_macro5 fakeregfile_64x64 + FIXED ( 116208 23808 ) N ;
    - u_macro6 fakeregfile_64x64 + FIXED ( 134352 0 ) N ;
    - cell0 BUFx2_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
    - cell1 INVx1_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
    - cell2 NAND2x1_ASAP7_75t_R + PLACED ( 3000 270 ) N ;
    - cell3 SDFHx1_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
    - cell4 SDFHx1_ASAP7_75t_R + PLACED ( 5000 270 ) N ;
    - cell5 BUFx2_ASAP7_75t_SL + PLACED ( 6000 270 ) N ;
    - cell6 BUFx4_ASAP7_75t_SL + PLACED ( 7000 270 ) N ;
    - cell7 INVx2_ASAP7_75t_SL + PLACED ( 8000 270 ) N ;
    - cell8 NOR2x1_ASAP7_75t_SL + PLACED ( 9000 270 ) N ;
    - cell9 SDFHx1_ASAP7_75t_SL + PLACED ( 10000 270 ) N ;
    - spare_c00_inv_0 INVx2_ASAP7_75t_L + PLACED ( 13000 270 ) N ;
    - spare_c00_dffhqn_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 270 ) N ;
    - spare_c00_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 16000 270 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 11000 270 ) N ;
    - fill1 DECAPx2_ASAP7_75t_R + PLACED ( 12000 270 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 0 540 ) N ;
END COMPONENTS
END DESIGN
