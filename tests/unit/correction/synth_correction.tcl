# ============================================================================
# synth_correction.tcl: correction unit alone, gate count and logic depth
# ============================================================================

yosys -import

set root  [file normalize [file join [file dirname [info script]] ../../..]]
set build [file join $root build correction]

read_slang \
  $root/rtl/gf_pkg.sv \
  $root/rtl/correction_root_scan.sv \
  $root/rtl/correction_chien.sv \
  $root/rtl/correction_packer.sv \
  $root/rtl/correction_unit.sv \
  --top correction_unit

synth -flatten -top correction_unit

# Two-input gates, so the longest path is counted in logic levels
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT
opt_clean
tee -o $build/synth_stat.txt stat
tee -o $build/synth_depth.txt ltp -noff
