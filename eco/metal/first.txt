# Gates bound to spares ahead of the rest, in this order. The first stand on
# the slot-order paths to oldest[0] and ahead[7], where M1 missed setup.
eco_unset_s3_p0
eco_token_set_s3_p0
eco_commit_s3_p0
eco_unset_s2_p0
eco_token_set_s2_p0
eco_commit_s2_p0
eco_oldest_d_0
eco_oldest_d_1
eco_unset_s3_p1
eco_commit_s3_p1
eco_unset_s2_p1
eco_commit_s2_p1

# The sel and free gates load take_barrier and busy, which feed the base's
# own worst paths (pipe 2's head registers, -5.5 ps in M2 through busy[3]
# and take_barrier[2]). Bound early, they sit next to those nets.
eco_sel_p2
eco_free_s3
eco_sel_p0
eco_sel_p1
eco_sel_p3
eco_free_s0
eco_free_s1
eco_free_s2
