VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kaersutite_ha ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 54320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 2160 52110 N DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_write_buffer.bank0_slice_0.ram fakeram7_256x32 + FIXED ( 20000 2160 ) N ;
    - u_write_buffer.bank1_slice_0.ram fakeram7_256x32 + FIXED ( 40000 10000 ) W ;
    - u_payload.payload_ram_0.ram fakeram_256x64 + FIXED ( 10000 10160 ) N ;
    - u_ingress.beat_skid[0]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 28500 20000 ) N ;
    - _000001_ NAND2x1_ASAP7_75t_SL + PLACED ( 70000 30000 ) N ;
END COMPONENTS
PINS 3 ;
    - w_beat[0] + NET w_beat[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 50000 ) N ;
    - e_req_data[0] + NET e_req_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 104320 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 50000 0 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
