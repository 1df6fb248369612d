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
0 1
2 0
2 22
3 22
5 22
6 14
6 15
6 16
6 17
6 18
6 22
7 15
7 20
7 22
10 15
10 16
10 18
10 19
11 20
11 21
15 1
15 2
15 4
15 7
16 4
16 8
19 1
19 2
19 3
19 4
19 7
19 8
20 7
20 9
21 7
23 2
23 11
24 0
24 1
24 2
24 4
24 5
24 10
