VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN census_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 34560 22680 ) ;
ROW ROW_0 CoreSite 7680 7560 FS DO 40 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 N DO 40 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
- _1_ sg13g2_nand2_1 + PLACED ( 7680 7560 ) FS ;
- _2_ sg13g2_dfrbpq_1 + PLACED ( 10080 11340 ) N ;
- clkbuf_0_clk sg13g2_buf_2 + SOURCE TIMING + PLACED ( 7680 11340 ) N ;
- hold1 sg13g2_dlygate4sd1_1 + SOURCE TIMING + PLACED ( 9600 7560 ) FS ;
- spare_0_nand2_1 sg13g2_nand2_1 + PLACED ( 13440 7560 ) FS ;
- DECAP_0 sg13g2_decap_4 + SOURCE DIST + PLACED ( 15360 7560 ) FS ;
- FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 17280 7560 ) FS ;
- u_odd ctr_mystery_1 + PLACED ( 23040 11340 ) N ;
END COMPONENTS
END DESIGN
