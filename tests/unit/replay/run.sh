#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=${UNIT_BUILD:-build}/replay/unit
mkdir -p $out
rtl="rtl/replay_buffer.sv rtl/replay_free_walker.sv rtl/replay_resend.sv rtl/tx_merge.sv rtl/tx_crc.sv"
macros="rtl/sram_256x128.sv macros/fakeram_256x128.sv"
flags="--binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND"

verilator $flags --top-module tx_path_tb --Mdir $out/tx_path -o tx_path_tb tests/unit/replay/tx_path_tb.sv rtl/tx_merge.sv rtl/tx_crc.sv
$out/tx_path/tx_path_tb | tee $out/tx_path.log
grep -q "^PASS" $out/tx_path.log

verilator $flags --top-module replay_chain_tb --Mdir $out/replay_chain -o replay_chain_tb tests/unit/replay/replay_chain_tb.sv $rtl $macros
$out/replay_chain/replay_chain_tb | tee $out/replay_chain.log
grep -q "^PASS" $out/replay_chain.log
