# ============================================================================
# synth_canonicalize.tcl: Yosys commands run by ORFS on the elaborated RTL
# ============================================================================
# ORFS sources this file (SYNTH_CANONICALIZE_TCL) after slang has elaborated
# the design and before any optimisation. The flip-flops that synthesis
# keeps then carry the names, bit indices and state encoding of the RTL, so
# that the final netlist can be compared with the RTL register by register.

# slang turns some unpacked arrays into Yosys memories: the permutation
# table (displaced_row, row), the one-entry arrays of the lane (op2,
# bank_done, bank_stall and the other per-bank flags), the pair registers of
# the pivot reduction and the sequencer's buffer counts. Left as memories,
# Yosys later drops constant or unread bit columns and merges words into
# wider ones, and the flip-flops that it finally maps are numbered after the
# reshaped memory: bit 14 of the lane's op2[0] then holds the RTL's bit 15,
# and displaced_row[1][0] the RTL's displaced_row[8][0]. Mapping the arrays
# to one flip-flop word each, here, names word i of array m as m[i], bit for
# bit as in the RTL. None of them can become an SRAM: the SRAMs are macros.
memory_collect
memory_map

# Keep the state encoding of the RTL. Yosys would otherwise re-encode the
# ingress's state and the sequencer's phase and middle_state registers
# one-hot, under the same names but with more bits of another meaning.
setattr -set fsm_encoding {"none"} w:*

# Keep every flip-flop of the RTL. Yosys otherwise merges registers of equal
# next state into one flip-flop: the lane's s1_booth_one[12] into
# s1_booth_negative[11] (both the multiplier's hidden bit), the reciprocal's
# value_fraction[0] into divisor_triple[0], and 20 more in the sequencer,
# the banks and the lanes. The sign-off rtl check left two of these groups
# unpaired on the routed netlist (5 RTL registers). Kept, every RTL register
# has a flip-flop of its own name; the cost was 24 flip-flops (8,332 against
# 8,308) and 174 cells in a trial synthesis. Registers with a constant next
# state and no reset are still removed: keep does not stop opt_dff there.
setattr -set keep 1 t:$*dff* t:$*dffe* t:$*ff*
