VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hoiho_ctw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 N DO 1200 BY 1 STEP 54 0 ;
COMPONENTS 245 ;
    - spare_c0_tie TIELOx1_ASAP7_75t_R + FIXED ( 4000 2700 ) N ;
    - spare_c0_inv_0 INVx1_ASAP7_75t_R + FIXED ( 4648 2700 ) N ;
    - spare_c0_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 5296 2700 ) N ;
    - spare_c0_nor2_2 NOR2x1_ASAP7_75t_R + FIXED ( 5944 2700 ) N ;
    - spare_c0_aoi22_3 AOI22x1_ASAP7_75t_R + FIXED ( 6592 2700 ) N ;
    - u_logic_0 NAND2x1_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - u_logic_1 NAND2x1_ASAP7_75t_R + PLACED ( 20540 0 ) N ;
    - u_logic_2 NAND2x1_ASAP7_75t_R + PLACED ( 21080 0 ) N ;
    - u_logic_3 NAND2x1_ASAP7_75t_R + PLACED ( 21620 0 ) N ;
    - u_logic_4 NAND2x1_ASAP7_75t_R + PLACED ( 22160 0 ) N ;
    - u_logic_5 NAND2x1_ASAP7_75t_R + PLACED ( 22700 0 ) N ;
    - u_logic_6 NAND2x1_ASAP7_75t_R + PLACED ( 23240 0 ) N ;
    - u_logic_7 NAND2x1_ASAP7_75t_R + PLACED ( 23780 0 ) N ;
    - u_logic_8 NAND2x1_ASAP7_75t_R + PLACED ( 24320 0 ) N ;
    - u_logic_9 NAND2x1_ASAP7_75t_R + PLACED ( 24860 0 ) N ;
    - u_logic_10 NAND2x1_ASAP7_75t_R + PLACED ( 25400 0 ) N ;
    - u_logic_11 NAND2x1_ASAP7_75t_R + PLACED ( 25940 0 ) N ;
    - u_logic_12 NAND2x1_ASAP7_75t_R + PLACED ( 26480 0 ) N ;
    - u_logic_13 NAND2x1_ASAP7_75t_R + PLACED ( 27020 0 ) N ;
    - u_logic_14 NAND2x1_ASAP7_75t_R + PLACED ( 27560 0 ) N ;
    - u_logic_15 NAND2x1_ASAP7_75t_R + PLACED ( 28100 0 ) N ;
    - u_logic_16 NAND2x1_ASAP7_75t_R + PLACED ( 28640 0 ) N ;
    - u_logic_17 NAND2x1_ASAP7_75t_R + PLACED ( 29180 0 ) N ;
    - u_logic_18 NAND2x1_ASAP7_75t_R + PLACED ( 29720 0 ) N ;
    - u_logic_19 NAND2x1_ASAP7_75t_R + PLACED ( 30260 0 ) N ;
    - u_logic_20 NAND2x1_ASAP7_75t_R + PLACED ( 30800 0 ) N ;
    - u_logic_21 NAND2x1_ASAP7_75t_R + PLACED ( 31340 0 ) N ;
    - u_logic_22 NAND2x1_ASAP7_75t_R + PLACED ( 31880 0 ) N ;
    - u_logic_23 NAND2x1_ASAP7_75t_R + PLACED ( 32420 0 ) N ;
    - u_logic_24 NAND2x1_ASAP7_75t_R + PLACED ( 32960 0 ) N ;
    - u_logic_25 NAND2x1_ASAP7_75t_R + PLACED ( 33500 0 ) N ;
    - u_logic_26 NAND2x1_ASAP7_75t_R + PLACED ( 34040 0 ) N ;
    - u_logic_27 NAND2x1_ASAP7_75t_R + PLACED ( 34580 0 ) N ;
    - u_logic_28 NAND2x1_ASAP7_75t_R + PLACED ( 35120 0 ) N ;
    - u_logic_29 NAND2x1_ASAP7_75t_R + PLACED ( 35660 0 ) N ;
    - u_logic_30 NAND2x1_ASAP7_75t_R + PLACED ( 36200 0 ) N ;
    - u_logic_31 NAND2x1_ASAP7_75t_R + PLACED ( 36740 0 ) N ;
    - u_logic_32 NAND2x1_ASAP7_75t_R + PLACED ( 37280 0 ) N ;
    - u_logic_33 NAND2x1_ASAP7_75t_R + PLACED ( 37820 0 ) N ;
    - u_logic_34 NAND2x1_ASAP7_75t_R + PLACED ( 38360 0 ) N ;
    - u_logic_35 NAND2x1_ASAP7_75t_R + PLACED ( 38900 0 ) N ;
    - u_logic_36 NAND2x1_ASAP7_75t_R + PLACED ( 39440 0 ) N ;
    - u_logic_37 NAND2x1_ASAP7_75t_R + PLACED ( 39980 0 ) N ;
    - u_logic_38 NAND2x1_ASAP7_75t_R + PLACED ( 40520 0 ) N ;
    - u_logic_39 NAND2x1_ASAP7_75t_R + PLACED ( 41060 0 ) N ;
    - u_logic_40 NAND2x1_ASAP7_75t_R + PLACED ( 41600 0 ) N ;
    - u_logic_41 NAND2x1_ASAP7_75t_R + PLACED ( 42140 0 ) N ;
    - u_logic_42 NAND2x1_ASAP7_75t_R + PLACED ( 42680 0 ) N ;
    - u_logic_43 NAND2x1_ASAP7_75t_R + PLACED ( 43220 0 ) N ;
    - u_logic_44 NAND2x1_ASAP7_75t_R + PLACED ( 43760 0 ) N ;
    - u_logic_45 NAND2x1_ASAP7_75t_R + PLACED ( 44300 0 ) N ;
    - u_logic_46 NAND2x1_ASAP7_75t_R + PLACED ( 44840 0 ) N ;
    - u_logic_47 NAND2x1_ASAP7_75t_R + PLACED ( 45380 0 ) N ;
    - u_logic_48 NAND2x1_ASAP7_75t_R + PLACED ( 45920 0 ) N ;
    - u_logic_49 NAND2x1_ASAP7_75t_R + PLACED ( 46460 0 ) N ;
    - u_logic_50 NAND2x1_ASAP7_75t_R + PLACED ( 47000 0 ) N ;
    - u_logic_51 NAND2x1_ASAP7_75t_R + PLACED ( 47540 0 ) N ;
    - u_logic_52 NAND2x1_ASAP7_75t_R + PLACED ( 48080 0 ) N ;
    - u_logic_53 NAND2x1_ASAP7_75t_R + PLACED ( 48620 0 ) N ;
    - u_logic_54 NAND2x1_ASAP7_75t_R + PLACED ( 49160 0 ) N ;
    - u_logic_55 NAND2x1_ASAP7_75t_R + PLACED ( 49700 0 ) N ;
    - u_logic_56 NAND2x1_ASAP7_75t_R + PLACED ( 50240 0 ) N ;
    - u_logic_57 NAND2x1_ASAP7_75t_R + PLACED ( 50780 0 ) N ;
    - u_logic_58 NAND2x1_ASAP7_75t_R + PLACED ( 51320 0 ) N ;
    - u_logic_59 NAND2x1_ASAP7_75t_R + PLACED ( 51860 0 ) N ;
    - u_logic_60 NAND2x1_ASAP7_75t_R + PLACED ( 52400 0 ) N ;
    - u_logic_61 NAND2x1_ASAP7_75t_R + PLACED ( 52940 0 ) N ;
    - u_logic_62 NAND2x1_ASAP7_75t_R + PLACED ( 53480 0 ) N ;
    - u_logic_63 NAND2x1_ASAP7_75t_R + PLACED ( 54020 0 ) N ;
    - u_logic_64 NAND2x1_ASAP7_75t_R + PLACED ( 54560 0 ) N ;
    - u_logic_65 NAND2x1_ASAP7_75t_R + PLACED ( 55100 0 ) N ;
    - u_logic_66 NAND2x1_ASAP7_75t_R + PLACED ( 55640 0 ) N ;
    - u_logic_67 NAND2x1_ASAP7_75t_R + PLACED ( 56180 0 ) N ;
    - u_logic_68 NAND2x1_ASAP7_75t_R + PLACED ( 56720 0 ) N ;
    - u_logic_69 NAND2x1_ASAP7_75t_R + PLACED ( 57260 0 ) N ;
    - u_logic_70 NAND2x1_ASAP7_75t_R + PLACED ( 57800 0 ) N ;
    - u_logic_71 NAND2x1_ASAP7_75t_R + PLACED ( 58340 0 ) N ;
    - u_logic_72 NAND2x1_ASAP7_75t_R + PLACED ( 58880 0 ) N ;
    - u_logic_73 NAND2x1_ASAP7_75t_R + PLACED ( 59420 0 ) N ;
    - u_logic_74 NAND2x1_ASAP7_75t_R + PLACED ( 59960 0 ) N ;
    - u_logic_75 NAND2x1_ASAP7_75t_R + PLACED ( 60500 0 ) N ;
    - u_logic_76 NAND2x1_ASAP7_75t_R + PLACED ( 61040 0 ) N ;
    - u_logic_77 NAND2x1_ASAP7_75t_R + PLACED ( 61580 0 ) N ;
    - u_logic_78 NAND2x1_ASAP7_75t_R + PLACED ( 62120 0 ) N ;
    - u_logic_79 NAND2x1_ASAP7_75t_R + PLACED ( 62660 0 ) N ;
    - u_logic_80 NAND2x1_ASAP7_75t_R + PLACED ( 20000 270 ) N ;
    - u_logic_81 NAND2x1_ASAP7_75t_R + PLACED ( 20540 270 ) N ;
    - u_logic_82 NAND2x1_ASAP7_75t_R + PLACED ( 21080 270 ) N ;
    - u_logic_83 NAND2x1_ASAP7_75t_R + PLACED ( 21620 270 ) N ;
    - u_logic_84 NAND2x1_ASAP7_75t_R + PLACED ( 22160 270 ) N ;
    - u_logic_85 NAND2x1_ASAP7_75t_R + PLACED ( 22700 270 ) N ;
    - u_logic_86 NAND2x1_ASAP7_75t_R + PLACED ( 23240 270 ) N ;
    - u_logic_87 NAND2x1_ASAP7_75t_R + PLACED ( 23780 270 ) N ;
    - u_logic_88 NAND2x1_ASAP7_75t_R + PLACED ( 24320 270 ) N ;
    - u_logic_89 NAND2x1_ASAP7_75t_R + PLACED ( 24860 270 ) N ;
    - u_logic_90 NAND2x1_ASAP7_75t_R + PLACED ( 25400 270 ) N ;
    - u_logic_91 NAND2x1_ASAP7_75t_R + PLACED ( 25940 270 ) N ;
    - u_logic_92 NAND2x1_ASAP7_75t_R + PLACED ( 26480 270 ) N ;
    - u_logic_93 NAND2x1_ASAP7_75t_R + PLACED ( 27020 270 ) N ;
    - u_logic_94 NAND2x1_ASAP7_75t_R + PLACED ( 27560 270 ) N ;
    - u_logic_95 NAND2x1_ASAP7_75t_R + PLACED ( 28100 270 ) N ;
    - u_logic_96 NAND2x1_ASAP7_75t_R + PLACED ( 28640 270 ) N ;
    - u_logic_97 NAND2x1_ASAP7_75t_R + PLACED ( 29180 270 ) N ;
    - u_logic_98 NAND2x1_ASAP7_75t_R + PLACED ( 29720 270 ) N ;
    - u_logic_99 NAND2x1_ASAP7_75t_R + PLACED ( 30260 270 ) N ;
    - u_logic_100 NAND2x1_ASAP7_75t_R + PLACED ( 30800 270 ) N ;
    - u_logic_101 NAND2x1_ASAP7_75t_R + PLACED ( 31340 270 ) N ;
    - u_logic_102 NAND2x1_ASAP7_75t_R + PLACED ( 31880 270 ) N ;
    - u_logic_103 NAND2x1_ASAP7_75t_R + PLACED ( 32420 270 ) N ;
    - u_logic_104 NAND2x1_ASAP7_75t_R + PLACED ( 32960 270 ) N ;
    - u_logic_105 NAND2x1_ASAP7_75t_R + PLACED ( 33500 270 ) N ;
    - u_logic_106 NAND2x1_ASAP7_75t_R + PLACED ( 34040 270 ) N ;
    - u_logic_107 NAND2x1_ASAP7_75t_R + PLACED ( 34580 270 ) N ;
    - u_logic_108 NAND2x1_ASAP7_75t_R + PLACED ( 35120 270 ) N ;
    - u_logic_109 NAND2x1_ASAP7_75t_R + PLACED ( 35660 270 ) N ;
    - u_logic_110 NAND2x1_ASAP7_75t_R + PLACED ( 36200 270 ) N ;
    - u_logic_111 NAND2x1_ASAP7_75t_R + PLACED ( 36740 270 ) N ;
    - u_logic_112 NAND2x1_ASAP7_75t_R + PLACED ( 37280 270 ) N ;
    - u_logic_113 NAND2x1_ASAP7_75t_R + PLACED ( 37820 270 ) N ;
    - u_logic_114 NAND2x1_ASAP7_75t_R + PLACED ( 38360 270 ) N ;
    - u_logic_115 NAND2x1_ASAP7_75t_R + PLACED ( 38900 270 ) N ;
    - u_logic_116 NAND2x1_ASAP7_75t_R + PLACED ( 39440 270 ) N ;
    - u_logic_117 NAND2x1_ASAP7_75t_R + PLACED ( 39980 270 ) N ;
    - u_logic_118 NAND2x1_ASAP7_75t_R + PLACED ( 40520 270 ) N ;
    - u_logic_119 NAND2x1_ASAP7_75t_R + PLACED ( 41060 270 ) N ;
    - u_logic_120 NAND2x1_ASAP7_75t_R + PLACED ( 41600 270 ) N ;
    - u_logic_121 NAND2x1_ASAP7_75t_R + PLACED ( 42140 270 ) N ;
    - u_logic_122 NAND2x1_ASAP7_75t_R + PLACED ( 42680 270 ) N ;
    - u_logic_123 NAND2x1_ASAP7_75t_R + PLACED ( 43220 270 ) N ;
    - u_logic_124 NAND2x1_ASAP7_75t_R + PLACED ( 43760 270 ) N ;
    - u_logic_125 NAND2x1_ASAP7_75t_R + PLACED ( 44300 270 ) N ;
    - u_logic_126 NAND2x1_ASAP7_75t_R + PLACED ( 44840 270 ) N ;
    - u_logic_127 NAND2x1_ASAP7_75t_R + PLACED ( 45380 270 ) N ;
    - u_logic_128 NAND2x1_ASAP7_75t_R + PLACED ( 45920 270 ) N ;
    - u_logic_129 NAND2x1_ASAP7_75t_R + PLACED ( 46460 270 ) N ;
    - u_logic_130 NAND2x1_ASAP7_75t_R + PLACED ( 47000 270 ) N ;
    - u_logic_131 NAND2x1_ASAP7_75t_R + PLACED ( 47540 270 ) N ;
    - u_logic_132 NAND2x1_ASAP7_75t_R + PLACED ( 48080 270 ) N ;
    - u_logic_133 NAND2x1_ASAP7_75t_R + PLACED ( 48620 270 ) N ;
    - u_logic_134 NAND2x1_ASAP7_75t_R + PLACED ( 49160 270 ) N ;
    - u_logic_135 NAND2x1_ASAP7_75t_R + PLACED ( 49700 270 ) N ;
    - u_logic_136 NAND2x1_ASAP7_75t_R + PLACED ( 50240 270 ) N ;
    - u_logic_137 NAND2x1_ASAP7_75t_R + PLACED ( 50780 270 ) N ;
    - u_logic_138 NAND2x1_ASAP7_75t_R + PLACED ( 51320 270 ) N ;
    - u_logic_139 NAND2x1_ASAP7_75t_R + PLACED ( 51860 270 ) N ;
    - u_logic_140 NAND2x1_ASAP7_75t_R + PLACED ( 52400 270 ) N ;
    - u_logic_141 NAND2x1_ASAP7_75t_R + PLACED ( 52940 270 ) N ;
    - u_logic_142 NAND2x1_ASAP7_75t_R + PLACED ( 53480 270 ) N ;
    - u_logic_143 NAND2x1_ASAP7_75t_R + PLACED ( 54020 270 ) N ;
    - u_logic_144 NAND2x1_ASAP7_75t_R + PLACED ( 54560 270 ) N ;
    - u_logic_145 NAND2x1_ASAP7_75t_R + PLACED ( 55100 270 ) N ;
    - u_logic_146 NAND2x1_ASAP7_75t_R + PLACED ( 55640 270 ) N ;
    - u_logic_147 NAND2x1_ASAP7_75t_R + PLACED ( 56180 270 ) N ;
    - u_logic_148 NAND2x1_ASAP7_75t_R + PLACED ( 56720 270 ) N ;
    - u_logic_149 NAND2x1_ASAP7_75t_R + PLACED ( 57260 270 ) N ;
    - u_logic_150 NAND2x1_ASAP7_75t_R + PLACED ( 57800 270 ) N ;
    - u_logic_151 NAND2x1_ASAP7_75t_R + PLACED ( 58340 270 ) N ;
    - u_logic_152 NAND2x1_ASAP7_75t_R + PLACED ( 58880 270 ) N ;
    - u_logic_153 NAND2x1_ASAP7_75t_R + PLACED ( 59420 270 ) N ;
    - u_logic_154 NAND2x1_ASAP7_75t_R + PLACED ( 59960 270 ) N ;
    - u_logic_155 NAND2x1_ASAP7_75t_R + PLACED ( 60500 270 ) N ;
    - u_logic_156 NAND2x1_ASAP7_75t_R + PLACED ( 61040 270 ) N ;
    - u_logic_157 NAND2x1_ASAP7_75t_R + PLACED ( 61580 270 ) N ;
    - u_logic_158 NAND2x1_ASAP7_75t_R + PLACED ( 62120 270 ) N ;
    - u_logic_159 NAND2x1_ASAP7_75t_R + PLACED ( 62660 270 ) N ;
    - u_logic_160 NAND2x1_ASAP7_75t_R + PLACED ( 20000 540 ) N ;
    - u_logic_161 NAND2x1_ASAP7_75t_R + PLACED ( 20540 540 ) N ;
    - u_logic_162 NAND2x1_ASAP7_75t_R + PLACED ( 21080 540 ) N ;
    - u_logic_163 NAND2x1_ASAP7_75t_R + PLACED ( 21620 540 ) N ;
    - u_logic_164 NAND2x1_ASAP7_75t_R + PLACED ( 22160 540 ) N ;
    - u_logic_165 NAND2x1_ASAP7_75t_R + PLACED ( 22700 540 ) N ;
    - u_logic_166 NAND2x1_ASAP7_75t_R + PLACED ( 23240 540 ) N ;
    - u_logic_167 NAND2x1_ASAP7_75t_R + PLACED ( 23780 540 ) N ;
    - u_logic_168 NAND2x1_ASAP7_75t_R + PLACED ( 24320 540 ) N ;
    - u_logic_169 NAND2x1_ASAP7_75t_R + PLACED ( 24860 540 ) N ;
    - u_logic_170 NAND2x1_ASAP7_75t_R + PLACED ( 25400 540 ) N ;
    - u_logic_171 NAND2x1_ASAP7_75t_R + PLACED ( 25940 540 ) N ;
    - u_logic_172 NAND2x1_ASAP7_75t_R + PLACED ( 26480 540 ) N ;
    - u_logic_173 NAND2x1_ASAP7_75t_R + PLACED ( 27020 540 ) N ;
    - u_logic_174 NAND2x1_ASAP7_75t_R + PLACED ( 27560 540 ) N ;
    - u_logic_175 NAND2x1_ASAP7_75t_R + PLACED ( 28100 540 ) N ;
    - u_logic_176 NAND2x1_ASAP7_75t_R + PLACED ( 28640 540 ) N ;
    - u_logic_177 NAND2x1_ASAP7_75t_R + PLACED ( 29180 540 ) N ;
    - u_logic_178 NAND2x1_ASAP7_75t_R + PLACED ( 29720 540 ) N ;
    - u_logic_179 NAND2x1_ASAP7_75t_R + PLACED ( 30260 540 ) N ;
    - u_logic_180 NAND2x1_ASAP7_75t_R + PLACED ( 30800 540 ) N ;
    - u_logic_181 NAND2x1_ASAP7_75t_R + PLACED ( 31340 540 ) N ;
    - u_logic_182 NAND2x1_ASAP7_75t_R + PLACED ( 31880 540 ) N ;
    - u_logic_183 NAND2x1_ASAP7_75t_R + PLACED ( 32420 540 ) N ;
    - u_logic_184 NAND2x1_ASAP7_75t_R + PLACED ( 32960 540 ) N ;
    - u_logic_185 NAND2x1_ASAP7_75t_R + PLACED ( 33500 540 ) N ;
    - u_logic_186 NAND2x1_ASAP7_75t_R + PLACED ( 34040 540 ) N ;
    - u_logic_187 NAND2x1_ASAP7_75t_R + PLACED ( 34580 540 ) N ;
    - u_logic_188 NAND2x1_ASAP7_75t_R + PLACED ( 35120 540 ) N ;
    - u_logic_189 NAND2x1_ASAP7_75t_R + PLACED ( 35660 540 ) N ;
    - u_logic_190 NAND2x1_ASAP7_75t_R + PLACED ( 36200 540 ) N ;
    - u_logic_191 NAND2x1_ASAP7_75t_R + PLACED ( 36740 540 ) N ;
    - u_logic_192 NAND2x1_ASAP7_75t_R + PLACED ( 37280 540 ) N ;
    - u_logic_193 NAND2x1_ASAP7_75t_R + PLACED ( 37820 540 ) N ;
    - u_logic_194 NAND2x1_ASAP7_75t_R + PLACED ( 38360 540 ) N ;
    - u_logic_195 NAND2x1_ASAP7_75t_R + PLACED ( 38900 540 ) N ;
    - u_logic_196 NAND2x1_ASAP7_75t_R + PLACED ( 39440 540 ) N ;
    - u_logic_197 NAND2x1_ASAP7_75t_R + PLACED ( 39980 540 ) N ;
    - u_logic_198 NAND2x1_ASAP7_75t_R + PLACED ( 40520 540 ) N ;
    - u_logic_199 NAND2x1_ASAP7_75t_R + PLACED ( 41060 540 ) N ;
    - u_logic_200 NAND2x1_ASAP7_75t_R + PLACED ( 41600 540 ) N ;
    - u_logic_201 NAND2x1_ASAP7_75t_R + PLACED ( 42140 540 ) N ;
    - u_logic_202 NAND2x1_ASAP7_75t_R + PLACED ( 42680 540 ) N ;
    - u_logic_203 NAND2x1_ASAP7_75t_R + PLACED ( 43220 540 ) N ;
    - u_logic_204 NAND2x1_ASAP7_75t_R + PLACED ( 43760 540 ) N ;
    - u_logic_205 NAND2x1_ASAP7_75t_R + PLACED ( 44300 540 ) N ;
    - u_logic_206 NAND2x1_ASAP7_75t_R + PLACED ( 44840 540 ) N ;
    - u_logic_207 NAND2x1_ASAP7_75t_R + PLACED ( 45380 540 ) N ;
    - u_logic_208 NAND2x1_ASAP7_75t_R + PLACED ( 45920 540 ) N ;
    - u_logic_209 NAND2x1_ASAP7_75t_R + PLACED ( 46460 540 ) N ;
    - u_logic_210 NAND2x1_ASAP7_75t_R + PLACED ( 47000 540 ) N ;
    - u_logic_211 NAND2x1_ASAP7_75t_R + PLACED ( 47540 540 ) N ;
    - u_logic_212 NAND2x1_ASAP7_75t_R + PLACED ( 48080 540 ) N ;
    - u_logic_213 NAND2x1_ASAP7_75t_R + PLACED ( 48620 540 ) N ;
    - u_logic_214 NAND2x1_ASAP7_75t_R + PLACED ( 49160 540 ) N ;
    - u_logic_215 NAND2x1_ASAP7_75t_R + PLACED ( 49700 540 ) N ;
    - u_logic_216 NAND2x1_ASAP7_75t_R + PLACED ( 50240 540 ) N ;
    - u_logic_217 NAND2x1_ASAP7_75t_R + PLACED ( 50780 540 ) N ;
    - u_logic_218 NAND2x1_ASAP7_75t_R + PLACED ( 51320 540 ) N ;
    - u_logic_219 NAND2x1_ASAP7_75t_R + PLACED ( 51860 540 ) N ;
    - u_logic_220 NAND2x1_ASAP7_75t_R + PLACED ( 52400 540 ) N ;
    - u_logic_221 NAND2x1_ASAP7_75t_R + PLACED ( 52940 540 ) N ;
    - u_logic_222 NAND2x1_ASAP7_75t_R + PLACED ( 53480 540 ) N ;
    - u_logic_223 NAND2x1_ASAP7_75t_R + PLACED ( 54020 540 ) N ;
    - u_logic_224 NAND2x1_ASAP7_75t_R + PLACED ( 54560 540 ) N ;
    - u_logic_225 NAND2x1_ASAP7_75t_R + PLACED ( 55100 540 ) N ;
    - u_logic_226 NAND2x1_ASAP7_75t_R + PLACED ( 55640 540 ) N ;
    - u_logic_227 NAND2x1_ASAP7_75t_R + PLACED ( 56180 540 ) N ;
    - u_logic_228 NAND2x1_ASAP7_75t_R + PLACED ( 56720 540 ) N ;
    - u_logic_229 NAND2x1_ASAP7_75t_R + PLACED ( 57260 540 ) N ;
    - u_logic_230 NAND2x1_ASAP7_75t_R + PLACED ( 57800 540 ) N ;
    - u_logic_231 NAND2x1_ASAP7_75t_R + PLACED ( 58340 540 ) N ;
    - u_logic_232 NAND2x1_ASAP7_75t_R + PLACED ( 58880 540 ) N ;
    - u_logic_233 NAND2x1_ASAP7_75t_R + PLACED ( 59420 540 ) N ;
    - u_logic_234 NAND2x1_ASAP7_75t_R + PLACED ( 59960 540 ) N ;
    - u_logic_235 NAND2x1_ASAP7_75t_R + PLACED ( 60500 540 ) N ;
    - u_logic_236 NAND2x1_ASAP7_75t_R + PLACED ( 61040 540 ) N ;
    - u_logic_237 NAND2x1_ASAP7_75t_R + PLACED ( 61580 540 ) N ;
    - u_logic_238 NAND2x1_ASAP7_75t_R + PLACED ( 62120 540 ) N ;
    - u_logic_239 NAND2x1_ASAP7_75t_R + PLACED ( 62660 540 ) N ;
END COMPONENTS
END DESIGN
