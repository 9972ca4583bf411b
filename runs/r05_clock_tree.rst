Clock tree
==========

The trials below (C0 to C17) each ran the flow's clock tree step on the
placed database of run P3, with the hooks and arguments named, and were
measured with ``scripts/clock_tree.tcl`` in the functional mode at the slow
corner with parasitics estimated from placement (``CLOCK_SPEF=placement``),
so their figures are estimates and never a pass. Latency is from the clk_core
pin to the register clock pins, at SS with the 5% late derate.

The stock tree (C0)
-------------------

The flow's own ``clock_tree_synthesis -sink_clustering_enable
-repair_clock_nets`` gave::

   Clock net "clk_core" for macros has 95 sinks.
   Clock net "clk_core_regs" for registers has 1002 sinks.
   ...
   [INFO CTS-0036]  inserted 110 delay buffers

   Clock clk_core   531.57 source latency ... -207.36 target latency
   Clock clk_mem   1204.78 source latency ... -592.36 target latency
   Clock clk_cmd   1175.38 source latency ... -548.68 target latency

Diagnosis, from the tree step's log and our own path reports:

- Synthesis gives one clock gate per enable (111 gates), and most gate
  registers spread over the whole die: ``_070688_`` gates 779 registers and
  ``_070699_`` 384 across 240 by 134 um. The builder treats every gate as a
  macro sink, builds a macro tree to the gates and a second die-wide tree
  below each gate, and then inserts delay buffers to balance the two. Gated
  registers arrive one tree later than ungated ones.
- The divider gates sit in that macro tree, so clk_mem and clk_cmd arrive
  two trees and a gate deep.
- The SRAM clock pins ride on the same macro tree.

The fix, step by step
---------------------

=====  ==========================================================  ==============  ==============  ==============
trial  change                                                      clk_core (ps)   clk_mem (ps)    worst crossing
=====  ==========================================================  ==============  ==============  ==============
C0     stock tree                                                  207 - 532       592 - 1205      400 and more
C3     SRAM pins, divider gates and ring mux off the tree, no      392 - 532       1054 - 1120     -679
       clones
C5     clones at 64 registers / 80 um, builder's insertion delay   360 - 514       1131 - 1200     -772
C6     clones at 32 / 40 um, no insertion delay, taps for the      334 - 514       119 - 277       -349
       divider gates (the first join failed on the port's
       arrival)
C8     trees on the root nets only (-clk_nets), clones drive       342 - 461       321 - 421       -143
       their registers directly, divider gates joined at taps
C10    C8 with each clone moved one level up the tree (failed:     388 - 698       383 - 492       -228
       the parent nets spread over the whole cluster)
C12    C8 with a root buffer at the pin and larger leaf clusters   370 - 476       316 - 434       -135
C13    C8 with SLVT clock buffers (a third less delay a stage)     329 - 443       316 - 405       -91
C14    C13 with the builder's insertion delay                      307 - 446       354 - 408       -84
C16    C13 with a three-buffer trunk from the pin                  313 - 427       300 - 388       -91
C17    C16 with clones at 16 / 24 um (5,117 clones)                mean 367        not measured    not measured
C18    C16 with leaf clusters of 16 registers and 25 um, and a     312 - 418       317 - 399       -78 to +82
       four-buffer trunk
C19    C16 with a four-buffer trunk alone                          mean 367        not measured    not measured
=====  ==========================================================  ==============  ==============  ==============

The flow keeps C16 (``flow/scripts/clock_prep.tcl`` and ``clock_attach.tcl``,
``CTS_ARGS`` in ``flow/config.mk``). C18 came 10 ps better at both ends but
finished after the release run had started its tree; it is the next step. Its clock path to an ungated port
register, read with ``report_checks -format full_clock_expanded``::

   1   20.3   88.3   53.2   53.2 ^ clk_core (in)
   1   19.4   23.4   28.7   81.9 ^ wire15627/Y (BUFx12f_ASAP7_75t_SL)
   1    2.6   13.7   56.3  138.1 ^ clkroot_core/Y (BUFx24_ASAP7_75t_L)
   2   14.9   18.2   21.5  159.7 ^ clkbuf_0_clk_core_root/Y (BUFx16f_ASAP7_75t_SL)
   3   19.8   19.6   29.5  189.2 ^ clkbuf_1_0_0_clk_core_root/Y (BUFx24_ASAP7_75t_SL)
   2   13.1   17.8   40.7  229.9 ^ clkbuf_2_1_0_clk_core_root/Y (BUFx24_ASAP7_75t_SL)
   4   18.9   20.8   33.4  263.3 ^ clkbuf_3_2_0_clk_core_root/Y (BUFx24_ASAP7_75t_SL)
  17   57.8   44.8   40.9  304.2 ^ clkbuf_5_9_0_clk_core_root/Y (BUFx24_ASAP7_75t_SL)
   9   22.3   24.2   40.2  344.5 ^ clkbuf_leaf_95_clk_core_root/Y (BUFx24_ASAP7_75t_SL)
   6    7.1   24.0   28.5  373.0 ^ _125437__clone23/GCLK (ICGx4_ASAP7_75t_SL)

(this is C13, before the trunk). What remains: the pin sits at the
southwest corner of a 244 by 153 um die, so about 100 ps go to reaching the
centre, the builder's tree below the centre has six levels of 30 to 40 ps,
and a gated register arrives one gate (30 to 45 ps) after an ungated one.
The estimate of C16 is therefore about 75 ps over the 350 ps cap of clk_core
and 35 ps over the 80 ps skew within it; the divided clocks meet their
420 ps cap and lie within 91 ps of the core at the crossings. The figures of
the routed layout are in the run table.
