kind = "block"
kit = "ihp-sg13g2"

# budgets of the interface revision
[[timing.port]]
name = "pil_*"
modes = ["func"]
input_ns = [0.0, 3.85]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tap_*"
modes = ["func"]
output_ns = [0.0, 4.07]
driver = "sg13g2_buf_2"
load_ff = 20
