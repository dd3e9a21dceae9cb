==================================================================
final-10: the flow rebuilt from an empty build, and a late cluster
==================================================================

Three runs of ``make signoff`` at 8 threads, each in a clean clone with an empty HOME
and an empty ``build/`` link:

- final-09, commit 09c4069. The stages up to the final database ran; the ECO stage was
  killed by the kernel for memory (``Killed`` in the router's second iteration, at about
  21 GB), while another run's sign-off and hand-off ran beside it. No result after the
  final database.
- final-10, commit 31a4da7 (synthesis that repeats, ``runs/synth-02.rst``). Every stage
  ran. The sign-off of its ECO database passed (SIGNOFF PASS, 28 checks, the lock
  included), but ``make signoff`` failed on the project's insertion delay check.
- final-10b, commit 6baa4ec, in final-10's clone. The ECO stage and everything after it
  ran again; the stages up to the final database kept their content stamps from
  final-10.

Cause
=====

final-10's ``make check-insertion`` at SS::

  maximum 352.5 ps at gen_lane[1].u_lane.product[4][23]$_DFF_P_/CLK
  FAIL insertion_delay: insertion delay at SS (late arrivals): mean 271.9 ps, maximum
    352.5 ps (limit 350.0 ps), skew 114.0 ps over 10902 sinks

The clock path to that register, read on the ECO database with its SPEF (arrival at
each output, ps)::

  clkbuf_0_clk                      (133.2, 82.6)    62.5
  clkbuf_2_3_0_clk                  (169.3, 85.3)   120.5
  clkbuf_4_15_0_clk                 (198.0, 123.7)  169.8
  lane 1 u_stage_1_gate.u_icg       (185.4, 110.7)  220.7
  clkbuf_clone_0                    (144.3, 132.8)  282.9
  clkbuf_leaf_5 (30 registers)      (198.6, 151.7)  342.6

The tree stage had put ``clkbuf_far_612919`` at (146.4, 131.1), 40 um west and 20 um
north of lane 1's stage-1 gate, for the gate's far cluster buffers. It drove seven of
them: three within 30 um of it and four 44 to 53 um east of it, beside the gate. Those four were the late clusters, and
the ECO gave them a copy of that driver placed beside the driver, so their clock still
went 60 um west and 70 um back east. At the final database the register read 352.3 ps;
after the ECO, 352.5 ps.

Fix
===

Commit 6baa4ec, ``eco.tcl``: the copy for a driver's late clusters stands at the centre
of those clusters. In final-10b the copy sits at (195.2, 129.1), and the same path reads
221.0 ps at the gate, 274.5 ps at the copy and 313.6 ps at the cluster buffer.

Result
======

==================================  ===============  ===============  ===============
figure                              final-08         final-10         final-10b
==================================  ===============  ===============  ===============
commit (ECO)                        41fcb33          31a4da7          6baa4ec
cells after synthesis               112,567          113,836          113,836
setup at SS (sign-off)              +10.1 ps         +9.4 ps          +9.4 ps
hold at FF (sign-off)               +8.7 ps          +2.5 ps          +2.5 ps
insertion delay at SS, maximum      317.8 ps         352.5 ps         333.2 ps
insertion delay at SS, mean         263.4 ps         271.9 ps         271.7 ps
insertion delay at FF, maximum      212.9 ps         .                214.9 ps
worst slew (FF)                     313.0 ps         .                311.4 ps
quarter / full standard-cell power  36.34%           .                36.10%
idle / full standard-cell power     6.69%            .                6.67%
SLVT share                          15.56%           18.20%           18.20%
placed cells                        121,089          122,360          122,360
hold buffers, final database        1,905            1,881            1,881
sign-off                            PASS, 27         PASS, 28         PASS, 28
``make signoff``                    PASS             failed           PASS
==================================  ===============  ===============  ===============

final-10's sign-off was read from its ``whole.txt``; its later project steps did not run
once the ECO began again, so the dots mark figures it did not give. final-09 reached its
final database with setup at -7.6 ps and hold at +7.7 ps by the flow's own reading
(final-10: +7.1 and +5.6 ps), from a netlist of the unsorted order (112,567 cells).

The hold figure fell from +8.7 to +2.5 ps: the worst hold path at FF is now an input,
``s_axis_tlast`` to ``u_frontend.skid_last``, which the port budget sets
(``runs/final-10b-paths.txt``). It meets the target; the chip's top has 2.5 ps on it.

Not checked
===========

final-10b is not one uninterrupted ``make signoff`` from an empty ``build/``: its stages
up to the final database came from final-10 at 31a4da7, whose inputs to those stages are
the same content at 6baa4ec. Synthesis and the stages up to scan were seen to repeat
exactly: a second build of 31a4da7 in another clone gave byte-equal databases up to the
final stage (``runs/synth-02.rst``). final-09's ECO was not run again. The ECO's own router ended at 0 markers in
final-10b (6 at its last-but-one iteration); the sign-off's router check also reads 0.
