# ============================================================================
# synth_transmit.tcl: transmit unit and transmit path in Yosys
# ============================================================================

yosys -import

set root  [file normalize [file join [file dirname [info script]] ../../..]]
set build $::env(BUILD)

set lib_dir $::env(LIB_DIR)
set libs [list \
  $lib_dir/SEQ_RVT_SS.lib \
  $lib_dir/SIMPLE_RVT_SS.lib \
  $lib_dir/AO_RVT_SS.lib \
  $lib_dir/OA_RVT_SS.lib \
  $lib_dir/INVBUF_RVT_SS.lib]
set memory_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set map_args $lib_args
foreach cell $dont_use {
  lappend map_args -dont_use $cell
}

set unit_files {
  gf_pkg.sv bit_sync.sv async_fifo.sv transmit_block_queue.sv transmit_block_select.sv
  transmit_replay_control.sv transmit_encoder.sv transmit_scrambler.sv transmit_gearbox.sv
  transmit_unit.sv
}
set path_files [concat $unit_files {clock_gate.sv sram_256x64.sv retransmit_buffer.sv transmit_path.sv}]

# ----------------------------------------------------------------------------
# One top: depth in two-input gates, then cells of the kit
# ----------------------------------------------------------------------------

proc synthesize {top files} {
  global root build libs memory_lib lib_args map_args

  design -reset
  foreach lib $libs {
    read_liberty -lib $lib
  }
  read_liberty -lib $memory_lib
  set sources {}
  foreach file $files {
    lappend sources $root/rtl/$file
  }
  read_slang {*}$sources --top $top
  hierarchy -check -top $top
  synth -top $top -flatten
  opt_clean -purge

  design -save generic
  abc -g AND,NAND,OR,NOR,XOR,XNOR
  opt_clean
  tee -o $build/${top}_gates.txt stat
  tee -o $build/${top}_depth.txt ltp -noff
  design -load generic

  dfflibmap {*}$map_args
  abc -D 1000 {*}$map_args
  opt_clean -purge
  tee -o $build/${top}_cells.txt stat {*}$lib_args -liberty $memory_lib
}

synthesize transmit_unit $unit_files
synthesize transmit_path $path_files
