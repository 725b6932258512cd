# Mutants of the read rule in release 1.9's RTL, for the macro read check of release 1.9's bench. Each 'run' names
# plusargs of designs/rop_rr.json, tried in order until one fails.

# READS BEYOND THE RULE
# The pipeline never uses the data of these reads, so only the read check sees them.
mutant zs_read_on_hit
run +test=expand,read_rule
file rtl/rop_forward.sv
line assign zs_used[g] = zs_needed;
into assign zs_used[g] = issue_quad & issue_touched[g] & (tag_issue != TAG_CLEARED);

mutant zs_read_on_cleared
run +test=expand,read_rule
file rtl/rop_forward.sv
line assign zs_used[g] = zs_needed;
into assign zs_used[g] = issue_quad & issue_touched[g] & ~hit_u_next[g] & ~hit_d1_next[g] & ~hit_d2_next[g];

mutant zs_read_untouched
run +test=expand,read_rule
file rtl/rop_forward.sv
line assign zs_used[g] = zs_needed;
into assign zs_used[g] = issue_quad & ~hit_u_next[g] & ~hit_d1_next[g] & ~hit_d2_next[g] & (tag_issue != TAG_CLEARED);

mutant color_read_on_expanded
run +test=expand,read_rule
file rtl/rop_forward.sv
line assign color_used[g] = zs_needed & (tag_issue != TAG_EXPANDED);
into assign color_used[g] = zs_needed;

mutant color_read_on_hit
run +test=expand,read_rule
file rtl/rop_forward.sv
line assign color_used[g] = zs_needed & (tag_issue != TAG_EXPANDED);
into assign color_used[g] = issue_quad & issue_touched[g] & (tag_issue == TAG_SINGLE);

mutant color_read_on_cleared
run +test=expand,read_rule
file rtl/rop_forward.sv
line assign color_used[g] = zs_needed & (tag_issue != TAG_EXPANDED);
into assign color_used[g] = issue_quad & issue_touched[g] & ~hit_u_next[g] & ~hit_d1_next[g] & ~hit_d2_next[g] & (tag_issue != TAG_EXPANDED);

mutant sweep_half0_on_cleared
run +test=expand,read_rule
file rtl/rop_resolve.sv
line assign color_read[b][0] = (issue & (tag_now[b] != TAG_CLEARED)) | beat_color_read[b];
into assign color_read[b][0] = issue | beat_color_read[b];

mutant sweep_half1_on_single
run +test=expand,read_rule
file rtl/rop_resolve.sv
line assign color_read[b][1] = issue & (tag_now[b] != TAG_CLEARED) & (tag_now[b] != TAG_SINGLE);
into assign color_read[b][1] = issue & (tag_now[b] != TAG_CLEARED);

mutant beat_color_read_before_rule
run +test=expand,read_rule
file rtl/rop_resolve.sv
line assign color_read[b][0] = (issue & (tag_now[b] != TAG_CLEARED)) | beat_color_read[b];
into assign color_read[b][0] = (issue & (tag_now[b] != TAG_CLEARED)) | beat_read[b];

mutant zs_read_enable_before_rule
run +test=expand,read_rule
file rtl/rop.sv
within u_zs_b1_h1
line .read_enable   (zs_read[1]),
into .read_enable   (beat_read[1]),

# Every pixel then counts as touched and is read, so a forward from an untouched one holds the right words.
mutant touched_stuck
run +test=expand,read_rule
file rtl/rop_coverage.sv
line assign issue_touched[g] = |covered_next[4 * g +: 4];
into assign issue_touched[g] = 1'b1;

# READS LEFT OUT BEYOND THE RULE
# The pipeline then takes a stale word into a result, which the port checks see.
mutant color_left_out_on_single
run +test=expand,read_rule
file rtl/rop_forward.sv
line assign color_used[g] = zs_needed & (tag_issue != TAG_EXPANDED);
into assign color_used[g] = zs_needed & (tag_issue != TAG_EXPANDED) & (tag_issue != TAG_SINGLE);

mutant zs_left_out_on_single
run +test=expand,read_rule
file rtl/rop_forward.sv
line assign zs_used[g] = zs_needed;
into assign zs_used[g] = zs_needed & (tag_issue != TAG_SINGLE);

mutant hit_u_untouched
run +test=expand,read_rule
file rtl/rop_forward.sv
line assign hit_u_next[g] = s2_quad & s2_touched[g] & (s2_address == issue_address) & (s2_bank[g] == issue_bank[g]);
into assign hit_u_next[g] = s2_quad & (s2_address == issue_address) & (s2_bank[g] == issue_bank[g]);

mutant hit_d1_untouched
run +test=expand,read_rule
file rtl/rop_forward.sv
line assign hit_d1_next[g] = t_quad & t_touched[g] & (t_address == issue_address) & (t_bank[g] == issue_bank[g]);
into assign hit_d1_next[g] = t_quad & (t_address == issue_address) & (t_bank[g] == issue_bank[g]);

mutant hit_d2_untouched
run +test=expand,read_rule
file rtl/rop_forward.sv
line assign hit_d2_next[g] = u_quad & u_touched[g] & (u_address == issue_address) & (u_bank[g] == issue_bank[g]);
into assign hit_d2_next[g] = u_quad & (u_address == issue_address) & (u_bank[g] == issue_bank[g]);

mutant sweep_half1_left_out
run +test=expand,read_rule
file rtl/rop_resolve.sv
line assign color_read[b][1] = issue & (tag_now[b] != TAG_CLEARED) & (tag_now[b] != TAG_SINGLE);
into assign color_read[b][1] = issue & (tag_now[b] != TAG_CLEARED) & (tag_now[b] != TAG_SINGLE) & (tag_now[b] != TAG_EXPANDED);

mutant sweep_half0_left_out_on_single
run +test=expand,read_rule
file rtl/rop_resolve.sv
line assign color_read[b][0] = (issue & (tag_now[b] != TAG_CLEARED)) | beat_color_read[b];
into assign color_read[b][0] = (issue & (tag_now[b] == TAG_EXPANDED)) | beat_color_read[b];

# HIT FLAGS, TAGS AND BANKS
mutant u_touched_stale
run +test=expand,read_rule
file rtl/rop_forward.sv
line u_touched <= t_touched;
into u_touched <= s2_touched;

mutant hit_d1_not_registered
run +test=expand,read_rule
file rtl/rop_forward.sv
line s1_hit_d1 <= hit_d1_next;
into s1_hit_d1 <= hit_d2_next;

mutant tag_of_other_bank
run +test=expand,read_rule
file rtl/rop_forward.sv
line assign tag_issue = tag_now[issue_bank[g]];
into assign tag_issue = tag_now[~issue_bank[g]];

mutant tag_registered_late
run +test=expand,read_rule
file rtl/rop_tag.sv
line assign tag_now[b] = tags[b][read_address[6:4]][read_address[3:0]];
into assign tag_now[b] = read_tag[b];
