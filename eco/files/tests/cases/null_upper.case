# A zero lower half of tkeep with tlast is illegal unless the upper half is zero too
record 00000900 00000001 00000091 W
record 00000904 00000002 00000092 W
illegal ffff0000 1

illegal 00010000 1

record 00000a00 00000001 000000a1 W
record 00000a04 00000002 000000a2 W
illegal 80000000 1

record 00000b00 00000001 000000b1 W
end
