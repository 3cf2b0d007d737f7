VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO em_cell
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2.00 BY 3.78 ;
  SITE CoreSite ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.56 2.00 4.00 ;
        RECT 0.87 2.20 1.13 4.00 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
        RECT 0 -0.22 2.00 0.22 ;
        RECT 0.87 -0.22 1.13 1.20 ;
    END
  END VSS
END em_cell

END LIBRARY
