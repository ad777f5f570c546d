# The cluster's outline for the hand-made column tile of check-floorplan-col-bad: a block of the column
# cluster's size (flow/dsp_cluster/col.tcl), with one pin, so that the case needs no built view.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO dsp_cluster
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 53.568 BY 118.8 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 53.484 59.388 53.568 59.412 ;
    END
  END clk
END dsp_cluster
END LIBRARY
