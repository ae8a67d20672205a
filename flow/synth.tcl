# Synthesis
yosys -import

set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set top ssu

# Collect slow-corner libraries, first threshold flavour first
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  lappend macro_libs $lib_dir/$macro.lib
}

# Bar cells the flow cannot use
# DFFHQx4 has no scan twin, and scan flops and clock gates come from the scan step and the RTL only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

# Read the RTL
set slang_args [list --top $top --compat=vcs --ignore-assertions -D SYNTHESIS]
if {[info exists ::env(QUEUE_DEPTH)] && $::env(QUEUE_DEPTH) ne ""} {
  lappend slang_args -G QUEUE_DEPTH=$::env(QUEUE_DEPTH)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Map arrays to flops
# Left to synth, the memory passes widen the words of an array that is read only
# at fixed indices, and its flops are then named after the wide words.
memory -nowiden

# Keep the flops of kept registers
# read_slang puts keep on the register's wire only, and opt_merge would otherwise
# merge deliberate copies of a register back into one flop.
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]}

# Mark register outputs
# opt_clean then prefers the register's own wire over its aliases and keeps it at
# full width, so that each flop is named with the RTL's register and bit index.
setattr -set rtl_register 1 c:* {%co1:+[Q]} w:* %i

# Elaborate and flatten
# The Kogge-Stone carry network replaces ripple carries, and no full-adder map is used.
# State machines keep the RTL's encoding, since a recoded state register keeps its
# name but not its meaning.
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -nofsm -extra-map $extra_map -run :fine
synth -top $top -flatten -nofsm -extra-map $extra_map -noabc -run fine:
opt -purge

# Name every register bit after its wire
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to DFFHQN for the later swap to SDFH
dfflegalize -cell {$_DFF_P_} 01
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]VT_SS_nldm_220123.lib {*}$dont_use_args
opt

# Map logic for delay at the core period
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[lindex $::env(SYNTH_VT) 0]"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraint_file -D $::env(SYNTH_PERIOD_PS)

# Clean up nets and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
setundef -zero

# Check and report
tee -o $build_dir/synth_check.txt check
check -assert -mapped
tee -o $build_dir/synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1] -liberty [lindex $macro_libs 2]
tee -q -o $build_dir/synth_stat.json stat -json {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1] -liberty [lindex $macro_libs 2]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
