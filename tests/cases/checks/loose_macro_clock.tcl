# The write clock of one context macro taken off its net, as if the clock
# tree hook had not hung it back on the register tree
read_db $::env(SELFTEST_INPUT)
set inst [[ord::get_db_block] findInst u_ack_context.u_ctx1.u_macro]
[$inst findITerm wclk] disconnect
write_db $::env(SELFTEST_OUTPUT)
