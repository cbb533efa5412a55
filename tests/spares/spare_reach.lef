# Sites and cells of the small level in spare_reach.def
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE core
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 0.054 BY 0.27 ;
END core

MACRO ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.4 BY 1.35 ;
END ram

MACRO FILLERxp5_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
  SITE core ;
END FILLERxp5_ASAP7_75t_R

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  SITE core ;
  PIN D
    DIRECTION INPUT ;
  END D
END SDFHx1_ASAP7_75t_R

MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  SITE core ;
END NAND2x1_ASAP7_75t_R

MACRO NOR2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  SITE core ;
END NOR2x1_ASAP7_75t_R

MACRO AOI22x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  SITE core ;
END AOI22x1_ASAP7_75t_R

MACRO OAI22x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  SITE core ;
END OAI22x1_ASAP7_75t_R

MACRO INVx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  SITE core ;
END INVx2_ASAP7_75t_R

MACRO BUFx4f_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
  SITE core ;
END BUFx4f_ASAP7_75t_R

MACRO AO22x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.486 BY 0.27 ;
  SITE core ;
END AO22x1_ASAP7_75t_R

MACRO TIEHIx1_ASAP7_75t_R
  CLASS CORE TIEHIGH ;
  SIZE 0.162 BY 0.27 ;
  SITE core ;
END TIEHIx1_ASAP7_75t_R

MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
  SITE core ;
END TIELOx1_ASAP7_75t_R

END LIBRARY
