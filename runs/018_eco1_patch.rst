..  ==========================================================================
..  018_eco1_patch.rst
..  ECO 1: the patch, its placement and its routing
..  ==========================================================================

=============================================
Run 018: ECO 1, patch, placement and routing
=============================================

1. Patch
========

The patched RTL was synthesized as release 1.0 was, and its netlist compared
with the netlist of the routed 1.0 layout (``6_final.v``). A first compare by
the form of the logic alone found 1,856 register inputs changed, most of
them by resynthesis of logic that the change does not touch, and would have
copied 4,915 cells. Compared by value on 32,768 random patterns, 18 inputs
differed. The patterns cannot see a difference that needs an 8-bit address
and a ring node match at once, so every register input that the patterns
passed but whose logic differs in form (5,395) went to a combinational
equivalence check, which found 44 more: the ring node's start and reply
logic. The layout nets that the patch reuses were checked the same way, and
54 of 248 were refuted and copied instead.

=============================  =======
Patch figure                   Value
=============================  =======
register inputs changed        62
new flops                      32
cells added                    592
gates removed                  335
nets that the patch connects   1,742
=============================  =======

2. Placement and routing
========================

Each trial below applied the same patch to the routed 1.0 database with
every released cell locked, and routed incrementally (figures at the end of
the patch stage, slow corner, ``func_a``).

=====  ============================================  ============  ================  =========
Trial  New cells placed                              Router's      Setup after       Outcome
                                                     last pass     routing (ps)
=====  ============================================  ============  ================  =========
A      at the mean of their neighbours, moved out    69 to 86      −410.8            abandoned
       of a macro to its nearer side                 violations
B      as A, moved out of a macro to its nearer      100 to 280    −1,117.5          abandoned
       edge, the channels between stacked macros     violations
       included
C      beside the larger group of their neighbours   0 violations  −1,030.8,         set aside
                                                                   repaired to
                                                                   −461.2
D      as C, then incremental placement among the    0 violations  +31.5             kept
       locked cells and repair on placement
       estimates
=====  ============================================  ============  ================  =========

In trials A and B the router kept 60 to 80 shorts on M6 over the
west macro column (x 31 to 39 um, y 20 to 49 um) from pass to pass, and
the runs were stopped as not converging. Cells of one cone had
landed on both sides of the macro, and over a macro M6 is the only
horizontal layer, with one free track a gcell there. The congestion
report of trial A read::

    violation type: Horizontal congestion
        srcs: net:_25383_ net:eco1_net379 net:eco1_net445
        comment: capacity:1 usage:3 congestion:2

In trial C a chain from the ack decoders on the east to the port registers
on the west no longer stops halfway, and the route ended clean, but the
counter's carry chain lay spread over 15 um of busy rows. Its 16 endpoints
missed by 461 ps after the routed repair, which set them apart as far
behind the others. Trial D lets the placer take the new cells into the
whitespace among the locked cells, and repairs before routing, when only
the new cells and buffers can change. The routed repairs then had nothing
left to mend in ``func_a``.

3. Sign-off trials
==================

The ECO layout of trial D then went through the sign-off command and the
own checks several times, each finding one fault of the ECO stage. Each fix
went into the next build.

==========================================  ==============================================  ==============================================
Finding                                     Cause                                           Fix
==========================================  ==============================================  ==============================================
parasitics: 84 of 52,414 loaded nets have   the new flops' names kept bare brackets, so     brackets escaped as in the layout's own
no or partial parasitics; power and ir      the names in the parasitics did not match       registers
stopped on a missing net
scan shift: two new flops on one link       the second flop took the link's old input       each link keeps its current input; the scan
                                                                                            shift passes 9 chains, 8,708 flops
cells_removed 401, against 335 removed      repair split 66 locked tie cells, whose         released tie cells held while the ECO
gates                                       outputs were left without loads                 repairs; 335
equivalence of the ECO netlist with the     the new flops carried the patch's prefix,       new flops keep their synthesized names;
patched RTL inconclusive (exit 2): no       so no register of the ECO netlist paired        EQUIVALENT
relation between the registers              with the resynthesized netlist
clocks: slew 60.686 ps at TT against 60     16 new flops on one clock leaf, 9 on another    after placement each new flop takes the
on 14 pins                                                                                  nearest leaf with fewer than two new flops;
                                                                                            32 flops on 18 leaves, slew 48.7 ps
frozen: ``eco1_*`` matches no change        the new gates change no released cell           the table lists the new flops and the
                                                                                            removed gates by name
==========================================  ==============================================  ==============================================

One own-check run overrode the RTL files of the release in a sub-make. The
release's synthesis rule then rebuilt the 1.0 layout from the patched RTL,
and the patch found nothing to change; that run's checks were void. The
equivalence and simulation checks now take the design under check under
names of their own (``EQUIV_RTL``, ``SIM_RTL``, ``SIM_NETLIST``), and the
1.0 layout was rebuilt from a clean folder with the same checksum as
before.

4. Not checked
==============

The trials' timing figures come from the layout tool's own reports at the
end of each stage, not from sign-off. Only trial D was signed off.
