# Fault input for the area report: a buffer under a name that no repair step gives, a spare clock gate
# under a clock gate's name, and an unknown master
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN join_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3312000 2208000 ) ;
ROW ROW_1 CoreSite 20160 20160 N DO 6816 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_ingest.err_ready$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 20160 20160 ) N ;
    - _000001_ sg13g2_nand2_1 + PLACED ( 60000 20160 ) N ;
    - rebuffer1 sg13g2_buf_2 + PLACED ( 70080 20160 ) N ;
    - split2 sg13g2_buf_2 + PLACED ( 80160 20160 ) N ;
    - spare_0.u_cell sg13g2_slgcp_1 + PLACED ( 100320 20160 ) N ;
    - _000002_ sg13g2_nand5_1 + PLACED ( 90240 20160 ) N ;
END COMPONENTS
NETS 2 ;
    - _000010_ ( _000001_ Y ) ( rebuffer1 A ) ;
    - _000011_ ( rebuffer1 X ) ( u_ingest.err_ready$_DFF_PP0_ D ) ;
END NETS
END DESIGN
