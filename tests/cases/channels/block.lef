VERSION 5.8 ;
MACRO tracker_part
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
END tracker_part
END LIBRARY
