# A square floorplan with a few cells, far from the 1.2:1 outline and 54% utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 19170 FS DO 320 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_inv INVx2_ASAP7_75t_R ;
    - u_nand NAND2xp5_ASAP7_75t_R ;
    - u_flop DFFHQNx1_ASAP7_75t_R ;
    - u_buf BUFx4_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN
