VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN muleta_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100008 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1812 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98658 N DO 1812 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - gen_engine\[0\].u_engine/u_table.u_macro fakeram7_128x64 + FIXED ( 41000 40000 ) N ;
    - gen_engine\[2\].u_engine/u_ebuf.u_macro fakeregfile_128x64 + FIXED ( 90000 2160 ) FN ;
    - u_input_fifo/u_ram.u_macro fakeregfile_128x64 + FIXED ( 1080 40000 ) N ;
    - u_regfile/_0001_ INVx1_ASAP7_75t_SL + PLACED ( 60000 20000 ) N ;
    - u_regfile/_0002_ BUFx2_ASAP7_75t_SL + PLACED ( 61000 20000 ) N ;
    - u_regfile/_0003_ INVx1_ASAP7_75t_R + PLACED ( 62000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - dac_bus_in[0] + NET dac_bus_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 50012 35 ) N ;
    - dac_bus_out[0] + NET dac_bus_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 80012 35 ) N ;
    - sym_out_valid + NET sym_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 -40 ) ( 40 40 )
        + FIXED ( 40 90040 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 99973 50016 ) N ;
END PINS
END DESIGN
