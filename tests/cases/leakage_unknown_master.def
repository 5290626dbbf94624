VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kaersutite_ha ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) FS ;
    - u_tracker.slot\[3\].valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 2160 ) FS ;
    - _000412_ NAND2xp5_ASAP7_75t_SL + PLACED ( 5400 2160 ) FS ;
    - hold17 HB1xp67_ASAP7_75t_R + PLACED ( 5724 2160 ) FS ;
    - rebuffer9 BUFx4_ASAP7_75t_UL + PLACED ( 6048 2160 ) FS ;
    - FILLER_0_31 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6804 2160 ) FS ;
END COMPONENTS
END DESIGN
