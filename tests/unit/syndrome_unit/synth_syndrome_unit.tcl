# ============================================================================
# synth_syndrome_unit.tcl: syndrome unit alone, gate count and logic depth
# ============================================================================

yosys -import

set root  [file normalize [file join [file dirname [info script]] ../../..]]
set build [file join $root build solver]

read_slang \
  $root/rtl/gf_pkg.sv \
  $root/rtl/syndrome_unit.sv \
  --top syndrome_unit

synth -flatten -top syndrome_unit
tee -o $build/syndrome_unit_stat.txt stat

# Two-input gates, so the longest path is counted in logic levels
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT
opt_clean
tee -o $build/syndrome_unit_gates.txt stat
tee -o $build/syndrome_unit_depth.txt ltp -noff
