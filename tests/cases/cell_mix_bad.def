# Four SLVT cells out of ten logic cells, beside fill and a tap that do not count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - slvt_0 INVx2_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - slvt_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2376 2160 ) N ;
    - slvt_2 BUFx4_ASAP7_75t_SL + PLACED ( 2592 2160 ) N ;
    - slvt_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3024 2160 ) N ;
    - rvt_0 INVx2_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - rvt_1 NAND2xp5_ASAP7_75t_R + PLACED ( 4536 2160 ) N ;
    - rvt_2 NOR2xp33_ASAP7_75t_R + PLACED ( 4752 2160 ) N ;
    - lvt_0 INVx2_ASAP7_75t_L + PLACED ( 4968 2160 ) N ;
    - lvt_1 AND2x2_ASAP7_75t_L + PLACED ( 5184 2160 ) N ;
    - lvt_2 XOR2xp5_ASAP7_75t_L + PLACED ( 5616 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 6048 2160 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 6102 2160 ) N ;
    - fill_1 DECAPx4_ASAP7_75t_R + PLACED ( 6156 2160 ) N ;
END COMPONENTS
END DESIGN
