set scan_master SDFHx1_ASAP7_75t
set scan_chains 16
# the reset synchronizers stay plain flops outside the chains
set scan_skip {*stage1_n* *stage2_n*}
