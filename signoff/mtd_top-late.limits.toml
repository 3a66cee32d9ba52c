# Port budgets of the late change, ahead of the locked ones so that they bind:
# with the decoder on the east side, the top level's wires take 3.5 ns of the
# sample stream's cycle and 3.8 ns of the decided-bit stream's
# (specification, Budgets, Late change)
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
