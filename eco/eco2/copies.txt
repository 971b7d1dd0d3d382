# ------------------------------------------------------------------------------
# copies.txt: RTL changes that the ECO 2 ecc run must catch
# ------------------------------------------------------------------------------
#
# One row a copy: name, run, sed expression, file. The run is the test of a
# bench run of the ECO level (ecc runs with +case=ecc_eco2). make
# eco2-copy-check copies the patched RTL of build/eco2/design into
# build/eco2-verif/copies/NAME, applies the expression to the file with sed,
# and passes the row when the file changed and the run fails on the copy.

# The slot right behind a range takes the word from the first bypass level
# without the range's U in lost. The second level, likewise.
bypass1_lost   ecc  s/assign state = s6_bypass ? s7_word : s6_read_word;/assign state = s6_bypass ? {s7_word[127:79], s7_word[78:66] - {9'd0, s7_uncorrectable \& {4{s7_sample \&\& s7_segment_valid}}}, s7_word[65:0]} : s6_read_word;/  rtl/drs_sample_arith.sv
bypass2_lost   ecc  s/s6_read_word <= s5_bypass ? s7_word : read_word;/s6_read_word <= s5_bypass ? {s7_word[127:79], s7_word[78:66] - {9'd0, s7_uncorrectable \& {4{s7_sample \&\& s7_segment_valid}}}, s7_word[65:0]} : read_word;/  rtl/drs_sample_arith.sv

# A round that starts with the range keeps the lost count from before U
round_lost_old ecc  s/state_next\[CS_ROUND_LOST +: 13\]     = round_lost_next;/state_next[CS_ROUND_LOST +: 13]     = state_lost;/  rtl/drs_sample_arith.sv

# The loss adder keeps the info field as operand, which holds the dropped
# count on a range slot
dropped_operand ecc  s/assign loss_operand  = s6_range_operand;/assign loss_operand  = loss_count;/  rtl/drs_sample_arith.sv

# A range that retires nothing leaves the state as it was
retired_only   ecc  s/assign range_loss    = s6_range_slot \&\& /assign range_loss    = s6_range_slot \&\& range_any \&\& /; s/    if (s6_range_slot)$/    if (s6_range_slot \&\& range_any)/  rtl/drs_sample_arith.sv
