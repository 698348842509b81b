# Synthesis of meshwork_thf to the ASAP7 LVT cells at the slow corner
yosys -import

set platform $::env(PLATFORM_DIR)
set libs [list]
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  lappend libs $platform/lib/NLDM/asap7sc7p5t_$group
}
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_lib $platform/lib/NLDM/fakeregfile_128x64.lib

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN
set dont_use [list]
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L} {
  lappend dont_use -dont_use $cell
}
set liberty_args [list]
foreach lib $libs {
  lappend liberty_args -liberty $lib
}

# cells and the bank macro as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs $macro_lib

read_slang -D SYNTHESIS --top $::env(DESIGN_NAME) --compat=vcs --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis, flattened, as Yosys's synth script runs it but with three changes, so that every
# RTL register stays a flop of its own name: no register merges into a memory read port (-nordff), no
# state register is recoded (no fsm), and registers without an initial value, which is all of them, are
# never merged with an equal one (-keepdc).
yosys proc
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean

opt -fast -full -keepdc
memory_map

# An ECO revision keeps the never-written memory words that its start netlist holds (KEEP_WORDS, one
# a line). The routed database has those registers, and a resynthesis that drops some of them cannot
# be proved equal to it.
if {[info exists ::env(KEEP_WORDS)]} {
  set file [open $::env(KEEP_WORDS)]
  set words [split [string trim [read $file]] \n]
  close $file
  foreach word $words {
    if {$word eq ""} continue
    set wire w:[string map {[ ? ] ?} $word]
    select -assert-count 1 $wire
    setattr -set keep 1 $wire
    setattr -set keep 1 $wire {%ci1:+[Q]}
  }
}
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
chformal -remove

# Flops take the names of their RTL registers, bit by bit. This comes before any purging clean-up,
# which would give a register that drives a port or a top-level wire that wire's name (synthesis's
# own clean-ups keep the name of the wire that the register drives). Inner wire names then go, so
# that a port register's output joins its port without a buffer.
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}
yosys rename -hide w:* x:* %d
opt -purge -keepdc

dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# delay-driven mapping against the slow corner
set constraints $::env(FLOW_BUILD)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -D $::env(ABC_DELAY_PS) -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $::env(FLOW_BUILD)/reports/synth_check.txt check
tee -o $::env(FLOW_BUILD)/reports/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $::env(FLOW_BUILD)/1_synth.v
# Internal nets are numbered anew by their first use, since Yosys's numbering changes from run to run
# while the cells and their connections do not (flow/net_order.py)
exec python3 flow/net_order.py $::env(FLOW_BUILD)/1_synth.v >@ stdout
