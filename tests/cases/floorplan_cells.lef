VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R

MACRO TIEHIx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN H
    DIRECTION OUTPUT ;
  END H
END TIEHIx1_ASAP7_75t_R

MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
  END L
END TIELOx1_ASAP7_75t_R

MACRO ram_large
  CLASS BLOCK ;
  SIZE 9.18 BY 11.52 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END ram_large

MACRO ram_small
  CLASS BLOCK ;
  SIZE 7.02 BY 11.52 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END ram_small

MACRO tpe_slice
  CLASS BLOCK ;
  SIZE 10.368 BY 6.912 ;
  PIN clk_core
    DIRECTION INPUT ;
  END clk_core
  PIN scan_en
    DIRECTION INPUT ;
  END scan_en
  PIN slice_id[0]
    DIRECTION INPUT ;
  END slice_id[0]
  PIN slice_id[1]
    DIRECTION INPUT ;
  END slice_id[1]
  PIN slice_id[2]
    DIRECTION INPUT ;
  END slice_id[2]
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
  END scan_out[3]
END tpe_slice

END LIBRARY
