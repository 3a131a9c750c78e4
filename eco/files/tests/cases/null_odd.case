# An odd last record in a one-record beat without tlast stays illegal, and a null closing beat ends the chunk
record 00000700 00000002 00000071 W
record 00000700 00000001 00000072 W
record 00000704 00000003 00000073 W
record 00000708 00000004 00000074 W
illegal 0000ffff 0
null

record 00000800 00000001 00000081 W
end
