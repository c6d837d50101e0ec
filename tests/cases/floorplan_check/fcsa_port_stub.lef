# Written for the floorplan check's tests: a port of 20 x 10 um with a few
# pins, standing in for the abstract of the placed port.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fcsa_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN fcsa_port 0 0 ;
  SIZE 20 BY 10 ;
  PIN pcs_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 9.916 10.012 10 ;
    END
  END pcs_rx_valid
  PIN rxq_req
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 0 10.012 0.084 ;
    END
  END rxq_req
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 2.7 1 2.82 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 2.94 1 3.06 9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 20 10 ;
    LAYER M2 ;
      RECT 0 0 20 10 ;
    LAYER M3 ;
      RECT 0 0 20 10 ;
    LAYER M4 ;
      RECT 0 0 20 10 ;
  END
END fcsa_port

END LIBRARY
