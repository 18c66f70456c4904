VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lanecodec_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 78624 68850 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 810 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 432 1080 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 432 1350 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 432 1620 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 432 1890 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 432 2160 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 432 2430 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 432 2700 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 432 2970 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 432 3240 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 432 3510 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 432 3780 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 432 4050 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 432 4320 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 432 4590 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 432 4860 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 432 5130 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 432 5400 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 432 5670 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 432 5940 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 432 6210 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 432 6480 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 432 6750 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 432 7020 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 432 7290 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 432 7560 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 432 7830 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 432 8100 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 432 8370 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 432 8640 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 432 8910 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 432 9180 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 432 9450 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 432 9720 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 432 9990 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 432 10260 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 432 10530 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 432 10800 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 432 11070 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 432 11340 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 432 11610 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 432 11880 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 432 12150 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 432 12420 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 432 12690 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 432 12960 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 432 13230 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 432 13500 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 432 13770 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 432 14040 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 432 14310 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 432 14580 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 432 14850 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 432 15120 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 432 15390 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 432 15660 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 432 15930 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 432 16200 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 432 16470 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 432 16740 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 432 17010 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 432 17280 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 432 17550 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 432 17820 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 432 18090 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 432 18360 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 432 18630 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 432 18900 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 432 19170 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 432 19440 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 432 19710 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 432 19980 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 432 20250 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 432 20520 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 432 20790 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 432 21060 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 432 21330 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 432 21600 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 432 21870 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 432 22140 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 432 22410 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 432 22680 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 432 22950 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 432 23220 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 432 23490 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 432 23760 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 432 24030 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 432 24300 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 432 24570 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 432 24840 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 432 25110 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 432 25380 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 432 25650 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 432 25920 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 432 26190 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 432 26460 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 432 26730 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 432 27000 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 432 27270 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 432 27540 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 432 27810 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 432 28080 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 432 28350 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 432 28620 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 432 28890 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 432 29160 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 432 29430 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 432 29700 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 432 29970 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 432 30240 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 432 30510 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 432 30780 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 432 31050 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 432 31320 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 432 31590 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 432 31860 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 432 32130 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 432 32400 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 432 32670 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 432 32940 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 432 33210 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 432 33480 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 432 33750 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 432 34020 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 432 34290 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 432 34560 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 432 34830 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 432 35100 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 432 35370 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 432 35640 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 432 35910 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 432 36180 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 432 36450 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 432 36720 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 432 36990 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 432 37260 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 432 37530 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 432 37800 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 432 38070 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 432 38340 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 432 38610 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 432 38880 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 432 39150 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 432 39420 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 432 39690 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 432 39960 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 432 40230 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 432 40500 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 432 40770 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 432 41040 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 432 41310 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 432 41580 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 432 41850 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 432 42120 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 432 42390 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 432 42660 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 432 42930 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 432 43200 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 432 43470 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 432 43740 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 432 44010 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 432 44280 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 432 44550 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 432 44820 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 432 45090 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 432 45360 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 432 45630 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 432 45900 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 432 46170 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 432 46440 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 432 46710 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 432 46980 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 432 47250 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 432 47520 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 432 47790 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 432 48060 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 432 48330 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 432 48600 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 432 48870 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 432 49140 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 432 49410 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 432 49680 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 432 49950 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 432 50220 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 432 50490 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 432 50760 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 432 51030 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 432 51300 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 432 51570 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 432 51840 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 432 52110 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 432 52380 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 432 52650 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 432 52920 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 432 53190 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 432 53460 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 432 53730 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 432 54000 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 432 54270 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 432 54540 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 432 54810 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 432 55080 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 432 55350 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 432 55620 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 432 55890 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 432 56160 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 432 56430 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 432 56700 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 432 56970 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 432 57240 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 432 57510 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 432 57780 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 432 58050 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 432 58320 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 432 58590 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 432 58860 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 432 59130 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 432 59400 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 432 59670 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 432 59940 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 432 60210 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 432 60480 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 432 60750 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 432 61020 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 432 61290 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 432 61560 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 432 61830 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 432 62100 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 432 62370 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 432 62640 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 432 62910 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 432 63180 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 432 63450 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 432 63720 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 432 63990 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 432 64260 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 432 64530 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 432 64800 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 432 65070 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 432 65340 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 432 65610 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 432 65880 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 432 66150 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 432 66420 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 432 66690 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 432 66960 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 432 67230 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 432 67500 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 432 67770 FS DO 1440 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 3500 1080 ) N ;
    - reg\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - reg\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 6500 1080 ) N ;
    - spare_00_SDFHx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 60000 60210 ) N ;
    - spare_00_XOR2x2_0 XOR2x2_ASAP7_75t_L + FIXED ( 61500 60210 ) N ;
    - spare_00_AO22x1_0 AO22x1_ASAP7_75t_L + FIXED ( 63000 60210 ) N ;
    - spare_00_BUFx2_0 BUFx2_ASAP7_75t_L + FIXED ( 64500 60210 ) N ;
    - spare_00_TIELOx1_0 TIELOx1_ASAP7_75t_L + FIXED ( 66000 60210 ) N ;
    - spare_00_TIELOx1_1 TIELOx1_ASAP7_75t_L + FIXED ( 67500 60210 ) N ;
    - spare_00_INVx2_0 INVx2_ASAP7_75t_L + FIXED ( 69000 60210 ) N ;
    - spare_00_INVx2_1 INVx2_ASAP7_75t_L + FIXED ( 70500 60210 ) N ;
    - spare_00_NAND2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 72000 60210 ) N ;
    - spare_00_NOR2x1_0 NOR2x1_ASAP7_75t_L + FIXED ( 73500 60210 ) N ;
    - spare_00_AND2x2_0 AND2x2_ASAP7_75t_L + FIXED ( 75000 60210 ) N ;
    - spare_00_OR2x2_0 OR2x2_ASAP7_75t_L + FIXED ( 76500 60210 ) N ;
    - spare_00_AO21x1_0 AO21x1_ASAP7_75t_L + FIXED ( 78000 60210 ) N ;
    - spare_00_OA21x2_0 OA21x2_ASAP7_75t_L + FIXED ( 79500 60210 ) N ;
    - spare_00_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 81000 60210 ) N ;
END COMPONENTS
END DESIGN
