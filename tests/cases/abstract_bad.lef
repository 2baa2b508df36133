VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO meuse_mcr
  FOREIGN meuse_mcr 0 0 ;
  CLASS BLOCK ;
  # height off by 10 um
  SIZE 120 BY 90 ;
  PIN rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.0000 LAYER Metal1 ;
    ANTENNAPARTIALMETALAREA 0.1520 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 3.1350 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.0000 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.0000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.0000 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.0000 LAYER Via4 ;
    ANTENNADIFFAREA 0.0000 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal3 ;
        RECT  0 20.16 0.72 20.36 ;
    END
  END rx_valid
  # on Metal4
  PIN slot_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.0000 LAYER Metal1 ;
    ANTENNAPARTIALMETALAREA 0.4123 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.0000 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 1.6720 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.0000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.0722 LAYER Via1 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.0000 LAYER Via4 ;
    ANTENNADIFFAREA 2.7240 ;
    ANTENNAGATEAREA 0.0000 ;
    PORT
      LAYER Metal4 ;
        RECT  119.28 30.16 120 30.36 ;
    END
  END slot_valid[0]
  # off the edge, gate area off
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.0000 LAYER Metal1 ;
    ANTENNAPARTIALMETALAREA 2.0160 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.0000 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.0000 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.0000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
    ANTENNAPARTIALCUTAREA 0.0000 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.0000 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.0000 LAYER Via4 ;
    ANTENNADIFFAREA 0.0000 ;
    ANTENNAGATEAREA 0.3164 ;
    PORT
      LAYER Metal2 ;
        RECT  60.38 40 60.58 40.72 ;
    END
  END ahb_hsel
  # along the keep-out, no antenna figures
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 70.16 0.72 70.36 ;
    END
  END rst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  40 2 42.2 78 ;
    END
  END VDD
  # on Metal5
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT  2 46 118 48.2 ;
    END
  END VSS
  OBS
    # over the keep-out
    LAYER Metal1 ;
      RECT  0 0 120 80 ;
    LAYER Metal2 ;
      RECT  0 0 120 60 ;
      RECT  30 60 120 80 ;
    LAYER Metal3 ;
      RECT  0 0 120 60 ;
      RECT  30 60 120 80 ;
    # no Metal4
    LAYER Metal5 ;
      RECT  0 0 120 60 ;
      RECT  30 60 120 80 ;
    LAYER TopMetal1 ;
      RECT  0 0 120 60 ;
      RECT  30 60 120 80 ;
    # on the chip's layer
    LAYER TopMetal2 ;
      RECT  30 60 120 80 ;
  END
END meuse_mcr

END LIBRARY
