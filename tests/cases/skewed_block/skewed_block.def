# Placed view of skewed_block.v, for the bad cases of the timing, SLVT and floorplan checks
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 12000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 364 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 364 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 364 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 364 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - launch SDFHx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - hold0 BUFx2_ASAP7_75t_SL + PLACED ( 4050 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 4860 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_SL + PLACED ( 5670 2160 ) N ;
    - clock_buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 2430 ) FS ;
    - clock_buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 2970 2430 ) FS ;
    - clock_buffer2 BUFx2_ASAP7_75t_SL + PLACED ( 3780 2430 ) FS ;
    - clock_buffer3 BUFx2_ASAP7_75t_SL + PLACED ( 4590 2430 ) FS ;
    - clock_buffer4 BUFx2_ASAP7_75t_SL + PLACED ( 5400 2430 ) FS ;
    - clock_buffer5 BUFx2_ASAP7_75t_SL + PLACED ( 6210 2430 ) FS ;
    - clock_buffer6 BUFx2_ASAP7_75t_SL + PLACED ( 7020 2430 ) FS ;
    - clock_buffer7 BUFx2_ASAP7_75t_SL + PLACED ( 7830 2430 ) FS ;
    - capture SDFHx1_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
    - noc_flop SDFHx1_ASAP7_75t_SL + PLACED ( 2160 2700 ) N ;
    - ring_flop SDFHx1_ASAP7_75t_SL + PLACED ( 4050 2700 ) N ;
END COMPONENTS
PINS 6 ;
    - lclk + NET lclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 6000 ) N ;
    - nclk + NET nclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 4000 ) N ;
    - rclk + NET rclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 8000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 6000 0 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 10000 0 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 24000 6000 ) N ;
END PINS
NETS 20 ;
    - lclk ( PIN lclk ) ( launch CLK ) ( clock_buffer0 A ) ;
    - d_in ( PIN d_in ) ( launch D ) ( launch SI ) ( noc_flop D ) ( noc_flop SI ) ( ring_flop D ) ( ring_flop SI ) ;
    - scan_en ( PIN scan_en ) ( launch SE ) ( capture SE ) ( noc_flop SE ) ( ring_flop SE ) ;
    - launch_qn ( launch QN ) ( hold0 A ) ( capture SI ) ;
    - hold_net0 ( hold0 Y ) ( hold1 A ) ;
    - hold_net1 ( hold1 Y ) ( hold2 A ) ;
    - hold_net2 ( hold2 Y ) ( capture D ) ;
    - lclk_late0 ( clock_buffer0 Y ) ( clock_buffer1 A ) ;
    - lclk_late1 ( clock_buffer1 Y ) ( clock_buffer2 A ) ;
    - lclk_late2 ( clock_buffer2 Y ) ( clock_buffer3 A ) ;
    - lclk_late3 ( clock_buffer3 Y ) ( clock_buffer4 A ) ;
    - lclk_late4 ( clock_buffer4 Y ) ( clock_buffer5 A ) ;
    - lclk_late5 ( clock_buffer5 Y ) ( clock_buffer6 A ) ;
    - lclk_late6 ( clock_buffer6 Y ) ( clock_buffer7 A ) ;
    - lclk_late7 ( clock_buffer7 Y ) ( capture CLK ) ;
    - q_out ( PIN q_out ) ( capture QN ) ;
    - nclk ( PIN nclk ) ( noc_flop CLK ) ;
    - noc_qn ( noc_flop QN ) ;
    - rclk ( PIN rclk ) ( ring_flop CLK ) ;
    - ring_qn ( ring_flop QN ) ;
END NETS
END DESIGN
