read_db $::env(BASE_DB)
set block [ord::get_db_block]

set nets [open $::env(NET_LIST) w]
foreach net [$block getNets] {
  puts $nets [$net getName]
}
close $nets

set insts [open $::env(INST_LIST) w]
foreach inst [$block getInsts] {
  puts $insts "[$inst getName] [[$inst getMaster] getName]"
}
close $insts
