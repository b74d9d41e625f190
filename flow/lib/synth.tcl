# Synthesis
yosys -import
source $::env(FLOW_BLOCK_DIR)/setup.tcl
set out_dir $::env(FLOW_OUT)
set lib_slow [lindex [corner_libs slow] 0]

# Read the cell and macro views as black boxes
foreach lib [corner_libs slow] {
  read_liberty -lib $lib
}

# Read the RTL, keeping one module for each instance
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_top]
foreach folder [split [string trim $::env(RTL_INCLUDES)]] {
  lappend slang_args -I $folder
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_top

# Map to generic gates, unit by unit, with Booth multipliers, adder trees and
# parallel-prefix carry chains
synth -top $design_top -run :fine -booth -arith_tree
synth -top $design_top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Synth's generic ABC pass re-maps the parallel-prefix carry chains into ripple chains
# before the cell mapping sees them. Without it the area script below mapped the
# injection unit 1.9 ns faster without wires (3.611 against 5.523 ns) and the weighting
# unit 1.2 ns faster, for 18% and 41% more cells. The MAC lanes, six copies that missed
# by 0.3 ns in r14, keep the pass: there it would cost 786 cells a lane for 0.6 ns. So
# does the writeback unit, which had no failing path in r14 and took 1,330 cells more
# without it.
foreach module $generic_abc_modules {
  abc $module
}
opt -fast
opt -purge

# Name each register after the signal it holds
splitnets
yosys rename -wire t:*DFF*

# Map registers and logic to the kit cells
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $lib_slow {*}$dont_use
opt
setundef -zero
set constraints $out_dir/synth/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
set period_ps [expr {int($::env(CLOCK_PERIOD_NS) * 1000)}]
# The units whose port paths have the least time map with ABC's speed script first; the
# area script then maps the rest
foreach module $speed_abc_modules {
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -liberty $lib_slow {*}$dont_use -constr $constraints -D $period_ps $module
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $lib_slow {*}$dont_use -constr $constraints -D $period_ps
opt_clean -purge

# Give mapped cells public names so that flattening prefixes them with their instance path
yosys rename -enumerate -pattern cell_% t:*

# Count cells by unit before the units are merged
tee -o $out_dir/synth/hier_stat.txt stat -liberty $lib_slow -top $design_top

# Flatten, keeping instance paths in the cell names
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -o $out_dir/synth/stat.json stat -json -liberty $lib_slow
tee -o $out_dir/synth/stat.txt stat -liberty $lib_slow

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
