# Mutants that change only the number of macro writes, in release 1.6's RTL, for the write counts of release 1.7's
# bench. Each 'run' names plusargs of designs/rop_fast_lp.json, tried in order until one fails.

# SURVIVORS OF RELEASES 1.4 AND 1.6
mutant write_all_mask_inverted
run +test=expand
run +test=depth_only,color_only
file rtl/rop_writer.sv
line assign write_all = touched & ~was_expanded & ((|color_mask) | was_cleared);
into assign write_all = touched & ~was_expanded & ((~(|color_mask)) | was_cleared);

mutant write_all_stuck
run +test=expand
run +test=depth_only,color_only
file rtl/rop_writer.sv
line assign write_all = touched & ~was_expanded & ((|color_mask) | was_cleared);
into assign write_all = touched & ~was_expanded & (1'b1);

# WRITE ENABLES AND DEPTH/STENCIL SLOTS
# A write with an empty mask, or of a word's own value, leaves the macro as it was.
mutant color_write_every_beat
run +test=expand
file rtl/rop_writer.sv
line color_write[b][h] <= t_quad & (t_bank == 1'(b)) & (color_slot[2 * h] | color_slot[2 * h + 1]);
into color_write[b][h] <= t_quad & (t_bank == 1'(b));

mutant zs_write_every_beat
run +test=expand
file rtl/rop_writer.sv
line zs_write[b][h] <= t_quad & (t_bank == 1'(b)) & (zs_slot[2 * h] | zs_slot[2 * h + 1]);
into zs_write[b][h] <= t_quad & (t_bank == 1'(b));

mutant zs_slot_all
run +test=expand
file rtl/rop_writer.sv
line assign zs_slot[s] = touched & (t_covered[s] | was_cleared);
into assign zs_slot[s] = touched & (1'b1);
