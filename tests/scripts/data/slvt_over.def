VERSION 5.8 ;
DESIGN tpmi ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u2 NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u3 NAND2x1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u4 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
