VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hoiho_ctw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 54000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 32670 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 32940 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33210 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 33480 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 33750 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34020 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34290 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 34830 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35370 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 35640 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 35910 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 36720 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 36990 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 37260 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 37530 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 37800 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 38070 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 38340 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 38610 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 38880 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 39150 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 39420 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 39690 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 0 39960 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 40230 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 0 40500 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 0 40770 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 0 41040 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 0 41310 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 0 41580 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 0 41850 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 0 42120 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 0 42390 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 0 42660 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 0 42930 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 43200 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 0 43470 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 0 43740 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 0 44010 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 0 44280 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 0 44550 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 0 44820 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 0 45090 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 0 45360 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 0 45630 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 0 45900 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 0 46170 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 0 46440 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 0 46710 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 0 46980 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 0 47250 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 0 47520 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 0 47790 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 0 48060 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 0 48330 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 0 48600 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 0 48870 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 0 49140 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 0 49410 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 0 49680 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 0 49950 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 0 50220 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 0 50490 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 0 50760 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 0 51030 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 0 51300 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 0 51570 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 0 51840 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 0 52110 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 0 52380 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 0 52650 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 0 52920 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 0 53190 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 0 53460 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 0 53730 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_head_cache.u_head_tag0.u_macro fakeram7_256x34 + FIXED ( 0 10000 ) FN ;
    - u_head_cache.u_head_tag1.u_macro fakeram7_256x34 + FIXED ( 20930 10000 ) N ;
    - spare_c0_tie TIELOx1_ASAP7_75t_R + FIXED ( 40000 2700 ) N ;
    - spare_c0_inv_0 INVx1_ASAP7_75t_R + FIXED ( 40648 2700 ) N ;
    - spare_c0_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 41296 2700 ) N ;
    - spare_c0_nor2_2 NOR2x1_ASAP7_75t_R + FIXED ( 41944 2700 ) N ;
    - spare_c0_aoi22_3 AOI22x1_ASAP7_75t_R + FIXED ( 42592 2700 ) N ;
    - spare_c0_xor2_4 XOR2x1_ASAP7_75t_R + FIXED ( 40000 2970 ) N ;
    - spare_c0_ao22_5 AO22x1_ASAP7_75t_R + FIXED ( 41080 2970 ) N ;
    - spare_c0_flop_6 SDFHx1_ASAP7_75t_R + FIXED ( 42160 2970 ) N ;
END COMPONENTS
END DESIGN
