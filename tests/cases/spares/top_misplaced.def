VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saltpan_ltj ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114320 94320 ) ;
ROW row_0 asap7sc7p5t 33210 2160 N DO 887 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 33210 2430 FS DO 887 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 33210 2700 N DO 887 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 33210 2970 FS DO 887 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 33210 3240 N DO 887 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 33210 3510 FS DO 887 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 33210 3780 N DO 887 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 33210 4050 FS DO 887 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 33210 4320 N DO 887 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 33210 4590 FS DO 887 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 33210 4860 N DO 887 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 33210 5130 FS DO 887 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 33210 5400 N DO 887 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 33210 5670 FS DO 887 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 33210 5940 N DO 887 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 33210 6210 FS DO 887 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 33210 6480 N DO 887 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 33210 6750 FS DO 887 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 33210 7020 N DO 887 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 33210 7290 FS DO 887 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 33210 7560 N DO 887 BY 1 STEP 54 0 ;
ROW row_21 asap7sc7p5t 33210 7830 FS DO 887 BY 1 STEP 54 0 ;
ROW row_22 asap7sc7p5t 33210 8100 N DO 887 BY 1 STEP 54 0 ;
ROW row_23 asap7sc7p5t 33210 8370 FS DO 887 BY 1 STEP 54 0 ;
ROW row_24 asap7sc7p5t 33210 8640 N DO 887 BY 1 STEP 54 0 ;
ROW row_25 asap7sc7p5t 33210 8910 FS DO 887 BY 1 STEP 54 0 ;
ROW row_26 asap7sc7p5t 33210 9180 N DO 887 BY 1 STEP 54 0 ;
ROW row_27 asap7sc7p5t 33210 9450 FS DO 887 BY 1 STEP 54 0 ;
ROW row_28 asap7sc7p5t 33210 9720 N DO 887 BY 1 STEP 54 0 ;
ROW row_29 asap7sc7p5t 33210 9990 FS DO 887 BY 1 STEP 54 0 ;
ROW row_30 asap7sc7p5t 33210 10260 N DO 887 BY 1 STEP 54 0 ;
ROW row_31 asap7sc7p5t 33210 10530 FS DO 887 BY 1 STEP 54 0 ;
ROW row_32 asap7sc7p5t 33210 10800 N DO 887 BY 1 STEP 54 0 ;
ROW row_33 asap7sc7p5t 33210 11070 FS DO 887 BY 1 STEP 54 0 ;
ROW row_34 asap7sc7p5t 33210 11340 N DO 887 BY 1 STEP 54 0 ;
ROW row_35 asap7sc7p5t 33210 11610 FS DO 887 BY 1 STEP 54 0 ;
ROW row_36 asap7sc7p5t 33210 11880 N DO 887 BY 1 STEP 54 0 ;
ROW row_37 asap7sc7p5t 33210 12150 FS DO 887 BY 1 STEP 54 0 ;
ROW row_38 asap7sc7p5t 33210 12420 N DO 887 BY 1 STEP 54 0 ;
ROW row_39 asap7sc7p5t 33210 12690 FS DO 887 BY 1 STEP 54 0 ;
ROW row_40 asap7sc7p5t 33210 12960 N DO 887 BY 1 STEP 54 0 ;
ROW row_41 asap7sc7p5t 33210 13230 FS DO 887 BY 1 STEP 54 0 ;
ROW row_42 asap7sc7p5t 33210 13500 N DO 887 BY 1 STEP 54 0 ;
ROW row_43 asap7sc7p5t 33210 13770 FS DO 887 BY 1 STEP 54 0 ;
ROW row_44 asap7sc7p5t 33210 14040 N DO 887 BY 1 STEP 54 0 ;
ROW row_45 asap7sc7p5t 33210 14310 FS DO 887 BY 1 STEP 54 0 ;
ROW row_46 asap7sc7p5t 33210 14580 N DO 887 BY 1 STEP 54 0 ;
ROW row_47 asap7sc7p5t 33210 14850 FS DO 887 BY 1 STEP 54 0 ;
ROW row_48 asap7sc7p5t 33210 15120 N DO 887 BY 1 STEP 54 0 ;
ROW row_49 asap7sc7p5t 33210 15390 FS DO 887 BY 1 STEP 54 0 ;
ROW row_50 asap7sc7p5t 33210 15660 N DO 887 BY 1 STEP 54 0 ;
ROW row_51 asap7sc7p5t 33210 15930 FS DO 887 BY 1 STEP 54 0 ;
ROW row_52 asap7sc7p5t 33210 16200 N DO 887 BY 1 STEP 54 0 ;
ROW row_53 asap7sc7p5t 33210 16470 FS DO 887 BY 1 STEP 54 0 ;
ROW row_54 asap7sc7p5t 33210 16740 N DO 887 BY 1 STEP 54 0 ;
ROW row_55 asap7sc7p5t 33210 17010 FS DO 887 BY 1 STEP 54 0 ;
ROW row_56 asap7sc7p5t 33210 17280 N DO 887 BY 1 STEP 54 0 ;
ROW row_57 asap7sc7p5t 33210 17550 FS DO 887 BY 1 STEP 54 0 ;
ROW row_58 asap7sc7p5t 33210 17820 N DO 887 BY 1 STEP 54 0 ;
ROW row_59 asap7sc7p5t 33210 18090 FS DO 887 BY 1 STEP 54 0 ;
ROW row_60 asap7sc7p5t 33210 18360 N DO 887 BY 1 STEP 54 0 ;
ROW row_61 asap7sc7p5t 33210 18630 FS DO 887 BY 1 STEP 54 0 ;
ROW row_62 asap7sc7p5t 33210 18900 N DO 887 BY 1 STEP 54 0 ;
ROW row_63 asap7sc7p5t 33210 19170 FS DO 887 BY 1 STEP 54 0 ;
ROW row_64 asap7sc7p5t 33210 19440 N DO 887 BY 1 STEP 54 0 ;
ROW row_65 asap7sc7p5t 33210 19710 FS DO 887 BY 1 STEP 54 0 ;
ROW row_66 asap7sc7p5t 33210 19980 N DO 887 BY 1 STEP 54 0 ;
ROW row_67 asap7sc7p5t 33210 20250 FS DO 887 BY 1 STEP 54 0 ;
ROW row_68 asap7sc7p5t 33210 20520 N DO 887 BY 1 STEP 54 0 ;
ROW row_69 asap7sc7p5t 33210 20790 FS DO 887 BY 1 STEP 54 0 ;
ROW row_70 asap7sc7p5t 33210 21060 N DO 887 BY 1 STEP 54 0 ;
ROW row_71 asap7sc7p5t 33210 21330 FS DO 887 BY 1 STEP 54 0 ;
ROW row_72 asap7sc7p5t 33210 21600 N DO 887 BY 1 STEP 54 0 ;
ROW row_73 asap7sc7p5t 33210 21870 FS DO 887 BY 1 STEP 54 0 ;
ROW row_74 asap7sc7p5t 33210 22140 N DO 887 BY 1 STEP 54 0 ;
ROW row_75 asap7sc7p5t 33210 22410 FS DO 887 BY 1 STEP 54 0 ;
ROW row_76 asap7sc7p5t 33210 22680 N DO 887 BY 1 STEP 54 0 ;
ROW row_77 asap7sc7p5t 33210 22950 FS DO 887 BY 1 STEP 54 0 ;
ROW row_78 asap7sc7p5t 33210 23220 N DO 887 BY 1 STEP 54 0 ;
ROW row_79 asap7sc7p5t 33210 23490 FS DO 887 BY 1 STEP 54 0 ;
ROW row_80 asap7sc7p5t 33210 23760 N DO 887 BY 1 STEP 54 0 ;
ROW row_81 asap7sc7p5t 33210 24030 FS DO 887 BY 1 STEP 54 0 ;
ROW row_82 asap7sc7p5t 33210 24300 N DO 887 BY 1 STEP 54 0 ;
ROW row_83 asap7sc7p5t 33210 24570 FS DO 887 BY 1 STEP 54 0 ;
ROW row_84 asap7sc7p5t 33210 24840 N DO 887 BY 1 STEP 54 0 ;
ROW row_85 asap7sc7p5t 33210 25110 FS DO 887 BY 1 STEP 54 0 ;
ROW row_86 asap7sc7p5t 33210 25380 N DO 887 BY 1 STEP 54 0 ;
ROW row_87 asap7sc7p5t 33210 25650 FS DO 887 BY 1 STEP 54 0 ;
ROW row_88 asap7sc7p5t 33210 25920 N DO 887 BY 1 STEP 54 0 ;
ROW row_89 asap7sc7p5t 33210 26190 FS DO 887 BY 1 STEP 54 0 ;
ROW row_90 asap7sc7p5t 33210 26460 N DO 887 BY 1 STEP 54 0 ;
ROW row_91 asap7sc7p5t 33210 26730 FS DO 887 BY 1 STEP 54 0 ;
ROW row_92 asap7sc7p5t 33210 27000 N DO 887 BY 1 STEP 54 0 ;
ROW row_93 asap7sc7p5t 33210 27270 FS DO 887 BY 1 STEP 54 0 ;
ROW row_94 asap7sc7p5t 33210 27540 N DO 887 BY 1 STEP 54 0 ;
ROW row_95 asap7sc7p5t 33210 27810 FS DO 887 BY 1 STEP 54 0 ;
ROW row_96 asap7sc7p5t 33210 28080 N DO 887 BY 1 STEP 54 0 ;
ROW row_97 asap7sc7p5t 33210 28350 FS DO 887 BY 1 STEP 54 0 ;
ROW row_98 asap7sc7p5t 33210 28620 N DO 887 BY 1 STEP 54 0 ;
ROW row_99 asap7sc7p5t 33210 28890 FS DO 887 BY 1 STEP 54 0 ;
ROW row_100 asap7sc7p5t 33210 29160 N DO 887 BY 1 STEP 54 0 ;
ROW row_101 asap7sc7p5t 33210 29430 FS DO 887 BY 1 STEP 54 0 ;
ROW row_102 asap7sc7p5t 33210 29700 N DO 887 BY 1 STEP 54 0 ;
ROW row_103 asap7sc7p5t 33210 29970 FS DO 887 BY 1 STEP 54 0 ;
ROW row_104 asap7sc7p5t 33210 30240 N DO 887 BY 1 STEP 54 0 ;
ROW row_105 asap7sc7p5t 33210 30510 FS DO 887 BY 1 STEP 54 0 ;
ROW row_106 asap7sc7p5t 33210 30780 N DO 887 BY 1 STEP 54 0 ;
ROW row_107 asap7sc7p5t 33210 31050 FS DO 887 BY 1 STEP 54 0 ;
ROW row_108 asap7sc7p5t 33210 31320 N DO 887 BY 1 STEP 54 0 ;
ROW row_109 asap7sc7p5t 33210 31590 FS DO 887 BY 1 STEP 54 0 ;
ROW row_110 asap7sc7p5t 33210 31860 N DO 887 BY 1 STEP 54 0 ;
ROW row_111 asap7sc7p5t 33210 32130 FS DO 887 BY 1 STEP 54 0 ;
ROW row_112 asap7sc7p5t 33210 32400 N DO 887 BY 1 STEP 54 0 ;
ROW row_113 asap7sc7p5t 33210 32670 FS DO 887 BY 1 STEP 54 0 ;
ROW row_114 asap7sc7p5t 33210 32940 N DO 887 BY 1 STEP 54 0 ;
ROW row_115 asap7sc7p5t 33210 33210 FS DO 887 BY 1 STEP 54 0 ;
ROW row_116 asap7sc7p5t 33210 33480 N DO 887 BY 1 STEP 54 0 ;
ROW row_117 asap7sc7p5t 33210 33750 FS DO 887 BY 1 STEP 54 0 ;
ROW row_118 asap7sc7p5t 33210 34020 N DO 887 BY 1 STEP 54 0 ;
ROW row_119 asap7sc7p5t 33210 34290 FS DO 887 BY 1 STEP 54 0 ;
ROW row_120 asap7sc7p5t 33210 34560 N DO 887 BY 1 STEP 54 0 ;
ROW row_121 asap7sc7p5t 33210 34830 FS DO 887 BY 1 STEP 54 0 ;
ROW row_122 asap7sc7p5t 33210 35100 N DO 887 BY 1 STEP 54 0 ;
ROW row_123 asap7sc7p5t 33210 35370 FS DO 887 BY 1 STEP 54 0 ;
ROW row_124 asap7sc7p5t 33210 35640 N DO 887 BY 1 STEP 54 0 ;
ROW row_125 asap7sc7p5t 33210 35910 FS DO 887 BY 1 STEP 54 0 ;
ROW row_126 asap7sc7p5t 33210 36180 N DO 887 BY 1 STEP 54 0 ;
ROW row_127 asap7sc7p5t 33210 36450 FS DO 887 BY 1 STEP 54 0 ;
ROW row_128 asap7sc7p5t 33210 36720 N DO 887 BY 1 STEP 54 0 ;
ROW row_129 asap7sc7p5t 33210 36990 FS DO 887 BY 1 STEP 54 0 ;
ROW row_130 asap7sc7p5t 33210 37260 N DO 887 BY 1 STEP 54 0 ;
ROW row_131 asap7sc7p5t 33210 37530 FS DO 887 BY 1 STEP 54 0 ;
ROW row_132 asap7sc7p5t 33210 37800 N DO 887 BY 1 STEP 54 0 ;
ROW row_133 asap7sc7p5t 33210 38070 FS DO 887 BY 1 STEP 54 0 ;
ROW row_134 asap7sc7p5t 33210 38340 N DO 887 BY 1 STEP 54 0 ;
ROW row_135 asap7sc7p5t 33210 38610 FS DO 887 BY 1 STEP 54 0 ;
ROW row_136 asap7sc7p5t 33210 38880 N DO 887 BY 1 STEP 54 0 ;
ROW row_137 asap7sc7p5t 33210 39150 FS DO 887 BY 1 STEP 54 0 ;
ROW row_138 asap7sc7p5t 33210 39420 N DO 887 BY 1 STEP 54 0 ;
ROW row_139 asap7sc7p5t 33210 39690 FS DO 887 BY 1 STEP 54 0 ;
ROW row_140 asap7sc7p5t 33210 39960 N DO 887 BY 1 STEP 54 0 ;
ROW row_141 asap7sc7p5t 33210 40230 FS DO 887 BY 1 STEP 54 0 ;
ROW row_142 asap7sc7p5t 33210 40500 N DO 887 BY 1 STEP 54 0 ;
ROW row_143 asap7sc7p5t 33210 40770 FS DO 887 BY 1 STEP 54 0 ;
ROW row_144 asap7sc7p5t 33210 41040 N DO 887 BY 1 STEP 54 0 ;
ROW row_145 asap7sc7p5t 33210 41310 FS DO 887 BY 1 STEP 54 0 ;
ROW row_146 asap7sc7p5t 33210 41580 N DO 887 BY 1 STEP 54 0 ;
ROW row_147 asap7sc7p5t 33210 41850 FS DO 887 BY 1 STEP 54 0 ;
ROW row_148 asap7sc7p5t 33210 42120 N DO 887 BY 1 STEP 54 0 ;
ROW row_149 asap7sc7p5t 33210 42390 FS DO 887 BY 1 STEP 54 0 ;
ROW row_150 asap7sc7p5t 33210 42660 N DO 887 BY 1 STEP 54 0 ;
ROW row_151 asap7sc7p5t 33210 42930 FS DO 887 BY 1 STEP 54 0 ;
ROW row_152 asap7sc7p5t 33210 43200 N DO 887 BY 1 STEP 54 0 ;
ROW row_153 asap7sc7p5t 33210 43470 FS DO 887 BY 1 STEP 54 0 ;
ROW row_154 asap7sc7p5t 33210 43740 N DO 887 BY 1 STEP 54 0 ;
ROW row_155 asap7sc7p5t 33210 44010 FS DO 887 BY 1 STEP 54 0 ;
ROW row_156 asap7sc7p5t 33210 44280 N DO 887 BY 1 STEP 54 0 ;
ROW row_157 asap7sc7p5t 33210 44550 FS DO 887 BY 1 STEP 54 0 ;
ROW row_158 asap7sc7p5t 33210 44820 N DO 887 BY 1 STEP 54 0 ;
ROW row_159 asap7sc7p5t 33210 45090 FS DO 887 BY 1 STEP 54 0 ;
ROW row_160 asap7sc7p5t 33210 45360 N DO 887 BY 1 STEP 54 0 ;
ROW row_161 asap7sc7p5t 33210 45630 FS DO 887 BY 1 STEP 54 0 ;
ROW row_162 asap7sc7p5t 33210 45900 N DO 887 BY 1 STEP 54 0 ;
ROW row_163 asap7sc7p5t 33210 46170 FS DO 887 BY 1 STEP 54 0 ;
ROW row_164 asap7sc7p5t 33210 46440 N DO 887 BY 1 STEP 54 0 ;
ROW row_165 asap7sc7p5t 33210 46710 FS DO 887 BY 1 STEP 54 0 ;
ROW row_166 asap7sc7p5t 33210 46980 N DO 887 BY 1 STEP 54 0 ;
ROW row_167 asap7sc7p5t 33210 47250 FS DO 887 BY 1 STEP 54 0 ;
ROW row_168 asap7sc7p5t 33210 47520 N DO 887 BY 1 STEP 54 0 ;
ROW row_169 asap7sc7p5t 33210 47790 FS DO 887 BY 1 STEP 54 0 ;
ROW row_170 asap7sc7p5t 33210 48060 N DO 887 BY 1 STEP 54 0 ;
ROW row_171 asap7sc7p5t 33210 48330 FS DO 887 BY 1 STEP 54 0 ;
ROW row_172 asap7sc7p5t 33210 48600 N DO 887 BY 1 STEP 54 0 ;
ROW row_173 asap7sc7p5t 33210 48870 FS DO 887 BY 1 STEP 54 0 ;
ROW row_174 asap7sc7p5t 33210 49140 N DO 887 BY 1 STEP 54 0 ;
ROW row_175 asap7sc7p5t 33210 49410 FS DO 887 BY 1 STEP 54 0 ;
ROW row_176 asap7sc7p5t 33210 49680 N DO 887 BY 1 STEP 54 0 ;
ROW row_177 asap7sc7p5t 33210 49950 FS DO 887 BY 1 STEP 54 0 ;
ROW row_178 asap7sc7p5t 33210 50220 N DO 887 BY 1 STEP 54 0 ;
ROW row_179 asap7sc7p5t 33210 50490 FS DO 887 BY 1 STEP 54 0 ;
ROW row_180 asap7sc7p5t 33210 50760 N DO 887 BY 1 STEP 54 0 ;
ROW row_181 asap7sc7p5t 33210 51030 FS DO 887 BY 1 STEP 54 0 ;
ROW row_182 asap7sc7p5t 33210 51300 N DO 887 BY 1 STEP 54 0 ;
ROW row_183 asap7sc7p5t 33210 51570 FS DO 887 BY 1 STEP 54 0 ;
ROW row_184 asap7sc7p5t 33210 51840 N DO 887 BY 1 STEP 54 0 ;
ROW row_185 asap7sc7p5t 33210 52110 FS DO 887 BY 1 STEP 54 0 ;
ROW row_186 asap7sc7p5t 33210 52380 N DO 887 BY 1 STEP 54 0 ;
ROW row_187 asap7sc7p5t 33210 52650 FS DO 887 BY 1 STEP 54 0 ;
ROW row_188 asap7sc7p5t 33210 52920 N DO 887 BY 1 STEP 54 0 ;
ROW row_189 asap7sc7p5t 33210 53190 FS DO 887 BY 1 STEP 54 0 ;
ROW row_190 asap7sc7p5t 33210 53460 N DO 887 BY 1 STEP 54 0 ;
ROW row_191 asap7sc7p5t 33210 53730 FS DO 887 BY 1 STEP 54 0 ;
ROW row_192 asap7sc7p5t 33210 54000 N DO 887 BY 1 STEP 54 0 ;
ROW row_193 asap7sc7p5t 33210 54270 FS DO 887 BY 1 STEP 54 0 ;
ROW row_194 asap7sc7p5t 33210 54540 N DO 887 BY 1 STEP 54 0 ;
ROW row_195 asap7sc7p5t 33210 54810 FS DO 887 BY 1 STEP 54 0 ;
ROW row_196 asap7sc7p5t 33210 55080 N DO 887 BY 1 STEP 54 0 ;
ROW row_197 asap7sc7p5t 33210 55350 FS DO 887 BY 1 STEP 54 0 ;
ROW row_198 asap7sc7p5t 33210 55620 N DO 887 BY 1 STEP 54 0 ;
ROW row_199 asap7sc7p5t 33210 55890 FS DO 887 BY 1 STEP 54 0 ;
ROW row_200 asap7sc7p5t 33210 56160 N DO 887 BY 1 STEP 54 0 ;
ROW row_201 asap7sc7p5t 33210 56430 FS DO 887 BY 1 STEP 54 0 ;
ROW row_202 asap7sc7p5t 33210 56700 N DO 887 BY 1 STEP 54 0 ;
ROW row_203 asap7sc7p5t 33210 56970 FS DO 887 BY 1 STEP 54 0 ;
ROW row_204 asap7sc7p5t 33210 57240 N DO 887 BY 1 STEP 54 0 ;
ROW row_205 asap7sc7p5t 33210 57510 FS DO 887 BY 1 STEP 54 0 ;
ROW row_206 asap7sc7p5t 33210 57780 N DO 887 BY 1 STEP 54 0 ;
ROW row_207 asap7sc7p5t 33210 58050 FS DO 887 BY 1 STEP 54 0 ;
ROW row_208 asap7sc7p5t 33210 58320 N DO 887 BY 1 STEP 54 0 ;
ROW row_209 asap7sc7p5t 33210 58590 FS DO 887 BY 1 STEP 54 0 ;
ROW row_210 asap7sc7p5t 33210 58860 N DO 887 BY 1 STEP 54 0 ;
ROW row_211 asap7sc7p5t 33210 59130 FS DO 887 BY 1 STEP 54 0 ;
ROW row_212 asap7sc7p5t 33210 59400 N DO 887 BY 1 STEP 54 0 ;
ROW row_213 asap7sc7p5t 33210 59670 FS DO 887 BY 1 STEP 54 0 ;
ROW row_214 asap7sc7p5t 33210 59940 N DO 887 BY 1 STEP 54 0 ;
ROW row_215 asap7sc7p5t 33210 60210 FS DO 887 BY 1 STEP 54 0 ;
ROW row_216 asap7sc7p5t 33210 60480 N DO 258 BY 1 STEP 54 0 ;
ROW row_217 asap7sc7p5t 67176 60480 N DO 258 BY 1 STEP 54 0 ;
ROW row_218 asap7sc7p5t 33210 60750 FS DO 258 BY 1 STEP 54 0 ;
ROW row_219 asap7sc7p5t 67176 60750 FS DO 258 BY 1 STEP 54 0 ;
ROW row_220 asap7sc7p5t 33210 61020 N DO 258 BY 1 STEP 54 0 ;
ROW row_221 asap7sc7p5t 67176 61020 N DO 258 BY 1 STEP 54 0 ;
ROW row_222 asap7sc7p5t 33210 61290 FS DO 258 BY 1 STEP 54 0 ;
ROW row_223 asap7sc7p5t 67176 61290 FS DO 258 BY 1 STEP 54 0 ;
ROW row_224 asap7sc7p5t 33210 61560 N DO 258 BY 1 STEP 54 0 ;
ROW row_225 asap7sc7p5t 67176 61560 N DO 258 BY 1 STEP 54 0 ;
ROW row_226 asap7sc7p5t 33210 61830 FS DO 258 BY 1 STEP 54 0 ;
ROW row_227 asap7sc7p5t 67176 61830 FS DO 258 BY 1 STEP 54 0 ;
ROW row_228 asap7sc7p5t 33210 62100 N DO 258 BY 1 STEP 54 0 ;
ROW row_229 asap7sc7p5t 67176 62100 N DO 258 BY 1 STEP 54 0 ;
ROW row_230 asap7sc7p5t 33210 62370 FS DO 258 BY 1 STEP 54 0 ;
ROW row_231 asap7sc7p5t 67176 62370 FS DO 258 BY 1 STEP 54 0 ;
ROW row_232 asap7sc7p5t 33210 62640 N DO 258 BY 1 STEP 54 0 ;
ROW row_233 asap7sc7p5t 67176 62640 N DO 258 BY 1 STEP 54 0 ;
ROW row_234 asap7sc7p5t 33210 62910 FS DO 258 BY 1 STEP 54 0 ;
ROW row_235 asap7sc7p5t 67176 62910 FS DO 258 BY 1 STEP 54 0 ;
ROW row_236 asap7sc7p5t 33210 63180 N DO 258 BY 1 STEP 54 0 ;
ROW row_237 asap7sc7p5t 67176 63180 N DO 258 BY 1 STEP 54 0 ;
ROW row_238 asap7sc7p5t 33210 63450 FS DO 258 BY 1 STEP 54 0 ;
ROW row_239 asap7sc7p5t 67176 63450 FS DO 258 BY 1 STEP 54 0 ;
ROW row_240 asap7sc7p5t 33210 63720 N DO 258 BY 1 STEP 54 0 ;
ROW row_241 asap7sc7p5t 67176 63720 N DO 258 BY 1 STEP 54 0 ;
ROW row_242 asap7sc7p5t 33210 63990 FS DO 258 BY 1 STEP 54 0 ;
ROW row_243 asap7sc7p5t 67176 63990 FS DO 258 BY 1 STEP 54 0 ;
ROW row_244 asap7sc7p5t 33210 64260 N DO 258 BY 1 STEP 54 0 ;
ROW row_245 asap7sc7p5t 67176 64260 N DO 258 BY 1 STEP 54 0 ;
ROW row_246 asap7sc7p5t 33210 64530 FS DO 258 BY 1 STEP 54 0 ;
ROW row_247 asap7sc7p5t 67176 64530 FS DO 258 BY 1 STEP 54 0 ;
ROW row_248 asap7sc7p5t 33210 64800 N DO 258 BY 1 STEP 54 0 ;
ROW row_249 asap7sc7p5t 67176 64800 N DO 258 BY 1 STEP 54 0 ;
ROW row_250 asap7sc7p5t 33210 65070 FS DO 258 BY 1 STEP 54 0 ;
ROW row_251 asap7sc7p5t 67176 65070 FS DO 258 BY 1 STEP 54 0 ;
ROW row_252 asap7sc7p5t 33210 65340 N DO 258 BY 1 STEP 54 0 ;
ROW row_253 asap7sc7p5t 67176 65340 N DO 258 BY 1 STEP 54 0 ;
ROW row_254 asap7sc7p5t 33210 65610 FS DO 258 BY 1 STEP 54 0 ;
ROW row_255 asap7sc7p5t 67176 65610 FS DO 258 BY 1 STEP 54 0 ;
ROW row_256 asap7sc7p5t 33210 65880 N DO 258 BY 1 STEP 54 0 ;
ROW row_257 asap7sc7p5t 67176 65880 N DO 258 BY 1 STEP 54 0 ;
ROW row_258 asap7sc7p5t 33210 66150 FS DO 258 BY 1 STEP 54 0 ;
ROW row_259 asap7sc7p5t 67176 66150 FS DO 258 BY 1 STEP 54 0 ;
ROW row_260 asap7sc7p5t 33210 66420 N DO 258 BY 1 STEP 54 0 ;
ROW row_261 asap7sc7p5t 67176 66420 N DO 258 BY 1 STEP 54 0 ;
ROW row_262 asap7sc7p5t 33210 66690 FS DO 258 BY 1 STEP 54 0 ;
ROW row_263 asap7sc7p5t 67176 66690 FS DO 258 BY 1 STEP 54 0 ;
ROW row_264 asap7sc7p5t 33210 66960 N DO 258 BY 1 STEP 54 0 ;
ROW row_265 asap7sc7p5t 67176 66960 N DO 258 BY 1 STEP 54 0 ;
ROW row_266 asap7sc7p5t 33210 67230 FS DO 258 BY 1 STEP 54 0 ;
ROW row_267 asap7sc7p5t 67176 67230 FS DO 258 BY 1 STEP 54 0 ;
ROW row_268 asap7sc7p5t 33210 67500 N DO 258 BY 1 STEP 54 0 ;
ROW row_269 asap7sc7p5t 67176 67500 N DO 258 BY 1 STEP 54 0 ;
ROW row_270 asap7sc7p5t 33210 67770 FS DO 258 BY 1 STEP 54 0 ;
ROW row_271 asap7sc7p5t 67176 67770 FS DO 258 BY 1 STEP 54 0 ;
ROW row_272 asap7sc7p5t 33210 68040 N DO 258 BY 1 STEP 54 0 ;
ROW row_273 asap7sc7p5t 67176 68040 N DO 258 BY 1 STEP 54 0 ;
ROW row_274 asap7sc7p5t 33210 68310 FS DO 258 BY 1 STEP 54 0 ;
ROW row_275 asap7sc7p5t 67176 68310 FS DO 258 BY 1 STEP 54 0 ;
ROW row_276 asap7sc7p5t 33210 68580 N DO 258 BY 1 STEP 54 0 ;
ROW row_277 asap7sc7p5t 67176 68580 N DO 258 BY 1 STEP 54 0 ;
ROW row_278 asap7sc7p5t 33210 68850 FS DO 258 BY 1 STEP 54 0 ;
ROW row_279 asap7sc7p5t 67176 68850 FS DO 258 BY 1 STEP 54 0 ;
ROW row_280 asap7sc7p5t 33210 69120 N DO 258 BY 1 STEP 54 0 ;
ROW row_281 asap7sc7p5t 67176 69120 N DO 258 BY 1 STEP 54 0 ;
ROW row_282 asap7sc7p5t 33210 69390 FS DO 258 BY 1 STEP 54 0 ;
ROW row_283 asap7sc7p5t 67176 69390 FS DO 258 BY 1 STEP 54 0 ;
ROW row_284 asap7sc7p5t 33210 69660 N DO 258 BY 1 STEP 54 0 ;
ROW row_285 asap7sc7p5t 67176 69660 N DO 258 BY 1 STEP 54 0 ;
ROW row_286 asap7sc7p5t 33210 69930 FS DO 258 BY 1 STEP 54 0 ;
ROW row_287 asap7sc7p5t 67176 69930 FS DO 258 BY 1 STEP 54 0 ;
ROW row_288 asap7sc7p5t 33210 70200 N DO 258 BY 1 STEP 54 0 ;
ROW row_289 asap7sc7p5t 67176 70200 N DO 258 BY 1 STEP 54 0 ;
ROW row_290 asap7sc7p5t 33210 70470 FS DO 258 BY 1 STEP 54 0 ;
ROW row_291 asap7sc7p5t 67176 70470 FS DO 258 BY 1 STEP 54 0 ;
ROW row_292 asap7sc7p5t 33210 70740 N DO 258 BY 1 STEP 54 0 ;
ROW row_293 asap7sc7p5t 67176 70740 N DO 258 BY 1 STEP 54 0 ;
ROW row_294 asap7sc7p5t 33210 71010 FS DO 258 BY 1 STEP 54 0 ;
ROW row_295 asap7sc7p5t 67176 71010 FS DO 258 BY 1 STEP 54 0 ;
ROW row_296 asap7sc7p5t 33210 71280 N DO 258 BY 1 STEP 54 0 ;
ROW row_297 asap7sc7p5t 67176 71280 N DO 258 BY 1 STEP 54 0 ;
ROW row_298 asap7sc7p5t 33210 71550 FS DO 258 BY 1 STEP 54 0 ;
ROW row_299 asap7sc7p5t 67176 71550 FS DO 258 BY 1 STEP 54 0 ;
ROW row_300 asap7sc7p5t 33210 71820 N DO 258 BY 1 STEP 54 0 ;
ROW row_301 asap7sc7p5t 67176 71820 N DO 258 BY 1 STEP 54 0 ;
ROW row_302 asap7sc7p5t 33210 72090 FS DO 258 BY 1 STEP 54 0 ;
ROW row_303 asap7sc7p5t 67176 72090 FS DO 258 BY 1 STEP 54 0 ;
ROW row_304 asap7sc7p5t 33210 72360 N DO 258 BY 1 STEP 54 0 ;
ROW row_305 asap7sc7p5t 67176 72360 N DO 258 BY 1 STEP 54 0 ;
ROW row_306 asap7sc7p5t 33210 72630 FS DO 258 BY 1 STEP 54 0 ;
ROW row_307 asap7sc7p5t 67176 72630 FS DO 258 BY 1 STEP 54 0 ;
ROW row_308 asap7sc7p5t 33210 72900 N DO 258 BY 1 STEP 54 0 ;
ROW row_309 asap7sc7p5t 67176 72900 N DO 258 BY 1 STEP 54 0 ;
ROW row_310 asap7sc7p5t 33210 73170 FS DO 258 BY 1 STEP 54 0 ;
ROW row_311 asap7sc7p5t 67176 73170 FS DO 258 BY 1 STEP 54 0 ;
ROW row_312 asap7sc7p5t 33210 73440 N DO 258 BY 1 STEP 54 0 ;
ROW row_313 asap7sc7p5t 67176 73440 N DO 258 BY 1 STEP 54 0 ;
ROW row_314 asap7sc7p5t 33210 73710 FS DO 258 BY 1 STEP 54 0 ;
ROW row_315 asap7sc7p5t 67176 73710 FS DO 258 BY 1 STEP 54 0 ;
ROW row_316 asap7sc7p5t 33210 73980 N DO 258 BY 1 STEP 54 0 ;
ROW row_317 asap7sc7p5t 67176 73980 N DO 258 BY 1 STEP 54 0 ;
ROW row_318 asap7sc7p5t 33210 74250 FS DO 258 BY 1 STEP 54 0 ;
ROW row_319 asap7sc7p5t 67176 74250 FS DO 258 BY 1 STEP 54 0 ;
ROW row_320 asap7sc7p5t 33210 74520 N DO 258 BY 1 STEP 54 0 ;
ROW row_321 asap7sc7p5t 67176 74520 N DO 258 BY 1 STEP 54 0 ;
ROW row_322 asap7sc7p5t 33210 74790 FS DO 258 BY 1 STEP 54 0 ;
ROW row_323 asap7sc7p5t 67176 74790 FS DO 258 BY 1 STEP 54 0 ;
ROW row_324 asap7sc7p5t 33210 75060 N DO 258 BY 1 STEP 54 0 ;
ROW row_325 asap7sc7p5t 67176 75060 N DO 258 BY 1 STEP 54 0 ;
ROW row_326 asap7sc7p5t 33210 75330 FS DO 258 BY 1 STEP 54 0 ;
ROW row_327 asap7sc7p5t 67176 75330 FS DO 258 BY 1 STEP 54 0 ;
ROW row_328 asap7sc7p5t 33210 75600 N DO 258 BY 1 STEP 54 0 ;
ROW row_329 asap7sc7p5t 67176 75600 N DO 258 BY 1 STEP 54 0 ;
ROW row_330 asap7sc7p5t 33210 75870 FS DO 258 BY 1 STEP 54 0 ;
ROW row_331 asap7sc7p5t 67176 75870 FS DO 258 BY 1 STEP 54 0 ;
ROW row_332 asap7sc7p5t 33210 76140 N DO 258 BY 1 STEP 54 0 ;
ROW row_333 asap7sc7p5t 67176 76140 N DO 258 BY 1 STEP 54 0 ;
ROW row_334 asap7sc7p5t 33210 76410 FS DO 258 BY 1 STEP 54 0 ;
ROW row_335 asap7sc7p5t 67176 76410 FS DO 258 BY 1 STEP 54 0 ;
ROW row_336 asap7sc7p5t 33210 76680 N DO 258 BY 1 STEP 54 0 ;
ROW row_337 asap7sc7p5t 67176 76680 N DO 258 BY 1 STEP 54 0 ;
ROW row_338 asap7sc7p5t 33210 76950 FS DO 258 BY 1 STEP 54 0 ;
ROW row_339 asap7sc7p5t 67176 76950 FS DO 258 BY 1 STEP 54 0 ;
ROW row_340 asap7sc7p5t 33210 77220 N DO 258 BY 1 STEP 54 0 ;
ROW row_341 asap7sc7p5t 67176 77220 N DO 258 BY 1 STEP 54 0 ;
ROW row_342 asap7sc7p5t 33210 77490 FS DO 258 BY 1 STEP 54 0 ;
ROW row_343 asap7sc7p5t 67176 77490 FS DO 258 BY 1 STEP 54 0 ;
ROW row_344 asap7sc7p5t 33210 77760 N DO 258 BY 1 STEP 54 0 ;
ROW row_345 asap7sc7p5t 67176 77760 N DO 258 BY 1 STEP 54 0 ;
ROW row_346 asap7sc7p5t 33210 78030 FS DO 258 BY 1 STEP 54 0 ;
ROW row_347 asap7sc7p5t 67176 78030 FS DO 258 BY 1 STEP 54 0 ;
ROW row_348 asap7sc7p5t 33210 78300 N DO 258 BY 1 STEP 54 0 ;
ROW row_349 asap7sc7p5t 67176 78300 N DO 258 BY 1 STEP 54 0 ;
ROW row_350 asap7sc7p5t 33210 78570 FS DO 258 BY 1 STEP 54 0 ;
ROW row_351 asap7sc7p5t 67176 78570 FS DO 258 BY 1 STEP 54 0 ;
ROW row_352 asap7sc7p5t 33210 78840 N DO 258 BY 1 STEP 54 0 ;
ROW row_353 asap7sc7p5t 67176 78840 N DO 258 BY 1 STEP 54 0 ;
ROW row_354 asap7sc7p5t 33210 79110 FS DO 258 BY 1 STEP 54 0 ;
ROW row_355 asap7sc7p5t 67176 79110 FS DO 258 BY 1 STEP 54 0 ;
ROW row_356 asap7sc7p5t 33210 79380 N DO 258 BY 1 STEP 54 0 ;
ROW row_357 asap7sc7p5t 67176 79380 N DO 258 BY 1 STEP 54 0 ;
ROW row_358 asap7sc7p5t 33210 79650 FS DO 258 BY 1 STEP 54 0 ;
ROW row_359 asap7sc7p5t 67176 79650 FS DO 258 BY 1 STEP 54 0 ;
ROW row_360 asap7sc7p5t 33210 79920 N DO 258 BY 1 STEP 54 0 ;
ROW row_361 asap7sc7p5t 67176 79920 N DO 258 BY 1 STEP 54 0 ;
ROW row_362 asap7sc7p5t 33210 80190 FS DO 258 BY 1 STEP 54 0 ;
ROW row_363 asap7sc7p5t 67176 80190 FS DO 258 BY 1 STEP 54 0 ;
ROW row_364 asap7sc7p5t 33210 80460 N DO 258 BY 1 STEP 54 0 ;
ROW row_365 asap7sc7p5t 67176 80460 N DO 258 BY 1 STEP 54 0 ;
ROW row_366 asap7sc7p5t 33210 80730 FS DO 258 BY 1 STEP 54 0 ;
ROW row_367 asap7sc7p5t 67176 80730 FS DO 258 BY 1 STEP 54 0 ;
ROW row_368 asap7sc7p5t 33210 81000 N DO 887 BY 1 STEP 54 0 ;
ROW row_369 asap7sc7p5t 33210 81270 FS DO 887 BY 1 STEP 54 0 ;
ROW row_370 asap7sc7p5t 33210 81540 N DO 887 BY 1 STEP 54 0 ;
ROW row_371 asap7sc7p5t 33210 81810 FS DO 887 BY 1 STEP 54 0 ;
ROW row_372 asap7sc7p5t 33210 82080 N DO 887 BY 1 STEP 54 0 ;
ROW row_373 asap7sc7p5t 33210 82350 FS DO 887 BY 1 STEP 54 0 ;
ROW row_374 asap7sc7p5t 33210 82620 N DO 887 BY 1 STEP 54 0 ;
ROW row_375 asap7sc7p5t 33210 82890 FS DO 887 BY 1 STEP 54 0 ;
ROW row_376 asap7sc7p5t 33210 83160 N DO 887 BY 1 STEP 54 0 ;
ROW row_377 asap7sc7p5t 33210 83430 FS DO 887 BY 1 STEP 54 0 ;
ROW row_378 asap7sc7p5t 33210 83700 N DO 887 BY 1 STEP 54 0 ;
ROW row_379 asap7sc7p5t 33210 83970 FS DO 887 BY 1 STEP 54 0 ;
ROW row_380 asap7sc7p5t 33210 84240 N DO 887 BY 1 STEP 54 0 ;
ROW row_381 asap7sc7p5t 33210 84510 FS DO 887 BY 1 STEP 54 0 ;
ROW row_382 asap7sc7p5t 33210 84780 N DO 887 BY 1 STEP 54 0 ;
ROW row_383 asap7sc7p5t 33210 85050 FS DO 887 BY 1 STEP 54 0 ;
ROW row_384 asap7sc7p5t 33210 85320 N DO 887 BY 1 STEP 54 0 ;
ROW row_385 asap7sc7p5t 33210 85590 FS DO 887 BY 1 STEP 54 0 ;
ROW row_386 asap7sc7p5t 33210 85860 N DO 887 BY 1 STEP 54 0 ;
ROW row_387 asap7sc7p5t 33210 86130 FS DO 887 BY 1 STEP 54 0 ;
ROW row_388 asap7sc7p5t 33210 86400 N DO 887 BY 1 STEP 54 0 ;
ROW row_389 asap7sc7p5t 33210 86670 FS DO 887 BY 1 STEP 54 0 ;
ROW row_390 asap7sc7p5t 33210 86940 N DO 887 BY 1 STEP 54 0 ;
ROW row_391 asap7sc7p5t 33210 87210 FS DO 887 BY 1 STEP 54 0 ;
ROW row_392 asap7sc7p5t 33210 87480 N DO 887 BY 1 STEP 54 0 ;
ROW row_393 asap7sc7p5t 33210 87750 FS DO 887 BY 1 STEP 54 0 ;
ROW row_394 asap7sc7p5t 33210 88020 N DO 887 BY 1 STEP 54 0 ;
ROW row_395 asap7sc7p5t 33210 88290 FS DO 887 BY 1 STEP 54 0 ;
ROW row_396 asap7sc7p5t 33210 88560 N DO 887 BY 1 STEP 54 0 ;
ROW row_397 asap7sc7p5t 33210 88830 FS DO 887 BY 1 STEP 54 0 ;
ROW row_398 asap7sc7p5t 33210 89100 N DO 887 BY 1 STEP 54 0 ;
ROW row_399 asap7sc7p5t 33210 89370 FS DO 887 BY 1 STEP 54 0 ;
ROW row_400 asap7sc7p5t 33210 89640 N DO 887 BY 1 STEP 54 0 ;
ROW row_401 asap7sc7p5t 33210 89910 FS DO 887 BY 1 STEP 54 0 ;
ROW row_402 asap7sc7p5t 33210 90180 N DO 887 BY 1 STEP 54 0 ;
ROW row_403 asap7sc7p5t 33210 90450 FS DO 887 BY 1 STEP 54 0 ;
ROW row_404 asap7sc7p5t 33210 90720 N DO 887 BY 1 STEP 54 0 ;
ROW row_405 asap7sc7p5t 33210 90990 FS DO 887 BY 1 STEP 54 0 ;
ROW row_406 asap7sc7p5t 33210 91260 N DO 887 BY 1 STEP 54 0 ;
ROW row_407 asap7sc7p5t 33210 91530 FS DO 887 BY 1 STEP 54 0 ;
ROW row_408 asap7sc7p5t 33210 91800 N DO 887 BY 1 STEP 54 0 ;
COMPONENTS 84 ;
  - u_engine3 ltj_engine + FIXED ( 2160 2160 ) N ;
  - u_engine0 ltj_engine + FIXED ( 2160 52160 ) FS ;
  - u_engine1 ltj_engine + FIXED ( 82160 52160 ) S ;
  - u_engine2 ltj_engine + FIXED ( 82160 2160 ) FN ;
  - spare_x0_y0_tie TIELOx1_ASAP7_75t_R + PLACED ( 42876 14580 ) N ;
  - spare_x0_y0_inv0 INVx1_ASAP7_75t_R + PLACED ( 43038 14580 ) N ;
  - spare_x0_y0_inv1 INVx1_ASAP7_75t_R + PLACED ( 43200 14580 ) N ;
  - spare_x0_y0_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 43362 14580 ) N ;
  - spare_x0_y0_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 43578 14580 ) N ;
  - spare_x0_y0_oai22 OAI22xp5_ASAP7_75t_R + PLACED ( 43794 14580 ) N ;
  - spare_x0_y0_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 44118 14580 ) N ;
  - spare_x0_y0_buf BUFx2_ASAP7_75t_R + PLACED ( 44604 14580 ) N ;
  - spare_x0_y0_hold HB1xp67_ASAP7_75t_R + PLACED ( 44874 14580 ) N ;
  - spare_x0_y0_flop SDFHx1_ASAP7_75t_L + PLACED ( 45090 14580 ) N ;
  - spare_x0_y1_tie TIELOx1_ASAP7_75t_R + PLACED ( 42876 39420 ) N ;
  - spare_x0_y1_inv0 INVx1_ASAP7_75t_R + PLACED ( 43038 39420 ) N ;
  - spare_x0_y1_inv1 INVx1_ASAP7_75t_R + PLACED ( 43200 39420 ) N ;
  - spare_x0_y1_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 43362 39420 ) N ;
  - spare_x0_y1_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 43578 39420 ) N ;
  - spare_x0_y1_oai22 OAI22xp5_ASAP7_75t_R + PLACED ( 43794 39420 ) N ;
  - spare_x0_y1_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 44118 39420 ) N ;
  - spare_x0_y1_buf BUFx2_ASAP7_75t_R + PLACED ( 44604 39420 ) N ;
  - spare_x0_y1_hold HB1xp67_ASAP7_75t_R + PLACED ( 44874 39420 ) N ;
  - spare_x0_y1_flop SDFHx1_ASAP7_75t_L + PLACED ( 45090 39420 ) N ;
  - spare_x0_y2_tie TIELOx1_ASAP7_75t_R + PLACED ( 42876 64530 ) N ;
  - spare_x0_y2_inv0 INVx1_ASAP7_75t_R + PLACED ( 43038 64530 ) N ;
  - spare_x0_y2_inv1 INVx1_ASAP7_75t_R + PLACED ( 43200 64530 ) N ;
  - spare_x0_y2_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 43362 64530 ) N ;
  - spare_x0_y2_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 43578 64530 ) N ;
  - spare_x0_y2_oai22 OAI22xp5_ASAP7_75t_R + PLACED ( 43794 64530 ) N ;
  - spare_x0_y2_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 44118 64530 ) N ;
  - spare_x0_y2_buf BUFx2_ASAP7_75t_R + PLACED ( 44604 64530 ) N ;
  - spare_x0_y2_hold HB1xp67_ASAP7_75t_R + PLACED ( 44874 64530 ) N ;
  - spare_x0_y2_flop SDFHx1_ASAP7_75t_L + PLACED ( 45090 64530 ) N ;
  - spare_x0_y3_tie TIELOx1_ASAP7_75t_R + PLACED ( 55350 70740 ) N ;
  - spare_x0_y3_inv0 INVx1_ASAP7_75t_R + PLACED ( 55512 70740 ) N ;
  - spare_x0_y3_inv1 INVx1_ASAP7_75t_R + PLACED ( 55674 70740 ) N ;
  - spare_x0_y3_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 55836 70740 ) N ;
  - spare_x0_y3_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 56052 70740 ) N ;
  - spare_x0_y3_oai22 OAI22xp5_ASAP7_75t_R + PLACED ( 56268 70740 ) N ;
  - spare_x0_y3_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 56592 70740 ) N ;
  - spare_x0_y3_buf BUFx2_ASAP7_75t_R + PLACED ( 57078 70740 ) N ;
  - spare_x0_y3_hold HB1xp67_ASAP7_75t_R + PLACED ( 57348 70740 ) N ;
  - spare_x0_y3_flop SDFHx1_ASAP7_75t_L + PLACED ( 57564 70740 ) N ;
  - spare_x1_y0_tie TIELOx1_ASAP7_75t_R + PLACED ( 67878 14580 ) N ;
  - spare_x1_y0_inv0 INVx1_ASAP7_75t_R + PLACED ( 68040 14580 ) N ;
  - spare_x1_y0_inv1 INVx1_ASAP7_75t_R + PLACED ( 68202 14580 ) N ;
  - spare_x1_y0_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 68364 14580 ) N ;
  - spare_x1_y0_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 68580 14580 ) N ;
  - spare_x1_y0_oai22 OAI22xp5_ASAP7_75t_R + PLACED ( 68796 14580 ) N ;
  - spare_x1_y0_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 69120 14580 ) N ;
  - spare_x1_y0_buf BUFx2_ASAP7_75t_R + PLACED ( 69606 14580 ) N ;
  - spare_x1_y0_hold HB1xp67_ASAP7_75t_R + PLACED ( 69876 14580 ) N ;
  - spare_x1_y0_flop SDFHx1_ASAP7_75t_L + PLACED ( 70092 14580 ) N ;
  - spare_x1_y1_tie TIELOx1_ASAP7_75t_R + PLACED ( 93204 46980 ) N ;
  - spare_x1_y1_inv0 INVx1_ASAP7_75t_R + PLACED ( 93366 46980 ) N ;
  - spare_x1_y1_inv1 INVx1_ASAP7_75t_R + PLACED ( 93528 46980 ) N ;
  - spare_x1_y1_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 93690 46980 ) N ;
  - spare_x1_y1_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 93906 46980 ) N ;
  - spare_x1_y1_oai22 OAI22xp5_ASAP7_75t_R + PLACED ( 94122 46980 ) N ;
  - spare_x1_y1_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 94446 46980 ) N ;
  - spare_x1_y1_buf BUFx2_ASAP7_75t_R + PLACED ( 94932 46980 ) N ;
  - spare_x1_y1_hold HB1xp67_ASAP7_75t_R + PLACED ( 95202 46980 ) N ;
  - spare_x1_y1_flop SDFHx1_ASAP7_75t_L + PLACED ( 95418 46980 ) N ;
  - spare_x1_y2_tie TIELOx1_ASAP7_75t_R + PLACED ( 67878 64530 ) N ;
  - spare_x1_y2_inv0 INVx1_ASAP7_75t_R + PLACED ( 68040 64530 ) N ;
  - spare_x1_y2_inv1 INVx1_ASAP7_75t_R + PLACED ( 68202 64530 ) N ;
  - spare_x1_y2_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 68364 64530 ) N ;
  - spare_x1_y2_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 68580 64530 ) N ;
  - spare_x1_y2_oai22 OAI22xp5_ASAP7_75t_R + PLACED ( 68796 64530 ) N ;
  - spare_x1_y2_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 69120 64530 ) N ;
  - spare_x1_y2_buf BUFx2_ASAP7_75t_R + PLACED ( 69606 64530 ) N ;
  - spare_x1_y2_hold HB1xp67_ASAP7_75t_R + PLACED ( 69876 64530 ) N ;
  - spare_x1_y2_flop SDFHx1_ASAP7_75t_L + PLACED ( 70092 64530 ) N ;
  - spare_x1_y3_tie TIELOx1_ASAP7_75t_R + PLACED ( 67878 89640 ) N ;
  - spare_x1_y3_inv0 INVx1_ASAP7_75t_R + PLACED ( 68040 89640 ) N ;
  - spare_x1_y3_inv1 INVx1_ASAP7_75t_R + PLACED ( 68202 89640 ) N ;
  - spare_x1_y3_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 68364 89640 ) N ;
  - spare_x1_y3_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 68580 89640 ) N ;
  - spare_x1_y3_oai22 OAI22xp5_ASAP7_75t_R + PLACED ( 68796 89640 ) N ;
  - spare_x1_y3_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 69120 89640 ) N ;
  - spare_x1_y3_buf BUFx2_ASAP7_75t_R + PLACED ( 69606 89640 ) N ;
  - spare_x1_y3_hold HB1xp67_ASAP7_75t_R + PLACED ( 69876 89640 ) N ;
  - spare_x1_y3_flop SDFHx1_ASAP7_75t_L + PLACED ( 70092 89640 ) N ;
END COMPONENTS
BLOCKAGES 8 ;
  - PLACEMENT RECT ( 47160 60740 ) ( 67160 80740 ) ;
  - LAYER M1 RECT ( 47160 60740 ) ( 67160 80740 ) ;
  - LAYER M2 RECT ( 47160 60740 ) ( 67160 80740 ) ;
  - LAYER M3 RECT ( 47160 60740 ) ( 67160 80740 ) ;
  - LAYER M4 RECT ( 47160 60740 ) ( 67160 80740 ) ;
  - LAYER M5 RECT ( 47160 60740 ) ( 67160 80740 ) ;
  - LAYER M6 RECT ( 47160 60740 ) ( 67160 80740 ) ;
  - LAYER M7 RECT ( 47160 60740 ) ( 67160 80740 ) ;
END BLOCKAGES
NETS 8 ;
  - spare_x0_y0_low ( spare_x0_y0_tie L ) ( spare_x0_y0_inv0 A ) ( spare_x0_y0_inv1 A ) ( spare_x0_y0_nand2 A ) ( spare_x0_y0_nand2 B ) ( spare_x0_y0_nor2 A ) ( spare_x0_y0_nor2 B ) ( spare_x0_y0_oai22 A1 ) ( spare_x0_y0_oai22 A2 ) ( spare_x0_y0_oai22 B1 ) ( spare_x0_y0_oai22 B2 ) ( spare_x0_y0_xor2 A ) ( spare_x0_y0_xor2 B ) ( spare_x0_y0_buf A ) ( spare_x0_y0_hold A ) ( spare_x0_y0_flop CLK ) ( spare_x0_y0_flop D ) ( spare_x0_y0_flop SE ) ( spare_x0_y0_flop SI ) ;
  - spare_x0_y1_low ( spare_x0_y1_tie L ) ( spare_x0_y1_inv0 A ) ( spare_x0_y1_inv1 A ) ( spare_x0_y1_nand2 A ) ( spare_x0_y1_nand2 B ) ( spare_x0_y1_nor2 A ) ( spare_x0_y1_nor2 B ) ( spare_x0_y1_oai22 A1 ) ( spare_x0_y1_oai22 A2 ) ( spare_x0_y1_oai22 B1 ) ( spare_x0_y1_oai22 B2 ) ( spare_x0_y1_xor2 A ) ( spare_x0_y1_xor2 B ) ( spare_x0_y1_buf A ) ( spare_x0_y1_hold A ) ( spare_x0_y1_flop CLK ) ( spare_x0_y1_flop D ) ( spare_x0_y1_flop SE ) ( spare_x0_y1_flop SI ) ;
  - spare_x0_y2_low ( spare_x0_y2_tie L ) ( spare_x0_y2_inv0 A ) ( spare_x0_y2_inv1 A ) ( spare_x0_y2_nand2 A ) ( spare_x0_y2_nand2 B ) ( spare_x0_y2_nor2 A ) ( spare_x0_y2_nor2 B ) ( spare_x0_y2_oai22 A1 ) ( spare_x0_y2_oai22 A2 ) ( spare_x0_y2_oai22 B1 ) ( spare_x0_y2_oai22 B2 ) ( spare_x0_y2_xor2 A ) ( spare_x0_y2_xor2 B ) ( spare_x0_y2_buf A ) ( spare_x0_y2_hold A ) ( spare_x0_y2_flop CLK ) ( spare_x0_y2_flop D ) ( spare_x0_y2_flop SE ) ( spare_x0_y2_flop SI ) ;
  - spare_x0_y3_low ( spare_x0_y3_tie L ) ( spare_x0_y3_inv0 A ) ( spare_x0_y3_inv1 A ) ( spare_x0_y3_nand2 A ) ( spare_x0_y3_nand2 B ) ( spare_x0_y3_nor2 A ) ( spare_x0_y3_nor2 B ) ( spare_x0_y3_oai22 A1 ) ( spare_x0_y3_oai22 A2 ) ( spare_x0_y3_oai22 B1 ) ( spare_x0_y3_oai22 B2 ) ( spare_x0_y3_xor2 A ) ( spare_x0_y3_xor2 B ) ( spare_x0_y3_buf A ) ( spare_x0_y3_hold A ) ( spare_x0_y3_flop CLK ) ( spare_x0_y3_flop D ) ( spare_x0_y3_flop SE ) ( spare_x0_y3_flop SI ) ;
  - spare_x1_y0_low ( spare_x1_y0_tie L ) ( spare_x1_y0_inv0 A ) ( spare_x1_y0_inv1 A ) ( spare_x1_y0_nand2 A ) ( spare_x1_y0_nand2 B ) ( spare_x1_y0_nor2 A ) ( spare_x1_y0_nor2 B ) ( spare_x1_y0_oai22 A1 ) ( spare_x1_y0_oai22 A2 ) ( spare_x1_y0_oai22 B1 ) ( spare_x1_y0_oai22 B2 ) ( spare_x1_y0_xor2 A ) ( spare_x1_y0_xor2 B ) ( spare_x1_y0_buf A ) ( spare_x1_y0_hold A ) ( spare_x1_y0_flop CLK ) ( spare_x1_y0_flop D ) ( spare_x1_y0_flop SE ) ( spare_x1_y0_flop SI ) ;
  - spare_x1_y1_low ( spare_x1_y1_tie L ) ( spare_x1_y1_inv0 A ) ( spare_x1_y1_inv1 A ) ( spare_x1_y1_nand2 A ) ( spare_x1_y1_nand2 B ) ( spare_x1_y1_nor2 A ) ( spare_x1_y1_nor2 B ) ( spare_x1_y1_oai22 A1 ) ( spare_x1_y1_oai22 A2 ) ( spare_x1_y1_oai22 B1 ) ( spare_x1_y1_oai22 B2 ) ( spare_x1_y1_xor2 A ) ( spare_x1_y1_xor2 B ) ( spare_x1_y1_buf A ) ( spare_x1_y1_hold A ) ( spare_x1_y1_flop CLK ) ( spare_x1_y1_flop D ) ( spare_x1_y1_flop SE ) ( spare_x1_y1_flop SI ) ;
  - spare_x1_y2_low ( spare_x1_y2_tie L ) ( spare_x1_y2_inv0 A ) ( spare_x1_y2_inv1 A ) ( spare_x1_y2_nand2 A ) ( spare_x1_y2_nand2 B ) ( spare_x1_y2_nor2 A ) ( spare_x1_y2_nor2 B ) ( spare_x1_y2_oai22 A1 ) ( spare_x1_y2_oai22 A2 ) ( spare_x1_y2_oai22 B1 ) ( spare_x1_y2_oai22 B2 ) ( spare_x1_y2_xor2 A ) ( spare_x1_y2_xor2 B ) ( spare_x1_y2_buf A ) ( spare_x1_y2_hold A ) ( spare_x1_y2_flop CLK ) ( spare_x1_y2_flop D ) ( spare_x1_y2_flop SE ) ( spare_x1_y2_flop SI ) ;
  - spare_x1_y3_low ( spare_x1_y3_tie L ) ( spare_x1_y3_inv0 A ) ( spare_x1_y3_inv1 A ) ( spare_x1_y3_nand2 A ) ( spare_x1_y3_nand2 B ) ( spare_x1_y3_nor2 A ) ( spare_x1_y3_nor2 B ) ( spare_x1_y3_oai22 A1 ) ( spare_x1_y3_oai22 A2 ) ( spare_x1_y3_oai22 B1 ) ( spare_x1_y3_oai22 B2 ) ( spare_x1_y3_xor2 A ) ( spare_x1_y3_xor2 B ) ( spare_x1_y3_buf A ) ( spare_x1_y3_hold A ) ( spare_x1_y3_flop CLK ) ( spare_x1_y3_flop D ) ( spare_x1_y3_flop SE ) ( spare_x1_y3_flop SI ) ;
END NETS
END DESIGN
