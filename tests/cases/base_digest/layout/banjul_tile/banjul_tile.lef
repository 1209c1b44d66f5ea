VERSION 5.8 ;
MACRO banjul_tile
  CLASS BLOCK ;
  SIZE 95.958 BY 96.12 ;
END banjul_tile
END LIBRARY
