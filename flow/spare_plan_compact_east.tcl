# SPARE PLAN WITH THREE CLUSTERS IN THE EAST CHANNEL
# Release 1.3's plan (flow/spare_plan.tcl) with one cluster moved from the west channel to the east one, so that
# the list keeps its 42 clusters, names and kinds. Release 1.10's compact layout takes it: with the plan alone,
# the flop of the cluster in the south of the 4.0 um wide east channel found no free site nearer than 4.3 um
# north of its target, and a register in the channel's south-east corner stood 15.23 um from the farthest cell
# of its nearest complete cluster, over the 15 um limit (run r33). The west channel is 8.5 um wide, and three
# clusters still leave every point of it within 10.2 um of a target.
source flow/spare_plan.tcl
set spare_channel_clusters {3 2 2 2 3}
