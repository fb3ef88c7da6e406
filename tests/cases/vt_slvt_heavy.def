# Placed cells of which 3 in 10 are SLVT, above the 28% limit, beside a tap, a
# filler and a macro that the SLVT share leaves out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qep ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 13 ;
    - u_macro fakeregfile_64x64 + FIXED ( 10000 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 108 0 ) N ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - u_b NAND2x1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - u_d AO21x1_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - u_e INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - u_f OR2x2_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
    - \u_g.reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 1512 270 ) FS ;
    - u_h INVx1_ASAP7_75t_SL + PLACED ( 1728 0 ) N ;
    - u_i BUFx4_ASAP7_75t_SL
      + PLACED ( 1944 0 ) N ;
    - u_j FAx1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
END COMPONENTS
END DESIGN
