VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 27 ;
    - u_ram fakeram_256x64 + FIXED ( 30000 10000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2268 2160 ) N ;
    - b_oai OAI22xp33_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - b_fa FAx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - b_inv INVxp33_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - b_nor NOR2xp33_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - c01 INVx1_ASAP7_75t_R + PLACED ( 3000 2430 ) FS ;
    - c02 INVx1_ASAP7_75t_R + PLACED ( 4000 2430 ) FS ;
    - c03 INVx1_ASAP7_75t_R + PLACED ( 5000 2430 ) FS ;
    - c04 NAND2xp5_ASAP7_75t_R + PLACED ( 6000 2430 ) FS ;
    - c05 NAND2xp5_ASAP7_75t_R + PLACED ( 7000 2430 ) FS ;
    - c06 NAND2xp5_ASAP7_75t_R + PLACED ( 8000 2430 ) FS ;
    - c07 AND2x2_ASAP7_75t_R + PLACED ( 3000 2700 ) N ;
    - c08 AND2x2_ASAP7_75t_R + PLACED ( 4000 2700 ) N ;
    - c09 AND2x2_ASAP7_75t_R + PLACED ( 5000 2700 ) N ;
    - c10 OA21x2_ASAP7_75t_R + PLACED ( 6000 2700 ) N ;
    - c11 OA21x2_ASAP7_75t_R + PLACED ( 7000 2700 ) N ;
    - c12 OA21x2_ASAP7_75t_R + PLACED ( 8000 2700 ) N ;
    - c13 BUFx2_ASAP7_75t_R + PLACED ( 3000 2970 ) FS ;
    - c14 BUFx2_ASAP7_75t_R + PLACED ( 4000 2970 ) FS ;
    - c15 SDFHx1_ASAP7_75t_R + PLACED ( 5000 2970 ) FS ;
    - u_x.bit\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 7000 2970 ) FS ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 9000 2970 ) FS ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 9054 2970 ) FS ;
    - FILLER_4 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 9108 2970 ) FS ;
    - FILLER_5 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 9162 2970 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5100 42 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 30000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
