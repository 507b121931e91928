VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 160000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3650 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 157950 FS DO 3650 BY 1 STEP 54 0 ;
REGIONS 4 ;
    - lane0 ( 54000 140000 ) ( 62000 156000 ) ;
    - lane1 ( 36000 74000 ) ( 62000 86000 ) ;
    - lane2 ( 54000 60000 ) ( 62000 74000 ) ;
    - lane3 ( 54000 20000 ) ( 62000 36000 ) ;
END REGIONS
COMPONENTS 63 ;
    - u_bank0 rob_bank + FIXED ( 4000 86000 ) N ;
    - u_bank1 rob_bank + FIXED ( 4000 4000 ) N ;
    - u_bank2 rob_bank + FIXED ( 146000 86000 ) N ;
    - u_bank3 rob_bank + FIXED ( 146000 4000 ) N ;
    - logic_inv INVx1_ASAP7_75t_R + PLACED ( 90000 60000 ) N ;
    - spare00_inv_0 INVx1_ASAP7_75t_R + PLACED ( 95000 40000 ) N ;
    - spare00_inv_1 INVx1_ASAP7_75t_R + PLACED ( 96400 40000 ) N ;
    - spare00_inv_2 INVx2_ASAP7_75t_R + PLACED ( 97800 40000 ) N ;
    - spare00_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 99200 40000 ) N ;
    - spare00_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 100600 40000 ) N ;
    - spare00_buf_2 BUFx4_ASAP7_75t_R + PLACED ( 102000 40000 ) N ;
    - spare00_delay_0 HB4xp67_ASAP7_75t_R + PLACED ( 103400 40000 ) N ;
    - spare00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 104800 40000 ) N ;
    - spare00_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 106200 40000 ) N ;
    - spare00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 107600 40000 ) N ;
    - spare00_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 95000 40270 ) FS ;
    - spare00_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 96400 40270 ) FS ;
    - spare00_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 97800 40270 ) FS ;
    - spare00_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 99200 40270 ) FS ;
    - spare00_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 100600 40270 ) FS ;
    - spare00_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 102000 40270 ) FS ;
    - spare00_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 103400 40270 ) FS ;
    - spare00_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 104800 40270 ) FS ;
    - spare00_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 106200 40270 ) FS ;
    - spare00_tie TIELOx1_ASAP7_75t_R + PLACED ( 107600 40270 ) FS ;
    - spare01_inv_0 INVx1_ASAP7_75t_R + PLACED ( 14000 80000 ) N ;
    - spare01_inv_1 INVx1_ASAP7_75t_R + PLACED ( 15400 80000 ) N ;
    - spare01_inv_2 INVx2_ASAP7_75t_R + PLACED ( 16800 80000 ) N ;
    - spare01_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 18200 80000 ) N ;
    - spare01_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 19600 80000 ) N ;
    - spare01_buf_2 BUFx4_ASAP7_75t_R + PLACED ( 21000 80000 ) N ;
    - spare01_delay_0 HB4xp67_ASAP7_75t_R + PLACED ( 22400 80000 ) N ;
    - spare01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 23800 80000 ) N ;
    - spare01_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 25200 80000 ) N ;
    - spare01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 26600 80000 ) N ;
    - spare01_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 14000 80270 ) FS ;
    - spare01_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 15400 80270 ) FS ;
    - spare01_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 16800 80270 ) FS ;
    - spare01_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 18200 80270 ) FS ;
    - spare01_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 19600 80270 ) FS ;
    - spare01_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 21000 80270 ) FS ;
    - spare01_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 22400 80270 ) FS ;
    - spare01_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 23800 80270 ) FS ;
    - spare01_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 25200 80270 ) FS ;
    - spare01_tie TIELOx1_ASAP7_75t_R + PLACED ( 26600 80270 ) FS ;
    - spare02_inv_0 INVx1_ASAP7_75t_R + PLACED ( 158600 80000 ) N ;
    - spare02_inv_1 INVx2_ASAP7_75t_R + PLACED ( 160000 80000 ) N ;
    - spare02_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 161400 80000 ) N ;
    - spare02_buf_1 BUFx4_ASAP7_75t_R + PLACED ( 162800 80000 ) N ;
    - spare02_delay_0 HB4xp67_ASAP7_75t_R + PLACED ( 164200 80000 ) N ;
    - spare02_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 165600 80000 ) N ;
    - spare02_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 167000 80000 ) N ;
    - spare02_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 168400 80000 ) N ;
    - spare02_tie TIELOx1_ASAP7_75t_R + PLACED ( 169800 80000 ) N ;
    - spare03_inv_0 INVx1_ASAP7_75t_R + PLACED ( 24000 157950 ) FS ;
    - spare03_inv_1 INVx2_ASAP7_75t_R + PLACED ( 25400 157950 ) FS ;
    - spare03_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 26800 157950 ) FS ;
    - spare03_buf_1 BUFx4_ASAP7_75t_R + PLACED ( 28200 157950 ) FS ;
    - spare03_delay_0 HB4xp67_ASAP7_75t_R + PLACED ( 29600 157950 ) FS ;
    - spare03_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 31000 157950 ) FS ;
    - spare03_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 32400 157950 ) FS ;
    - spare03_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 33800 157950 ) FS ;
    - spare03_tie TIELOx1_ASAP7_75t_R + PLACED ( 35200 157950 ) FS ;
END COMPONENTS
END DESIGN
