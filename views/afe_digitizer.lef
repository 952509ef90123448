VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO afe_digitizer
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN afe_digitizer 0 0 ;
  SIZE 420 BY 300 ;
  SYMMETRY X Y ;
  PIN adc_clk
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT 418 151.1 420 151.3 ;
    END
  END adc_clk
  PIN adc_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 418 142.7 420 142.9 ;
    END
  END adc_data[0]
  PIN adc_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 418 146.9 420 147.1 ;
    END
  END adc_data[1]
  PIN adc_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 418 155.3 420 155.5 ;
    END
  END adc_data[2]
  PIN adc_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 418 159.5 420 159.7 ;
    END
  END adc_data[3]
  PIN adc_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 418 138.5 420 138.7 ;
    END
  END adc_en
  PIN rf_in_n
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0 148.6 2 149.6 ;
    END
  END rf_in_n
  PIN rf_in_p
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0 152.8 2 153.8 ;
    END
  END rf_in_p
  PIN AVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 0 190 420 200 ;
    END
  END AVDD
  PIN AVSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 0 100 420 110 ;
    END
  END AVSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 420 300 ;
    LAYER Metal2 ;
      RECT 0 0 420 300 ;
    LAYER Metal3 ;
      RECT 2.7 0 417.3 300 ;
      RECT 417.3 0 420 137.8 ;
      RECT 417.3 139.4 420 142 ;
      RECT 417.3 143.6 420 146.2 ;
      RECT 417.3 147.8 420 150.4 ;
      RECT 417.3 152 420 154.6 ;
      RECT 417.3 156.2 420 158.8 ;
      RECT 417.3 160.4 420 300 ;
      RECT 0 0 2.7 147.9 ;
      RECT 0 150.3 2.7 152.1 ;
      RECT 0 154.5 2.7 300 ;
    LAYER Metal4 ;
      RECT 0 0 420 300 ;
  END
END afe_digitizer

END LIBRARY
