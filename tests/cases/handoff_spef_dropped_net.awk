# Drops the first net's section from a SPEF, as an extraction that skipped a
# net would
/^\*D_NET/ && !done { skip = 1 }
skip && /^\*END/ { skip = 0; done = 1; next }
!skip
