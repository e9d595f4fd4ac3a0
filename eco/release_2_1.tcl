# NETS OVER THEIR NOISE MARGIN ON RELEASE 2.0
# Run record R17: the one tie-high branch that holds RESET_B and the nine
# scan_en branches whose glitch passes the receiving pin's margin.
resize rebuffer1240 sg13g2_buf_1 sg13g2_buf_4
resize fanout12311 sg13g2_buf_1 sg13g2_buf_4
resize max_cap12389 sg13g2_buf_2 sg13g2_buf_4
resize rebuffer6831 sg13g2_inv_1 sg13g2_inv_4
resize rebuffer8872 sg13g2_buf_1 sg13g2_buf_4
resize rebuffer6860 sg13g2_inv_1 sg13g2_inv_4
resize rebuffer7279 sg13g2_inv_1 sg13g2_inv_4
resize rebuffer6800 sg13g2_buf_1 sg13g2_buf_4
resize rebuffer9124 sg13g2_buf_1 sg13g2_buf_4
resize max_cap12367 sg13g2_buf_2 sg13g2_buf_4

# GUARD BAND
# The scan_en branches within 25 mV of their margin are resized too, since
# the new wires of the fix change the coupling of their neighbours.
resize rebuffer7726 sg13g2_buf_1 sg13g2_buf_4
resize rebuffer9036 sg13g2_buf_1 sg13g2_buf_4
resize rebuffer7523 sg13g2_inv_1 sg13g2_inv_4
resize rebuffer7078 sg13g2_inv_1 sg13g2_inv_4

# LONG BRANCHES
# Two branches to the line buffers' capture gates run over 1,100 um, and
# their wire resistance leaves the far end to the coupling whatever the
# driver's size.
space net12368
space net12390
