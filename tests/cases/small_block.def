VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - launch SDFHx1_ASAP7_75t_SL + PLACED ( 0 0 ) FS ;
    - capture SDFHx1_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - ring_register SDFHx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - hold1 BUFx4_ASAP7_75t_SL + PLACED ( 2160 0 ) FS ;
    - hold2 BUFx4_ASAP7_75t_SL + PLACED ( 2700 0 ) FS ;
    - logic NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 0 ) FS ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 4320 0 ) FS ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 2000 ) N ;
    - hif_clk + NET hif_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 2500 ) N ;
    - p0_clk + NET p0_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 3000 ) N ;
    - p1_clk + NET p1_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 3500 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 4000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 4500 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 10800 2000 ) N ;
END PINS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( capture CLK ) + USE SIGNAL ;
    - hif_clk ( PIN hif_clk ) ( launch CLK ) + USE SIGNAL ;
    - p0_clk ( PIN p0_clk ) + USE SIGNAL ;
    - p1_clk ( PIN p1_clk ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( ring_register CLK ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( launch D ) ( logic A ) + USE SIGNAL ;
    - launch_q ( launch QN ) ( hold1 A ) ( logic B ) + USE SIGNAL ;
    - hold1_y ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - hold2_y ( hold2 Y ) ( capture D ) + USE SIGNAL ;
    - logic_y ( logic Y ) ( ring_register D ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
