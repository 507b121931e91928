VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45000 40000 ) ;
COMPONENTS 50 ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 20000 15000 ) N ;
    - clkgate_0 ICGx1_ASAP7_75t_R + PLACED ( 20000 17000 ) N ;
    - clkbuf_leaf_0 BUFx4_ASAP7_75t_R + PLACED ( 24000 18000 ) N ;
    - scan_en_inv_0 INVx1_ASAP7_75t_R + PLACED ( 16000 20000 ) N ;
    - scan_en_inv_1 INVx2_ASAP7_75t_R + PLACED ( 17000 21000 ) N ;
    - scan_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 30000 25000 ) N ;
    - core_flop SDFHx1_ASAP7_75t_R + PLACED ( 30000 12000 ) N ;
    - logic_nand NAND2x1_ASAP7_75t_R + PLACED ( 35000 12000 ) N ;
    - logic_inv INVx1_ASAP7_75t_R + PLACED ( 10000 5000 ) N ;
    - u_apb_regs.u_revision_bit0.u_low TIELOx1_ASAP7_75t_R + PLACED ( 2000 38000 ) N ;
    - spare00_inv_0 INVx1_ASAP7_75t_R + PLACED ( 25000 5000 ) N ;
    - spare00_inv_1 INVx1_ASAP7_75t_R + PLACED ( 26400 5000 ) N ;
    - spare00_inv_2 INVx2_ASAP7_75t_R + PLACED ( 27800 5000 ) N ;
    - spare00_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 29200 5000 ) N ;
    - spare00_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 30600 5000 ) N ;
    - spare00_buf_2 BUFx4_ASAP7_75t_R + PLACED ( 32000 5000 ) N ;
    - spare00_delay_0 HB4xp67_ASAP7_75t_R + PLACED ( 33400 5000 ) N ;
    - spare00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 34800 5000 ) N ;
    - spare00_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 36200 5000 ) N ;
    - spare00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 37600 5000 ) N ;
    - spare00_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 25000 5270 ) FS ;
    - spare00_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 26400 5270 ) FS ;
    - spare00_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 27800 5270 ) FS ;
    - spare00_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 29200 5270 ) FS ;
    - spare00_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 30600 5270 ) FS ;
    - spare00_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 32000 5270 ) FS ;
    - spare00_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 33400 5270 ) FS ;
    - spare00_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 34800 5270 ) FS ;
    - spare00_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 36200 5270 ) FS ;
    - spare00_tie TIELOx1_ASAP7_75t_R + PLACED ( 37600 5270 ) FS ;
    - spare01_inv_0 INVx1_ASAP7_75t_R + PLACED ( 25000 30000 ) N ;
    - spare01_inv_1 INVx1_ASAP7_75t_R + PLACED ( 26400 30000 ) N ;
    - spare01_inv_2 INVx2_ASAP7_75t_R + PLACED ( 27800 30000 ) N ;
    - spare01_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 29200 30000 ) N ;
    - spare01_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 30600 30000 ) N ;
    - spare01_buf_2 BUFx4_ASAP7_75t_R + PLACED ( 32000 30000 ) N ;
    - spare01_delay_0 HB4xp67_ASAP7_75t_R + PLACED ( 33400 30000 ) N ;
    - spare01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 34800 30000 ) N ;
    - spare01_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 36200 30000 ) N ;
    - spare01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 37600 30000 ) N ;
    - spare01_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 25000 30270 ) FS ;
    - spare01_aoi21_0 AOI21x1_ASAP7_75t_R + PLACED ( 26400 30270 ) FS ;
    - spare01_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 27800 30270 ) FS ;
    - spare01_oai21_0 OAI21x1_ASAP7_75t_R + PLACED ( 29200 30270 ) FS ;
    - spare01_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 30600 30270 ) FS ;
    - spare01_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 32000 30270 ) FS ;
    - spare01_xor2_0 XOR2x2_ASAP7_75t_R + PLACED ( 33400 30270 ) FS ;
    - spare01_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 34800 30270 ) FS ;
    - spare01_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 36200 30270 ) FS ;
    - spare01_tie TIELOx1_ASAP7_75t_R + PLACED ( 37600 30270 ) FS ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 44988 10076 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 44988 10316 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 44988 10556 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 44988 10796 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 44988 11036 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 44988 11276 ) N ;
    - out_flag + NET out_flag + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 44988 11516 ) N ;
END PINS
NETS 20 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0 A ) ;
    - clk_trunk ( clkbuf_0 Y ) ( clkgate_0 CLK ) ;
    - clk_gated ( clkgate_0 GCLK ) ( clkbuf_leaf_0 A ) ;
    - clk_leaf ( clkbuf_leaf_0 Y ) ( core_flop CLK ) ( spare00_flop_0 CLK ) ( spare00_flop_1 CLK )
      ( spare01_flop_0 CLK ) ( spare01_flop_1 CLK ) ;
    - in_valid ( PIN in_valid ) ( clkgate_0 ENA ) ( logic_nand A ) ( spare01_nand2_1 A ) ;
    - scan_en ( PIN scan_en ) ( scan_en_inv_0 A ) ( clkgate_0 SE ) ;
    - scan_en_inverted ( scan_en_inv_0 Y ) ( scan_en_inv_1 A ) ;
    - scan_en_leaf ( scan_en_inv_1 Y ) ( core_flop SE ) ( spare00_flop_0 SE ) ( spare00_flop_1 SE )
      ( spare01_flop_0 SE ) ( spare01_flop_1 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) ;
    - core_q ( core_flop QN ) ( logic_nand B ) ( logic_inv A ) ( spare00_flop_0 SI ) ( spare01_nand2_1 B ) ;
    - core_d ( logic_nand Y ) ( core_flop D ) ;
    - out_valid ( logic_inv Y ) ( PIN out_valid ) ;
    - chain_1 ( spare00_flop_0 QN ) ( scan_buf_0 A ) ;
    - chain_2 ( scan_buf_0 Y ) ( spare00_flop_1 SI ) ;
    - chain_3 ( spare00_flop_1 QN ) ( spare01_flop_0 SI ) ;
    - chain_4 ( spare01_flop_0 QN ) ( spare01_flop_1 SI ) ;
    - scan_out[0] ( spare01_flop_1 QN ) ( PIN scan_out[0] ) ;
    - out_flag ( spare01_nand2_1 Y ) ( PIN out_flag ) ;
    - spare00_tie_low ( spare00_tie L )
      ( spare00_inv_0 A ) ( spare00_inv_1 A ) ( spare00_inv_2 A )
      ( spare00_buf_0 A ) ( spare00_buf_1 A ) ( spare00_buf_2 A ) ( spare00_delay_0 A )
      ( spare00_nand2_0 A ) ( spare00_nand2_0 B ) ( spare00_nand2_1 A ) ( spare00_nand2_1 B )
      ( spare00_nor2_0 A ) ( spare00_nor2_0 B ) ( spare00_nor2_1 A ) ( spare00_nor2_1 B )
      ( spare00_aoi21_0 A1 ) ( spare00_aoi21_0 A2 ) ( spare00_aoi21_0 B )
      ( spare00_aoi22_0 A1 ) ( spare00_aoi22_0 A2 ) ( spare00_aoi22_0 B1 ) ( spare00_aoi22_0 B2 )
      ( spare00_oai21_0 A1 ) ( spare00_oai21_0 A2 ) ( spare00_oai21_0 B )
      ( spare00_oai22_0 A1 ) ( spare00_oai22_0 A2 ) ( spare00_oai22_0 B1 ) ( spare00_oai22_0 B2 )
      ( spare00_ao22_0 A1 ) ( spare00_ao22_0 A2 ) ( spare00_ao22_0 B1 ) ( spare00_ao22_0 B2 )
      ( spare00_xor2_0 A ) ( spare00_xor2_0 B ) ( spare00_flop_0 D ) ( spare00_flop_1 D ) ;
    - spare01_tie_low ( spare01_tie L )
      ( spare01_inv_0 A ) ( spare01_inv_1 A ) ( spare01_inv_2 A )
      ( spare01_buf_0 A ) ( spare01_buf_1 A ) ( spare01_buf_2 A ) ( spare01_delay_0 A )
      ( spare01_nand2_0 A ) ( spare01_nand2_0 B )
      ( spare01_nor2_0 A ) ( spare01_nor2_0 B ) ( spare01_nor2_1 A ) ( spare01_nor2_1 B )
      ( spare01_aoi21_0 A1 ) ( spare01_aoi21_0 A2 ) ( spare01_aoi21_0 B )
      ( spare01_aoi22_0 A1 ) ( spare01_aoi22_0 A2 ) ( spare01_aoi22_0 B1 ) ( spare01_aoi22_0 B2 )
      ( spare01_oai21_0 A1 ) ( spare01_oai21_0 A2 ) ( spare01_oai21_0 B )
      ( spare01_oai22_0 A1 ) ( spare01_oai22_0 A2 ) ( spare01_oai22_0 B1 ) ( spare01_oai22_0 B2 )
      ( spare01_ao22_0 A1 ) ( spare01_ao22_0 A2 ) ( spare01_ao22_0 B1 ) ( spare01_ao22_0 B2 )
      ( spare01_xor2_0 A ) ( spare01_xor2_0 B ) ( spare01_flop_0 D ) ( spare01_flop_1 D ) ;
END NETS
END DESIGN
