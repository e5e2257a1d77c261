# ==============================================================================
# inr_top_synth.sdc: top constraints for synthesis
# ==============================================================================

# Synthesis times ideal clocks. Once the clock tree is built, the port budgets count from
# the register nearest the mean clock arrival (constraints/inr_top.sdc), and that register's
# late arrival, derated by 5%, meets the early arrival of the capturing register with no
# common clock path to credit. On the tree of top route 5 this cost the AXI ready inputs
# about 85 ps (axi2_wready to u_merge2.front_q) and the AXI write outputs about 45 ps
# (u_merge1.front_q to axi1_wstrb[2]) against the same paths with ideal clocks.
# Synthesis therefore maps the AXI and descriptor cones against budgets that much
# tighter. The layout and sign-off read constraints/inr_top.sdc alone.

source constraints/inr_top.sdc

if {$mode eq "func"} {
    set port_input_margin  80
    set port_output_margin 45

    set_input_delay  -clock core_clk -max [expr {288 + $port_input_margin}]  $desc_inputs
    set_output_delay -clock core_clk -max [expr {288 + $port_output_margin}] $desc_outputs
    set_input_delay  -clock core_clk -max [expr {352 + $port_input_margin}]  $axi_inputs
    set_output_delay -clock core_clk -max [expr {352 + $port_output_margin}] $axi_outputs
}
