# The footprint of ouse_acq: die, rows and pins, written by flow/footprint.py from 6_final.odb. Generated: do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ouse_acq ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 1467840 1047060 ) ;

ROW ROW_1_3 CoreSite 909600 15120 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_2_3 CoreSite 909600 18900 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_3_3 CoreSite 909600 22680 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_4_3 CoreSite 909600 26460 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_5_3 CoreSite 909600 30240 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_6_3 CoreSite 909600 34020 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_7_3 CoreSite 909600 37800 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_8_3 CoreSite 909600 41580 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_9_3 CoreSite 909600 45360 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_10_3 CoreSite 909600 49140 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_11_3 CoreSite 909600 52920 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_12_3 CoreSite 909600 56700 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_13_3 CoreSite 909600 60480 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_14_3 CoreSite 909600 64260 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_15_3 CoreSite 909600 68040 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_16_3 CoreSite 909600 71820 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_17_3 CoreSite 909600 75600 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_18_3 CoreSite 909600 79380 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_19_3 CoreSite 909600 83160 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_20_3 CoreSite 909600 86940 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_21_3 CoreSite 909600 90720 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_22_3 CoreSite 909600 94500 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_23_3 CoreSite 909600 98280 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_24_3 CoreSite 909600 102060 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_25_3 CoreSite 909600 105840 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_26_3 CoreSite 909600 109620 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_27_3 CoreSite 909600 113400 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_28_3 CoreSite 909600 117180 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_29_3 CoreSite 909600 120960 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_30_3 CoreSite 909600 124740 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_31_3 CoreSite 909600 128520 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_32_3 CoreSite 909600 132300 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_33_3 CoreSite 909600 136080 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_34_3 CoreSite 909600 139860 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_35_3 CoreSite 909600 143640 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_36_3 CoreSite 909600 147420 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_42_1 CoreSite 15840 170100 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 15840 151200 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 15840 154980 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 15840 158760 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 15840 162540 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 15840 166320 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_43_1 CoreSite 15840 173880 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_44_1 CoreSite 15840 177660 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_45_1 CoreSite 15840 181440 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_46_1 CoreSite 15840 185220 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_47_1 CoreSite 15840 189000 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_48_1 CoreSite 15840 192780 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_49_1 CoreSite 15840 196560 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_50_1 CoreSite 15840 200340 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_51_1 CoreSite 15840 204120 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_52_1 CoreSite 15840 207900 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_53_1 CoreSite 15840 211680 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_54_1 CoreSite 15840 215460 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_55_1 CoreSite 15840 219240 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_56_1 CoreSite 15840 223020 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_57_1 CoreSite 15840 226800 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_58_1 CoreSite 15840 230580 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_59_1 CoreSite 15840 234360 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_60_1 CoreSite 15840 238140 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_61_1 CoreSite 15840 241920 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_62_1 CoreSite 15840 245700 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_63_1 CoreSite 15840 249480 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_64_1 CoreSite 15840 253260 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_65_1 CoreSite 15840 257040 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_66_1 CoreSite 15840 260820 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_67_1 CoreSite 15840 264600 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_68_1 CoreSite 15840 268380 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_69_1 CoreSite 15840 272160 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_70_1 CoreSite 15840 275940 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_200_1 CoreSite 15840 767340 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 15840 279720 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 15840 283500 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 15840 287280 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 15840 291060 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 15840 294840 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 15840 298620 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 15840 302400 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 15840 306180 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 15840 309960 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 15840 313740 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 15840 317520 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 15840 321300 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 15840 325080 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 15840 328860 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 15840 332640 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 15840 336420 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 15840 340200 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 15840 343980 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 15840 347760 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 15840 351540 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 15840 355320 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 15840 359100 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 15840 362880 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 15840 366660 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 15840 370440 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 15840 374220 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 15840 378000 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 15840 381780 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 15840 385560 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 15840 389340 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 15840 393120 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 15840 396900 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 15840 400680 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 15840 404460 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 15840 408240 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 15840 412020 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 15840 415800 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 15840 419580 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 15840 423360 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 15840 427140 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 15840 430920 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 15840 434700 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 15840 438480 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 15840 442260 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 15840 446040 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 15840 449820 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 15840 453600 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 15840 457380 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 15840 461160 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 15840 464940 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 15840 468720 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 15840 472500 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 15840 476280 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 15840 480060 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 15840 483840 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 15840 487620 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 15840 491400 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 15840 495180 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 15840 498960 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 15840 502740 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 15840 506520 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 15840 510300 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 15840 514080 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 15840 517860 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 15840 521640 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 15840 525420 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 15840 529200 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 15840 532980 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 15840 536760 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 15840 540540 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 15840 544320 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 15840 548100 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 15840 551880 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 15840 555660 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 15840 559440 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 15840 563220 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 15840 567000 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 15840 570780 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 15840 574560 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 15840 578340 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 15840 582120 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 15840 585900 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 15840 589680 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 15840 593460 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 15840 597240 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 15840 601020 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 15840 604800 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 15840 608580 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 15840 612360 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 15840 616140 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 15840 619920 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 15840 623700 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 15840 627480 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 15840 631260 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 15840 635040 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 15840 638820 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 15840 642600 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 15840 646380 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 15840 650160 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 15840 653940 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 15840 657720 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 15840 661500 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 15840 665280 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 15840 669060 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 15840 672840 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 15840 676620 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 15840 680400 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 15840 684180 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 15840 687960 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 15840 691740 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 15840 695520 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 15840 699300 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 15840 703080 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 15840 706860 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 15840 710640 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 15840 714420 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 15840 718200 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 15840 721980 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 15840 725760 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 15840 729540 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 15840 733320 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 15840 737100 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 15840 740880 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 15840 744660 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 15840 748440 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 15840 752220 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 15840 756000 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 15840 759780 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 15840 763560 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_201_1 CoreSite 15840 771120 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_202_1 CoreSite 15840 774900 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_203_1 CoreSite 15840 778680 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_204_1 CoreSite 15840 782460 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_205_1 CoreSite 15840 786240 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_206_1 CoreSite 15840 790020 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_207_1 CoreSite 15840 793800 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_208_1 CoreSite 15840 797580 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_209_1 CoreSite 15840 801360 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_210_1 CoreSite 15840 805140 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_211_1 CoreSite 15840 808920 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_212_1 CoreSite 15840 812700 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_213_1 CoreSite 15840 816480 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_214_1 CoreSite 15840 820260 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_215_1 CoreSite 15840 824040 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_216_1 CoreSite 15840 827820 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_217_1 CoreSite 15840 831600 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_218_1 CoreSite 15840 835380 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_219_1 CoreSite 15840 839160 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_220_1 CoreSite 15840 842940 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_221_1 CoreSite 15840 846720 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_222_1 CoreSite 15840 850500 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_223_1 CoreSite 15840 854280 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_224_1 CoreSite 15840 858060 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_225_1 CoreSite 15840 861840 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_226_1 CoreSite 15840 865620 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_227_1 CoreSite 15840 869400 FS DO 1169 BY 1 STEP 480 0 ;
ROW ROW_228_1 CoreSite 15840 873180 N DO 1169 BY 1 STEP 480 0 ;
ROW ROW_234_3 CoreSite 909600 895860 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 15840 876960 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 15840 880740 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 15840 884520 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 15840 888300 N DO 2992 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 15840 892080 FS DO 2992 BY 1 STEP 480 0 ;
ROW ROW_235_3 CoreSite 909600 899640 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_236_3 CoreSite 909600 903420 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_237_3 CoreSite 909600 907200 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_238_3 CoreSite 909600 910980 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_239_3 CoreSite 909600 914760 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_240_3 CoreSite 909600 918540 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_241_3 CoreSite 909600 922320 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_242_3 CoreSite 909600 926100 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_243_3 CoreSite 909600 929880 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_244_3 CoreSite 909600 933660 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_245_3 CoreSite 909600 937440 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_246_3 CoreSite 909600 941220 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_247_3 CoreSite 909600 945000 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_248_3 CoreSite 909600 948780 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_249_3 CoreSite 909600 952560 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_250_3 CoreSite 909600 956340 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_251_3 CoreSite 909600 960120 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_252_3 CoreSite 909600 963900 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_253_3 CoreSite 909600 967680 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_254_3 CoreSite 909600 971460 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_255_3 CoreSite 909600 975240 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_256_3 CoreSite 909600 979020 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_257_3 CoreSite 909600 982800 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_258_3 CoreSite 909600 986580 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_259_3 CoreSite 909600 990360 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_260_3 CoreSite 909600 994140 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_261_3 CoreSite 909600 997920 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_262_3 CoreSite 909600 1001700 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_263_3 CoreSite 909600 1005480 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_264_3 CoreSite 909600 1009260 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_265_3 CoreSite 909600 1013040 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_266_3 CoreSite 909600 1016820 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_267_3 CoreSite 909600 1020600 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_268_3 CoreSite 909600 1024380 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_269_3 CoreSite 909600 1028160 FS DO 1130 BY 1 STEP 480 0 ;
ROW ROW_270_3 CoreSite 909600 1031940 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_0_3 CoreSite 909600 11340 N DO 1130 BY 1 STEP 480 0 ;
ROW ROW_42_2 CoreSite 1401600 170100 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_43_2 CoreSite 1401600 173880 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_44_2 CoreSite 1401600 177660 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_45_2 CoreSite 1401600 181440 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_46_2 CoreSite 1401600 185220 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_47_2 CoreSite 1401600 189000 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_48_2 CoreSite 1401600 192780 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_49_2 CoreSite 1401600 196560 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_50_2 CoreSite 1401600 200340 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_51_2 CoreSite 1401600 204120 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_52_2 CoreSite 1401600 207900 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_53_2 CoreSite 1401600 211680 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_54_2 CoreSite 1401600 215460 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_55_2 CoreSite 1401600 219240 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_56_2 CoreSite 1401600 223020 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_57_2 CoreSite 1401600 226800 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_58_2 CoreSite 1401600 230580 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_59_2 CoreSite 1401600 234360 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_60_2 CoreSite 1401600 238140 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_61_2 CoreSite 1401600 241920 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_62_2 CoreSite 1401600 245700 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_63_2 CoreSite 1401600 249480 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_64_2 CoreSite 1401600 253260 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_65_2 CoreSite 1401600 257040 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_66_2 CoreSite 1401600 260820 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_67_2 CoreSite 1401600 264600 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_68_2 CoreSite 1401600 268380 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_69_2 CoreSite 1401600 272160 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_70_2 CoreSite 1401600 275940 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_200_2 CoreSite 1401600 767340 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_201_2 CoreSite 1401600 771120 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_202_2 CoreSite 1401600 774900 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_203_2 CoreSite 1401600 778680 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_204_2 CoreSite 1401600 782460 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_205_2 CoreSite 1401600 786240 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_206_2 CoreSite 1401600 790020 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_207_2 CoreSite 1401600 793800 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_208_2 CoreSite 1401600 797580 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_209_2 CoreSite 1401600 801360 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_210_2 CoreSite 1401600 805140 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_211_2 CoreSite 1401600 808920 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_212_2 CoreSite 1401600 812700 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_213_2 CoreSite 1401600 816480 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_214_2 CoreSite 1401600 820260 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_215_2 CoreSite 1401600 824040 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_216_2 CoreSite 1401600 827820 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_217_2 CoreSite 1401600 831600 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_218_2 CoreSite 1401600 835380 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_219_2 CoreSite 1401600 839160 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_220_2 CoreSite 1401600 842940 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_221_2 CoreSite 1401600 846720 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_222_2 CoreSite 1401600 850500 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_223_2 CoreSite 1401600 854280 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_224_2 CoreSite 1401600 858060 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_225_2 CoreSite 1401600 861840 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_226_2 CoreSite 1401600 865620 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_227_2 CoreSite 1401600 869400 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_228_2 CoreSite 1401600 873180 N DO 105 BY 1 STEP 480 0 ;

PINS 128 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER TopMetal1 ( 679300 -512615 ) ( 681500 512615 )
    + LAYER TopMetal1 ( 603700 -512615 ) ( 605900 512615 )
    + LAYER TopMetal1 ( 528100 -512615 ) ( 530300 512615 )
    + LAYER TopMetal1 ( 452500 -512615 ) ( 454700 512615 )
    + LAYER TopMetal1 ( 376900 -512615 ) ( 379100 512615 )
    + LAYER TopMetal1 ( 301300 -512615 ) ( 303500 512615 )
    + LAYER TopMetal1 ( 225700 -512615 ) ( 227900 512615 )
    + LAYER TopMetal1 ( 150100 -512615 ) ( 152300 512205 )
    + LAYER TopMetal1 ( 74500 -512615 ) ( 76700 512205 )
    + LAYER TopMetal1 ( -1100 -512615 ) ( 1100 512205 )
    + LAYER TopMetal1 ( -76700 -512615 ) ( -74500 512205 )
    + LAYER TopMetal1 ( -152300 -512615 ) ( -150100 512205 )
    + LAYER TopMetal1 ( -227900 -512615 ) ( -225700 512205 )
    + LAYER TopMetal1 ( -303500 -512615 ) ( -301300 512205 )
    + LAYER TopMetal1 ( -379100 -512615 ) ( -376900 512205 )
    + LAYER TopMetal1 ( -454700 -512615 ) ( -452500 512205 )
    + LAYER TopMetal1 ( -530300 -512615 ) ( -528100 512205 )
    + LAYER TopMetal1 ( -605900 -512615 ) ( -603700 512205 )
    + LAYER TopMetal1 ( -681500 -512615 ) ( -679300 512205 )
    + FIXED ( 747640 523735 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT
    + LAYER TopMetal1 ( 691710 243385 ) ( 693910 358045 )
    + LAYER TopMetal1 ( 691710 -353855 ) ( 693910 -239195 )
    + LAYER TopMetal1 ( 666890 -512615 ) ( 669090 512615 )
    + LAYER TopMetal1 ( 591290 -512615 ) ( 593490 512615 )
    + LAYER TopMetal1 ( 515690 -512615 ) ( 517890 512615 )
    + LAYER TopMetal1 ( 440090 -512615 ) ( 442290 512615 )
    + LAYER TopMetal1 ( 364490 -512615 ) ( 366690 512615 )
    + LAYER TopMetal1 ( 288890 -512615 ) ( 291090 512615 )
    + LAYER TopMetal1 ( 213290 -512615 ) ( 215490 512615 )
    + LAYER TopMetal1 ( 137690 -512205 ) ( 139890 512615 )
    + LAYER TopMetal1 ( 62090 -512205 ) ( 64290 512615 )
    + LAYER TopMetal1 ( -13510 -512205 ) ( -11310 512615 )
    + LAYER TopMetal1 ( -89110 -512205 ) ( -86910 512615 )
    + LAYER TopMetal1 ( -164710 -512205 ) ( -162510 512615 )
    + LAYER TopMetal1 ( -240310 -512205 ) ( -238110 512615 )
    + LAYER TopMetal1 ( -315910 -512205 ) ( -313710 512615 )
    + LAYER TopMetal1 ( -391510 -512205 ) ( -389310 512615 )
    + LAYER TopMetal1 ( -467110 -512205 ) ( -464910 512615 )
    + LAYER TopMetal1 ( -542710 -512205 ) ( -540510 512615 )
    + LAYER TopMetal1 ( -618310 -512205 ) ( -616110 512615 )
    + LAYER TopMetal1 ( -693910 -512205 ) ( -691710 512615 )
    + FIXED ( 722250 523325 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 371280 ) N ;
- clk_fab + NET clk_fab + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 389760 ) N ;
- m_res_tdata[0] + NET m_res_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 277200 ) N ;
- m_res_tdata[10] + NET m_res_tdata[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 294000 ) N ;
- m_res_tdata[11] + NET m_res_tdata[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 295680 ) N ;
- m_res_tdata[12] + NET m_res_tdata[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 297360 ) N ;
- m_res_tdata[13] + NET m_res_tdata[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 299040 ) N ;
- m_res_tdata[14] + NET m_res_tdata[14] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 300720 ) N ;
- m_res_tdata[15] + NET m_res_tdata[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 302400 ) N ;
- m_res_tdata[16] + NET m_res_tdata[16] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 304080 ) N ;
- m_res_tdata[17] + NET m_res_tdata[17] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 305760 ) N ;
- m_res_tdata[18] + NET m_res_tdata[18] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 307440 ) N ;
- m_res_tdata[19] + NET m_res_tdata[19] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 309120 ) N ;
- m_res_tdata[1] + NET m_res_tdata[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 278880 ) N ;
- m_res_tdata[20] + NET m_res_tdata[20] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 310800 ) N ;
- m_res_tdata[21] + NET m_res_tdata[21] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 312480 ) N ;
- m_res_tdata[22] + NET m_res_tdata[22] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 314160 ) N ;
- m_res_tdata[23] + NET m_res_tdata[23] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 315840 ) N ;
- m_res_tdata[24] + NET m_res_tdata[24] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 317520 ) N ;
- m_res_tdata[25] + NET m_res_tdata[25] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 319200 ) N ;
- m_res_tdata[26] + NET m_res_tdata[26] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 320880 ) N ;
- m_res_tdata[27] + NET m_res_tdata[27] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 322560 ) N ;
- m_res_tdata[28] + NET m_res_tdata[28] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 324240 ) N ;
- m_res_tdata[29] + NET m_res_tdata[29] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 325920 ) N ;
- m_res_tdata[2] + NET m_res_tdata[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 280560 ) N ;
- m_res_tdata[30] + NET m_res_tdata[30] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 327600 ) N ;
- m_res_tdata[31] + NET m_res_tdata[31] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 329280 ) N ;
- m_res_tdata[32] + NET m_res_tdata[32] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 330960 ) N ;
- m_res_tdata[33] + NET m_res_tdata[33] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 332640 ) N ;
- m_res_tdata[34] + NET m_res_tdata[34] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 334320 ) N ;
- m_res_tdata[35] + NET m_res_tdata[35] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 336000 ) N ;
- m_res_tdata[36] + NET m_res_tdata[36] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 337680 ) N ;
- m_res_tdata[37] + NET m_res_tdata[37] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 339360 ) N ;
- m_res_tdata[38] + NET m_res_tdata[38] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 341040 ) N ;
- m_res_tdata[39] + NET m_res_tdata[39] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 342720 ) N ;
- m_res_tdata[3] + NET m_res_tdata[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 282240 ) N ;
- m_res_tdata[40] + NET m_res_tdata[40] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 344400 ) N ;
- m_res_tdata[41] + NET m_res_tdata[41] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 346080 ) N ;
- m_res_tdata[42] + NET m_res_tdata[42] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 347760 ) N ;
- m_res_tdata[43] + NET m_res_tdata[43] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 349440 ) N ;
- m_res_tdata[44] + NET m_res_tdata[44] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 351120 ) N ;
- m_res_tdata[45] + NET m_res_tdata[45] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 352800 ) N ;
- m_res_tdata[46] + NET m_res_tdata[46] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 354480 ) N ;
- m_res_tdata[47] + NET m_res_tdata[47] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 356160 ) N ;
- m_res_tdata[48] + NET m_res_tdata[48] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 357840 ) N ;
- m_res_tdata[49] + NET m_res_tdata[49] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 359520 ) N ;
- m_res_tdata[4] + NET m_res_tdata[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 283920 ) N ;
- m_res_tdata[50] + NET m_res_tdata[50] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 361200 ) N ;
- m_res_tdata[51] + NET m_res_tdata[51] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 362880 ) N ;
- m_res_tdata[52] + NET m_res_tdata[52] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 364560 ) N ;
- m_res_tdata[53] + NET m_res_tdata[53] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 366240 ) N ;
- m_res_tdata[54] + NET m_res_tdata[54] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 367920 ) N ;
- m_res_tdata[55] + NET m_res_tdata[55] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 369600 ) N ;
- m_res_tdata[56] + NET m_res_tdata[56] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 371280 ) N ;
- m_res_tdata[57] + NET m_res_tdata[57] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 372960 ) N ;
- m_res_tdata[58] + NET m_res_tdata[58] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 374640 ) N ;
- m_res_tdata[59] + NET m_res_tdata[59] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 376320 ) N ;
- m_res_tdata[5] + NET m_res_tdata[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 285600 ) N ;
- m_res_tdata[60] + NET m_res_tdata[60] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 378000 ) N ;
- m_res_tdata[61] + NET m_res_tdata[61] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 379680 ) N ;
- m_res_tdata[62] + NET m_res_tdata[62] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 381360 ) N ;
- m_res_tdata[63] + NET m_res_tdata[63] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 383040 ) N ;
- m_res_tdata[6] + NET m_res_tdata[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 287280 ) N ;
- m_res_tdata[7] + NET m_res_tdata[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 288960 ) N ;
- m_res_tdata[8] + NET m_res_tdata[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 290640 ) N ;
- m_res_tdata[9] + NET m_res_tdata[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 292320 ) N ;
- m_res_tlast + NET m_res_tlast + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 384720 ) N ;
- m_res_tready + NET m_res_tready + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 388080 ) N ;
- m_res_tvalid + NET m_res_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 386400 ) N ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 372960 ) N ;
- rst_fab_n + NET rst_fab_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 1467480 391440 ) N ;
- s_corr_tdata[0] + NET s_corr_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 312480 ) N ;
- s_corr_tdata[10] + NET s_corr_tdata[10] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 329280 ) N ;
- s_corr_tdata[11] + NET s_corr_tdata[11] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 330960 ) N ;
- s_corr_tdata[12] + NET s_corr_tdata[12] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 332640 ) N ;
- s_corr_tdata[13] + NET s_corr_tdata[13] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 334320 ) N ;
- s_corr_tdata[14] + NET s_corr_tdata[14] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 336000 ) N ;
- s_corr_tdata[15] + NET s_corr_tdata[15] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 337680 ) N ;
- s_corr_tdata[16] + NET s_corr_tdata[16] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 339360 ) N ;
- s_corr_tdata[17] + NET s_corr_tdata[17] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 341040 ) N ;
- s_corr_tdata[18] + NET s_corr_tdata[18] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 342720 ) N ;
- s_corr_tdata[19] + NET s_corr_tdata[19] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 344400 ) N ;
- s_corr_tdata[1] + NET s_corr_tdata[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 314160 ) N ;
- s_corr_tdata[20] + NET s_corr_tdata[20] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 346080 ) N ;
- s_corr_tdata[21] + NET s_corr_tdata[21] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 347760 ) N ;
- s_corr_tdata[22] + NET s_corr_tdata[22] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 349440 ) N ;
- s_corr_tdata[23] + NET s_corr_tdata[23] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 351120 ) N ;
- s_corr_tdata[24] + NET s_corr_tdata[24] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 352800 ) N ;
- s_corr_tdata[25] + NET s_corr_tdata[25] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 354480 ) N ;
- s_corr_tdata[26] + NET s_corr_tdata[26] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 356160 ) N ;
- s_corr_tdata[27] + NET s_corr_tdata[27] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 357840 ) N ;
- s_corr_tdata[28] + NET s_corr_tdata[28] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 359520 ) N ;
- s_corr_tdata[29] + NET s_corr_tdata[29] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 361200 ) N ;
- s_corr_tdata[2] + NET s_corr_tdata[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 315840 ) N ;
- s_corr_tdata[30] + NET s_corr_tdata[30] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 362880 ) N ;
- s_corr_tdata[31] + NET s_corr_tdata[31] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 364560 ) N ;
- s_corr_tdata[3] + NET s_corr_tdata[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 317520 ) N ;
- s_corr_tdata[4] + NET s_corr_tdata[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 319200 ) N ;
- s_corr_tdata[5] + NET s_corr_tdata[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 320880 ) N ;
- s_corr_tdata[6] + NET s_corr_tdata[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 322560 ) N ;
- s_corr_tdata[7] + NET s_corr_tdata[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 324240 ) N ;
- s_corr_tdata[8] + NET s_corr_tdata[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 325920 ) N ;
- s_corr_tdata[9] + NET s_corr_tdata[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 327600 ) N ;
- s_corr_tlast + NET s_corr_tlast + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 366240 ) N ;
- s_corr_tready + NET s_corr_tready + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 369600 ) N ;
- s_corr_tvalid + NET s_corr_tvalid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal3 ( -360 -100 ) ( 360 100 )
    + PLACED ( 360 367920 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 933120 360 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 931200 360 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 910080 360 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 921600 360 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 912000 360 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 929280 360 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 967680 360 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 1092480 360 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 1294080 360 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 923520 360 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 919680 360 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 915840 360 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 925440 360 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 917760 360 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 948480 360 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 1086720 360 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 1113600 360 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 1365120 360 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 913920 360 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -360 ) ( 100 360 )
    + PLACED ( 927360 360 ) N ;
END PINS

END DESIGN
