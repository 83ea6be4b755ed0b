VERSION 5.8 ;
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 3.1 BY 3.0 ;
END INVx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 7.0 BY 1.0 ;
END BUFx2_ASAP7_75t_R
MACRO HB1xp67_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END HB1xp67_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 50.0 BY 1.0 ;
END TAPCELL_ASAP7_75t_R
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 100.0 BY 100.0 ;
END fakeram_256x64
END LIBRARY
