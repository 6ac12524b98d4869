VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_slew_short_nets ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 25920 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 540 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
  - clock_root BUFx12f_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
  - gate ICGx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
  - leaf BUFx2_ASAP7_75t_L + PLACED ( 3780 540 ) N ;
  - f0 DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 540 ) N ;
  - f1 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 540 ) N ;
  - f2 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 540 ) N ;
  - f3 DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 540 ) N ;
  - ram fakeram7_128x64 + FIXED ( 10800 2160 ) N ;
END COMPONENTS
PINS 4 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
    + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 810 ) N ;
  - enable + NET enable + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 270 ) N ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1350 ) N ;
  - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 30240 810 ) N ;
END PINS
NETS 7 ;
  - core_clk ( PIN core_clk ) ( clock_root A ) + USE CLOCK ;
  - clock_trunk ( clock_root Y ) ( gate CLK ) ( f0 CLK ) ( ram clk ) + USE CLOCK ;
  - clock_gated ( gate GCLK ) ( leaf A ) + USE CLOCK ;
  - clock_leaf ( leaf Y ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) + USE CLOCK ;
  - enable ( PIN enable ) ( gate ENA ) ;
  - scan_en ( PIN scan_en ) ( gate SE ) ;
  - d_in ( PIN d_in ) ( f0 D ) ( f1 D ) ( f2 D ) ( f3 D ) ;
END NETS
END DESIGN
