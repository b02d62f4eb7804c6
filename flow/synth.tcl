source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE AND FINE GENERIC SYNTHESIS
# The steps of synth -flatten -nofsm -noabc, written out so that every flop
# keeps its RTL register and name for the rtl check. No FSM recoding. With
# -keepdc, Yosys neither merges flops that share an input (the zone reset
# pipes) nor ties a flop to a constant, since both lean on an undefined
# power-up value that the check does not assume. Memories are not widened
# and keep their read registers, so each word keeps its RTL index.
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nowiden -nordff
opt_clean

opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
chformal -remove
delete t:\$print
opt -purge -keepdc

# CLOCK GATES
# One ICG for each enable that loads at least eight flops. Yosys leaves the
# test enable open, so SE is joined to scan_en below.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -min_net_size 8
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L] {
  yosys connect -port [lindex [split $gate /] 1] SE scan_en
}
yosys cd

# REGISTER NAMES
# Flops keep the name of the register that they hold, for equivalence.
splitnets
yosys rename -wire t:\$_*DFF*

# FLOPS
# Only LVT flops, and no DFFHQx4 (on the command line), since that one has
# no scan twin. SLVT is left to timing repair, so that its share stays small.
set flop_dont_use [concat $lib_dont_use_args -dont_use *_ASAP7_75t_SL]
dfflibmap {*}$lib_args {*}$flop_dont_use
opt
setundef -zero

# COMBINATIONAL MAPPING
abc -script $abc_script {*}$lib_args {*}$flop_dont_use -constr $::env(OBJECTS_DIR)/abc.constr \
  -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
