// python3 model/make_vectors.py (scenario hold, FIR_TAPS = 4, ADC loop delay 11)
0000000d
00000040
0000e358
00000044
0000fd71
00000048
00010149
0000004c
000048cd
00000050
0000e358
00000054
0000f333
00000058
00000ccd
00000064
0000000b
00000068
00000008
0000006c
00060607
00000074
000520b8
00000078
00000003
0000000c
00000001
00000001
00002000
