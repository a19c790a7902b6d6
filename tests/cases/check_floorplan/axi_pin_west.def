# Bad floorplan for check_floorplan.tcl: an AXI port stands on the west edge.
# Written by hand from a good floorplan; the check must reject it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbuf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 254026 182519 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 4629 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 180090 FS DO 4629 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_banks.u_pair0_hi.u_sram fakeram_256x128 + FIXED ( 25056 49680 ) FN ;
    - u_banks.u_pair0_lo.u_sram fakeram_256x128 + FIXED ( 57776 49680 ) N ;
    - u_banks.u_pair1_hi.u_sram fakeram_256x128 + FIXED ( 76496 49680 ) FN ;
    - u_banks.u_pair1_lo.u_sram fakeram_256x128 + FIXED ( 109216 49680 ) N ;
    - u_banks.u_pair2_hi.u_sram fakeram_256x128 + FIXED ( 127936 49680 ) FN ;
    - u_banks.u_pair2_lo.u_sram fakeram_256x128 + FIXED ( 160656 49680 ) N ;
    - u_banks.u_pair3_hi.u_sram fakeram_256x128 + FIXED ( 179376 49680 ) FN ;
    - u_banks.u_pair3_lo.u_sram fakeram_256x128 + FIXED ( 212096 49680 ) N ;
    - u_xlate.u_table_hi.u_sram fakeram_256x64 + FIXED ( 175392 138240 ) FN ;
    - u_xlate.u_table_lo.u_sram fakeram_256x64 + FIXED ( 202112 138240 ) N ;
    - u_cpl_q.u_rf.u_rf fakeregfile_64x64 + FIXED ( 94608 151200 ) FN ;
    - u_desc_q.u_rf.u_rf fakeregfile_64x64 + FIXED ( 110968 151200 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11920 42 ) N ;
    - qclk + NET qclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10920 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9920 42 ) N ;
    - qrst_n + NET qrst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8920 42 ) N ;
    - lrx_valid + NET lrx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 90000 ) N ;
    - ltx_valid + NET ltx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 91000 ) N ;
    - m_axi_awvalid + NET m_axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 92000 ) N ;
    - qdesc_valid + NET qdesc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100000 182477 ) N ;
    - qcpl_valid + NET qcpl_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 101000 182477 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120000 42 ) N ;
END PINS
END DESIGN
