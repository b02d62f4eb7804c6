[tasks]
prove
cover
free

[options]
prove: mode prove
cover: mode cover
cover: depth 24
free: mode bmc
free: depth 6
free: expect fail

[engines]
prove: abc pdr
cover: smtbmc yices
free: smtbmc yices

[script]
free: read -formal -DFREE_REPLAY replay_merge_proof.sv
~free: read -formal replay_merge_proof.sv
read -formal replay_resend.sv tx_merge.sv
prep -top replay_merge_proof

[files]
replay_merge_proof.sv
replay_resend.sv
tx_merge.sv
