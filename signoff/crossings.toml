# ============================================================================
# crossings.toml: clock-domain crossings of the block
# ============================================================================

# ============================================================================
# FIFO control
# ============================================================================

# Gray pointers. Synthesis merges bit 3 of each binary count with the equal
# Gray bit. Since the transmit gate change it keeps the Gray name in all four
# FIFOs, and a name that matches no crossing fails the check.
[[crossing]]
scheme = "synchroniser"
from   = ["*.u_fifo.write_gray", "*.u_fifo.read_gray"]
reason = "Each bit of the Gray pointer passes its own bit_sync into the other side's clock. A push or pop changes one bit, so a sampled pointer is the old or the new value."

# Flush handshake
[[crossing]]
scheme = "synchroniser"
from   = ["*.u_fifo.write_state", "*.u_fifo.read_state[0]"]
reason = "The flush states cross as levels through bit_sync. The write state steps in Gray order, and each side holds its state until it sees the other side's answer."

# Far side's domain reset
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stages[1]", "u_rxa_reset.stages[1]",
          "u_rxb_reset.stages[1]", "u_tx_reset.stages[1]"]
reason = "Each FIFO side sees the other domain's synchronized reset through bit_sync. It is a level that starts a flush and is held at least as long as the reset."

# ============================================================================
# FIFO words
# ============================================================================

[[crossing]]
scheme = "qualified"
from   = ["*.u_fifo.storage"]
to     = ["u_rx_path_*.u_receive.held_word", "u_tx_path_*.u_transmit.tx_data"]
reason = "A word is read only once the synchronized write pointer shows it, and its slot is not written again until the synchronized read pointer has passed it."

# ============================================================================
# Reset inputs
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rxa_rst_n", "rxb_rst_n", "tx_rst_n"]
to     = ["u_core_reset.stages", "u_rxa_reset.stages",
          "u_rxb_reset.stages", "u_tx_reset.stages"]
modes  = ["func"]
reason = "Each reset input only clears the reset_sync of its own domain, which releases the domain two clock edges later."

# Shift bypass
[[crossing]]
scheme = "other"
from   = ["rst_n", "rxa_rst_n", "rxb_rst_n", "tx_rst_n"]
modes  = ["shift"]
reason = "In shift, test_mode holds every reset_sync output inactive and the tester holds the reset inputs high."
