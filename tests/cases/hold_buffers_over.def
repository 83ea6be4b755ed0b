# Hand-written test input of tests/test_hold_buffers.py (case over), not a layout of the design
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 14 ;
    - _000_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _001_ INVx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - _002_ INVx1_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - _003_ INVx1_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - _004_ INVx1_ASAP7_75t_R + PLACED ( 16000 0 ) N ;
    - _005_ INVx1_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - _006_ INVx1_ASAP7_75t_R + PLACED ( 24000 0 ) N ;
    - _007_ INVx1_ASAP7_75t_R + PLACED ( 28000 0 ) N ;
    - _008_ INVx1_ASAP7_75t_R + PLACED ( 32000 0 ) N ;
    - _009_ INVx1_ASAP7_75t_R + PLACED ( 36000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 10000 ) N ;
    - u_sram fakeram_256x64 + FIXED ( 0 50000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 20000 ) N ;
    - rebuffer7 HB1xp67_ASAP7_75t_R + PLACED ( 8000 20000 ) N ;
END COMPONENTS
END DESIGN
