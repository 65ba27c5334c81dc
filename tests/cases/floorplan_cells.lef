VERSION 5.8 ;
PROPERTYDEFINITIONS
  MACRO width INTEGER ;
  MACRO depth INTEGER ;
END PROPERTYDEFINITIONS
MACRO fakeram7_128x64
  PROPERTY width 64 ;
  PROPERTY depth 128 ;
  CLASS BLOCK ;
  SIZE 19.8 BY 21.6 ;
END fakeram7_128x64
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.512 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
END LIBRARY
