yosys proc
flatten
# Unpacked arrays arrive as memories. Mapped here, before the memory passes can widen two words into one, each
# register keeps its RTL name (element, then bit), which the register-by-register comparison with the RTL reads.
memory_collect
memory_map
opt_expr
opt_clean
opt_dff -nosdff
simplemap {t:$dffe} {t:$adffe}

# Flops behind a gate of the RTL keep their enable as a multiplexer, so that no branch of the tree has two gates in series.
dffunmap -ce-only {t:$_*DFFE_*} w:clk w:pclk %u %co1:+\[C\] %d

# one gate for each enable of a byte or more
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 8

# test input
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list {t:sg13g2_slgcp_1} {n:$auto$clockgate*} %i] {
  connect -port [lindex [split $gate /] 1] SCE scan_en
}
yosys cd
