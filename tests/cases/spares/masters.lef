# written for tests/test_check_spares.py, the SIZE lines of the spare masters as in the ASAP7 7.5-track library LEFs
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_R

MACRO NAND2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END NAND2x1_ASAP7_75t_L

MACRO NOR2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END NOR2x1_ASAP7_75t_L

MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_L

MACRO AOI21x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END AOI21x1_ASAP7_75t_L

MACRO OAI21x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END OAI21x1_ASAP7_75t_L

MACRO AOI22x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.54 BY 0.27 ;
END AOI22x1_ASAP7_75t_L

MACRO OAI22x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.54 BY 0.27 ;
END OAI22x1_ASAP7_75t_L

MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
END BUFx2_ASAP7_75t_L

MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END TIELOx1_ASAP7_75t_L

MACRO TIEHIx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END TIEHIx1_ASAP7_75t_L

END LIBRARY
