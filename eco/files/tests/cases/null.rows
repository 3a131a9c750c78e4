# addr ts value w limb_lo limb_hi first err_ts err_addr err_read last
# chunk 0, 2 rows
00000100 00000003 00000012 1 0000 0000 1 0 0 0 0
00000100 00000005 00000011 1 0001 0000 0 0 0 0 1
# chunk 1, 4 rows
000001f0 00000002 00000022 1 0000 0000 1 0 0 0 0
00000200 00000001 00000021 1 0003 0000 1 0 0 0 0
00000200 00000002 00000024 0 0000 0000 0 0 0 1 0
00000200 00000004 00000023 0 0001 0000 0 0 0 1 1
# chunk 2, 6 rows
00000300 00000002 00000032 1 0000 0000 1 0 0 0 0
00000300 00000004 00000032 0 0001 0000 0 0 0 0 0
00000308 00000003 00000033 1 0001 0000 1 0 0 0 0
00000310 00000001 00000031 1 0001 0000 1 0 0 0 0
00000310 00000006 00000031 0 0004 0000 0 0 0 0 0
00000314 00000005 00000035 0 0000 0000 1 0 0 0 1
# chunk 3, 16 rows
00000400 00000010 00000040 1 0000 0000 1 0 0 0 0
00000404 0000000e 00000041 1 0000 0000 1 0 0 0 0
00000408 0000000c 00000042 1 0000 0000 1 0 0 0 0
0000040c 0000000a 00000043 1 0000 0000 1 0 0 0 0
00000410 00000008 00000044 1 0000 0000 1 0 0 0 0
00000414 00000006 00000045 1 0000 0000 1 0 0 0 0
00000418 00000004 00000046 1 0000 0000 1 0 0 0 0
0000041c 00000002 00000047 1 0000 0000 1 0 0 0 0
00000420 00000001 00000048 1 0000 0000 1 0 0 0 0
00000424 00000003 00000049 1 0000 0000 1 0 0 0 0
00000428 00000005 0000004a 1 0000 0000 1 0 0 0 0
0000042c 00000007 0000004b 1 0000 0000 1 0 0 0 0
00000430 00000009 0000004c 1 0000 0000 1 0 0 0 0
00000434 0000000b 0000004d 1 0000 0000 1 0 0 0 0
00000438 0000000d 0000004e 1 0000 0000 1 0 0 0 0
0000043c 0000000f 0000004f 1 0000 0000 1 0 0 0 1
# chunk 4, 18 rows
00000500 00000001 00000051 1 0000 0000 1 0 0 0 0
00000504 00000002 00000052 1 0000 0000 1 0 0 0 0
00000508 00000003 00000053 1 0000 0000 1 0 0 0 0
0000050c 00000004 00000054 1 0000 0000 1 0 0 0 0
00000510 00000005 00000055 1 0000 0000 1 0 0 0 0
00000514 00000006 00000056 1 0000 0000 1 0 0 0 0
00000518 00000007 00000057 1 0000 0000 1 0 0 0 0
0000051c 00000008 00000058 1 0000 0000 1 0 0 0 0
00000520 00000009 00000059 1 0000 0000 1 0 0 0 0
00000524 0000000a 0000005a 1 0000 0000 1 0 0 0 0
00000528 0000000b 0000005b 1 0000 0000 1 0 0 0 0
0000052c 0000000c 0000005c 1 0000 0000 1 0 0 0 0
00000530 0000000d 0000005d 1 0000 0000 1 0 0 0 0
00000534 0000000e 0000005e 1 0000 0000 1 0 0 0 0
00000538 0000000f 0000005f 1 0000 0000 1 0 0 0 0
0000053c 00000010 00000060 1 0000 0000 1 0 0 0 0
00000540 00000011 00000061 1 0000 0000 1 0 0 0 0
00000544 00000012 00000062 1 0000 0000 1 0 0 0 1
# chunk 5, 1 rows
00000600 00000001 00000061 0 0000 0000 1 0 0 0 1
error 04
