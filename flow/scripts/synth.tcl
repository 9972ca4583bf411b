# Stock synthesis, with enable flops turned into clock-gated groups ahead of flop mapping.
#
# The loop-filter port register and its skid entry load on lf_ready, which arrives 450 ps into
# the cycle. Behind a clock gate that enable must also beat the gate's early clock and its set-up
# time, spread over every clone of the gate: release run F1 missed set-up by 262 ps at SS from
# lf_ready to those clones' enable pins. These registers keep their enable as a multiplexer
# (dffunmap before clockgate, which then finds no enable on them).
proc dfflibmap {args} {
  yosys dffunmap -ce-only w:*u_lf_out.port_data* w:lf_data w:*u_lf_out.skid_data* %u %u %ci1 t:\$_DFFE_* %i
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
