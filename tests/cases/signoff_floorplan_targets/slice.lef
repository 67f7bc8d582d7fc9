VERSION 5.8 ;
MACRO tbu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 80 ;
END tbu_slice
END LIBRARY
