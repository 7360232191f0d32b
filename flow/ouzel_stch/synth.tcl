# ============================================================================
# synth.tcl   Yosys synthesis of ouzel_stch for the slow corner
# ============================================================================

yosys -import
source flow/ouzel_stch/setup.tcl

file mkdir $build_dir $report_dir
set netlist $build_dir/synth.v

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Every kit cell and SRAM is a black box, so read_slang resolves the
# instances in the wrappers and synthesis keeps them as they are.
set slow_libs [dict get $corner_libs ss]
foreach file $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------
set rtl_files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
foreach file $rtl_files {
  if {![file exists $file]} {
    error "synth.tcl: $file is listed in design.json but missing"
  }
}

# Parsing on several threads changes the order of the netlist, and ABC maps
# a reordered netlist differently, so slang parses on one thread.
read_slang -j 1 --top $design {*}$rtl_files
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# Each flop is named after its register bit (project_p3_acc[5]_reg) while
# it still drives the register and not a port that aliases it, so the stage
# tables, the scan plan and the equivalence check can find it.
simplemap {t:$*dff*}
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# The stock synth script, except that resets and enables are never folded
# into the flops, because folding rebuilds them under new names and the kit
# has no such flops anyway. No full-adder or half-adder cells: carry chains
# go to the Kogge-Stone prefix map and then to ABC, which maps them for delay.
yosys proc
flatten
opt_expr
opt_clean
check -assert
opt -nodffe -nosdff
wreduce
peepopt
opt_clean
booth
alumacc
share
opt -nodffe -nosdff
memory -nomap
opt_clean

opt -fast -full -nodffe -nosdff
memory_map
opt -full -nodffe -nosdff
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -nodffe -nosdff
opt -purge -nodffe -nosdff

# flops that memory mapping created
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------
set lvt_seq [lsearch -inline -glob $slow_libs *SEQ_LVT_SS*]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lvt_seq {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping for delay
# ----------------------------------------------------------------------------
set abc_constr $build_dir/abc.constr
set handle [open $abc_constr w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load"
close $handle

# five rounds of restructuring and delay mapping, then buffering and sizing
set abc_script $build_dir/abc.script
set handle [open $abc_script w]
puts $handle "&get -n\n&st\n&dch\n&nf"
for {set round 0} {$round < 5} {incr round} {
  puts $handle "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf"
}
puts $handle "&put\nbuffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $handle

set abc_libs {}
foreach vt $synth_vt {
  set name [dict get $vt_names $vt]
  foreach file [lsearch -all -inline -glob $slow_libs *_${name}_SS_*] {
    lappend abc_libs -liberty $file
  }
}

setundef -zero
abc -D $synth_period -constr $abc_constr -script $abc_script {*}$abc_libs {*}$dont_use_args

# ----------------------------------------------------------------------------
# Clean-up and ties
# ----------------------------------------------------------------------------
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------
write_verilog -noattr -noexpr -nohex -nodec $netlist

set stat_libs {}
foreach file $slow_libs {
  lappend stat_libs -liberty $file
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_libs
tee -q -o $report_dir/synth_check.txt check
