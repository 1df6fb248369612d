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
0 1
3 22
6 14
6 16
6 22
10 15
10 16
11 20
15 1
15 2
15 7
19 2
19 7
19 8
23 2
24 4
24 5
24 10
