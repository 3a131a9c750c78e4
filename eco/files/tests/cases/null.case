# Null closing beats: alone, after one to nine two-record beats, after a full block
null

record 00000100 00000005 00000011 W
record 00000100 00000003 00000012 W
null

record 00000200 00000001 00000021 W
record 000001f0 00000002 00000022 W
record 00000200 00000004 00000023 R
record 00000200 00000002 00000024 R
null

record 00000310 00000001 00000031 W
record 00000300 00000002 00000032 W
record 00000308 00000003 00000033 W
record 00000300 00000004 00000032 R
record 00000314 00000005 00000035 R
record 00000310 00000006 00000031 R
null

record 00000400 00000010 00000040 W
record 0000043c 0000000f 0000004f W
record 00000404 0000000e 00000041 W
record 00000438 0000000d 0000004e W
record 00000408 0000000c 00000042 W
record 00000434 0000000b 0000004d W
record 0000040c 0000000a 00000043 W
record 00000430 00000009 0000004c W
record 00000410 00000008 00000044 W
record 0000042c 00000007 0000004b W
record 00000414 00000006 00000045 W
record 00000428 00000005 0000004a W
record 00000418 00000004 00000046 W
record 00000424 00000003 00000049 W
record 0000041c 00000002 00000047 W
record 00000420 00000001 00000048 W
null

null

record 00000500 00000001 00000051 W
record 00000504 00000002 00000052 W
record 00000508 00000003 00000053 W
record 0000050c 00000004 00000054 W
record 00000510 00000005 00000055 W
record 00000514 00000006 00000056 W
record 00000518 00000007 00000057 W
record 0000051c 00000008 00000058 W
record 00000520 00000009 00000059 W
record 00000524 0000000a 0000005a W
record 00000528 0000000b 0000005b W
record 0000052c 0000000c 0000005c W
record 00000530 0000000d 0000005d W
record 00000534 0000000e 0000005e W
record 00000538 0000000f 0000005f W
record 0000053c 00000010 00000060 W
record 00000540 00000011 00000061 W
record 00000544 00000012 00000062 W
null

record 00000600 00000001 00000061 R
end
