# addr ts value w limb_lo limb_hi first err_ts err_addr err_read last
# chunk 0, 2 rows
00000900 00000001 00000091 1 0000 0000 1 0 0 0 0
00000904 00000002 00000092 1 0000 0000 1 0 0 0 1
# chunk 1, 2 rows
00000a00 00000001 000000a1 1 0000 0000 1 0 0 0 0
00000a04 00000002 000000a2 1 0000 0000 1 0 0 0 1
# chunk 2, 1 rows
00000b00 00000001 000000b1 1 0000 0000 1 0 0 0 1
error 08
