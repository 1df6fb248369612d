# windows of the die (column, row of sign-off's grid) that hold layout and
# that none of these DRC draws reached; written by scripts/drc_windows.py
# from build/hidden_cut/final.gds and the draws' run folders:
#   build/signoff/vti_hidden_cut
#   build/signoff/drc12_seed_3
#   build/signoff/drc12_seed_4
#   build/signoff/drc12_seed_7
#   build/signoff/drc12_seed_9
#   build/signoff/drc12_seed_default
#   build/signoff/drc12_seed_2
#   build/signoff/drc12_seed_5
#   build/signoff/drc12_seed_6
#   build/signoff/drc12_seed_8
#   build/signoff/drc12_seed_10
#   build/signoff/drc12_seed_11
#   build/signoff/drc12_seed_12
#   build/signoff/drc12_seed_13
#   build/signoff/drc12_seed_14
#   build/signoff/drc12_seed_15
#   build/signoff/drc12_seed_16
#   build/signoff/drc12_seed_17
#   build/signoff/drc12_seed_18
#   build/signoff/drc12_seed_19
#   build/signoff/drc12_seed_20
#   build/signoff/drc12_seed_21
#   build/signoff/drc12_seed_22
#   build/signoff/drc12_seed_23
#   build/signoff/drc12_seed_24
#   build/signoff/drc12_seed_27
#   build/signoff/drc12_seed_25
#   build/signoff/drc12_seed_26
#   build/signoff/drc12_seed_28
#   build/signoff/drc12_seed_31
#   build/signoff/drc12_seed_32
#   build/signoff/drc12_seed_34
#   build/signoff/drc12_seed_33
#   build/signoff/drc12_seed_35
#   build/signoff/drc12_seed_36
#   build/signoff/drc12_seed_29
#   build/signoff/drc12_seed_30
#   build/signoff/drc12_seed_37
#   build/signoff/drc12_seed_38
#   build/signoff/drc12_seed_39
#   build/signoff/drc12_seed_40
#   build/signoff/drc12_seed_41
#   build/signoff/drc12_seed_42
#   build/signoff/drc12_seed_43
#   build/signoff/drc12_seed_44
#   build/signoff/drc12_seed_45
#   build/signoff/drc12_seed_46
#   build/signoff/drc12_seed_47
#   build/signoff/drc12_seed_48
#   build/signoff/drc12_seed_50
#   build/signoff/drc12_seed_49
#   build/signoff/drc12_seed_51
#   build/signoff/drc12_seed_52
#   build/signoff/drc12_seed_53
#   build/signoff/drc12_seed_54
#   build/signoff/drc12_seed_55
#   build/signoff/drc12_seed_56
#   build/signoff/drc12_seed_59
#   build/signoff/drc12_seed_60
#   build/signoff/drc12_seed_62
#   build/signoff/drc12_seed_58
#   build/signoff/drc12_seed_61
#   build/signoff/drc12_seed_57
#   build/signoff/drc12_seed_63
#   build/signoff/drc12_seed_64
#   build/signoff/drc12_seed_67
#   build/signoff/drc12_seed_69
#   build/signoff/drc12_seed_65
#   build/signoff/drc12_seed_70
#   build/signoff/drc12_seed_68
#   build/signoff/drc12_seed_66
#   build/signoff/drc12_seed_71
#   build/signoff/drc12_seed_76
#   build/signoff/drc12_seed_73
#   build/signoff/drc12_seed_74
#   build/signoff/drc12_seed_72
#   build/signoff/drc12_seed_75
#   build/signoff/drc12_seed_77
#   build/signoff/drc12_seed_78
#   build/signoff/drc12_seed_80
#   build/signoff/drc12_seed_82
#   build/signoff/drc12_seed_81
#   build/signoff/drc12_seed_79
#   build/signoff/drc12_seed_83
#   build/signoff/drc12_seed_84
#   build/signoff/drc12_seed_88
#   build/signoff/drc12_seed_87
#   build/signoff/drc12_seed_86
#   build/signoff/drc12_seed_85
#   build/signoff/drc12_seed_90
#   build/signoff/drc12_seed_89
#   build/signoff/drc12_seed_91
#   build/signoff/drc12_seed_93
#   build/signoff/drc12_seed_92
#   build/signoff/drc12_seed_94
#   build/signoff/drc12_seed_95
#   build/signoff/drc12_seed_96
#   build/signoff/drc12_seed_98
#   build/signoff/drc12_seed_97
#   build/signoff/drc12_seed_101
#   build/signoff/drc12_seed_104
#   build/signoff/drc12_seed_100
#   build/signoff/drc12_seed_103
#   build/signoff/drc12_seed_102
#   build/signoff/drc12_seed_105
#   build/signoff/drc12_seed_99
#   build/signoff/drc12_seed_106
#   build/signoff/drc12_seed_108
#   build/signoff/drc12_seed_111
#   build/signoff/drc12_seed_107
#   build/signoff/drc12_seed_112
#   build/signoff/drc12_seed_110
#   build/signoff/drc12_seed_109
#   build/signoff/drc12_seed_115
#   build/signoff/drc12_seed_116
#   build/signoff/drc12_seed_113
#   build/signoff/drc12_seed_114
#   build/signoff/drc12_seed_117
#   build/signoff/drc12_seed_118
#   build/signoff/drc12_seed_119
#   build/signoff/drc12_seed_121
#   build/signoff/drc12_seed_122
#   build/signoff/drc12_seed_120
#   build/signoff/drc12_seed_124
#   build/signoff/drc12_seed_123
#   build/signoff/drc12_seed_125
#   build/signoff/drc12_seed_126
#   build/signoff/drc12_seed_129
#   build/signoff/drc12_seed_127
#   build/signoff/drc12_seed_128
#   build/signoff/drc12_seed_130
#   build/signoff/drc12_seed_131
#   build/signoff/drc12_seed_132
#   build/signoff/drc12_seed_133
#   build/signoff/drc12_seed_135
#   build/signoff/drc12_seed_134
#   build/signoff/drc12_seed_136
#   build/signoff/drc12_seed_137
#   build/signoff/drc12_seed_138
#   build/signoff/drc12_seed_139
#   build/signoff/drc12_seed_140
#   build/signoff/drc12_seed_141
#   build/signoff/drc12_seed_142
#   build/signoff/drc12_seed_143
#   build/signoff/drc12_seed_145
#   build/signoff/drc12_seed_144
#   build/signoff/drc12_seed_146
#   build/signoff/drc12_seed_147
#   build/signoff/drc12_seed_148
#   build/signoff/drc12_seed_151
#   build/signoff/drc12_seed_150
#   build/signoff/drc12_seed_149
#   build/signoff/drc12_seed_153
#   build/signoff/drc12_seed_152
#   build/signoff/drc12_seed_154
#   build/signoff/drc12_seed_155
#   build/signoff/drc12_seed_156
#   build/signoff/drc12_seed_157
#   build/signoff/drc12_seed_158
#   build/signoff/drc12_seed_159
#   build/signoff/drc12_seed_160
#   build/signoff/drc12_seed_161
#   build/signoff/drc12_seed_162
#   build/signoff/drc12_seed_164
#   build/signoff/drc12_seed_163
#   build/signoff/drc12_seed_167
#   build/signoff/drc12_seed_166
#   build/signoff/drc12_seed_165
#   build/signoff/drc12_seed_168
#   build/signoff/drc12_seed_356
#   build/signoff/drc12_seed_375
#   build/signoff/drc12_seed_388
#   build/signoff/drc12_seed_408
#   build/signoff/drc12_seed_434
#   build/signoff/drc12_seed_437
