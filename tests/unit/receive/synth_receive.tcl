# ============================================================================
# synth_receive.tcl: receive_unit cell count and logic depth in Yosys
# ============================================================================

yosys -import

set lib_dir $::env(LIB_DIR)
set libs [list \
  $lib_dir/SEQ_RVT_SS.lib \
  $lib_dir/SIMPLE_RVT_SS.lib \
  $lib_dir/AO_RVT_SS.lib \
  $lib_dir/OA_RVT_SS.lib \
  $lib_dir/INVBUF_RVT_SS.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

foreach lib $libs {
  read_liberty -lib $lib
}

read_slang rtl/bit_sync.sv rtl/async_fifo.sv rtl/receive_unit.sv --top receive_unit
hierarchy -check -top receive_unit
synth -top receive_unit -flatten
opt_clean -purge

# ----------------------------------------------------------------------------
# Depth in two-input gates
# ----------------------------------------------------------------------------

design -save generic
abc -g AND,NAND,OR,NOR,XOR,XNOR
ltp -noff
design -load generic

# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set map_args $lib_args
foreach cell $dont_use {
  lappend map_args -dont_use $cell
}
dfflibmap {*}$map_args
abc -D 1000 {*}$map_args
opt_clean -purge
write_verilog -noattr [file rootname $::env(REPORT)].v
tee -o $::env(REPORT) stat {*}$lib_args
