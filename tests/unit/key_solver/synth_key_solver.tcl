# ============================================================================
# synth_key_solver.tcl: key solver alone, gate count and logic depth
# ============================================================================

yosys -import

set root  [file normalize [file join [file dirname [info script]] ../../..]]
set build [file join $root build solver]

read_slang \
  $root/rtl/gf_pkg.sv \
  $root/rtl/solver_pkg.sv \
  $root/rtl/solver_discrepancy.sv \
  $root/rtl/solver_update.sv \
  $root/rtl/solver_inverse.sv \
  $root/rtl/key_solver.sv \
  --top key_solver

synth -flatten -top key_solver
tee -o $build/key_solver_stat.txt stat

# Two-input gates, so the longest path is counted in logic levels
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT
opt_clean
tee -o $build/key_solver_gates.txt stat
tee -o $build/key_solver_depth.txt ltp -noff
