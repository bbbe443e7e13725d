VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lrx_link
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN lrx_link 0 0 ;
  SIZE 122.58 BY 61.29 ;
END lrx_link

END LIBRARY
