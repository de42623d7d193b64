# ============================================================================
# keep_names.tcl: stock synthesis with the RTL register names kept
# ============================================================================

# The stock script reaches Yosys commands through procs that `yosys -import`
# creates, and the import skips a name that already exists. The two procs
# below therefore stand in for the stock calls and run the commands directly.

# Register arrays
# slang reads every unpacked array as a memory. The coarse memory passes pair
# words (two locator terms to a 20-bit word) and drop constant bit lanes
# (slot_lambda loses Lambda_0), and memory_map then names the flops after the
# new words. The arrays are mapped to flops right after the design is read,
# while every word is still its RTL element. Note that the stock memory size
# check (SYNTH_MEMORY_MAX_BITS) then finds no memories at all.
proc hierarchy {args} {
    yosys hierarchy {*}$args
    yosys proc
    yosys memory_collect
    yosys memory_map
    yosys opt_clean
}

# Flop names
# The stock script names the flops before its last opt, and opt_dff rebuilds
# a flop under a numbered name when it finds an enable for it (cycle[9], or
# count[6] of the short counters). Those are named again from their
# single-bit output nets before mapping.
proc dfflibmap {args} {
    yosys splitnets
    yosys rename -wire t:*DFF*
    yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
