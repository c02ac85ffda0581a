# ----------------------------------------------------------------------------
# settings.tcl
# Always-on gates named as the regional ones
# ----------------------------------------------------------------------------

set gate_pairs {
    g1 u_gate_a1 u_gate_g1  0
    g2 u_gate_a2 u_gate_g2 -1
    g3 u_gate_a3 u_gate_g3  1
    g4 u_gate_a4 u_gate_g4  0
}
