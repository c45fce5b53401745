# Gates bound to spares ahead of the rest, in this order. They stand on the
# slot-order paths to oldest[0] and ahead[7], where M1 missed setup.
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
