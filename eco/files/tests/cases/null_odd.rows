# addr ts value w limb_lo limb_hi first err_ts err_addr err_read last
# chunk 0, 4 rows
00000700 00000001 00000072 1 0000 0000 1 0 0 0 0
00000700 00000002 00000071 1 0000 0000 0 0 0 0 0
00000704 00000003 00000073 1 0000 0000 1 0 0 0 0
00000708 00000004 00000074 1 0000 0000 1 0 0 0 1
# chunk 1, 1 rows
00000800 00000001 00000081 1 0000 0000 1 0 0 0 1
error 08
