# rules whose markers sign-off's passing DRC draws list and do not judge;
# written by scripts/drc_rest.py stock from the draws' run folders:
#   build/signoff/vti_hidden_cut
#   build/signoff/drc12_seed_2
#   build/signoff/drc12_seed_3
#   build/signoff/drc12_seed_4
#   build/signoff/drc12_seed_5
#   build/signoff/drc12_seed_6
#   build/signoff/drc12_seed_7
#   build/signoff/drc12_seed_8
#   build/signoff/drc12_seed_9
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
#   build/signoff/drc12_seed_25
#   build/signoff/drc12_seed_26
#   build/signoff/drc12_seed_27
#   build/signoff/drc12_seed_28
#   build/signoff/drc12_seed_29
#   build/signoff/drc12_seed_30
#   build/signoff/drc12_seed_31
#   build/signoff/drc12_seed_32
#   build/signoff/drc12_seed_33
#   build/signoff/drc12_seed_34
#   build/signoff/drc12_seed_35
#   build/signoff/drc12_seed_36
#   build/signoff/drc12_seed_37
#   build/signoff/drc12_seed_38
#   build/signoff/drc12_seed_39
#   build/signoff/drc12_seed_40
#   build/signoff/drc12_seed_41
#   build/signoff/drc12_seed_42
#   build/signoff/drc12_seed_default
GATE.ACTIVE.S.4
GATE.S.1
LIG.LISD.S.7
LIG.S.4-5
M1.S.2
M1.S.4-5
M1.S.6
M4.S.3
M4.S.4
M4.S.5
M5.S.5
V0.S.1
V1.S.4
V2.M3.AUX.2
V4.M5.AUX.2
V5.M6.AUX.2
V6.M7.AUX.2
