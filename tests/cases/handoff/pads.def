VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pads_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 1000000 ) ;
ROW ROW_0 CoreSite 350400 340200 N DO 1771 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 350400 653940 FS DO 1771 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
- u_pad_core_clk_i sg13g2_IOPadIn + FIXED ( 300000 140000 ) N ;
- u_pad_vdd sg13g2_IOPadVdd + FIXED ( 500000 140000 ) N ;
- u_pad_mbist_done_o sg13g2_IOPadOut16mA + FIXED ( 300000 680000 ) FS ;
- u_pad_vss sg13g2_IOPadVss + FIXED ( 500000 680000 ) FS ;
- IO_BOND_u_pad_core_clk_i bondpad_70x70 + FIXED ( 305000 70000 ) N ;
- IO_BOND_u_pad_vdd bondpad_70x70 + FIXED ( 505000 70000 ) N ;
- IO_BOND_u_pad_mbist_done_o bondpad_70x70 + FIXED ( 305000 860000 ) N ;
- IO_BOND_u_pad_vss bondpad_70x70 + FIXED ( 505000 860000 ) N ;
- u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 360000 400000 ) N ;
END COMPONENTS
PINS 4 ;
- core_clk_i + NET core_clk_i + DIRECTION INPUT + USE SIGNAL
  + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 340000 105000 ) N ;
- mbist_done_o + NET mbist_done_o + DIRECTION OUTPUT + USE SIGNAL
  + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 340000 895000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
  + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 540000 105000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
  + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 540000 895000 ) N ;
END PINS
BLOCKAGES 5 ;
- LAYER Metal1 RECT ( 1000000 560000 ) ( 1200480 657720 ) ;
- LAYER Metal2 RECT ( 1000000 560000 ) ( 1200480 657720 ) ;
- LAYER Metal3 RECT ( 1000000 560000 ) ( 1200480 657720 ) ;
- LAYER Metal4 RECT ( 1000000 560000 ) ( 1200480 657720 ) ;
- LAYER Metal5 RECT ( 1000000 560000 ) ( 1200480 657720 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
- VDD ( PIN VDD ) ( u_pad_vdd vdd ) ( IO_BOND_u_pad_vdd pad ) + USE POWER ;
- VSS ( PIN VSS ) ( u_pad_vss vss ) ( IO_BOND_u_pad_vss pad ) + USE GROUND ;
END SPECIALNETS
NETS 2 ;
- core_clk_i ( PIN core_clk_i ) ( u_pad_core_clk_i pad ) ( IO_BOND_u_pad_core_clk_i pad ) ;
- mbist_done_o ( PIN mbist_done_o ) ( u_pad_mbist_done_o pad ) ( IO_BOND_u_pad_mbist_done_o pad ) ;
END NETS
END DESIGN
