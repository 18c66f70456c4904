VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lanecodec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 94770 ) ;
COMPONENTS 15 ;
    - u_chan0 lanecodec_chan + FIXED ( 0 4800 ) N ;
    - buf1 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - buf2 BUFx2_ASAP7_75t_R + PLACED ( 1200 1080 ) N ;
    - buf3 BUFx2_ASAP7_75t_R + PLACED ( 1400 1080 ) N ;
    - buf4 BUFx2_ASAP7_75t_R + PLACED ( 1600 1080 ) N ;
    - u_rx_cap0.r4 SDFHx1_ASAP7_75t_R + PLACED ( 3600 2160 ) N ;
    - inv4 INVx1_ASAP7_75t_R + PLACED ( 2600 3240 ) N ;
    - buf5 BUFx2_ASAP7_75t_R + PLACED ( 1800 1080 ) N ;
    - u_rx_cap0.r5 SDFHx1_ASAP7_75t_R + PLACED ( 3800 2160 ) N ;
    - inv5 INVx1_ASAP7_75t_R + PLACED ( 2800 3240 ) N ;
    - buf6 BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_rx_cap0.r6 SDFHx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - inv6 INVx1_ASAP7_75t_R + PLACED ( 3000 3240 ) N ;
    - buf7 BUFx2_ASAP7_75t_R + PLACED ( 2200 1080 ) N ;
    - u_rx_cap0.r7 SDFHx1_ASAP7_75t_R + PLACED ( 4200 2160 ) N ;
END COMPONENTS
PINS 7 ;
    - phy_tx0_en + NET phy_tx0_en + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 1000 96 ) N ;
    - phy_tx0_sym[0] + NET phy_tx0_sym[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 1200 96 ) N ;
    - phy_tx0_sym[1] + NET phy_tx0_sym[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 1400 96 ) N ;
    - phy_rx0_valid + NET phy_rx0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 1600 96 ) N ;
    - phy_rx0_sym[0] + NET phy_rx0_sym[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 1800 96 ) N ;
    - phy_rx0_sym[1] + NET phy_rx0_sym[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 2000 96 ) N ;
    - phy_err0 + NET phy_err0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 2200 96 ) N ;
END PINS
NETS 20 ;
    - phy_tx0_en ( PIN phy_tx0_en ) ( buf1 Y ) + USE SIGNAL
      + ROUTED M5 ( 1000 0 ) ( * 600 )
      NEW M4 ( 1000 600 ) ( 1300 * )
      NEW M3 ( 1300 600 ) ( * 1080 )
      NEW M4 ( 1000 600 ) VIA45
      NEW M3 ( 1300 600 ) VIA34 ;
    - tx1 ( u_chan0 phy_tx_en ) ( buf1 A ) + USE SIGNAL
      + ROUTED M5 ( 1000 4800 ) ( * 600 )
      NEW M4 ( 1000 600 ) ( 1300 * )
      NEW M3 ( 1300 600 ) ( * 1200 )
      NEW M4 ( 1000 600 ) VIA45
      NEW M3 ( 1300 600 ) VIA34 ;
    - phy_tx0_sym[0] ( PIN phy_tx0_sym[0] ) ( buf2 Y ) + USE SIGNAL
      + ROUTED M5 ( 1200 0 ) ( * 600 )
      NEW M4 ( 1200 600 ) ( 1500 * )
      NEW M3 ( 1500 600 ) ( * 1080 )
      NEW M4 ( 1200 600 ) VIA45
      NEW M3 ( 1500 600 ) VIA34 ;
    - tx2 ( u_chan0 phy_tx_sym[0] ) ( buf2 A ) + USE SIGNAL
      + ROUTED M5 ( 1200 4800 ) ( * 600 )
      NEW M4 ( 1200 600 ) ( 1500 * )
      NEW M3 ( 1500 600 ) ( * 1200 )
      NEW M4 ( 1200 600 ) VIA45
      NEW M3 ( 1500 600 ) VIA34 ;
    - phy_tx0_sym[1] ( PIN phy_tx0_sym[1] ) ( buf3 Y ) + USE SIGNAL
      + ROUTED M5 ( 1400 0 ) ( * 600 )
      NEW M4 ( 1400 600 ) ( 1700 * )
      NEW M3 ( 1700 600 ) ( * 1080 )
      NEW M4 ( 1400 600 ) VIA45
      NEW M3 ( 1700 600 ) VIA34 ;
    - tx3 ( u_chan0 phy_tx_sym[1] ) ( buf3 A ) + USE SIGNAL
      + ROUTED M5 ( 1400 4800 ) ( * 600 )
      NEW M4 ( 1400 600 ) ( 1700 * )
      NEW M3 ( 1700 600 ) ( * 1200 )
      NEW M4 ( 1400 600 ) VIA45
      NEW M3 ( 1700 600 ) VIA34 ;
    - phy_rx0_valid ( PIN phy_rx0_valid ) ( buf4 A ) + USE SIGNAL
      + ROUTED M5 ( 1600 0 ) ( * 600 )
      NEW M4 ( 1600 600 ) ( 1700 * )
      NEW M3 ( 1700 600 ) ( * 1080 )
      NEW M4 ( 1600 600 ) VIA45
      NEW M3 ( 1700 600 ) VIA34 ;
    - cap4 ( buf4 Y ) ( u_rx_cap0.r4 D ) + USE SIGNAL
      + ROUTED M5 ( 1700 1080 ) ( * 600 )
      NEW M4 ( 1700 600 ) ( 3700 * )
      NEW M3 ( 3700 600 ) ( * 2160 )
      NEW M4 ( 1700 600 ) VIA45
      NEW M3 ( 3700 600 ) VIA34 ;
    - q4 ( u_rx_cap0.r4 QN ) ( inv4 A ) + USE SIGNAL
      + ROUTED M5 ( 3700 2160 ) ( * 600 )
      NEW M4 ( 3700 600 ) ( 2700 * )
      NEW M3 ( 2700 600 ) ( * 3240 )
      NEW M4 ( 3700 600 ) VIA45
      NEW M3 ( 2700 600 ) VIA34 ;
    - into4 ( inv4 Y ) ( u_chan0 phy_rx_valid ) + USE SIGNAL
      + ROUTED M5 ( 2700 3240 ) ( * 600 )
      NEW M4 ( 2700 600 ) ( 1600 * )
      NEW M3 ( 1600 600 ) ( * 4800 )
      NEW M4 ( 2700 600 ) VIA45
      NEW M3 ( 1600 600 ) VIA34 ;
    - phy_rx0_sym[0] ( PIN phy_rx0_sym[0] ) ( buf5 A ) + USE SIGNAL
      + ROUTED M5 ( 1800 0 ) ( * 600 )
      NEW M4 ( 1800 600 ) ( 1900 * )
      NEW M3 ( 1900 600 ) ( * 1080 )
      NEW M4 ( 1800 600 ) VIA45
      NEW M3 ( 1900 600 ) VIA34 ;
    - cap5 ( buf5 Y ) ( u_rx_cap0.r5 D ) + USE SIGNAL
      + ROUTED M5 ( 1900 1080 ) ( * 600 )
      NEW M4 ( 1900 600 ) ( 3900 * )
      NEW M3 ( 3900 600 ) ( * 2l60 )
      NEW M4 ( 1900 600 ) VIA45
      NEW M3 ( 3900 600 ) VIA34 ;
    - q5 ( u_rx_cap0.r5 QN ) ( inv5 A ) + USE SIGNAL
      + ROUTED M5 ( 3900 2160 ) ( * 600 )
      NEW M4 ( 3900 600 ) ( 2900 * )
      NEW M3 ( 2900 600 ) ( * 3240 )
      NEW M4 ( 3900 600 ) VIA45
      NEW M3 ( 2900 600 ) VIA34 ;
    - into5 ( inv5 Y ) ( u_chan0 phy_rx_sym[0] ) + USE SIGNAL
      + ROUTED M5 ( 2900 3240 ) ( * 600 )
      NEW M4 ( 2900 600 ) ( 1800 * )
      NEW M3 ( 1800 600 ) ( * 4800 )
      NEW M4 ( 2900 600 ) VIA45
      NEW M3 ( 1800 600 ) VIA34 ;
    - phy_rx0_sym[1] ( PIN phy_rx0_sym[1] ) ( buf6 A ) + USE SIGNAL
      + ROUTED M5 ( 2000 0 ) ( * 600 )
      NEW M4 ( 2000 600 ) ( 2100 * )
      NEW M3 ( 2100 600 ) ( * 1080 )
      NEW M4 ( 2000 600 ) VIA45
      NEW M3 ( 2100 600 ) VIA34 ;
    - cap6 ( buf6 Y ) ( u_rx_cap0.r6 D ) + USE SIGNAL
      + ROUTED M5 ( 2100 1080 ) ( * 600 )
      NEW M4 ( 2100 600 ) ( 4100 * )
      NEW M3 ( 4100 600 ) ( * 2160 )
      NEW M4 ( 2100 600 ) VIA45
      NEW M3 ( 4100 600 ) VIA34 ;
    - q6 ( u_rx_cap0.r6 QN ) ( inv6 A ) + USE SIGNAL
      + ROUTED M5 ( 4100 2160 ) ( * 600 )
      NEW M4 ( 4100 600 ) ( 3100 * )
      NEW M3 ( 3100 600 ) ( * 3240 )
      NEW M4 ( 4100 600 ) VIA45
      NEW M3 ( 3100 600 ) VIA34 ;
    - into6 ( inv6 Y ) ( u_chan0 phy_rx_sym[1] ) + USE SIGNAL
      + ROUTED M5 ( 3100 3240 ) ( * 600 )
      NEW M4 ( 3100 600 ) ( 2000 * )
      NEW M3 ( 2000 600 ) ( * 4800 )
      NEW M4 ( 3100 600 ) VIA45
      NEW M3 ( 2000 600 ) VIA34 ;
    - phy_err0 ( PIN phy_err0 ) ( buf7 A ) + USE SIGNAL
      + ROUTED M5 ( 2200 0 ) ( * 600 )
      NEW M4 ( 2200 600 ) ( 2300 * )
      NEW M3 ( 2300 600 ) ( * 1080 )
      NEW M4 ( 2200 600 ) VIA45
      NEW M3 ( 2300 600 ) VIA34 ;
    - cap7 ( buf7 Y ) ( u_rx_cap0.r7 D ) + USE SIGNAL
      + ROUTED M5 ( 2300 1080 ) ( * 600 )
      NEW M4 ( 2300 600 ) ( 4300 * )
      NEW M3 ( 4300 600 ) ( * 2160 )
      NEW M4 ( 2300 600 ) VIA45
      NEW M3 ( 4300 600 ) VIA34 ;
END NETS
END DESIGN
